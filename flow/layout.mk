# LAYOUT
LAYOUT_DIR := $(BUILD)/layout
FLOW_HOME ?= /opt/orfs/flow
REPORT_TOOL ?= openroad -no_splash -no_init
LAYOUT_SHARED := flow/settings.tcl flow/platform.tcl tools/tools.mk tools/layout_hooks.tcl
LAYOUT_ENV = FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) NETLIST=$(NETLIST) SDC=$(SDC) LAYOUT_DIR=$(LAYOUT_DIR)

PLACED_DEF := $(LAYOUT_DIR)/placed.def
PLACED_NETLIST := $(LAYOUT_DIR)/placed.v
SCAN_CHAINS := $(LAYOUT_DIR)/scan_chains.txt
# The netlist right after the spare stage, which sign-off's equivalence takes as its
# reference (files.synth in the shared sign-off include).
SPARED_NETLIST := $(LAYOUT_DIR)/spared.v
FINAL_NETLIST ?= $(PLACED_NETLIST)
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --def $(PLACED_DEF) --chains $(SCAN_CHAINS) --settings flow/settings.tcl --pending tb/pending

.PHONY: place layout layout-report layout-check layout-check-bad layout-gates-bad

# $(call layout_stage,SCRIPT,LOG) runs one stage script with the router.
define layout_stage
mkdir -p $(LAYOUT_DIR)/logs
$(LAYOUT_ENV) $(LAYOUT_TOOL) flow/$(1).tcl > $(LAYOUT_DIR)/logs/$(2).log 2>&1 \
  || { tail -20 $(LAYOUT_DIR)/logs/$(2).log; exit 1; }
! grep -E $(LAYOUT_LOG_FAULTS) $(LAYOUT_DIR)/logs/$(2).log || { echo "$(2): a constraint matches nothing"; exit 1; }
endef

# STAGES
$(LAYOUT_DIR)/1_floorplan.odb: $(call stamp,layout-floorplan,flow/floorplan.tcl $(SDC) $(LAYOUT_SHARED)) $(NETLIST)
	$(call layout_stage,floorplan,1_floorplan)

$(LAYOUT_DIR)/2_pdn.odb: $(call stamp,layout-pdn,flow/pdn.tcl $(LAYOUT_SHARED)) $(LAYOUT_DIR)/1_floorplan.odb
	$(call layout_stage,pdn,2_pdn)

$(LAYOUT_DIR)/3_scan_swap.odb: $(call stamp,layout-scan-swap,flow/scan_swap.tcl $(LAYOUT_SHARED)) $(LAYOUT_DIR)/2_pdn.odb
	$(call layout_stage,scan_swap,3_scan_swap)

$(LAYOUT_DIR)/3_1_spares.odb: $(call stamp,layout-spares,flow/spares.tcl $(LAYOUT_SHARED)) $(LAYOUT_DIR)/3_scan_swap.odb
	$(call layout_stage,spares,3_1_spares)

# Reads the spare stage's database and writes the reference netlist; it writes no
# database, so the stages after it do not depend on it.
$(SPARED_NETLIST): $(call stamp,layout-spared-netlist,flow/spared_netlist.tcl $(LAYOUT_SHARED)) $(LAYOUT_DIR)/3_1_spares.odb
	$(call layout_stage,spared_netlist,3_2_spared_netlist)

$(LAYOUT_DIR)/4_place_global.odb: $(call stamp,layout-place-global,flow/place_global.tcl $(LAYOUT_SHARED)) $(LAYOUT_DIR)/3_1_spares.odb
	$(call layout_stage,place_global,4_place_global)

$(LAYOUT_DIR)/5_scan_stitch.odb $(SCAN_CHAINS) &: $(call stamp,layout-scan-stitch,flow/scan_stitch.tcl flow/scan.tcl $(LAYOUT_SHARED)) $(LAYOUT_DIR)/4_place_global.odb
	$(call layout_stage,scan_stitch,5_scan_stitch)

$(LAYOUT_DIR)/6_place_detail.odb $(PLACED_DEF) $(PLACED_NETLIST) &: $(call stamp,layout-place-detail,flow/place_detail.tcl $(LAYOUT_SHARED)) $(LAYOUT_DIR)/5_scan_stitch.odb
	$(call layout_stage,place_detail,6_place_detail)

# REPORTS
# OpenROAD reads the DEF. One run writes the reports, and a second in the GUI build draws the picture.
$(LAYOUT_DIR)/reports/placed_summary.rpt $(LAYOUT_DIR)/placed.png &: $(call stamp,layout-report,flow/report_placed.tcl $(LAYOUT_SHARED)) $(PLACED_DEF)
	mkdir -p $(LAYOUT_DIR)/logs
	$(LAYOUT_ENV) $(REPORT_TOOL) -exit flow/report_placed.tcl > $(LAYOUT_DIR)/logs/7_report.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/7_report.log; exit 1; }
	$(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen $(REPORT_TOOL) -gui flow/report_placed.tcl > $(LAYOUT_DIR)/logs/7_picture.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/7_picture.log; exit 1; }
	grep -A11 "GRT-0096" $(LAYOUT_DIR)/logs/7_report.log | tail -n +2 > $(LAYOUT_DIR)/reports/placed_routing.rpt
	grep "^Net  \|Worstcase IR drop\|Percentage drop" $(LAYOUT_DIR)/logs/7_report.log > $(LAYOUT_DIR)/reports/placed_ir.rpt
	cat $(LAYOUT_DIR)/reports/placed_summary.rpt $(LAYOUT_DIR)/reports/placed_routing.rpt $(LAYOUT_DIR)/reports/placed_ir.rpt

# TARGETS
place: $(PLACED_DEF) $(PLACED_NETLIST) $(SCAN_CHAINS) $(SPARED_NETLIST)

layout-report: $(LAYOUT_DIR)/reports/placed_summary.rpt

layout: layout-report $(SPARED_NETLIST)

layout-check: $(PLACED_DEF) $(SCAN_CHAINS)
	$(FLOORPLAN_CHECK)

# Fails by design: the check must reject a floorplan with a rotated macro, a missing
# channel blockage, a pin on the wrong edge, a short chain and a signal on M8.
layout-check-bad:
	python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def \
	  --chains tests/cases/scan_chains_bad.txt --settings tests/cases/settings_bad.tcl

# CLOCK TREE, ROUTING AND FINISHING
-include flow/backend.mk
ifneq ($(wildcard flow/backend.mk),)
layout: finish
endif

# FLOW GATES
# Each run below must fail: a constraint that names a missing port, flops left
# without a clock, a macro moved onto another, and a grid whose VSS rails lost
# their vias. The target fails if any of them passes.
GATE_DIR := $(BUILD)/layout-gates
GATE_ENV = FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) NETLIST=$(NETLIST) PROJECT_SDC=$(SDC) PROJECT_DIR=$(CURDIR)

define expect_gate_failure
mkdir -p $(GATE_DIR)/$(1)
if $(GATE_ENV) LAYOUT_DIR=$(GATE_DIR)/$(1) SDC=$(2) $(LAYOUT_TOOL) $(3) > $(GATE_DIR)/$(1)/run.log 2>&1 \
   && ! grep -qE $(LAYOUT_LOG_FAULTS) $(GATE_DIR)/$(1)/run.log; \
then echo "FAIL flow gate $(1): the bad input passed"; exit 1; \
else echo "PASS flow gate $(1): rejected as expected"; fi
endef

layout-gates-bad: $(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_DIR)/2_pdn.odb
	$(call expect_gate_failure,unmatched,tests/cases/sdc_unmatched.tcl,flow/floorplan.tcl)
	$(call expect_gate_failure,unclocked,tests/cases/sdc_unclocked.tcl,flow/floorplan.tcl)
	mkdir -p $(GATE_DIR)/macro_overlap
	cp $(LAYOUT_DIR)/1_floorplan.odb $(GATE_DIR)/macro_overlap/
	$(call expect_gate_failure,macro_overlap,$(SDC),tests/cases/macro_overlap.tcl)
	mkdir -p $(GATE_DIR)/grid
	cp $(LAYOUT_DIR)/2_pdn.odb $(GATE_DIR)/grid/
	$(call expect_gate_failure,grid,$(SDC),tests/cases/grid_unconnected.tcl)
