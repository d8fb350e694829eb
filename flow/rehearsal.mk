# METAL-ONLY REHEARSAL
# Read after flow/layout.mk, whose backend stages give BACKEND_DIR, the kit views and
# the GDS merge. The rehearsal works on a copy of the routed database and is not released.
REHEARSAL_DIR := $(BUILD)/rehearsal
REHEARSAL_DEF := $(REHEARSAL_DIR)/final.def
REHEARSAL_NETLIST := $(REHEARSAL_DIR)/final.v
REHEARSAL_GDS := $(REHEARSAL_DIR)/final.gds
REHEARSAL_SHARED := flow/rehearsal.tcl flow/backend.tcl flow/settings.tcl flow/platform.tcl tools/tools.mk tools/layout_hooks.tcl
REHEARSAL_ENV = FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) SDC=$(SDC) BACKEND_DIR=$(BACKEND_DIR) \
  REHEARSAL_DIR=$(REHEARSAL_DIR) LAYOUT_HOOKS=$(LAYOUT_HOOKS)
REHEARSAL_CONFIG := signoff/$(TOP)_rehearsal.toml
REHEARSAL_CONFIG_900 := signoff/$(TOP)_rehearsal_900.toml
# Frozen check, setup, hold and the electrical checks, placement for the die area, and the goals
REHEARSAL_CHECKS := frozen,timing,placement,goals

.PHONY: rehearsal rehearsal-gds rehearsal-signoff

$(REHEARSAL_DIR)/rehearsal.odb $(REHEARSAL_DEF) $(REHEARSAL_NETLIST) &: $(call stamp,rehearsal,$(REHEARSAL_SHARED) $(SDC)) $(BACKEND_DIR)/10_eco.odb
	mkdir -p $(REHEARSAL_DIR)/logs
	$(REHEARSAL_ENV) $(LAYOUT_TOOL) flow/rehearsal.tcl > $(REHEARSAL_DIR)/logs/rehearsal.log 2>&1 \
	  || { tail -20 $(REHEARSAL_DIR)/logs/rehearsal.log; exit 1; }
	cat $(REHEARSAL_DIR)/reports/rehearsal.rpt

$(REHEARSAL_GDS): $(call stamp,rehearsal-gds,flow/gds.py) $(REHEARSAL_DEF)
	$(KLAYOUT) -zz -rd def=$(REHEARSAL_DEF) -rd out=$@ -rd tech=$(KIT_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" -rd empty="fakeram*" -r flow/gds.py

rehearsal: $(REHEARSAL_DEF) $(REHEARSAL_NETLIST)
rehearsal-gds: $(REHEARSAL_GDS)

# Both grades run even when the first fails. The configurations find the rehearsal and
# its start under BUILD.
rehearsal-signoff: $(REHEARSAL_DEF) $(REHEARSAL_GDS)
	status=0; \
	signoff run $(REHEARSAL_CONFIG) --only $(REHEARSAL_CHECKS) -D build=$(BUILD) --out $(BUILD)/signoff-rehearsal || status=1; \
	signoff run $(REHEARSAL_CONFIG_900) --only $(REHEARSAL_CHECKS) -D build=$(BUILD) --out $(BUILD)/signoff-rehearsal-900 || status=1; \
	exit $$status
