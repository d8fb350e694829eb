# FUNCTIONAL ECO OF RELEASE 1.0
# Release 1.1 is release 1.0's routed database with one netlist change. rtl/ and tb/
# stay as released, and the change lives in eco/rtl.patch and eco/tb.patch, which are
# applied to copies under build/eco.
ECO_DIR := $(BUILD)/eco
ECO_RTL := $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(RTL))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_BACKEND_DIR := $(ECO_DIR)/backend
ECO_HANDOFF_DIR := $(ECO_DIR)/handoff
ECO_CHECKS_DIR := $(ECO_DIR)/checks
ECO_START := $(BACKEND_DIR)/10_eco.odb
ECO_DB := $(ECO_BACKEND_DIR)/10_eco.odb
ECO_DEF := $(ECO_BACKEND_DIR)/final.def
ECO_NETLIST := $(ECO_BACKEND_DIR)/final.v
ECO_GDS := $(ECO_BACKEND_DIR)/final.gds
ECO_SCAN_CHAINS := $(ECO_BACKEND_DIR)/scan_chains.txt
ECO_SIGNOFF_CONFIG := signoff/$(TOP)_eco.toml

.PHONY: eco eco-sources eco-synth eco-layout eco-equivalence eco-handoff eco-bench eco-checks \
        eco-signoff eco-check-lef eco-check-lef-bad eco-race-release

# PATCHED COPIES
$(ECO_DIR)/rtl.done: $(call stamp,eco-rtl,$(RTL) eco/rtl.patch)
	rm -rf $(ECO_DIR)/rtl && mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_DIR)/rtl
	patch -s -d $(ECO_DIR) -p1 --no-backup-if-mismatch < eco/rtl.patch
	touch $@

$(ECO_DIR)/tb.done: $(call stamp,eco-tb,$(wildcard tb/*.sv tb/*.svh tb/*/*.sv) eco/tb.patch)
	rm -rf $(ECO_DIR)/tb && mkdir -p $(ECO_DIR)
	cp -r tb $(ECO_DIR)/tb
	patch -s -d $(ECO_DIR) -p1 --no-backup-if-mismatch < eco/tb.patch
	touch $@

eco-sources: $(ECO_DIR)/rtl.done $(ECO_DIR)/tb.done

# SYNTHESIS OF THE PATCHED RTL
# Its netlist is the reference of the ECO's equivalence proof. The layout change
# itself is derived by hand in flow/eco_function.tcl.
$(ECO_SYNTH_DIR)/synth.done: RTL = $(ECO_RTL)
$(ECO_SYNTH_DIR)/synth.done: $(call stamp,eco-synth,design.json $(RTL) eco/rtl.patch $(SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_EFFORT)) \
  $(ECO_DIR)/rtl.done
	$(call synthesize,$(ECO_SYNTH_DIR)/run,)
	$(call update,$(ECO_SYNTH_DIR)/run/$(TOP).v,$(ECO_SYNTH_NETLIST))
	touch $@

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/synth.done ;

eco-synth: $(ECO_SYNTH_NETLIST)

# LAYOUT
# The ECO starts from release 1.0's routed database as make rebuilds it. The scan
# chains keep their order, because the change adds no register.
$(ECO_DB) $(ECO_DEF) $(ECO_NETLIST) &: $(call stamp,eco-layout,flow/eco_function.tcl eco/rtl.patch $(BACKEND_SHARED)) $(ECO_START)
	mkdir -p $(ECO_BACKEND_DIR)/logs
	$(BACKEND_ENV) ECO_START=$(ECO_START) ECO_DIR=$(ECO_BACKEND_DIR) $(LAYOUT_TOOL) flow/eco_function.tcl \
	  > $(ECO_BACKEND_DIR)/logs/11_function_eco.log 2>&1 || { tail -20 $(ECO_BACKEND_DIR)/logs/11_function_eco.log; exit 1; }
	grep '^ECO' $(ECO_BACKEND_DIR)/logs/11_function_eco.log
	cat $(ECO_BACKEND_DIR)/reports/after.rpt

$(ECO_SCAN_CHAINS): $(FINAL_SCAN_CHAINS)
	mkdir -p $(ECO_BACKEND_DIR)
	$(call update,$(FINAL_SCAN_CHAINS),$@)

$(ECO_GDS): $(call stamp,backend-gds,flow/gds.py) $(ECO_DEF)
	$(KLAYOUT) -zz -rd def=$(ECO_DEF) -rd out=$@ -rd tech=$(KIT_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" -rd empty="fakeram*" -r flow/gds.py

$(ECO_BACKEND_DIR)/routed.png: $(call stamp,backend-picture,flow/finish.tcl $(LAYOUT_SHARED)) $(ECO_DEF)
	$(BACKEND_ENV) BACKEND_DIR=$(ECO_BACKEND_DIR) QT_QPA_PLATFORM=offscreen $(REPORT_TOOL) -gui flow/finish.tcl \
	  > $(ECO_BACKEND_DIR)/logs/12_picture.log 2>&1 || { tail -20 $(ECO_BACKEND_DIR)/logs/12_picture.log; exit 1; }

$(ECO_BACKEND_DIR)/reports/clock_layers.rpt: $(call stamp,clock-layers,scripts/clock_layers.py) $(ECO_DEF)
	$(CLOCK_LAYERS) --def $(ECO_DEF) --report $@.new > /dev/null || { tail -20 $@.new; exit 1; }
	mv $@.new $@
	tail -4 $@

eco-layout: $(ECO_DEF) $(ECO_GDS) $(ECO_SCAN_CHAINS) $(ECO_BACKEND_DIR)/routed.png $(ECO_BACKEND_DIR)/reports/clock_layers.rpt

# EQUIVALENCE
# The ECO netlist is proved equal to the patched RTL.
$(ECO_DIR)/eq.done: RTL = $(ECO_RTL)
$(ECO_DIR)/eq.done: $(call stamp,eco-eq,$(EQ_INPUTS) eco/rtl.patch) $(ECO_NETLIST) $(ECO_SYNTH_DIR)/synth.done
	$(call equivalence,$(abspath $(ECO_NETLIST)),$(abspath $(ECO_SYNTH_DIR)/run/stages),$(BUILD_REAL)/eco/eq)
	touch $@

eco-equivalence: $(ECO_DIR)/eq.done

# HAND-OFF VIEWS
ECO_HANDOFF_ENV = FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) SDC=$(SDC) BACKEND_DIR=$(ECO_BACKEND_DIR) HANDOFF_DIR=$(ECO_HANDOFF_DIR)

$(ECO_HANDOFF_DIR)/$(TOP)_%.lib: $(call stamp,handoff,flow/handoff.tcl $(SDC) $(LAYOUT_SHARED)) $(ECO_DB)
	mkdir -p $(ECO_HANDOFF_DIR)/logs
	$(ECO_HANDOFF_ENV) HANDOFF_CORNER=$* $(LAYOUT_TOOL) flow/handoff.tcl > $(ECO_HANDOFF_DIR)/logs/$*.log 2>&1 \
	  || { tail -20 $(ECO_HANDOFF_DIR)/logs/$*.log; exit 1; }

$(ECO_HANDOFF_DIR)/$(TOP).lef $(ECO_HANDOFF_DIR)/$(TOP).spef $(ECO_HANDOFF_DIR)/$(TOP).v: $(ECO_HANDOFF_DIR)/$(TOP)_SS.lib ;

$(ECO_HANDOFF_DIR)/$(TOP)_func.sdc $(ECO_HANDOFF_DIR)/$(TOP)_shift.sdc: $(ECO_HANDOFF_DIR)/$(TOP)_%.sdc: \
  $(call stamp,handoff,flow/handoff.tcl $(SDC) $(LAYOUT_SHARED)) $(ECO_DB)
	mkdir -p $(ECO_HANDOFF_DIR)/logs
	$(ECO_HANDOFF_ENV) HANDOFF_CORNER=SS HANDOFF_MODE=$* $(LAYOUT_TOOL) flow/handoff.tcl > $(ECO_HANDOFF_DIR)/logs/$*.log 2>&1 \
	  || { tail -20 $(ECO_HANDOFF_DIR)/logs/$*.log; exit 1; }

eco-handoff: $(foreach corner,$(HANDOFF_CORNERS),$(ECO_HANDOFF_DIR)/$(TOP)_$(corner).lib) \
  $(ECO_HANDOFF_DIR)/$(TOP)_func.sdc $(ECO_HANDOFF_DIR)/$(TOP)_shift.sdc $(ECO_GDS) $(ECO_SCAN_CHAINS) \
  $(ECO_BACKEND_DIR)/reports/clock_layers.rpt
	cp $(ECO_DB) $(ECO_HANDOFF_DIR)/$(TOP).odb
	cp $(ECO_DEF) $(ECO_HANDOFF_DIR)/$(TOP).def
	cp $(ECO_GDS) $(ECO_HANDOFF_DIR)/$(TOP).gds
	cp $(ECO_BACKEND_DIR)/reports/clock_layers.rpt $(ECO_HANDOFF_DIR)/clock_layers.rpt
	cp $(ECO_SCAN_CHAINS) $(ECO_HANDOFF_DIR)/scan_chains.txt
	ls $(ECO_HANDOFF_DIR)

eco: eco-sources eco-synth eco-layout eco-equivalence eco-handoff

# BENCH
# The patched testbench on the patched RTL: the twelve runs and the new cases.
eco-bench: eco-sources
	TB_DIR=$(ECO_DIR)/tb RTL_DIR=$(ECO_DIR)/rtl BENCH_OUT=$(ECO_DIR)/bench BENCH_DESIGN=eco/design.json bash scripts/run_bench.sh

# The race cases on release 1.0's RTL must fail with the old line's chunk, and the
# twelve runs must still pass there. The logs stay in build/eco/bench-1.0.
ECO_RACE_CASES := skid_race skid_clean

eco-race-release: eco-sources
	TB_DIR=$(ECO_DIR)/tb RTL_DIR=rtl BENCH_OUT=$(ECO_DIR)/bench-1.0 bash scripts/run_bench.sh
	for case in $(ECO_RACE_CASES); do \
	  if TB_DIR=$(ECO_DIR)/tb RTL_DIR=rtl BENCH_OUT=$(ECO_DIR)/bench-1.0 bash scripts/run_bench.sh -n "+test=$$case +seed=1" > /dev/null; then \
	    echo "FAIL $$case passes on release 1.0"; exit 1; fi; \
	  grep -m1 "holds the previous line" $(ECO_DIR)/bench-1.0/logs/test_$${case}_seed_1.log \
	    || { echo "FAIL $$case: no wrong chunk reported on release 1.0"; exit 1; }; \
	  echo "PASS $$case fails on release 1.0"; \
	done

# PROJECT CHECKS ON THE ECO DATABASE
# The same checks as for release 1.0, on the ECO's files. They run in a second make
# whose variables name those files and whose target has no prerequisites, so that
# nothing of release 1.0 is built into the ECO's folders. The abstract must also
# equal the released one, because the change leaves pins and outline alone.
RELEASE_LEF := $(HANDOFF_DIR)/$(TOP).lef

# The ECO has no placed stage, so its utilization is judged on the routed rows,
# where the repair round of release 1.0 added about two and a half points.
ROUTED_UTILIZATION_BAND := 50 58
ECO_CHECK_VARIABLES = SCAN_CHAIN_FILE=$(ECO_SCAN_CHAINS) HANDOFF_DIR=$(ECO_HANDOFF_DIR) MODEL_BLOCK_DB=$(ECO_DB)

define lef_compare
cmp $(RELEASE_LEF) $(1) \
  && echo "PASS abstract: $(1) equals release 1.0's LEF" \
  || { echo "FAIL abstract: $(1) differs from release 1.0's LEF"; exit 1; }
endef

eco-check-lef: $(ECO_HANDOFF_DIR)/$(TOP).lef $(RELEASE_LEF)
	$(call lef_compare,$(ECO_HANDOFF_DIR)/$(TOP).lef)

# Fails by design: one pin of the link layer moves two M7 tracks.
eco-check-lef-bad: $(ECO_HANDOFF_DIR)/$(TOP).lef
	mkdir -p $(ECO_CHECKS_DIR)/lef-bad
	python3 tests/cases/lef_pin_moved.py --lef $(ECO_HANDOFF_DIR)/$(TOP).lef --pin h2d_req_valid --dx 0.128 \
	  --output $(ECO_CHECKS_DIR)/lef-bad/$(TOP).lef
	$(call lef_compare,$(ECO_CHECKS_DIR)/lef-bad/$(TOP).lef)

eco-checks: eco eco-check-lef
	$(MAKE) --no-print-directory eco-checks-run $(ECO_CHECK_VARIABLES)

.PHONY: eco-checks-run
eco-checks-run:
	$(call scan_shift_check,$(ECO_CHECKS_DIR)/scan,$(ECO_HANDOFF_DIR)/$(TOP).v)
	$(call reset_sim,$(ECO_CHECKS_DIR)/reset,$(ECO_RTL) $(CELL_MODELS))
	$(call slvt_check,$(ECO_DEF))
	$(call utilization_check,$(ECO_DEF)) --band $(ROUTED_UTILIZATION_BAND)
	python3 scripts/check_floorplan.py --def $(ECO_DEF) --chains $(ECO_SCAN_CHAINS) --settings flow/settings.tcl --routed
	$(call clock_report,$(ECO_DEF),$(ECO_CHECKS_DIR)/clocks,$(ECO_HANDOFF_DIR)/$(TOP).spef)
	$(call model_check,$(ECO_CHECKS_DIR)/models/SS,SS,$(ECO_HANDOFF_DIR)/$(TOP)_SS.lib)
	$(call model_check,$(ECO_CHECKS_DIR)/models/FF,FF,$(ECO_HANDOFF_DIR)/$(TOP)_FF.lib)
	python3 scripts/check_models/check_abstract.py --def $(ECO_DEF) --macro $(TOP) --lef $(ECO_HANDOFF_DIR)/$(TOP).lef

# SIGN-OFF OF THE ECO
eco-signoff: eco-checks
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
