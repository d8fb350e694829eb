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

.PHONY: cts route finish clock-layers clock-layers-bad scan-hops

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
# Launch, clock leaf and hold slack at FF in shift mode of every scan hop, on the
# restitched database before repair and on the routed one.
HOPS_DIR := $(BACKEND_DIR)/reports/scan_hops
HOPS_ENV = $(BACKEND_ENV) HOPS_CORNER=FF HOPS_MODE=shift

scan-hops: $(BACKEND_DIR)/7_2_restitch.odb $(BACKEND_DIR)/10_eco.odb
	mkdir -p $(HOPS_DIR)
	$(HOPS_ENV) HOPS_DATABASE=$(BACKEND_DIR)/7_2_restitch.odb HOPS_OUTPUT=$(HOPS_DIR)/before_repair.csv \
	  $(LAYOUT_TOOL) flow/report_scan_hops.tcl > $(HOPS_DIR)/before_repair.log 2>&1 || { tail -5 $(HOPS_DIR)/before_repair.log; exit 1; }
	$(HOPS_ENV) HOPS_DATABASE=$(BACKEND_DIR)/10_eco.odb HOPS_ROUTED=1 HOPS_OUTPUT=$(HOPS_DIR)/routed.csv \
	  $(LAYOUT_TOOL) flow/report_scan_hops.tcl > $(HOPS_DIR)/routed.log 2>&1 || { tail -5 $(HOPS_DIR)/routed.log; exit 1; }
	python3 scripts/scan_hops.py --before $(HOPS_DIR)/before_repair.csv --routed $(HOPS_DIR)/routed.csv | tee $(HOPS_DIR)/summary.rpt

# TARGETS
cts: $(BACKEND_DIR)/7_cts.odb
route: $(ROUTED_DEF) $(BACKEND_DIR)/reports/clock_layers.rpt
finish: $(ROUTED_GDS) $(ROUTED_PICTURE) $(BACKEND_DIR)/reports/clock_layers.rpt
clock-layers: $(BACKEND_DIR)/reports/clock_layers.rpt

# Fails by design: a trunk net routed on M3 and M4, and a clock that has no tree.
clock-layers-bad:
	$(CLOCK_LAYERS) --def tests/cases/clock_layers_bad.def
