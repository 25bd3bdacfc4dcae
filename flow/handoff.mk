# hand-off views for chip integration: gds, netlist, abstract, timing models, parasitics, constraints, scan chains
HANDOFF_DIR ?= $(SFB_ROOT)/build/handoff
HANDOFF_CHECK ?= $(HANDOFF_DIR)/check
HANDOFF_CORNERS = slow typical fast
HANDOFF_SMALL = sfb_bridge.lef $(HANDOFF_CORNERS:%=sfb_bridge.%.lib) sfb_bridge.sdc sfb_bridge.scan.txt
HANDOFF_INPUTS = $(FLOW_BUILD)/6_final.odb $(FLOW_SCRIPTS)/handoff.tcl $(SFB_SDC) \
                 $(SFB_ROOT)/constraints/sfb_bridge.func_test_mode.sdc
HANDOFF_PYTHON = $(or $(PYTHON_EXE),python3)
HANDOFF_SESSION = timeout 1200 openroad -no_init -no_splash -exit -threads 4

.PHONY: handoff views handoff-check handoff-check-planted

# one session of flow/handoff.tcl: step
define handoff_step
	@mkdir -p $(HANDOFF_DIR) $(FLOW_LOGS)
	@echo "flow: hand-off $(1)"
	@HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_STEP=$(1) $(OPENROAD) $(FLOW_SCRIPTS)/handoff.tcl \
	  > $(FLOW_LOGS)/handoff_$(1).log 2>&1 || { tail -30 $(FLOW_LOGS)/handoff_$(1).log; exit 1; }
endef

# netlist, abstract, parasitics of each corner and the integration constraints, which must read as they stand
$(HANDOFF_DIR)/sfb_bridge.v $(HANDOFF_DIR)/sfb_bridge.lef $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/sfb_bridge.%.spef) \
$(HANDOFF_DIR)/sfb_bridge.sdc &: $(HANDOFF_INPUTS) $(SFB_ROOT)/scripts/check_handoff_sdc.tcl
	$(call handoff_step,views)
	@tclsh $(SFB_ROOT)/scripts/check_handoff_sdc.tcl $(HANDOFF_DIR)/sfb_bridge.sdc

$(HANDOFF_DIR)/sfb_bridge.scan.txt: $(HANDOFF_INPUTS)
	$(call handoff_step,scan)

# a timing model for each corner, each in a session of its own
$(HANDOFF_DIR)/sfb_bridge.%.lib: $(HANDOFF_DIR)/sfb_bridge.%.spef $(HANDOFF_INPUTS)
	$(call handoff_step,$*)

$(HANDOFF_DIR)/sfb_bridge.gds: $(FLOW_BUILD)/6_final.gds
	@mkdir -p $(HANDOFF_DIR)
	@cp $< $@

handoff: $(HANDOFF_SMALL:%=$(HANDOFF_DIR)/%) $(HANDOFF_DIR)/sfb_bridge.v $(HANDOFF_DIR)/sfb_bridge.gds \
         $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/sfb_bridge.%.spef)
	@ls -l $(HANDOFF_DIR)

# The committed small views are renewed only here, from views built just before.
views: handoff
	@mkdir -p $(SFB_ROOT)/views
	@for view in $(HANDOFF_SMALL); do cp $(HANDOFF_DIR)/$$view $(SFB_ROOT)/views/$$view; done
	@echo "flow: $(words $(HANDOFF_SMALL)) small views copied to views/"

# Checks of the built views by use. The views are named as files and not as prerequisites, so a
# check never starts the flow.

# LEF abstract against the GDS
HANDOFF_CHECK_LEF = $(HANDOFF_PYTHON) $(SFB_ROOT)/scripts/check_handoff_lef.py

# Liberty models against the block at each corner: the block's figures, then the stand-in's
HANDOFF_CHECK_TIMING = SFB_ROOT=$(SFB_ROOT) FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_BUILD=$(FLOW_BUILD) \
                       HANDOFF_DIR=$(HANDOFF_DIR) CHECK_OUT=$(HANDOFF_CHECK) \
                       $(HANDOFF_SESSION) $(SFB_ROOT)/scripts/check_handoff_timing.tcl

# block figures of one corner, kept while they are newer than the database and the parasitics
define handoff_block_figures
	if [ ! -f $(HANDOFF_CHECK)/block.$(1).tsv ] || [ $(FLOW_BUILD)/6_final.odb -nt $(HANDOFF_CHECK)/block.$(1).tsv ] \
	   || [ $(HANDOFF_DIR)/sfb_bridge.$(1).spef -nt $(HANDOFF_CHECK)/block.$(1).tsv ] \
	   || [ $(SFB_ROOT)/scripts/check_handoff_timing.tcl -nt $(HANDOFF_CHECK)/block.$(1).tsv ]; then \
	  CHECK_CORNER=$(1) CHECK_SIDE=block $(HANDOFF_CHECK_TIMING) > $(HANDOFF_CHECK)/block.$(1).log 2>&1 \
	    || { tail -5 $(HANDOFF_CHECK)/block.$(1).log; echo "liberty: ERROR block figures at $(1), see $(HANDOFF_CHECK)/block.$(1).log"; exit 2; }; \
	fi
endef

handoff-check:
	@mkdir -p $(HANDOFF_CHECK); \
	for view in $(HANDOFF_SMALL) sfb_bridge.gds $(HANDOFF_CORNERS:%=sfb_bridge.%.spef); do \
	  [ -f $(HANDOFF_DIR)/$$view ] || { echo "handoff: ERROR missing $(HANDOFF_DIR)/$$view"; exit 2; }; \
	done; \
	status=0; \
	tclsh $(SFB_ROOT)/scripts/check_handoff_sdc.tcl $(HANDOFF_DIR)/sfb_bridge.sdc || status=1; \
	$(HANDOFF_CHECK_LEF) $(HANDOFF_DIR)/sfb_bridge.lef $(HANDOFF_DIR)/sfb_bridge.gds $(FLOW_PLATFORM)/sg13g2.map \
	  $(SFB_ROOT)/rtl/sfb_bridge.sv || status=1; \
	for corner in $(HANDOFF_CORNERS); do \
	  ( $(call handoff_block_figures,$$corner) ) || { status=1; continue; }; \
	  CHECK_CORNER=$$corner CHECK_SIDE=model $(HANDOFF_CHECK_TIMING) > $(HANDOFF_CHECK)/model.$$corner.log 2>&1; \
	  result=$$?; \
	  grep "^liberty:" $(HANDOFF_CHECK)/model.$$corner.log || tail -5 $(HANDOFF_CHECK)/model.$$corner.log; \
	  [ $$result -eq 0 ] || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "handoff: views pass"; else echo "handoff: views FAIL"; fi; \
	exit $$status

# Each check must fail on its planted view, with the failure that the view was planted for. A
# check that cannot run catches nothing.
HANDOFF_PLANTED = $(HANDOFF_CHECK)/planted

# one planted case: name, command that must fail, line that it must print
define handoff_planted_case
	$(2) > $(HANDOFF_PLANTED)/$(1).out 2>&1; \
	result=$$?; \
	grep -E "FAIL|ERROR" $(HANDOFF_PLANTED)/$(1).out | head -8; \
	if [ $$result -eq 1 ] && grep -qE '$(3)' $(HANDOFF_PLANTED)/$(1).out; then \
	  echo "handoff: planted $(1) caught"; \
	else \
	  echo "handoff: planted $(1) not caught (status $$result)"; status=1; \
	fi
endef

handoff-check-planted:
	@mkdir -p $(HANDOFF_PLANTED); \
	for view in sfb_bridge.lef sfb_bridge.gds sfb_bridge.slow.lib sfb_bridge.sdc sfb_bridge.slow.spef; do \
	  [ -f $(HANDOFF_DIR)/$$view ] || { echo "handoff: ERROR missing $(HANDOFF_DIR)/$$view"; exit 2; }; \
	done; \
	status=0; \
	tclsh $(SFB_ROOT)/tests/cases/handoff_moved_pin.tcl $(HANDOFF_DIR)/sfb_bridge.lef $(HANDOFF_PLANTED)/moved_pin.lef \
	  || { echo "handoff: ERROR planting the moved pin"; exit 2; }; \
	$(HANDOFF_PYTHON) $(SFB_ROOT)/tests/cases/handoff_top_metal2.py $(HANDOFF_DIR)/sfb_bridge.gds \
	  $(FLOW_PLATFORM)/sg13g2.map $(HANDOFF_PLANTED)/top_metal2.gds \
	  || { echo "handoff: ERROR planting the TopMetal2 shape"; exit 2; }; \
	tclsh $(SFB_ROOT)/tests/cases/handoff_slow_arc.tcl $(HANDOFF_DIR)/sfb_bridge.slow.lib $(HANDOFF_PLANTED)/slow_arc.lib \
	  || { echo "handoff: ERROR planting the changed arc"; exit 2; }; \
	tclsh $(SFB_ROOT)/tests/cases/handoff_sourced_sdc.tcl $(HANDOFF_DIR)/sfb_bridge.sdc $(HANDOFF_PLANTED)/sourced.sdc \
	  || { echo "handoff: ERROR planting the sourced constraints"; exit 2; }; \
	$(call handoff_planted_case,moved_pin,$(HANDOFF_CHECK_LEF) $(HANDOFF_PLANTED)/moved_pin.lef $(HANDOFF_DIR)/sfb_bridge.gds \
	  $(FLOW_PLATFORM)/sg13g2.map $(SFB_ROOT)/rtl/sfb_bridge.sv,^lef: FAIL pin lrx_data\[5\] on Metal2); \
	$(call handoff_planted_case,top_metal2,$(HANDOFF_CHECK_LEF) $(HANDOFF_DIR)/sfb_bridge.lef $(HANDOFF_PLANTED)/top_metal2.gds \
	  $(FLOW_PLATFORM)/sg13g2.map $(SFB_ROOT)/rtl/sfb_bridge.sv,^lef: nothing on TopMetal2 .* FAIL$$); \
	( $(call handoff_block_figures,slow) ) || exit 2; \
	$(call handoff_planted_case,slow_arc,CHECK_CORNER=slow CHECK_SIDE=model CHECK_LIBERTY=$(HANDOFF_PLANTED)/slow_arc.lib \
	  $(HANDOFF_CHECK_TIMING),^liberty: m_axi_\* out +setup slack. [0-9]+ ports .* FAIL at m_axi_awvalid$$); \
	$(call handoff_planted_case,sourced_sdc,tclsh $(SFB_ROOT)/scripts/check_handoff_sdc.tcl $(HANDOFF_PLANTED)/sourced.sdc,^sdc: FAIL line [0-9]+: invalid command name "source"); \
	exit $$status
