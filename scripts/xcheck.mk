# control outputs known after reset, four-state simulation in icarus
XCHECK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
XCHECK_BUILD ?= $(XCHECK_ROOT)/build/xcheck

.PHONY: xcheck xcheck-planted

xcheck:
	$(XCHECK_ROOT)/scripts/reset_xcheck.sh $(XCHECK_BUILD)/design

# an AXI master valid without its reset must be reported, and only as a failed check
xcheck-planted:
	@mkdir -p $(XCHECK_BUILD); \
	$(XCHECK_ROOT)/scripts/reset_xcheck.sh $(XCHECK_BUILD)/planted \
	  rtl/sfb_axi_output_slice.sv tests/cases/sfb_axi_output_slice.no_reset.sv \
	  > $(XCHECK_BUILD)/planted.out; \
	status=$$?; \
	cat $(XCHECK_BUILD)/planted.out; \
	if [ $$status -eq 1 ] && grep -q "^XCHECK FAIL m_axi_awvalid" $(XCHECK_BUILD)/planted.out; then \
	  echo "planted reset fault reported"; \
	else \
	  echo "planted reset fault not reported (status $$status)"; exit 1; \
	fi
