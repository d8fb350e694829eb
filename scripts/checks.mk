# PROJECT CHECKS
# The *-bad targets run a check on a broken input and fail by design.
include tools/sim-checks.mk

CHECKS_DIR := $(BUILD)/checks
CELL_MODELS := $(wildcard tb/cells/*.sv) tb/macros/fakeram7_256x34.sv tb/macros/fakeram7_64x256.sv

.PHONY: checks check-scan check-scan-bad check-reset check-reset-bad check-slvt check-slvt-bad \
        check-utilization check-utilization-bad report-clocks report-clocks-bad

checks: check-scan check-reset check-slvt check-utilization report-clocks clock-layers check-models check-abstract \
  check-hold-classes check-hold-cells check-final-port-paths check-area-added check-spares spare-list \
  clock-layers-step-bad check-scan-hops check-scan-hops-bad check-scan-hops-ss-bad

# SCAN SHIFT
# $(call scan_shift_check,FOLDER,NETLIST) builds cell models from the kit's Liberty,
# shifts a pattern through every chain of SCAN_CHAIN_FILE and compares it on the way out.
# The chains are stitched again after the clock tree. The check runs on the hand-off netlist and chain file.
SCAN_NETLIST ?= $(if $(HANDOFF_DIR),$(HANDOFF_DIR)/$(TOP).v,$(FINAL_NETLIST))
SCAN_CHAIN_FILE ?= $(if $(HANDOFF_DIR),$(HANDOFF_DIR)/scan_chains.txt,$(or $(FINAL_SCAN_CHAINS),$(SCAN_CHAINS)))

define scan_shift_check
mkdir -p $(1)
python3 scripts/scan_shift/cell_models.py --netlist $(2) --liberty $(CELL_LIBS) --lef $(CELL_LEFS) \
  --models $(CELL_MODELS) --output $(1)/cells.v || { echo "FAIL scan shift: no cell models"; exit 1; }
python3 scripts/scan_shift/check_shift.py --chains $(SCAN_CHAIN_FILE) --netlist $(2) > $(1)/cycles \
  || { cat $(1)/cycles; exit 1; }
$(call scan_shift_sim,$(1),$(2),$(1)/cells.v $(CELL_MODELS),$$(cat $(abspath $(1))/cycles))
python3 scripts/scan_shift/check_shift.py --chains $(SCAN_CHAIN_FILE) --netlist $(2) --log $(1)/sim.log
endef

check-scan:
	$(call scan_shift_check,$(CHECKS_DIR)/scan,$(SCAN_NETLIST))

# One flop of chain 3 is bypassed, so that chain is one stage short and inverts the other way.
check-scan-bad:
	mkdir -p $(CHECKS_DIR)/scan-bad
	python3 tests/cases/scan_chain_broken.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAIN_FILE) \
	  --chain 3 --position 100 --output $(CHECKS_DIR)/scan-bad/broken.v
	$(call scan_shift_check,$(CHECKS_DIR)/scan-bad,$(CHECKS_DIR)/scan-bad/broken.v)

# RESET
# The RTL runs from an all-X start through both resets at their minimum length.
RESET_SOURCES = $(RTL) $(CELL_MODELS)

check-reset:
	$(call reset_sim,$(CHECKS_DIR)/reset,$(RESET_SOURCES))

# A scratch copy of the RTL loses the reset of the pull request's valid register.
check-reset-bad:
	rm -rf $(CHECKS_DIR)/reset-bad && mkdir -p $(CHECKS_DIR)/reset-bad/copy
	cp -r rtl $(CHECKS_DIR)/reset-bad/copy/
	patch -s -d $(CHECKS_DIR)/reset-bad/copy -p1 --no-backup-if-mismatch < tests/cases/reset_removed.patch \
	  || { echo "FAIL reset check: tests/cases/reset_removed.patch no longer applies"; exit 1; }
	$(call reset_sim,$(CHECKS_DIR)/reset-bad,$(addprefix $(CHECKS_DIR)/reset-bad/copy/,$(filter rtl/%,$(RTL))) $(CELL_MODELS))

# SLVT SHARE
# Taps, fill and decap are not counted.
SLVT_DESIGN ?= $(or $(FINAL_DEF),$(PLACED_DEF))

define slvt_check
python3 scripts/check_vt_share.py $(1) --max-percent $(SLVT_MAX_PERCENT) \
  && echo "PASS slvt share: at most $(SLVT_MAX_PERCENT)% of the standard cells in $(1)" \
  || { echo "FAIL slvt share: $(1)"; exit 1; }
endef

check-slvt:
	$(call slvt_check,$(SLVT_DESIGN))

check-slvt-bad:
	$(call slvt_check,tests/cases/slvt_share_bad.def)

# UTILIZATION
# The floorplan sizes the core for 52% with scan flops, port buffers, taps and
# macros counted. Placement repair adds about two points, so the placed core must
# lie between 50% and 56%.
UTILIZATION_TARGET := 52
UTILIZATION_BAND := 50 56
UTILIZATION_LEFS := $(CELL_LEFS)

define utilization_check
python3 scripts/check_utilization.py --def $(1) --lef $(UTILIZATION_LEFS) \
  --target $(UTILIZATION_TARGET) --band $(UTILIZATION_BAND)
endef

check-utilization:
	$(call utilization_check,$(PLACED_DEF))

check-utilization-bad:
	$(call utilization_check,tests/cases/utilization_bad.def)

# CLOCK LATENCY
# Sign-off judges clock skew and latency, so this one only reports. It fails only
# when it cannot run, for example on a database without a clock tree.
CLOCK_DEF ?= $(or $(CTS_DEF),$(FINAL_DEF))
CLOCK_SPEF ?= $(FINAL_SPEF)

define clock_report
mkdir -p $(2)
FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) SDC=$(SDC) CLOCK_DEF=$(1) CLOCK_SPEF=$(3) \
CLOCK_REPORT=$(2)/clock_latency.rpt $(LAYOUT_TOOL) scripts/report_clocks.tcl > $(2)/report.log 2>&1 \
  || { grep '^FAIL' $(2)/report.log || { tail -5 $(2)/report.log; echo "FAIL clock report: the timing session stopped"; }; exit 1; }
grep -q '^REPORT' $(2)/report.log || { echo "FAIL clock report: nothing reported"; exit 1; }
cat $(2)/clock_latency.rpt
grep '^REPORT' $(2)/report.log
endef

report-clocks:
	$(call clock_report,$(CLOCK_DEF),$(CHECKS_DIR)/clocks,$(CLOCK_SPEF))

# The placed database has no clock tree yet.
report-clocks-bad:
	$(call clock_report,$(PLACED_DEF),$(CHECKS_DIR)/clocks-bad,)

# HAND-OFF TIMING MODELS
# The model of each corner is timed alone in a wrapper top in the open timer. Its
# slack must follow that of the routed block within MODEL_BOUND_PS at each port and
# in each port group. Both sides count the budgets from the clock ports, because
# the arcs of the model start at its clock pin and include the tree.
MODEL_DIR := $(CHECKS_DIR)/models
MODEL_CORNERS := SS FF
MODEL_BOUND_PS := 5
MODEL_TIMER ?= sta -no_splash -no_init -threads $(THREADS) -exit
MODEL_BLOCK_DB := $(BACKEND_DIR)/10_eco.odb
MODEL_CHECKS := $(addprefix check-model-,$(MODEL_CORNERS))
MODEL_ENV = FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) SDC=$(SDC)

.PHONY: check-models check-models-bad $(MODEL_CHECKS)

# $(call model_check,FOLDER,CORNER,LIBERTY)
define model_check
rm -rf $(1) && mkdir -p $(1)
python3 scripts/check_models/model_top.py --liberty $(3) --cell $(TOP) --netlist $(HANDOFF_DIR)/$(TOP).v \
  --top $(TOP)_model --output $(1)/top.v
$(MODEL_ENV) MODEL_CORNER=$(2) BLOCK_DB=$(MODEL_BLOCK_DB) PORT_SLACK=$(1)/block.slack \
  $(LAYOUT_TOOL) scripts/check_models/block_ports.tcl > $(1)/block.log 2>&1 \
  || { grep '^FAIL' $(1)/block.log || { tail -5 $(1)/block.log; echo "FAIL model check $(2): the block's timing session stopped"; }; exit 1; }
grep -q '^REPORT' $(1)/block.log || { echo "FAIL model check $(2): the block's timing session reported nothing"; exit 1; }
$(MODEL_ENV) MODEL_CORNER=$(2) MODEL_LIB=$(3) MODEL_TOP=$(1)/top.v PORT_SLACK=$(1)/model.slack \
  $(MODEL_TIMER) scripts/check_models/model_ports.tcl > $(1)/model.log 2>&1 \
  || { grep '^FAIL' $(1)/model.log || { tail -5 $(1)/model.log; echo "FAIL model check $(2): the model's timing session stopped"; }; exit 1; }
grep -q '^REPORT' $(1)/model.log || { echo "FAIL model check $(2): the model's timing session reported nothing"; exit 1; }
python3 scripts/check_models/compare.py --corner $(2) --block $(1)/block.slack --model $(1)/model.slack \
  --bound $(MODEL_BOUND_PS) > $(1)/compare.rpt || { cat $(1)/compare.rpt; exit 1; }
cat $(1)/compare.rpt
endef

check-models: $(MODEL_CHECKS)

$(MODEL_CHECKS): check-model-%: $(HANDOFF_DIR)/$(TOP)_%.lib $(HANDOFF_DIR)/$(TOP).v $(MODEL_BLOCK_DB)
	$(call model_check,$(MODEL_DIR)/$*,$*,$(HANDOFF_DIR)/$(TOP)_$*.lib)

# The fast model's hold arc of upd_valid is 10 ps short, so the model promises
# that port 10 ps more hold slack than the block has.
check-models-bad: $(HANDOFF_DIR)/$(TOP)_FF.lib $(HANDOFF_DIR)/$(TOP).v $(MODEL_BLOCK_DB)
	mkdir -p $(MODEL_DIR)/bad
	python3 tests/cases/model_arc_broken.py --liberty $(HANDOFF_DIR)/$(TOP)_FF.lib --pin upd_valid \
	  --type hold_rising --shift -10 --output $(MODEL_DIR)/bad/$(TOP)_FF.lib
	$(call model_check,$(MODEL_DIR)/bad/FF,FF,$(MODEL_DIR)/bad/$(TOP)_FF.lib)

# HAND-OFF ABSTRACT
# The LEF must match the outline, signal pins and M9 supply straps of the routed
# DEF, and obstruct M1 to M8 everywhere except on the pins.
ABSTRACT_CHECK = python3 scripts/check_models/check_abstract.py --def $(ROUTED_DEF) --macro $(TOP)

.PHONY: check-abstract check-abstract-bad

check-abstract: $(HANDOFF_DIR)/$(TOP).lef $(ROUTED_DEF)
	$(ABSTRACT_CHECK) --lef $(HANDOFF_DIR)/$(TOP).lef

# One pin of the link layer moves two M7 tracks along the north edge.
check-abstract-bad: $(HANDOFF_DIR)/$(TOP).lef $(ROUTED_DEF)
	mkdir -p $(CHECKS_DIR)/abstract-bad
	python3 tests/cases/lef_pin_moved.py --lef $(HANDOFF_DIR)/$(TOP).lef --pin h2d_req_valid --dx 0.128 \
	  --output $(CHECKS_DIR)/abstract-bad/$(TOP).lef
	$(ABSTRACT_CHECK) --lef $(CHECKS_DIR)/abstract-bad/$(TOP).lef

# CLOCK TREE REPORTS
# On the database after the tree and hold repair: no input port may reach a memory
# pin without a register, the hold buffers by class, the worst paths of the functional
# mode and the arrival of each early group and macro. HOLD_MAX_RETURN_SRAM and
# HOLD_MAX_TOTAL, when set, bound the hold buffers.
TREE_DATABASE ?= $(BACKEND_DIR)/7_cts.odb
TREE_REPORTS ?= $(BACKEND_DIR)/reports
TREE_ENV = FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) SDC=$(SDC) LAYOUT_DIR=$(LAYOUT_DIR) BACKEND_DIR=$(BACKEND_DIR) \
  LAYOUT_HOOKS=$(LAYOUT_HOOKS) PROJECT_DIR=$(CURDIR)
HOLD_MAX_RETURN_SRAM ?=
HOLD_MAX_TOTAL ?=

.PHONY: tree-report check-port-paths check-port-paths-bad hold-classes
tree-report: check-port-paths hold-classes
	$(TREE_ENV) TREE_DATABASE=$(TREE_DATABASE) TREE_REPORTS=$(TREE_REPORTS) $(LAYOUT_TOOL) flow/report_tree.tcl \
	  > $(TREE_REPORTS)/tree_report.log 2>&1 || { tail -20 $(TREE_REPORTS)/tree_report.log; exit 1; }
	cat $(TREE_REPORTS)/tree_taps.rpt $(TREE_REPORTS)/tree_worst.rpt

check-port-paths:
	mkdir -p $(BUILD)/checks
	$(TREE_ENV) PORT_DATABASE=$(TREE_DATABASE) $(LAYOUT_TOOL) scripts/check_port_paths.tcl \
	  > $(BUILD)/checks/port_paths.log 2>&1 || { tail -1 $(BUILD)/checks/port_paths.log; exit 1; }
	tail -1 $(BUILD)/checks/port_paths.log

check-port-paths-bad:
	mkdir -p $(BUILD)/checks
	$(TREE_ENV) PORT_DATABASE=$(TREE_DATABASE) PORT_BAD_DATABASE=$(BUILD)/checks/port_path_bad.odb \
	  $(LAYOUT_TOOL) tests/cases/port_path_to_memory.tcl > $(BUILD)/checks/port_path_bad.log 2>&1
	! $(MAKE) --no-print-directory check-port-paths TREE_DATABASE=$(BUILD)/checks/port_path_bad.odb

hold-classes:
	mkdir -p $(TREE_REPORTS)
	$(TREE_ENV) HOLD_DATABASE=$(TREE_DATABASE) HOLD_CSV=$(TREE_REPORTS)/hold_classes.csv \
	  HOLD_DETAIL=$(TREE_REPORTS)/hold_buffers.csv HOLD_MAX_RETURN_SRAM=$(HOLD_MAX_RETURN_SRAM) HOLD_MAX_TOTAL=$(HOLD_MAX_TOTAL) \
	  $(LAYOUT_TOOL) scripts/hold_classes.tcl > $(TREE_REPORTS)/hold_classes.log 2>&1 \
	  || { sed -n '/^class/,$$p' $(TREE_REPORTS)/hold_classes.log; exit 1; }
	sed -n '/^class/,$$p' $(TREE_REPORTS)/hold_classes.log

# HOLD BUFFERS AND PORT PATHS OF THE FINAL DATABASE
# The release bounds the hold buffers on the data return and SRAM inputs together,
# and in all classes.
FINAL_DATABASE := $(BACKEND_DIR)/10_eco.odb
HOLD_LIMIT_RETURN_SRAM := 600
HOLD_LIMIT_TOTAL := 2200

.PHONY: check-hold-classes check-hold-classes-bad check-hold-cells check-hold-cells-bad check-final-port-paths

check-hold-classes: $(FINAL_DATABASE)
	$(MAKE) --no-print-directory hold-classes TREE_DATABASE=$(FINAL_DATABASE) TREE_REPORTS=$(CHECKS_DIR)/hold \
	  HOLD_MAX_RETURN_SRAM=$(HOLD_LIMIT_RETURN_SRAM) HOLD_MAX_TOTAL=$(HOLD_LIMIT_TOTAL)

# A bound of 100 buffers in all lies below the design's figure.
check-hold-classes-bad: $(FINAL_DATABASE)
	$(MAKE) --no-print-directory hold-classes TREE_DATABASE=$(FINAL_DATABASE) TREE_REPORTS=$(CHECKS_DIR)/hold-bad \
	  HOLD_MAX_RETURN_SRAM=$(HOLD_LIMIT_RETURN_SRAM) HOLD_MAX_TOTAL=100

check-hold-cells: $(FINAL_DATABASE)
	mkdir -p $(CHECKS_DIR)
	$(TREE_ENV) HOLD_CELL_DATABASE=$(FINAL_DATABASE) $(LAYOUT_TOOL) scripts/check_hold_cells.tcl \
	  > $(CHECKS_DIR)/hold_cells.log 2>&1 || { tail -1 $(CHECKS_DIR)/hold_cells.log; exit 1; }
	tail -1 $(CHECKS_DIR)/hold_cells.log

# The buffer before a data macro's write data pin becomes a hold buffer.
check-hold-cells-bad: $(FINAL_DATABASE)
	mkdir -p $(CHECKS_DIR)
	$(TREE_ENV) HOLD_CELL_DATABASE=$(FINAL_DATABASE) HOLD_CELL_BAD_DATABASE=$(CHECKS_DIR)/hold_cells_bad.odb \
	  $(LAYOUT_TOOL) tests/cases/hold_cell_on_memory.tcl > $(CHECKS_DIR)/hold_cells_bad.log 2>&1
	! $(TREE_ENV) HOLD_CELL_DATABASE=$(CHECKS_DIR)/hold_cells_bad.odb $(LAYOUT_TOOL) scripts/check_hold_cells.tcl \
	  > $(CHECKS_DIR)/hold_cells_bad_check.log 2>&1
	tail -1 $(CHECKS_DIR)/hold_cells_bad_check.log

check-final-port-paths: $(FINAL_DATABASE)
	$(MAKE) --no-print-directory check-port-paths TREE_DATABASE=$(FINAL_DATABASE)

# AREA ADDED AFTER PLACEMENT
# The clock tree, its taps, hold repair and the routed rounds may add release 1.2's
# 243.6 um2 (its placed and routed DEFs) and 40 um2 more, for the tree and hold cells
# to move with a new placement.
AREA_ADDED_LIMIT := 283.6
AREA_ADDED_CHECK = python3 scripts/check_area_added.py --placed $(PLACED_DEF) --routed $(ROUTED_DEF) --lef $(UTILIZATION_LEFS)

.PHONY: check-area-added check-area-added-bad

check-area-added: $(PLACED_DEF) $(ROUTED_DEF)
	$(AREA_ADDED_CHECK) --max $(AREA_ADDED_LIMIT)

# A bound of 100 um2 lies below the design's figure.
check-area-added-bad: $(PLACED_DEF) $(ROUTED_DEF)
	$(AREA_ADDED_CHECK) --max 100
