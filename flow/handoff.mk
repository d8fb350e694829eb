# HAND-OFF VIEWS
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
FINAL_SPEF := $(HANDOFF_DIR)/otoro_srg.spef
HANDOFF_ENV = FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) SDC=$(SDC) BACKEND_DIR=$(BACKEND_DIR) HANDOFF_DIR=$(HANDOFF_DIR)

.PHONY: handoff

$(HANDOFF_DIR)/otoro_srg_%.lib: $(call stamp,handoff,flow/handoff.tcl $(SDC) $(LAYOUT_SHARED)) $(BACKEND_DIR)/10_eco.odb
	mkdir -p $(HANDOFF_DIR)/logs
	$(HANDOFF_ENV) HANDOFF_CORNER=$* $(LAYOUT_TOOL) flow/handoff.tcl > $(HANDOFF_DIR)/logs/$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/logs/$*.log; exit 1; }

$(HANDOFF_DIR)/otoro_srg.lef $(HANDOFF_DIR)/otoro_srg.spef $(HANDOFF_DIR)/otoro_srg.v: $(HANDOFF_DIR)/otoro_srg_SS.lib ;

# Standalone constraints of each grade (name and core period in ps) and mode
HANDOFF_GRADES := 850:1176 900:1111
HANDOFF_SDCS := $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,func shift,\
  $(HANDOFF_DIR)/otoro_srg_$(firstword $(subst :, ,$(grade)))_$(mode).sdc))

$(HANDOFF_SDCS) &: $(call stamp,handoff,flow/handoff.tcl $(SDC) $(LAYOUT_SHARED)) $(BACKEND_DIR)/10_eco.odb
	mkdir -p $(HANDOFF_DIR)/logs
	for grade in $(HANDOFF_GRADES); do \
	  for mode in func shift; do \
	    log=$(HANDOFF_DIR)/logs/$${grade%%:*}_$$mode.log; \
	    $(HANDOFF_ENV) HANDOFF_CORNER=SS HANDOFF_MODE=$$mode HANDOFF_GRADE=$${grade%%:*} CORE_PERIOD_PS=$${grade#*:} \
	      $(LAYOUT_TOOL) flow/handoff.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  done; \
	done

handoff: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/otoro_srg_$(corner).lib) \
  $(HANDOFF_SDCS) $(ROUTED_GDS) $(FINAL_SCAN_CHAINS) $(BACKEND_DIR)/reports/clock_layers.rpt
	cp $(BACKEND_DIR)/10_eco.odb $(HANDOFF_DIR)/otoro_srg.odb
	cp $(ROUTED_DEF) $(HANDOFF_DIR)/otoro_srg.def
	cp $(ROUTED_GDS) $(HANDOFF_DIR)/otoro_srg.gds
	cp $(BACKEND_DIR)/reports/clock_layers.rpt $(HANDOFF_DIR)/clock_layers.rpt
	rm -f $(HANDOFF_DIR)/otoro_srg.sdc
	cp $(FINAL_SCAN_CHAINS) $(HANDOFF_DIR)/scan_chains.txt
	ls $(HANDOFF_DIR)
