# FOUR-STATE SIMULATION OF THE TESTBENCH
# The second reset run takes a random start state in Verilator and starts from X here.

SIM_BUILD   ?= build/bench/sim
SIM_THREADS ?= 4
SIM_SEED    ?= 1
SIM_FILES   ?= $(wildcard tb/cells/*.sv) $(wildcard tb/macros/*.sv) $(wildcard rtl/*.sv) \
               tb/srg_ref_model.sv tb/otoro_srg_tb.sv

# The runs are those of design.json, with the directed cases that ride on them. The
# simulator has its own random start, so Verilator's options are left out.
SIM_RUN_COUNT := $(shell python3 -c 'import json; print(len(json.load(open("design.json"))["bench"]["plusargs"]))')
SIM_RUNS := $(addprefix run,$(shell seq 1 $(SIM_RUN_COUNT)))
sim_plusargs = $(shell python3 -c 'import json, sys; run = json.load(open("design.json"))["bench"]["plusargs"][int(sys.argv[1]) - 1]; \
  print(" ".join(word for word in run.split() if not word.startswith("+verilator+")))' $(1))

.PHONY: sim-bench
sim-bench: $(foreach run,$(SIM_RUNS),$(SIM_BUILD)/$(run).pass)

$(SIM_BUILD):
	mkdir -p $@

$(SIM_BUILD)/%.pass: $(SIM_FILES) $(wildcard tb/*.svh) design.json | $(SIM_BUILD)
	poppy sim $(SIM_FILES) +incdir+tb --timescale 1ns/1ps --top otoro_srg_tb --seed $(SIM_SEED) \
	  --threads $(SIM_THREADS) $(call sim_plusargs,$(patsubst run%,%,$*)) +period_ns=1.176 > $(SIM_BUILD)/$*.log 2>&1
	grep -q '^BENCH PASS' $(SIM_BUILD)/$*.log
	! grep -q 'BENCH FAIL' $(SIM_BUILD)/$*.log
	touch $@
