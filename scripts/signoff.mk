# the whole sign-off: the level rebuilt to gds and its views, the signoff command, the project's own scripts
SIGNOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SIGNOFF_OUT ?= build/signoff/sfb_bridge
# --record to renew runs/signoff.csv, --release for the release bars
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS = $(SIGNOFF_ROOT)/build/signoff/logs

.PHONY: signoff signoff-build signoff-command power-sources

# feed points of the IR-drop check, from the final grid
power-sources: $(FLOW_BUILD)/6_final.odb
	FLOW_PLATFORM=$(FLOW_PLATFORM) POWER_DB=$(FLOW_BUILD)/6_final.odb \
	  POWER_TOML=$(SIGNOFF_ROOT)/signoff/sfb_bridge.power.toml \
	  $(OPENROAD) $(SIGNOFF_ROOT)/scripts/power_sources.tcl > $(FLOW_LOGS)/power_sources.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/power_sources.log; exit 1; }
	@grep "^power_sources:" $(FLOW_LOGS)/power_sources.log

signoff-build: route handoff power-sources flow-route-images

signoff-command:
	signoff run signoff/sfb_bridge.toml --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# The parts run in three chains side by side, each part even when one before it failed, and the
# last line counts them: the signoff command alone (about an hour, most of it the DRC deck), the
# checks on the layout and its views, and the planted bench runs with the sky130 reference.
SIGNOFF_CHAINS = "signoff-command" \
  "scan-shift scan-shift-planted clock-tree clock-tree-planted xcheck xcheck-planted floorplan-check \
   floorplan-check-planted kit-names kit-names-planted handoff-check handoff-check-planted" \
  "bench-timeout-planted bench-blocked-planted bench-flush-planted bench-answered-planted \
   bench-places-planted bench-urgent-planted sky130-synth sky130-bench"

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@$(MAKE) --no-print-directory signoff-build > $(SIGNOFF_LOGS)/build.log 2>&1 \
	  || { tail -30 $(SIGNOFF_LOGS)/build.log; echo "signoff: build FAIL"; echo "0 passed, 1 failed"; exit 1; }
	@$(SIGNOFF_ROOT)/scripts/signoff_parts.sh $(SIGNOFF_LOGS) $(FLOW_BUILD)/6_final.odb $(SIGNOFF_CHAINS)
