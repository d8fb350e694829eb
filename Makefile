TOP := otoro_srg
# Release 1.6 is a metal-only change on release 1.5.1's routed database, and each is
# signed off at both grades, 850 MHz and 900 MHz.
CONFIG := signoff/$(TOP)_eco.toml
CONFIG_900 := signoff/$(TOP)_eco_900.toml
BASE_CONFIG := signoff/$(TOP).toml
BASE_CONFIG_900 := signoff/$(TOP)_900.toml
SDC := constraints/$(TOP).sdc
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export SDC

BUILD := build
BUILD_REAL = $(realpath $(BUILD))
STAMPS := $(BUILD)/stamps
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v
# Parameter overrides (NAME=VALUE) are for scratch runs into another SYNTH_DIR
SYNTH_PARAMETERS :=
EQ_DIR = $(BUILD_REAL)/eq
SLVT_MAX_PERCENT := 32

$(shell mkdir -p $(STAMPS))

.DEFAULT_GOAL := all
.PHONY: all synth layout place picture equivalence equivalence-synth equivalence-placed model bench bench-four-state \
  signoff signoff-base ci

include tools/tools.mk

# CONTENT STAMPS
# $(call stamp,NAME,FILES,WORDS) names a file that holds the sha256 of FILES and
# WORDS and is rewritten only when that sum changes. A stage that depends on it is
# redone when its inputs change in content, not in date. Generated files are
# replaced only when their content changes, and the stages that read them behave
# the same way.
stamp = $(shell sum=$$( { sha256sum $(2) 2>&1; echo '$(3)'; } | sha256sum | cut -c1-64 ); \
  [ "$$(cat $(STAMPS)/$(1).sha256 2>/dev/null)" = "$$sum" ] || echo $$sum > $(STAMPS)/$(1).sha256)$(STAMPS)/$(1).sha256
update = cmp -s $(1) $(2) || cp $(1) $(2)

all: synth layout equivalence handoff change-all

# SYNTHESIS
synth: $(NETLIST)

$(SYNTH_DIR)/synth.done: $(call stamp,synth,design.json $(RTL) $(SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_EFFORT) $(SYNTH_PARAMETERS))
	$(call synthesize,$(SYNTH_DIR)/run,$(SYNTH_PARAMETERS))
	$(call update,$(SYNTH_DIR)/run/$(TOP).v,$(NETLIST))
	$(call update,$(SYNTH_DIR)/run/cells.rpt,$(SYNTH_DIR)/cells.rpt)
	python3 scripts/check_vt_share.py $(NETLIST) --max-percent $(SLVT_MAX_PERCENT)
	touch $@

$(NETLIST) $(SYNTH_DIR)/cells.rpt: $(SYNTH_DIR)/synth.done ;

# LAYOUT
# flow/layout.mk gives the targets layout (to GDS and the hand-off views) and
# place (through global placement and scan stitching), and the files
# PLACED_DEF, PLACED_NETLIST, FINAL_NETLIST and FLOORPLAN_CHECK.
-include flow/layout.mk
-include flow/handoff.mk
-include eco/eco.mk
ifeq ($(wildcard flow/layout.mk),)
layout place:
	@echo "flow/layout.mk is missing"; exit 1
endif

# EQUIVALENCE
# Only the proof of the last layout netlist counts for sign-off. The other two are
# for synthesis work and CI.
EQ_INPUTS = design.json $(RTL) tools/tools.mk scripts/drop_ports.py

equivalence: $(BUILD)/eq/final.done
equivalence-synth: $(BUILD)/eq/synth.done
equivalence-placed: $(BUILD)/eq/placed.done

$(BUILD)/eq/synth.done: $(call stamp,eq-synth,$(EQ_INPUTS)) $(NETLIST)
	$(call equivalence,$(abspath $(NETLIST)),$(abspath $(SYNTH_DIR)/run/stages),$(EQ_DIR)/synth)
	touch $@

$(BUILD)/eq/placed.done: $(call stamp,eq-placed,$(EQ_INPUTS)) $(PLACED_NETLIST)
	$(call equivalence,$(abspath $(PLACED_NETLIST)),$(abspath $(SYNTH_DIR)/run/stages),$(EQ_DIR)/placed)
	touch $@

$(BUILD)/eq/final.done: $(call stamp,eq-final,$(EQ_INPUTS)) $(FINAL_NETLIST)
	$(call equivalence,$(abspath $(FINAL_NETLIST)),$(abspath $(SYNTH_DIR)/run/stages),$(EQ_DIR)/final)
	touch $@

# MODEL AND BENCH
# bench runs the twelve testbench runs two-state as sign-off does, and
# bench-four-state runs them again from an unknown start.
-include model/model.mk
include tools/sim.mk

bench:
	bash scripts/run_bench.sh

bench-four-state: sim-bench

# README PICTURE
# doc/layout.png is generated from the layout picture, scaled down for the README.
LAYOUT_PICTURE ?= $(LAYOUT_DIR)/placed.png

picture: $(LAYOUT_PICTURE)
	convert $(LAYOUT_PICTURE) -resize 800x -colors 32 -strip doc/layout.png

# PROJECT CHECKS
-include scripts/checks.mk

# SPARE CELLS
-include scripts/spares.mk

# AREA TABLE
-include scripts/area.mk

# GDS LAYERS
-include scripts/gds_layers.mk

# SIGN-OFF
# Sign-off leaves each run's parasitics in SIGNOFF_DIR/NAME/parasitics, where the
# shift hops of the spare flops are timed once more after the runs.
SIGNOFF_DIR := $(BUILD)/signoff
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_FLAGS ?=

# Both grades run even when the first fails, so that one run shows every miss. The
# sign-off runs sit on a line of their own without $(MAKE), so that make -n only
# prints them; their status is kept for the end.
# signoff judges release 1.6, and signoff-base release 1.5.1, its start.
signoff: all
	$(FLOORPLAN_CHECK)
	$(FINAL_FLOORPLAN_CHECK)
	$(MAKE) checks
	$(MAKE) checks-change
	status=0; \
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(CONFIG_900) $(SIGNOFF_FLAGS) || status=1; \
	mkdir -p $(SIGNOFF_DIR); echo $$status > $(SIGNOFF_DIR)/status
	$(MAKE) check-change-hops-spef HOPS_SPEF_DIR=$(SIGNOFF_DIR)/$(TOP)_eco/parasitics
	exit $$(cat $(SIGNOFF_DIR)/status)

signoff-base: synth layout equivalence handoff
	$(FLOORPLAN_CHECK)
	$(FINAL_FLOORPLAN_CHECK)
	$(MAKE) checks
	status=0; \
	signoff run $(BASE_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(BASE_CONFIG_900) $(SIGNOFF_FLAGS) || status=1; \
	mkdir -p $(SIGNOFF_DIR); echo $$status > $(SIGNOFF_DIR)/status
	$(MAKE) scan-hops-spef HOPS_SPEF_DIR=$(SIGNOFF_DIR)/$(TOP)/parasitics
	exit $$(cat $(SIGNOFF_DIR)/status)

# CI
# The flow runs through detailed placement and scan stitching. Its gates and the
# floorplan check are each seen to reject a bad input in every run.
ci:
	$(MAKE) eco-sources
	signoff run $(BASE_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-ci-base
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff-ci
	signoff run $(CONFIG_900) --only lock,design,bench --out $(BUILD)/signoff-ci-900
	$(MAKE) place
	$(MAKE) layout-gates-bad
	$(MAKE) equivalence-placed
	signoff run $(BASE_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff-early
	signoff run $(BASE_CONFIG_900) --early $(PLACED_DEF) --out $(BUILD)/signoff-early-900
	$(FLOORPLAN_CHECK)
	! $(MAKE) layout-check-bad
	$(MAKE) check-scan check-reset check-slvt check-utilization SCAN_NETLIST=$(PLACED_NETLIST) SCAN_CHAIN_FILE=$(SCAN_CHAINS) \
	  SLVT_DESIGN=$(PLACED_DEF)
	$(MAKE) check-spares-placed check-spares-bad
	$(MAKE) clock-layers-step-bad check-scan-hops-ss-bad
