# scan shift and capture of the stitched netlist, gate-level simulation in icarus
SCAN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SCAN_BUILD ?= $(SCAN_ROOT)/build/scan
SCAN_DATABASE ?= $(SCAN_ROOT)/build/flow/9_scan_stitch.odb
SCAN_REPORT ?= $(SCAN_ROOT)/build/flow/reports/scan_chains.txt

.PHONY: scan-shift scan-shift-planted scan-capture scan-capture-planted

# The database is named as a file and not as a prerequisite, so the check never starts the flow.
scan-shift:
	$(SCAN_ROOT)/scripts/scan_shift.sh $(SCAN_BUILD)/design $(SCAN_DATABASE) $(SCAN_REPORT)

# a flop bypassed in chain 5 must be reported, and only as a failed check
scan-shift-planted:
	@mkdir -p $(SCAN_BUILD)/planted; \
	if [ ! -f $(SCAN_DATABASE) ] || [ ! -f $(SCAN_REPORT) ]; then \
	  echo "SCAN ERROR missing $(SCAN_DATABASE) or $(SCAN_REPORT)"; exit 2; \
	fi; \
	SCAN_DATABASE=$(SCAN_DATABASE) SCAN_REPORT=$(SCAN_REPORT) \
	SCAN_DAMAGED=$(SCAN_BUILD)/planted/scan_broken.odb \
	  timeout 300 openroad -no_init -no_splash -exit -threads 4 $(SCAN_ROOT)/tests/cases/scan_break.tcl \
	  > $(SCAN_BUILD)/planted/scan_break.log 2>&1 \
	  || { echo "SCAN ERROR scan_break.tcl failed, see $(SCAN_BUILD)/planted/scan_break.log"; exit 2; }; \
	grep "^scan_break:" $(SCAN_BUILD)/planted/scan_break.log; \
	$(SCAN_ROOT)/scripts/scan_shift.sh $(SCAN_BUILD)/planted/sim \
	  $(SCAN_BUILD)/planted/scan_broken.odb $(SCAN_REPORT) \
	  > $(SCAN_BUILD)/planted.out; \
	status=$$?; \
	cat $(SCAN_BUILD)/planted.out; \
	if [ $$status -eq 1 ] && grep -q "^SCAN FAIL chain 5 " $(SCAN_BUILD)/planted.out; then \
	  echo "planted scan break reported"; \
	else \
	  echo "planted scan break not reported (status $$status)"; exit 1; \
	fi

scan-capture:
	$(SCAN_ROOT)/scripts/scan_capture.sh $(SCAN_BUILD)/capture $(SCAN_DATABASE) $(SCAN_REPORT)

# clock gates with their test input on test_mode are open in capture, so a gate closed by its
# shifted enable flop must be reported for a register that did not keep its value, and nothing else
scan-capture-planted:
	@mkdir -p $(SCAN_BUILD)/capture_planted; \
	if [ ! -f $(SCAN_DATABASE) ] || [ ! -f $(SCAN_REPORT) ]; then \
	  echo "SCAN ERROR missing $(SCAN_DATABASE) or $(SCAN_REPORT)"; exit 2; \
	fi; \
	SCAN_DATABASE=$(SCAN_DATABASE) SCAN_DAMAGED=$(SCAN_BUILD)/capture_planted/gate_test_mode.odb \
	  timeout 300 openroad -no_init -no_splash -exit -threads 4 $(SCAN_ROOT)/tests/cases/gate_test_mode.tcl \
	  > $(SCAN_BUILD)/capture_planted/gate_test_mode.log 2>&1 \
	  || { echo "SCAN ERROR gate_test_mode.tcl failed, see $(SCAN_BUILD)/capture_planted/gate_test_mode.log"; exit 2; }; \
	grep "^gate_test_mode:" $(SCAN_BUILD)/capture_planted/gate_test_mode.log; \
	$(SCAN_ROOT)/scripts/scan_capture.sh $(SCAN_BUILD)/capture_planted/sim \
	  $(SCAN_BUILD)/capture_planted/gate_test_mode.odb $(SCAN_REPORT) \
	  > $(SCAN_BUILD)/capture_planted.out; \
	status=$$?; \
	cat $(SCAN_BUILD)/capture_planted.out; \
	if [ $$status -eq 1 ] && grep -q "^SCAN FAIL load 0 capture 0: gate .* closed (enable from .* did not keep their value" $(SCAN_BUILD)/capture_planted.out \
	   && ! grep "^SCAN FAIL" $(SCAN_BUILD)/capture_planted.out | grep -v -q "did not keep their value\|closed gate let a register take D"; then \
	  echo "planted open clock gates reported"; \
	else \
	  echo "planted open clock gates not reported (status $$status)"; exit 1; \
	fi
