# METAL-ONLY CHANGE OF RELEASE 1.6
# The change's RTL and testbench are patches on release 1.5.1's rtl/ and tb/, applied
# to copies in the build, so that the base still rebuilds from the same files.
ECO_DIR := $(BUILD)/eco
ECO_RTL_DIR := $(ECO_DIR)/rtl
ECO_TB_DIR := $(ECO_DIR)/tb
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_DESIGN := design_eco.json
ECO_BASE_SOURCES := $(RTL) $(wildcard tb/*.sv tb/*.svh tb/cells/*.sv tb/macros/*.sv)
PATCH := patch -p1 --fuzz=0 --no-backup-if-mismatch --quiet --batch

include tools/proofs.mk

.PHONY: eco-sources eco-bench

$(ECO_DIR)/sources.done: $(call stamp,eco-sources,$(ECO_PATCHES) $(ECO_BASE_SOURCES))
	rm -rf $(ECO_RTL_DIR) $(ECO_TB_DIR)
	mkdir -p $(ECO_DIR)
	cp -r rtl tb $(ECO_DIR)/
	$(PATCH) -d $(ECO_DIR) < eco/rtl.patch
	$(PATCH) -d $(ECO_DIR) < eco/tb.patch
	touch $@

eco-sources: $(ECO_DIR)/sources.done

# The twelve runs of the design file and the change's directed cases, two-state, on
# the patched RTL and testbench.
eco-bench: $(ECO_DIR)/sources.done
	TB_DIR=$(ECO_TB_DIR) RTL_DIR=$(ECO_RTL_DIR) BENCH_OUT=$(ECO_DIR)/bench BENCH_DESIGN=$(ECO_DESIGN) \
	  bash scripts/run_bench.sh

# LAYOUT OF THE CHANGE
# The change is made from placed spare cells on a copy of release 1.5.1's routed
# database, and only the nets whose pins move are routed again.
CHANGE_DEF := $(ECO_DIR)/final.def
CHANGE_NETLIST := $(ECO_DIR)/final.v
CHANGE_GDS := $(ECO_DIR)/final.gds
CHANGE_DATABASE := $(ECO_DIR)/backend/10_eco.odb
CHANGE_USED := $(ECO_DIR)/used_spares.tsv
CHANGE_MOVES := $(ECO_DIR)/connections.tsv
CHANGE_REFERENCE := $(ECO_DIR)/reference.v
CHANGE_SHARED := flow/change.tcl flow/backend.tcl flow/settings.tcl flow/platform.tcl tools/tools.mk tools/layout_hooks.tcl
CHANGE_ENV = FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) SDC=$(SDC) BACKEND_DIR=$(BACKEND_DIR) \
  CHANGE_DIR=$(ECO_DIR) LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_HOOKS=$(LAYOUT_HOOKS)

.PHONY: change change-gds change-reference change-handoff change-picture

$(CHANGE_DATABASE) $(CHANGE_DEF) $(CHANGE_NETLIST) $(CHANGE_USED) $(CHANGE_MOVES) &: $(call stamp,eco-change,$(CHANGE_SHARED) $(SDC)) $(BACKEND_DIR)/10_eco.odb
	mkdir -p $(ECO_DIR)/logs
	$(CHANGE_ENV) $(LAYOUT_TOOL) flow/change.tcl > $(ECO_DIR)/logs/change.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/change.log; exit 1; }
	test ! -s $(ECO_DIR)/reports/drc.rpt || { echo "the router left violations in $(ECO_DIR)/reports/drc.rpt"; exit 1; }
	cat $(ECO_DIR)/reports/change.rpt

# Release 1.5.1's reference with the change's connections replayed on it
$(CHANGE_REFERENCE): $(call stamp,eco-reference,flow/change_reference.tcl $(LAYOUT_SHARED)) $(LAYOUT_DIR)/3_1_spares.odb $(CHANGE_MOVES)
	mkdir -p $(ECO_DIR)/logs
	$(CHANGE_ENV) $(LAYOUT_TOOL) flow/change_reference.tcl > $(ECO_DIR)/logs/reference.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/reference.log; exit 1; }
	grep "^Reference of the change" $(ECO_DIR)/logs/reference.log

$(CHANGE_GDS): $(call stamp,eco-gds,flow/gds.py) $(CHANGE_DEF)
	$(KLAYOUT) -zz -rd def=$(CHANGE_DEF) -rd out=$@ -rd tech=$(KIT_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" -rd empty="fakeram*" -r flow/gds.py

$(ECO_DIR)/change.png: $(call stamp,eco-picture,flow/change_picture.tcl $(LAYOUT_SHARED)) $(CHANGE_DEF) $(CHANGE_USED) $(CHANGE_MOVES)
	CHANGE_DIR=$(ECO_DIR) FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) QT_QPA_PLATFORM=offscreen \
	  $(REPORT_TOOL) -gui flow/change_picture.tcl > $(ECO_DIR)/logs/picture.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/picture.log; exit 1; }

# HAND-OFF VIEWS OF THE CHANGE
# The views are written as for the base, from the change's database.
ECO_HANDOFF_DIR := $(ECO_DIR)/handoff
ECO_HANDOFF_ENV = FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) SDC=$(SDC) BACKEND_DIR=$(ECO_DIR)/backend \
  HANDOFF_DIR=$(ECO_HANDOFF_DIR)

$(ECO_HANDOFF_DIR)/otoro_srg_%.lib: $(call stamp,eco-handoff,flow/handoff.tcl $(SDC) $(LAYOUT_SHARED)) $(CHANGE_DATABASE)
	mkdir -p $(ECO_HANDOFF_DIR)/logs
	$(ECO_HANDOFF_ENV) HANDOFF_CORNER=$* $(LAYOUT_TOOL) flow/handoff.tcl > $(ECO_HANDOFF_DIR)/logs/$*.log 2>&1 \
	  || { tail -20 $(ECO_HANDOFF_DIR)/logs/$*.log; exit 1; }

$(ECO_HANDOFF_DIR)/otoro_srg.lef $(ECO_HANDOFF_DIR)/otoro_srg.spef $(ECO_HANDOFF_DIR)/otoro_srg.v: $(ECO_HANDOFF_DIR)/otoro_srg_SS.lib ;

ECO_HANDOFF_SDCS := $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,func shift,\
  $(ECO_HANDOFF_DIR)/otoro_srg_$(firstword $(subst :, ,$(grade)))_$(mode).sdc))

$(ECO_HANDOFF_SDCS) &: $(call stamp,eco-handoff,flow/handoff.tcl $(SDC) $(LAYOUT_SHARED)) $(CHANGE_DATABASE)
	mkdir -p $(ECO_HANDOFF_DIR)/logs
	for grade in $(HANDOFF_GRADES); do \
	  for mode in func shift; do \
	    log=$(ECO_HANDOFF_DIR)/logs/$${grade%%:*}_$$mode.log; \
	    $(ECO_HANDOFF_ENV) HANDOFF_CORNER=SS HANDOFF_MODE=$$mode HANDOFF_GRADE=$${grade%%:*} CORE_PERIOD_PS=$${grade#*:} \
	      $(LAYOUT_TOOL) flow/handoff.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  done; \
	done

# The clock layer report of the change's DEF, the hand-off's report on M6 and M7.
$(ECO_HANDOFF_DIR)/clock_layers.rpt: $(call stamp,change-clock-layers,scripts/clock_layers.py) $(CHANGE_DEF)
	mkdir -p $(ECO_HANDOFF_DIR)
	$(CLOCK_LAYERS) --def $(CHANGE_DEF) --report $@.new > /dev/null || { tail -20 $@.new; exit 1; }
	mv $@.new $@

change-handoff: $(foreach corner,$(HANDOFF_CORNERS),$(ECO_HANDOFF_DIR)/otoro_srg_$(corner).lib) \
  $(ECO_HANDOFF_SDCS) $(CHANGE_GDS) $(FINAL_SCAN_CHAINS) $(ECO_HANDOFF_DIR)/clock_layers.rpt
	cp $(CHANGE_DATABASE) $(ECO_HANDOFF_DIR)/otoro_srg.odb
	cp $(CHANGE_DEF) $(ECO_HANDOFF_DIR)/otoro_srg.def
	cp $(CHANGE_GDS) $(ECO_HANDOFF_DIR)/otoro_srg.gds
	cp $(FINAL_SCAN_CHAINS) $(ECO_HANDOFF_DIR)/scan_chains.txt
	ls $(ECO_HANDOFF_DIR)

change: $(CHANGE_DEF) $(CHANGE_NETLIST) $(CHANGE_REFERENCE)
change-gds: $(CHANGE_GDS)
change-reference: $(CHANGE_REFERENCE)
change-picture: $(ECO_DIR)/change.png

# PROJECT CHECKS ON THE CHANGE
# The checks of the base that the change can move, run on its database, DEF, netlist
# and patched RTL. Placement is the base's, so the utilization check reads the base's
# placed DEF as before.
CHANGE_CHECKS_DIR := $(BUILD)/checks/change
ECO_RTL := $(addprefix $(ECO_DIR)/,$(filter rtl/%,$(RTL)))

.PHONY: checks-change check-change-scan check-change-reset check-change-hold check-change-ports \
  check-change-clock-layers check-change-hops check-change-hops-spef check-change-floorplan

check-change-scan: change-handoff
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(ECO_HANDOFF_DIR)/$(TOP).v \
	  SCAN_CHAIN_FILE=$(ECO_HANDOFF_DIR)/scan_chains.txt CHECKS_DIR=$(CHANGE_CHECKS_DIR)

check-change-reset: $(ECO_DIR)/sources.done
	$(call reset_sim,$(CHANGE_CHECKS_DIR)/reset,$(ECO_RTL) $(CELL_MODELS))

check-change-hold: $(CHANGE_DATABASE)
	$(MAKE) --no-print-directory hold-classes TREE_DATABASE=$(CHANGE_DATABASE) TREE_REPORTS=$(CHANGE_CHECKS_DIR)/hold \
	  HOLD_MAX_RETURN_SRAM=$(HOLD_LIMIT_RETURN_SRAM) HOLD_MAX_TOTAL=$(HOLD_LIMIT_TOTAL)
	mkdir -p $(CHANGE_CHECKS_DIR)
	$(TREE_ENV) HOLD_CELL_DATABASE=$(CHANGE_DATABASE) $(LAYOUT_TOOL) scripts/check_hold_cells.tcl \
	  > $(CHANGE_CHECKS_DIR)/hold_cells.log 2>&1 || { tail -1 $(CHANGE_CHECKS_DIR)/hold_cells.log; exit 1; }
	tail -1 $(CHANGE_CHECKS_DIR)/hold_cells.log

check-change-ports: $(CHANGE_DATABASE)
	$(MAKE) --no-print-directory check-port-paths TREE_DATABASE=$(CHANGE_DATABASE) BUILD=$(BUILD)

check-change-clock-layers: $(ECO_HANDOFF_DIR)/clock_layers.rpt
	tail -4 $<

check-change-hops: $(CHANGE_DATABASE)
	$(call hops_report,$(CHANGE_DATABASE),FF,$(CHANGE_CHECKS_DIR)/hops/routed_FF.csv,HOPS_ROUTED=1)
	$(call hops_report,$(CHANGE_DATABASE),SS,$(CHANGE_CHECKS_DIR)/hops/routed_SS.csv,HOPS_ROUTED=1)
	@$(call hops_check,$(CHANGE_CHECKS_DIR)/hops,routed)

# The same hops of the change on another extraction: HOPS_SPEF_DIR names a folder with
# FF.spef and SS.spef, such as the parasitics folder of a sign-off run of the change.
check-change-hops-spef: $(CHANGE_DATABASE)
	test -n "$(HOPS_SPEF_DIR)" || { echo "HOPS_SPEF_DIR names no folder"; exit 1; }
	$(call hops_report,$(CHANGE_DATABASE),FF,$(CHANGE_CHECKS_DIR)/hops/spef_FF.csv,HOPS_SPEF=$(abspath $(HOPS_SPEF_DIR))/FF.spef)
	$(call hops_report,$(CHANGE_DATABASE),SS,$(CHANGE_CHECKS_DIR)/hops/spef_SS.csv,HOPS_SPEF=$(abspath $(HOPS_SPEF_DIR))/SS.spef)
	@$(call hops_check,$(CHANGE_CHECKS_DIR)/hops,spef)

check-change-floorplan: $(CHANGE_DEF)
	python3 scripts/check_floorplan.py --def $(CHANGE_DEF) --chains $(FINAL_SCAN_CHAINS) --settings flow/settings.tcl --routed

checks-change: check-change-scan check-change-reset check-change-hold check-change-ports check-change-clock-layers \
  check-change-hops check-change-floorplan check-utilization

# PROOFS OF THE PATCHED RTL
# The project's own proof of the change's routed netlist against the patched RTL. Then
# release 1.5.1's RTL against the patched RTL, synthesized, with both resets first and
# no write carrying bit 31: with the bit clear the block is unchanged. With bit 31
# free the same proof must find the difference.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_EQ_DIR = $(BUILD_REAL)/eco/eq

.PHONY: equivalence-change bit-clear-proof bit-clear-proof-bad bit-free-proof

$(ECO_SYNTH_DIR)/synth.done: RTL = $(ECO_RTL)
$(ECO_SYNTH_DIR)/synth.done: $(call stamp,eco-synth,$(ECO_PATCHES) tools/synth.tcl tools/tools.mk $(SDC)) $(ECO_DIR)/sources.done
	$(call synthesize,$(ECO_SYNTH_DIR),)
	touch $@

# Without the resets named, the checker found no relation between the registers.
# The routed netlist comes from release 1.5.1's synthesis, whose stages guide it.
# The clock gate of the spare flop that holds CTRL[31] may stand for an enable.
$(ECO_DIR)/eq.done: $(call stamp,eco-eq,$(EQ_INPUTS) $(ECO_PATCHES) tools/proofs.mk) $(CHANGE_NETLIST) $(ECO_DIR)/sources.done
	$(call held_equivalence,$(ECO_RTL),$(abspath $(CHANGE_NETLIST)),$(abspath $(SYNTH_DIR)/run/stages),$(ECO_EQ_DIR)/final,,$(CHANGE_EQ_KEYS))
	touch $@

equivalence-change: $(ECO_DIR)/eq.done

$(ECO_DIR)/bit_clear.done: $(call stamp,eco-bit-clear,$(EQ_INPUTS) $(ECO_PATCHES) tools/proofs.mk) $(ECO_SYNTH_DIR)/synth.done
	$(call held_equivalence,$(RTL),$(abspath $(ECO_SYNTH_DIR)/$(TOP).v),$(abspath $(ECO_SYNTH_DIR)/stages),$(ECO_EQ_DIR)/bit_clear,'ahb_hwdata[31]': 0)
	touch $@

bit-clear-proof: $(ECO_DIR)/bit_clear.done

# Must end not equivalent (status 1), not merely fail to run.
bit-clear-proof-bad: $(ECO_SYNTH_DIR)/synth.done
	-$(MAKE) --no-print-directory bit-free-proof
	test "$$(cat $(ECO_EQ_DIR)/bit_free/status)" = 1 \
	  && echo "PASS bit-clear proof: with bit 31 free the designs differ, as expected" \
	  || { echo "FAIL bit-clear proof: with bit 31 free the proof ended with status $$(cat $(ECO_EQ_DIR)/bit_free/status)"; exit 1; }

bit-free-proof:
	$(call held_equivalence,$(RTL),$(abspath $(ECO_SYNTH_DIR)/$(TOP).v),$(abspath $(ECO_SYNTH_DIR)/stages),$(ECO_EQ_DIR)/bit_free,)

# BIT-CLEAR PROOF WITH THE OPEN TOOLS
# The equivalence checker left the bit-clear proof undecided in four forms, so Yosys
# and SBY stand in (scripts/bit_clear_proof.py): 'equal' proves release 1.5.1's RTL
# equal to the patched RTL with CTRL[31] at 0, register by register, and 'hold' proves
# that CTRL[31] stays 0 after both resets when no write carries bit 31. The bad forms
# must fail: the register left in place, and bit 31 free.
BIT_CLEAR_DIR = $(ECO_DIR)/bit_clear
BIT_CLEAR_CELLS := $(wildcard tb/cells/*.sv)
BIT_CLEAR_MACROS := tb/macros/fakeram7_256x34.sv tb/macros/fakeram7_64x256.sv
BIT_CLEAR_RTL = $(filter rtl/%,$(RTL))
BIT_CLEAR_PROOF = python3 scripts/bit_clear_proof.py

.PHONY: bit-clear-equal bit-clear-equal-bad bit-clear-hold bit-clear-hold-bad bit-clear-open

$(BIT_CLEAR_DIR)/equal.done: $(call stamp,eco-bit-clear-equal,$(BIT_CLEAR_RTL) $(ECO_PATCHES) $(BIT_CLEAR_CELLS) $(BIT_CLEAR_MACROS) scripts/bit_clear_proof.py) $(ECO_DIR)/sources.done
	$(BIT_CLEAR_PROOF) equal --patched-rtl $(ECO_RTL) --out $(BIT_CLEAR_DIR) --base-rtl $(BIT_CLEAR_RTL) --stub $(BIT_CLEAR_CELLS) $(BIT_CLEAR_MACROS)
	touch $@

$(BIT_CLEAR_DIR)/hold.done: $(call stamp,eco-bit-clear-hold,$(ECO_PATCHES) $(BIT_CLEAR_CELLS) $(BIT_CLEAR_MACROS) eco/formal/bit_clear_hold.sv scripts/bit_clear_proof.py) $(ECO_DIR)/sources.done
	$(BIT_CLEAR_PROOF) hold --patched-rtl $(ECO_RTL) --out $(BIT_CLEAR_DIR) --cell $(BIT_CLEAR_CELLS) --stub $(BIT_CLEAR_MACROS)
	touch $@

bit-clear-equal: $(BIT_CLEAR_DIR)/equal.done
bit-clear-hold: $(BIT_CLEAR_DIR)/hold.done

bit-clear-equal-bad: $(ECO_DIR)/sources.done
	$(BIT_CLEAR_PROOF) equal --patched-rtl $(ECO_RTL) --out $(BIT_CLEAR_DIR)/bad --base-rtl $(BIT_CLEAR_RTL) --stub $(BIT_CLEAR_CELLS) $(BIT_CLEAR_MACROS) --bad

bit-clear-hold-bad: $(ECO_DIR)/sources.done
	$(BIT_CLEAR_PROOF) hold --patched-rtl $(ECO_RTL) --out $(BIT_CLEAR_DIR)/bad --cell $(BIT_CLEAR_CELLS) --stub $(BIT_CLEAR_MACROS) --bad

bit-clear-open: bit-clear-equal bit-clear-hold bit-clear-equal-bad bit-clear-hold-bad

# TARGETS
.PHONY: change-all
# The two proofs of the patched RTL run on their own: on this build they have not
# ended within an hour, and an undecided proof is no pass.
change-all: eco-sources change change-gds change-handoff change-picture spare-list-change gds-layers

checks-change: check-spares-change check-spares-change-bad gds-layers-bad bit-clear-open
