# hand-off views for chip integration: gds, netlist, abstract, timing models, parasitics, constraints
HANDOFF_DIR ?= $(SFB_ROOT)/build/handoff

.PHONY: handoff

$(HANDOFF_DIR)/sfb_bridge.slow.lib: $(FLOW_BUILD)/6_final.odb $(FLOW_SCRIPTS)/handoff.tcl $(SFB_SDC)
	@mkdir -p $(HANDOFF_DIR) $(FLOW_LOGS)
	@echo "flow: hand-off views"
	@for corner in slow fast; do \
	  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$$corner $(OPENROAD) $(FLOW_SCRIPTS)/handoff.tcl \
	    > $(FLOW_LOGS)/handoff_$$corner.log 2>&1 || { tail -30 $(FLOW_LOGS)/handoff_$$corner.log; exit 1; }; \
	done
	@cp $(SFB_ROOT)/constraints/sfb_bridge.*.sdc $(HANDOFF_DIR)/

handoff: $(HANDOFF_DIR)/sfb_bridge.slow.lib $(FLOW_BUILD)/6_final.gds
	@cp $(FLOW_BUILD)/6_final.gds $(HANDOFF_DIR)/sfb_bridge.gds
	@ls -l $(HANDOFF_DIR)
