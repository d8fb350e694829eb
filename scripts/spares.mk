# SPARE CELLS
# The drive figures come from the kit's LVT views at SS, the only flavour that the
# spare masters take.
SPARE_DIR := $(BUILD)/checks/spares
SPARE_BAD_DIR := $(SPARE_DIR)/bad
SPARE_LIST := $(BUILD)/handoff/spare_cells.txt
SPARE_LIB_GROUPS := AO INVBUF OA SIMPLE SEQ
SPARE_LIBS := $(foreach group,$(SPARE_LIB_GROUPS),$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_LVT_SS_nldm_2*.lib*))
SPARE_VIEWS = --settings flow/settings.tcl --lef $(CELL_LEFS) --liberty $(SPARE_LIBS)
SPARE_CHECK = python3 scripts/check_spares.py $(SPARE_VIEWS) --pending tb/pending

# The wildcard drops a missing file without a word, so the count is checked.
define spare_views_found
test $(words $(SPARE_LIBS)) -eq $(words $(SPARE_LIB_GROUPS)) \
  || { echo "FAIL spare check: $(words $(SPARE_LIBS)) of the $(words $(SPARE_LIB_GROUPS)) LVT SS Liberty files in $(KIT_LIB_DIR)"; exit 1; }
endef

.PHONY: check-spares check-spares-placed check-spares-bad spare-list
.PHONY: check-spares-change check-spares-change-bad spare-list-change

check-spares: $(FINAL_DEF) $(PLACED_DEF) $(FINAL_SCAN_CHAINS)
	$(spare_views_found)
	$(SPARE_CHECK) --def $(FINAL_DEF) --placed $(PLACED_DEF) --chains $(FINAL_SCAN_CHAINS)

check-spares-placed: $(PLACED_DEF) $(SCAN_CHAINS)
	$(spare_views_found)
	$(SPARE_CHECK) --def $(PLACED_DEF) --chains $(SCAN_CHAINS)

# BAD INPUTS
# Copies of the placed DEF, each with one fault: a cluster removed, one spare input
# off its tie net, and a fabric register moved far from both fabric clusters. Each
# must fail, and on the check of its own fault.
# $(call spare_rejected,CASE,CHECK)
define spare_rejected
if $(SPARE_CHECK) --def $(SPARE_BAD_DIR)/$(1).def --chains $(SCAN_CHAINS) > $(SPARE_BAD_DIR)/$(1).log 2>&1; \
then echo "FAIL spare check $(1): the bad input passed"; exit 1; \
elif grep -q '^FAIL $(2)' $(SPARE_BAD_DIR)/$(1).log; \
then grep '^FAIL $(2)' $(SPARE_BAD_DIR)/$(1).log | cut -c1-240; echo "PASS spare check $(1): rejected as expected"; \
else cat $(SPARE_BAD_DIR)/$(1).log; echo "FAIL spare check $(1): rejected, but not by the $(2) check"; exit 1; fi
endef

check-spares-bad: $(PLACED_DEF) $(SCAN_CHAINS)
	$(spare_views_found)
	mkdir -p $(SPARE_BAD_DIR)
	python3 tests/cases/spare_bad.py --def $(PLACED_DEF) --chains $(SCAN_CHAINS) --settings flow/settings.tcl \
	  --lef $(CELL_LEFS) --clock fab_clk --output $(SPARE_BAD_DIR)
	$(call spare_rejected,cluster_missing,spare clusters)
	$(call spare_rejected,input_floating,spare inputs)
	$(call spare_rejected,register_far,spare reach fab_clk)

# HAND-OFF LIST
$(SPARE_LIST): $(FINAL_DEF) scripts/spare_list.py scripts/check_spares.py flow/settings.tcl
	$(spare_views_found)
	mkdir -p $(dir $@)
	python3 scripts/spare_list.py --def $(FINAL_DEF) $(SPARE_VIEWS) --output $@.new
	mv $@.new $@

handoff: $(SPARE_LIST)

spare-list: $(SPARE_LIST)
	head -3 $(SPARE_LIST)

# METAL-ONLY CHANGE
# The change leaves the scan path alone, so its spare flops are checked against the
# base's chains.
SPARE_USED ?= $(BUILD)/eco/used_spares.tsv
CHANGE_DEF ?= $(BUILD)/eco/final.def
SPARE_CHANGE_BAD_DIR := $(BUILD)/eco/checks/spares/bad
SPARE_CHANGE_LIST := $(BUILD)/eco/handoff/spare_cells.txt

check-spares-change: $(CHANGE_DEF) $(SPARE_USED) $(PLACED_DEF) $(FINAL_SCAN_CHAINS)
	$(spare_views_found)
	$(SPARE_CHECK) --def $(CHANGE_DEF) --placed $(PLACED_DEF) --chains $(FINAL_SCAN_CHAINS) --used $(SPARE_USED)

# The change's list, each time with one used cell left out: a gate with an input off
# its tie net, which the rules of an unused cell must reject, and the quiet flop behind
# the used clock gate, which only the gate group rule sees. The check's own FAIL line
# must name the cell, given in the case's first line.
# $(call spare_used_rejected,CASE,CHECK)
define spare_used_rejected
cell=$$(sed -n '1s/^# removed: //p' $(SPARE_CHANGE_BAD_DIR)/$(1).tsv); \
test -n "$$cell" || { echo "FAIL spare check $(1): no removed cell named"; exit 1; }; \
if $(SPARE_CHECK) --def $(CHANGE_DEF) --chains $(FINAL_SCAN_CHAINS) --used $(SPARE_CHANGE_BAD_DIR)/$(1).tsv \
  > $(SPARE_CHANGE_BAD_DIR)/$(1).log 2>&1; \
then echo "FAIL spare check $(1): the bad input passed"; exit 1; \
elif grep -q "^FAIL $(2): .*$$cell " $(SPARE_CHANGE_BAD_DIR)/$(1).log; \
then grep '^FAIL $(2)' $(SPARE_CHANGE_BAD_DIR)/$(1).log | cut -c1-240; echo "PASS spare check $(1): rejected as expected"; \
else cat $(SPARE_CHANGE_BAD_DIR)/$(1).log; echo "FAIL spare check $(1): rejected, but not by the $(2) check of $$cell"; exit 1; fi
endef

check-spares-change-bad: $(CHANGE_DEF) $(SPARE_USED) $(FINAL_SCAN_CHAINS)
	$(spare_views_found)
	mkdir -p $(SPARE_CHANGE_BAD_DIR)
	python3 tests/cases/spare_used_bad.py --used $(SPARE_USED) --settings flow/settings.tcl --lef $(CELL_LEFS) \
	  --output $(SPARE_CHANGE_BAD_DIR)
	$(call spare_used_rejected,used_cell_missing,spare inputs)
	$(call spare_used_rejected,group_flop_missing,spare used groups)

$(SPARE_CHANGE_LIST): $(CHANGE_DEF) $(SPARE_USED) scripts/spare_list.py scripts/check_spares.py flow/settings.tcl
	$(spare_views_found)
	mkdir -p $(dir $@)
	python3 scripts/spare_list.py --def $(CHANGE_DEF) --used $(SPARE_USED) $(SPARE_VIEWS) --output $@.new
	mv $@.new $@

spare-list-change: $(SPARE_CHANGE_LIST)
	head -4 $(SPARE_CHANGE_LIST)
