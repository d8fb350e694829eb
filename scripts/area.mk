# AREA TABLE
# Standard-cell area and count by class and by unit at synthesis, after detailed
# placement and routed, with the worst setup slack at SS in func mode of each class
# and unit on sign-off's parasitics. A new cell is classed by the stage database in
# which it first appears. AREA_BUILD names the build to read, AREA_OUT the folder
# that receives:
#   area_table.txt   the class, resize, unit, macro and stage tables and the exact areas
#   area_table.csv   the same figures, one row a table, name and point
#   stages/*.tsv     the cells of each stage, and the cell area of the two DEFs
#   slack.tsv        the worst setup slack of each routed cell
#   slack.txt        the timer's worst setup slack and the port budgets' reference registers
#   logs/            the router's log of each job
# path-report writes path.rpt and path.log to the same folder.
# A build without sign-off's parasitics is read with AREA_SIGNOFF_DIR= (empty), and
# its slack columns then say 'not run'.
AREA_BUILD ?= $(BUILD)
AREA_NETLIST ?= $(AREA_BUILD)/synth/$(TOP).v
AREA_LAYOUT_DIR ?= $(AREA_BUILD)/layout
AREA_BACKEND_DIR ?= $(AREA_BUILD)/backend
AREA_SIGNOFF_DIR ?= $(AREA_BUILD)/signoff/$(TOP)
AREA_OUT ?= $(AREA_BUILD)/area
AREA_ENV = FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) SDC=$(SDC) TOP=$(TOP) AREA_SIGNOFF_DIR=$(AREA_SIGNOFF_DIR)

AREA_DATABASES = $(addprefix $(AREA_LAYOUT_DIR)/,1_floorplan.odb 2_pdn.odb 3_scan_swap.odb 3_1_spares.odb 4_place_global.odb \
  5_scan_stitch.odb 6_place_detail.odb) \
  $(addprefix $(AREA_BACKEND_DIR)/,7_1_tree.odb 7_2_restitch.odb 7_cts.odb 9_route.odb 10_eco.odb)

.PHONY: area-table area-table-bad path-report output-report

# $(call area_job,JOB,INPUT,OUTPUT,LOG) runs one job of the area script with the router.
define area_job
$(AREA_ENV) AREA_JOB=$(1) AREA_INPUT=$(2) AREA_OUTPUT=$(3) $(LAYOUT_TOOL) scripts/area_table.tcl > $(4) 2>&1 \
  || { tail -3 $(4); echo "FAIL area table: $(1) of $(2)"; exit 1; }
endef

area-table:
	rm -rf $(AREA_OUT)/stages $(AREA_OUT)/logs && mkdir -p $(AREA_OUT)/stages $(AREA_OUT)/logs
	$(call area_job,cells,$(AREA_NETLIST),$(AREA_OUT)/stages/synth.tsv,$(AREA_OUT)/logs/synth.log)
	for database in $(AREA_DATABASES); do \
	  stage=$$(basename $$database .odb); \
	  $(call area_job,cells,$$database,$(AREA_OUT)/stages/$$stage.tsv,$(AREA_OUT)/logs/$$stage.log); \
	done
	$(call area_job,def,$(AREA_LAYOUT_DIR)/placed.def,$(AREA_OUT)/stages/placed_def.tsv,$(AREA_OUT)/logs/placed_def.log)
	$(call area_job,def,$(AREA_BACKEND_DIR)/final.def,$(AREA_OUT)/stages/routed_def.tsv,$(AREA_OUT)/logs/routed_def.log)
	$(if $(AREA_SIGNOFF_DIR),$(call area_job,slack,$(AREA_BACKEND_DIR)/10_eco.odb,$(AREA_OUT)/slack.tsv,$(AREA_OUT)/logs/slack.log))
	python3 scripts/area_table.py --stages $(AREA_OUT)/stages \
	  --placed-def $(AREA_OUT)/stages/placed_def.tsv --routed-def $(AREA_OUT)/stages/routed_def.tsv \
	  $(if $(AREA_SIGNOFF_DIR),--slack $(AREA_OUT)/slack.tsv --signoff-report $(AREA_SIGNOFF_DIR)/report.json) \
	  --title "Cell area of $(abspath $(AREA_BUILD))" --csv $(AREA_OUT)/area_table.csv --text $(AREA_OUT)/area_table.txt

# Fails by design: the build lacks the database of the chains stitched again after the tree.
area-table-bad:
	rm -rf $(AREA_OUT)/bad && mkdir -p $(AREA_OUT)/bad/layout $(AREA_OUT)/bad/backend
	ln -s $(abspath $(filter $(AREA_LAYOUT_DIR)/%,$(AREA_DATABASES)) $(AREA_LAYOUT_DIR)/placed.def) $(AREA_OUT)/bad/layout/
	ln -s $(abspath $(filter-out %/7_2_restitch.odb,$(filter $(AREA_BACKEND_DIR)/%,$(AREA_DATABASES))) \
	  $(AREA_BACKEND_DIR)/final.def) $(AREA_OUT)/bad/backend/
	! $(MAKE) --no-print-directory area-table AREA_LAYOUT_DIR=$(AREA_OUT)/bad/layout AREA_BACKEND_DIR=$(AREA_OUT)/bad/backend \
	  AREA_SIGNOFF_DIR= AREA_OUT=$(AREA_OUT)/bad/out > $(AREA_OUT)/bad/run.log 2>&1
	grep "^FAIL area table: cells of .*/7_2_restitch.odb" $(AREA_OUT)/bad/run.log

# WORST PATH
# The worst setup path at SS in func mode on sign-off's parasitics of the routed
# block, from PATH_FROM to PATH_TO. Each is a pattern of ports, pins or cells
# (upd_data*, u_conflict.wbb_ready_q*/D).
PATH_FROM ?=
PATH_TO ?=

path-report:
	@[ -n '$(PATH_FROM)' ] && [ -n '$(PATH_TO)' ] || { echo "FAIL path report: PATH_FROM and PATH_TO must be given"; exit 1; }
	mkdir -p $(AREA_OUT)
	$(AREA_ENV) PATH_FROM='$(PATH_FROM)' PATH_TO='$(PATH_TO)' PATH_DATABASE=$(AREA_BACKEND_DIR)/10_eco.odb \
	  PATH_REPORT=$(AREA_OUT)/path.rpt $(LAYOUT_TOOL) scripts/report_path.tcl > $(AREA_OUT)/path.log 2>&1 \
	  || { tail -3 $(AREA_OUT)/path.log; echo "FAIL path report: the timing session stopped"; exit 1; }
	cat $(AREA_OUT)/path.rpt

# OUTPUT SLACK
# The worst setup slack at SS of each output group on sign-off's parasitics of the
# routed block, with the output budgets read as sign-off reads them and as the
# router reads them.
OUTPUT_SPEF_DIR ?= $(AREA_SIGNOFF_DIR)/parasitics

output-report:
	mkdir -p $(AREA_OUT)
	$(AREA_ENV) OUTPUT_DATABASE=$(AREA_BACKEND_DIR)/10_eco.odb OUTPUT_SPEF_DIR=$(OUTPUT_SPEF_DIR) \
	  OUTPUT_REPORT=$(AREA_OUT)/output_slack.rpt $(LAYOUT_TOOL) scripts/report_output_slack.tcl > $(AREA_OUT)/output_slack.log 2>&1 \
	  || { tail -3 $(AREA_OUT)/output_slack.log; echo "FAIL output report: the timing session stopped"; exit 1; }
