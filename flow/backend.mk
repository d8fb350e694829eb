# CLOCK TREE, ROUTING AND FINISHING
BACKEND_DIR := $(BUILD)/backend
LAYOUT_HOOKS ?= tools/layout_hooks.tcl
ECO_SPEF_DIR ?=
BACKEND_SHARED := flow/backend.tcl $(LAYOUT_HOOKS) $(LAYOUT_SHARED)
BACKEND_ENV = FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) SDC=$(SDC) LAYOUT_DIR=$(LAYOUT_DIR) \
  BACKEND_DIR=$(BACKEND_DIR) LAYOUT_HOOKS=$(LAYOUT_HOOKS) ECO_SPEF_DIR=$(ECO_SPEF_DIR)

ROUTED_DEF := $(BACKEND_DIR)/final.def
ROUTED_NETLIST := $(BACKEND_DIR)/final.v
ROUTED_GDS := $(BACKEND_DIR)/final.gds
ROUTED_PICTURE := $(BACKEND_DIR)/routed.png
SPARE_PICTURE := $(BACKEND_DIR)/spares.png
FINAL_SCAN_CHAINS := $(BACKEND_DIR)/scan_chains.txt
FINAL_FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --def $(ROUTED_DEF) --chains $(FINAL_SCAN_CHAINS) --settings flow/settings.tcl --routed
FINAL_NETLIST := $(ROUTED_NETLIST)
LAYOUT_PICTURE := $(SPARE_PICTURE)
FINAL_DEF := $(ROUTED_DEF)

.PHONY: cts route finish clock-layers clock-layers-bad clock-layers-step-bad scan-hops check-scan-hops check-scan-hops-bad \
  check-scan-hops-ss-bad scan-hops-spef

# $(call backend_stage,SCRIPT,LOG) runs one stage script with the router, on the
# thread count that tools/tools.mk pins.
define backend_stage
mkdir -p $(BACKEND_DIR)/logs
$(BACKEND_ENV) $(LAYOUT_TOOL) flow/$(1).tcl > $(BACKEND_DIR)/logs/$(2).log 2>&1 \
  || { tail -20 $(BACKEND_DIR)/logs/$(2).log; exit 1; }
endef

# STAGES
$(BACKEND_DIR)/7_1_tree.odb: $(call stamp,backend-cts,flow/cts.tcl $(SDC) $(BACKEND_SHARED)) $(LAYOUT_DIR)/6_place_detail.odb
	$(call backend_stage,cts,7_1_tree)

$(BACKEND_DIR)/7_2_restitch.odb $(FINAL_SCAN_CHAINS) &: $(call stamp,backend-restitch,flow/scan_restitch.tcl flow/scan.tcl $(BACKEND_SHARED)) $(BACKEND_DIR)/7_1_tree.odb
	$(call backend_stage,scan_restitch,7_2_restitch)

$(BACKEND_DIR)/7_cts.odb: $(call stamp,backend-repair,flow/repair.tcl $(BACKEND_SHARED)) $(BACKEND_DIR)/7_2_restitch.odb
	$(call backend_stage,repair,7_3_repair)
	cat $(BACKEND_DIR)/reports/cts_clock.rpt

$(BACKEND_DIR)/9_route.odb $(BACKEND_DIR)/route.def &: $(call stamp,backend-route,flow/route.tcl $(BACKEND_SHARED)) $(BACKEND_DIR)/7_cts.odb
	$(call backend_stage,route,9_route)

# A repair round on extracted wires of the routed database, which writes the final
# database, DEF and netlist. ECO_SPEF_DIR may name sign-off's parasitics of route.def
# (SS.spef, FF.spef), which then replace the extraction of the round.
$(BACKEND_DIR)/10_eco.odb $(ROUTED_DEF) $(ROUTED_NETLIST) &: $(call stamp,backend-eco,flow/eco.tcl $(BACKEND_SHARED),$(ECO_SPEF_DIR)) $(BACKEND_DIR)/9_route.odb
	$(call backend_stage,eco,10_eco)
	cat $(BACKEND_DIR)/reports/eco_after.rpt

# FINISHING
# The GDS merge and the picture run in the open tools, which read the DEF.
KLAYOUT ?= klayout
GDS_LEFS := $(TECH_LEF) $(CELL_LEFS)
GDS_CELLS := $(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(ROUTED_GDS): $(call stamp,backend-gds,flow/gds.py) $(ROUTED_DEF)
	$(KLAYOUT) -zz -rd def=$(ROUTED_DEF) -rd out=$@ -rd tech=$(KIT_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" -rd empty="fakeram*" -r flow/gds.py

$(ROUTED_PICTURE) $(BACKEND_DIR)/clock.png $(SPARE_PICTURE) &: $(call stamp,backend-picture,flow/finish.tcl $(LAYOUT_SHARED)) $(ROUTED_DEF)
	mkdir -p $(BACKEND_DIR)/logs
	$(BACKEND_ENV) QT_QPA_PLATFORM=offscreen $(REPORT_TOOL) -gui flow/finish.tcl > $(BACKEND_DIR)/logs/11_picture.log 2>&1 \
	  || { tail -20 $(BACKEND_DIR)/logs/11_picture.log; exit 1; }

# CLOCK LAYER REPORT
CLOCK_LAYERS = python3 scripts/clock_layers.py $(addprefix --lef ,$(GDS_LEFS)) --clock core_clk --clock fab_clk

$(BACKEND_DIR)/reports/clock_layers.rpt: $(call stamp,clock-layers,scripts/clock_layers.py) $(ROUTED_DEF)
	$(CLOCK_LAYERS) --def $(ROUTED_DEF) --report $@.new > /dev/null || { tail -20 $@.new; exit 1; }
	mv $@.new $@
	tail -4 $@

# SCAN HOPS
# Launch, clock leaf and hold slack in shift mode of every scan hop, at FF and at SS,
# on the restitched database before repair and on the routed one.
HOPS_DIR := $(BACKEND_DIR)/reports/scan_hops
HOPS_ENV = $(BACKEND_ENV) HOPS_MODE=shift

HOPS_SHARED := flow/report_scan_hops.tcl $(SDC) $(LAYOUT_SHARED)
# The release goals of hold in shift mode, in ps, at FF and at SS. Sign-off's timer
# holds each unused spare gate's output at 0 in shift mode, so it leaves the hops into
# and out of the spare flops untimed, and check-scan-hops holds them (and every other
# hop) to these bounds at both corners on the layout's extraction.
HOPS_MIN_PS_FF := 5.9
HOPS_MIN_PS_SS := 8.7
HOPS_CORNERS := FF SS
# Fails by design: the FF hops against a bound above their figures.
HOPS_BAD_MIN_PS := 10.0

# $(call hops_report,DATABASE,CORNER,OUTPUT,EXTRA) writes one corner's hops of a database.
define hops_report
mkdir -p $(dir $(3))
$(HOPS_ENV) HOPS_CORNER=$(2) HOPS_DATABASE=$(1) HOPS_OUTPUT=$(3) $(4) \
  $(LAYOUT_TOOL) flow/report_scan_hops.tcl > $(basename $(3)).log 2>&1 || { tail -5 $(basename $(3)).log; exit 1; }
endef

# $(call hops_check,FOLDER,STEM) holds the hops of FOLDER/STEM_FF.csv and
# FOLDER/STEM_SS.csv to their corner's bound; both corners run before the verdict.
define hops_check
status=0; for corner in $(HOPS_CORNERS); do \
  bound=$$( [ $$corner = FF ] && echo $(HOPS_MIN_PS_FF) || echo $(HOPS_MIN_PS_SS) ); \
  python3 scripts/scan_hops.py --routed $(1)/$(2)_$$corner.csv --corner $$corner --check-min-ps $$bound || status=1; \
done; exit $$status
endef

$(HOPS_DIR)/before_repair.csv: $(call stamp,scan-hops-before,$(HOPS_SHARED)) $(BACKEND_DIR)/7_2_restitch.odb
	$(call hops_report,$(BACKEND_DIR)/7_2_restitch.odb,FF,$@)

$(HOPS_DIR)/routed_%.csv: $(call stamp,scan-hops-routed,$(HOPS_SHARED)) $(BACKEND_DIR)/10_eco.odb
	$(call hops_report,$(BACKEND_DIR)/10_eco.odb,$*,$@,HOPS_ROUTED=1)

scan-hops: $(HOPS_DIR)/before_repair.csv $(HOPS_DIR)/routed_FF.csv
	python3 scripts/scan_hops.py --before $(HOPS_DIR)/before_repair.csv --routed $(HOPS_DIR)/routed_FF.csv | tee $(HOPS_DIR)/summary.rpt

check-scan-hops: $(HOPS_DIR)/routed_FF.csv $(HOPS_DIR)/routed_SS.csv
	@$(call hops_check,$(HOPS_DIR),routed)

check-scan-hops-bad: $(HOPS_DIR)/routed_FF.csv
	if python3 scripts/scan_hops.py --routed $< --check-min-ps $(HOPS_BAD_MIN_PS) > $(HOPS_DIR)/bad.log; \
	then cat $(HOPS_DIR)/bad.log; echo "FAIL scan hop check: a bound of $(HOPS_BAD_MIN_PS) ps passed"; exit 1; \
	elif grep -q '^FAIL scan hops into spare flops' $(HOPS_DIR)/bad.log; \
	then grep '^FAIL' $(HOPS_DIR)/bad.log | cut -c1-160; echo "PASS scan hop check: rejected as expected"; \
	else cat $(HOPS_DIR)/bad.log; echo "FAIL scan hop check: rejected, but not on the spare hops"; exit 1; fi

# The SS bound on a written set of hops in which the hop out of a spare flop keeps
# +8.2 ps, above the FF bound and below the SS one: it must pass at FF and fail at
# SS on that hop alone, which is the worst of the spare hops out and of all hops.
check-scan-hops-ss-bad:
	mkdir -p $(HOPS_DIR)
	python3 scripts/scan_hops.py --routed tests/cases/scan_hops_ss_bad.csv --corner FF --check-min-ps $(HOPS_MIN_PS_FF) \
	  > $(HOPS_DIR)/ss_bad_ff.log || { cat $(HOPS_DIR)/ss_bad_ff.log; echo "FAIL scan hop check: the written hops fail at FF"; exit 1; }
	if python3 scripts/scan_hops.py --routed tests/cases/scan_hops_ss_bad.csv --corner SS --check-min-ps $(HOPS_MIN_PS_SS) \
	  > $(HOPS_DIR)/ss_bad.log; \
	then cat $(HOPS_DIR)/ss_bad.log; echo "FAIL scan hop check: a spare hop of +8.2 ps passed at SS"; exit 1; \
	elif [ "$$(grep '^FAIL' $(HOPS_DIR)/ss_bad.log | grep -c 'in shift +8.2 ps .*spare_3_flop_1 to u_mirror.head_set_q_0_/SI')" = 2 ] \
	  && [ "$$(grep -c '^FAIL' $(HOPS_DIR)/ss_bad.log)" = 2 ] && grep -q '^FAIL scan hops out of spare flops' $(HOPS_DIR)/ss_bad.log; \
	then grep '^FAIL' $(HOPS_DIR)/ss_bad.log | cut -c1-160; echo "PASS scan hop check at SS: rejected as expected"; \
	else cat $(HOPS_DIR)/ss_bad.log; echo "FAIL scan hop check at SS: rejected, but not on the spare hop alone"; exit 1; fi

# The same hops on another extraction of the routed database: HOPS_SPEF_DIR names a
# folder with FF.spef and SS.spef, such as a sign-off run's parasitics folder.
HOPS_SPEF_DIR ?=
scan-hops-spef: $(BACKEND_DIR)/10_eco.odb
	test -n "$(HOPS_SPEF_DIR)" || { echo "HOPS_SPEF_DIR names no folder"; exit 1; }
	$(call hops_report,$(BACKEND_DIR)/10_eco.odb,FF,$(HOPS_DIR)/spef_FF.csv,HOPS_SPEF=$(abspath $(HOPS_SPEF_DIR))/FF.spef)
	$(call hops_report,$(BACKEND_DIR)/10_eco.odb,SS,$(HOPS_DIR)/spef_SS.csv,HOPS_SPEF=$(abspath $(HOPS_SPEF_DIR))/SS.spef)
	@$(call hops_check,$(HOPS_DIR),spef)

# TARGETS
cts: $(BACKEND_DIR)/7_cts.odb
route: $(ROUTED_DEF) $(BACKEND_DIR)/reports/clock_layers.rpt
finish: $(ROUTED_GDS) $(ROUTED_PICTURE) $(BACKEND_DIR)/reports/clock_layers.rpt
clock-layers: $(BACKEND_DIR)/reports/clock_layers.rpt

# Fails by design: a trunk net routed on M3 and M4, and a clock that has no tree.
clock-layers-bad:
	$(CLOCK_LAYERS) --def tests/cases/clock_layers_bad.def

# A tree that keeps to M6 and M7 but for one 0.1 um step on M5 between two vias must
# be rejected, on that net alone.
clock-layers-step-bad:
	mkdir -p $(BACKEND_DIR)/reports
	if $(CLOCK_LAYERS) --def tests/cases/clock_layers_step.def > $(BACKEND_DIR)/reports/clock_layers_step.log; \
	then cat $(BACKEND_DIR)/reports/clock_layers_step.log; echo "FAIL clock layer check: a step on M5 passed"; exit 1; \
	elif [ "$$(grep '^FAIL' $(BACKEND_DIR)/reports/clock_layers_step.log)" = "FAIL: clock_spine_1: 1 segments, 0.100 um, off M6/M7 beyond pin access" ]; \
	then echo "PASS clock layer check: the step on M5 rejected as expected"; \
	else cat $(BACKEND_DIR)/reports/clock_layers_step.log; echo "FAIL clock layer check: rejected, but not on the step alone"; exit 1; fi
