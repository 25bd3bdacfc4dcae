# insertion delay and skew of clk at both corners, from the routed design
CLOCK_TREE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CLOCK_TREE_BUILD ?= $(CLOCK_TREE_ROOT)/build/clock_tree
CLOCK_TREE_DB ?= $(CLOCK_TREE_ROOT)/build/flow/6_final.odb
CLOCK_TREE_RUN = FLOW_PLATFORM=$(CLOCK_TREE_ROOT)/build/flow/platform CLOCK_TREE_DB=$(CLOCK_TREE_DB) CLOCK_TREE_BUILD=$(CLOCK_TREE_BUILD) \
                 CLOCK_TREE_SDC=$(CLOCK_TREE_ROOT)/constraints/sfb_bridge.func.sdc \
                 timeout 1200 openroad -no_init -no_splash -threads 4 -exit $(CLOCK_TREE_ROOT)/scripts/clock_tree.tcl

.PHONY: clock-tree clock-tree-planted

# The database is named as a file and not as a prerequisite, so the check never starts the flow.
clock-tree:
	@mkdir -p $(CLOCK_TREE_BUILD); \
	status=0; \
	for corner in slow fast; do \
	  CLOCK_TREE_CORNER=$$corner $(CLOCK_TREE_RUN) > $(CLOCK_TREE_BUILD)/$$corner.log 2>&1 || status=1; \
	  grep "^clock_tree:" $(CLOCK_TREE_BUILD)/$$corner.log || { tail -5 $(CLOCK_TREE_BUILD)/$$corner.log; status=1; }; \
	done; \
	exit $$status

# a memory clock leaf with extra load must be reported
clock-tree-planted:
	@mkdir -p $(CLOCK_TREE_BUILD); \
	CLOCK_TREE_CORNER=slow CLOCK_TREE_PLANT=$(CLOCK_TREE_ROOT)/tests/cases/clock_tree_late.tcl \
	  $(CLOCK_TREE_RUN) > $(CLOCK_TREE_BUILD)/planted.log 2>&1; \
	status=$$?; \
	grep "^clock_tree:" $(CLOCK_TREE_BUILD)/planted.log; \
	if [ $$status -eq 1 ] && grep -q "^clock_tree: FAIL slow clk skew" $(CLOCK_TREE_BUILD)/planted.log; then \
	  echo "planted late clock leaf reported"; \
	else \
	  echo "planted late clock leaf not reported (status $$status)"; exit 1; \
	fi
