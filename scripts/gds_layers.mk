# GDS LAYERS
# The mask layers in which the metal-only change differs from its base, for the
# hand-off. A change on a base layer or in the cell placements fails.
GDS_BASE ?= $(BUILD)/backend/final.gds
GDS_CHANGED ?= $(BUILD)/eco/final.gds
GDS_LAYERS := $(BUILD)/eco/handoff/changed_layers.txt
GDS_BAD_DIR := $(BUILD)/checks/gds_bad
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_COMPARE = $(GDS_PYTHON) scripts/compare_gds_layers.py --top $(TOP) --tech $(KIT_DIR)/KLayout/asap7.lyt --threads $(THREADS)

.PHONY: gds-layers gds-layers-bad

gds-layers: $(GDS_BASE) $(GDS_CHANGED)
	$(GDS_COMPARE) $(GDS_BASE) $(GDS_CHANGED) --output $(GDS_LAYERS)

# BAD INPUT
# A copy of the base GDS with one spare flop moved by one site must fail on the
# placement check.
gds-layers-bad: $(GDS_BASE)
	mkdir -p $(GDS_BAD_DIR)
	$(GDS_PYTHON) tests/cases/gds_cell_moved.py --gds $(GDS_BASE) --output $(GDS_BAD_DIR)
	if $(GDS_COMPARE) $(GDS_BASE) $(GDS_BAD_DIR)/cell_moved.gds --output $(GDS_BAD_DIR)/cell_moved.txt \
	  > $(GDS_BAD_DIR)/cell_moved.log 2>&1; \
	then echo "FAIL gds layers cell_moved: the bad input passed"; exit 1; \
	elif grep -q '^FAIL gds placements' $(GDS_BAD_DIR)/cell_moved.log; \
	then grep '^FAIL gds placements' $(GDS_BAD_DIR)/cell_moved.log | cut -c1-240; echo "PASS gds layers cell_moved: rejected as expected"; \
	else cat $(GDS_BAD_DIR)/cell_moved.log; echo "FAIL gds layers cell_moved: rejected, but not by the placement check"; exit 1; fi
