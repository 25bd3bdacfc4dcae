# paths and tools; orfs synthesizes, the later stages are the project's own openroad scripts
SFB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(SFB_ROOT)/build/flow
FLOW_PLATFORM = $(FLOW_BUILD)/platform
FLOW_STAMPS = $(FLOW_BUILD)/stamps
FLOW_LOGS = $(FLOW_BUILD)/logs
FLOW_THREADS = 8
FLOW_SDC ?= $(SFB_ROOT)/constraints/sfb_bridge.func.sdc
FLOW_SCRIPTS = $(SFB_ROOT)/flow

export SFB_ROOT FLOW_BUILD FLOW_PLATFORM FLOW_THREADS FLOW_SDC
ifneq ($(FLOW_UTILIZATION),)
export FLOW_UTILIZATION
endif

SFB_RTL = $(SFB_ROOT)/rtl/sfb_pkg.sv \
          $(filter-out %/sfb_pkg.sv,$(sort $(wildcard $(SFB_ROOT)/rtl/*.sv))) \
          $(sort $(wildcard $(SFB_ROOT)/rtl/kit/ihp/*.sv))
# the constraints that the flow reads; sign-off adds the functional mode's test_mode case
SFB_SDC = $(SFB_ROOT)/constraints/sfb_bridge.func.sdc $(SFB_ROOT)/constraints/sfb_bridge.shared.sdc \
          $(SFB_ROOT)/constraints/sfb_bridge.shift.sdc

ORFS = env -u MAKEFLAGS -u MAKELEVEL TMPDIR=/tmp \
       $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(FLOW_SCRIPTS)/config.mk WORK_HOME=$(FLOW_BUILD)/orfs \
       NUM_CORES=$(FLOW_THREADS) FLOW_PLATFORM=$(FLOW_PLATFORM) SFB_ROOT=$(SFB_ROOT)
ORFS_RESULTS = $(FLOW_BUILD)/orfs/results/ihp-sg13g2/sfb_bridge/base

OPENROAD = openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

# content stamps: a stage runs again when the hash of its inputs changes, not their dates
define stamp
	@mkdir -p $(FLOW_STAMPS)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# one openroad stage: script, log
define stage
	@mkdir -p $(FLOW_LOGS)
	@echo "flow: $(notdir $(1))"
	@$(OPENROAD) $(1) > $(FLOW_LOGS)/$(2).log 2>&1 || { tail -30 $(FLOW_LOGS)/$(2).log; exit 1; }
endef

.PHONY: wire-rc-fit flow-clean flow-platform flow-synth flow-floorplan flow-macros flow-pins flow-scan flow-grid \
        flow-global-place flow-detail-place flow-place place flow-scan-stitch flow-cts \
        flow-global-route flow-detail-route flow-eco flow-eco-fix flow-eco-setup flow-eco-clock flow-eco-leaf flow-final flow-gds route flow-images flow-route-images flow-report flow-check \
        ci-place ci-place-planted
FORCE:

flow-clean:
	rm -rf $(FLOW_BUILD)

# platform
$(FLOW_STAMPS)/platform.sum: FORCE
	$(call stamp,$(FLOW_SCRIPTS)/setup_platform.sh,$(FLOW_HOME) $(PDK_ROOT))

$(FLOW_PLATFORM)/.ready: $(FLOW_STAMPS)/platform.sum
	$(FLOW_SCRIPTS)/setup_platform.sh $(FLOW_PLATFORM)
	@touch $@

flow-platform: $(FLOW_PLATFORM)/.ready

# synthesis
$(FLOW_STAMPS)/synth.sum: FORCE $(FLOW_PLATFORM)/.ready
	$(call stamp,$(SFB_RTL) $(SFB_ROOT)/constraints/sfb_bridge.func.sdc $(FLOW_SCRIPTS)/config.mk $(FLOW_SCRIPTS)/synth_keep.tcl $(FLOW_SCRIPTS)/synth.tcl $(FLOW_SCRIPTS)/clock_gates.tcl $(FLOW_STAMPS)/platform.sum,$(FLOW_THREADS))

$(FLOW_BUILD)/1_synth.v: $(FLOW_STAMPS)/synth.sum
	@echo "flow: synthesis"
	@rm -rf $(FLOW_BUILD)/orfs
	@$(ORFS) do-yosys-canonicalize do-yosys > $(FLOW_BUILD)/synth.log 2>&1 || { tail -30 $(FLOW_BUILD)/synth.log; exit 1; }
	@cp $(ORFS_RESULTS)/1_2_yosys.v $@

flow-synth: $(FLOW_BUILD)/1_synth.v

# floorplan, from the netlist
$(FLOW_STAMPS)/floorplan.sum: FORCE $(FLOW_BUILD)/1_synth.v
	$(call stamp,$(FLOW_BUILD)/1_synth.v $(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_SCRIPTS)/load.tcl $(SFB_SDC),$(FLOW_SDC) $(FLOW_UTILIZATION))

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.sum
	$(call stage,$(FLOW_SCRIPTS)/floorplan.tcl,2_floorplan)

# later stages, each from the database before it: stage, its database, the one before, other inputs
define flow_stage
$(FLOW_STAMPS)/$(1).sum: FORCE $(3)
	$$(call stamp,$(3) $(FLOW_SCRIPTS)/$(1).tcl $(FLOW_SCRIPTS)/load.tcl $(4),$(FLOW_SDC))

$(2): $(FLOW_STAMPS)/$(1).sum
	$$(call stage,$(FLOW_SCRIPTS)/$(1).tcl,$(basename $(notdir $(2))))
endef

$(eval $(call flow_stage,macros,$(FLOW_BUILD)/3_macros.odb,$(FLOW_BUILD)/2_floorplan.odb))
$(eval $(call flow_stage,pins,$(FLOW_BUILD)/4_pins.odb,$(FLOW_BUILD)/3_macros.odb,$(SFB_ROOT)/rtl/sfb_bridge.sv))
$(eval $(call flow_stage,scan,$(FLOW_BUILD)/5_scan.odb,$(FLOW_BUILD)/4_pins.odb))
$(eval $(call flow_stage,grid,$(FLOW_BUILD)/6_grid.odb,$(FLOW_BUILD)/5_scan.odb))
$(eval $(call flow_stage,global_place,$(FLOW_BUILD)/7_global_place.odb,$(FLOW_BUILD)/6_grid.odb,$(SFB_SDC) $(FLOW_SCRIPTS)/gate_margin.tcl))
$(eval $(call flow_stage,detail_place,$(FLOW_BUILD)/8_detail_place.odb,$(FLOW_BUILD)/7_global_place.odb,$(FLOW_SCRIPTS)/gate_margin.tcl))
$(eval $(call flow_stage,scan_stitch,$(FLOW_BUILD)/9_scan_stitch.odb,$(FLOW_BUILD)/8_detail_place.odb,$(FLOW_SCRIPTS)/gate_margin.tcl))

# clock tree and routing, at the slow and the fast corner
FLOW_CORNERS = $(FLOW_SCRIPTS)/corners.tcl
$(eval $(call flow_stage,cts,$(FLOW_BUILD)/10_cts.odb,$(FLOW_BUILD)/9_scan_stitch.odb,$(FLOW_CORNERS) $(SFB_SDC) $(FLOW_SCRIPTS)/split_clock_nets.tcl $(FLOW_SCRIPTS)/gate_place.tcl $(FLOW_SCRIPTS)/clock_leaves.tcl $(FLOW_SCRIPTS)/clock_report.tcl))
$(eval $(call flow_stage,global_route,$(FLOW_BUILD)/11_global_route.odb,$(FLOW_BUILD)/10_cts.odb,$(FLOW_CORNERS) $(SFB_SDC) $(FLOW_SCRIPTS)/hold_cells.tcl $(FLOW_SCRIPTS)/wire_rc.tcl $(FLOW_SCRIPTS)/wire_rc_fit.tcl))
$(eval $(call flow_stage,detail_route,$(FLOW_BUILD)/12_detail_route.odb,$(FLOW_BUILD)/11_global_route.odb,$(FLOW_CORNERS) $(FLOW_SCRIPTS)/extract.tcl))
$(eval $(call flow_stage,eco,$(FLOW_BUILD)/13_eco.odb,$(FLOW_BUILD)/12_detail_route.odb,$(FLOW_CORNERS) $(SFB_SDC) $(FLOW_SCRIPTS)/clock_fanout.tcl $(FLOW_SCRIPTS)/clock_balance.tcl $(FLOW_SCRIPTS)/clock_leaves.tcl $(FLOW_SCRIPTS)/extract.tcl $(FLOW_SCRIPTS)/eco_route.tcl))
$(eval $(call flow_stage,eco_fix,$(FLOW_BUILD)/14_eco_fix.odb,$(FLOW_BUILD)/13_eco.odb,$(FLOW_CORNERS) $(SFB_SDC) $(FLOW_SCRIPTS)/extract.tcl $(FLOW_SCRIPTS)/eco_route.tcl $(FLOW_SCRIPTS)/hold_cells.tcl))
$(eval $(call flow_stage,eco_setup,$(FLOW_BUILD)/15_eco_setup.odb,$(FLOW_BUILD)/14_eco_fix.odb,$(FLOW_CORNERS) $(SFB_SDC) $(FLOW_SCRIPTS)/extract.tcl $(FLOW_SCRIPTS)/eco_route.tcl))
$(eval $(call flow_stage,eco_clock,$(FLOW_BUILD)/16_eco_clock.odb,$(FLOW_BUILD)/15_eco_setup.odb,$(FLOW_CORNERS) $(SFB_SDC) $(FLOW_SCRIPTS)/extract.tcl $(FLOW_SCRIPTS)/eco_route.tcl))
$(eval $(call flow_stage,eco_leaf,$(FLOW_BUILD)/17_eco_leaf.odb,$(FLOW_BUILD)/16_eco_clock.odb,$(FLOW_CORNERS) $(SFB_SDC) $(FLOW_SCRIPTS)/extract.tcl $(FLOW_SCRIPTS)/eco_route.tcl))
$(eval $(call flow_stage,final,$(FLOW_BUILD)/6_final.odb,$(FLOW_BUILD)/17_eco_leaf.odb,$(FLOW_CORNERS) $(SFB_SDC)))

# gds: the final def streamed by klayout with the cells' and memories' own layouts
FLOW_LEFS = $(FLOW_PLATFORM)/lef/sg13g2_tech.lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef \
            $(sort $(wildcard $(FLOW_PLATFORM)/lef/RM_IHPSG13_*.lef))
FLOW_GDS = $(FLOW_PLATFORM)/gds/sg13g2_stdcell.gds $(sort $(wildcard $(FLOW_PLATFORM)/gds/RM_IHPSG13_*.gds))

# def2stream writes the time of writing into the library and every structure, and has no option to
# leave it out, so the times are cleared in a copy to keep a rebuild's GDS byte for byte the same.
$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb $(SFB_ROOT)/scripts/gds_clear_timestamps.py
	@echo "flow: gds"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/sg13g2.lyt \
	  --output $(FLOW_BUILD)/klayout.lyt --lef-files $(FLOW_LEFS) --reference-dir $(FLOW_BUILD) \
	  --map-files $(FLOW_PLATFORM)/sg13g2.map > $(FLOW_LOGS)/6_final_gds.log 2>&1
	@GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  klayout -zz -rd design_name=sfb_bridge -rd in_def=$(FLOW_BUILD)/6_final.def -rd in_files="$(FLOW_GDS)" \
	  -rd seal_file="" -rd out_file=$(FLOW_BUILD)/6_final.written.gds -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(FLOW_LOGS)/6_final_gds.log 2>&1 || { tail -30 $(FLOW_LOGS)/6_final_gds.log; exit 1; }
	@python3 $(SFB_ROOT)/scripts/gds_clear_timestamps.py $(FLOW_BUILD)/6_final.written.gds $@ >> $(FLOW_LOGS)/6_final_gds.log 2>&1 \
	  || { tail -5 $(FLOW_LOGS)/6_final_gds.log; exit 1; }
	@rm -f $(FLOW_BUILD)/6_final.written.gds

flow-floorplan: $(FLOW_BUILD)/2_floorplan.odb
flow-macros: $(FLOW_BUILD)/3_macros.odb
flow-pins: $(FLOW_BUILD)/4_pins.odb
flow-scan: $(FLOW_BUILD)/5_scan.odb
flow-grid: $(FLOW_BUILD)/6_grid.odb
flow-global-place: $(FLOW_BUILD)/7_global_place.odb
flow-detail-place flow-place place: $(FLOW_BUILD)/8_detail_place.odb
flow-scan-stitch: $(FLOW_BUILD)/9_scan_stitch.odb
flow-cts: $(FLOW_BUILD)/10_cts.odb
flow-global-route: $(FLOW_BUILD)/11_global_route.odb
flow-detail-route: $(FLOW_BUILD)/12_detail_route.odb
flow-eco: $(FLOW_BUILD)/13_eco.odb
flow-eco-fix: $(FLOW_BUILD)/14_eco_fix.odb
flow-eco-setup: $(FLOW_BUILD)/15_eco_setup.odb
flow-eco-clock: $(FLOW_BUILD)/16_eco_clock.odb
flow-eco-leaf: $(FLOW_BUILD)/17_eco_leaf.odb
flow-final: $(FLOW_BUILD)/6_final.odb
flow-gds route: $(FLOW_BUILD)/6_final.gds

# Per-layer wire resistance and capacitance fitted to extraction of this build folder's detailed
# route, written over the committed flow/wire_rc_fit.tcl, which global routing's estimates read.
# Not part of the build: the committed file names the build that it was fitted to.
WIRE_RC_NOTE ?= fitted to the detailed route of a build of commit $(shell git -C $(SFB_ROOT) rev-parse --short HEAD)
wire-rc-fit: $(FLOW_BUILD)/12_detail_route.odb
	@mkdir -p $(FLOW_LOGS)
	@WIRE_RC_DB=$< WIRE_RC_DEF=$(FLOW_BUILD)/12_detail_route.def \
	  $(OPENROAD) $(SFB_ROOT)/scripts/wire_rc_def.tcl > $(FLOW_LOGS)/wire_rc_def.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/wire_rc_def.log; exit 1; }
	python3 $(SFB_ROOT)/scripts/wire_rc_fit.py $(FLOW_BUILD)/12_detail_route.def $(FLOW_BUILD)/12_detail_route.spef \
	  $(FLOW_SCRIPTS)/wire_rc_fit.tcl "$(WIRE_RC_NOTE); make wire-rc-fit"

# placement figures
$(FLOW_BUILD)/reports/place.txt: $(FLOW_BUILD)/8_detail_place.odb $(FLOW_SCRIPTS)/report.tcl
	$(call stage,$(FLOW_SCRIPTS)/report.tcl,report)

flow-report: $(FLOW_BUILD)/reports/place.txt

# pictures of the placed layout and its estimated congestion
$(FLOW_BUILD)/images/placed.png: $(FLOW_BUILD)/8_detail_place.odb $(FLOW_SCRIPTS)/images.tcl $(FLOW_SCRIPTS)/image_views.tcl
	$(call stage,$(FLOW_SCRIPTS)/images.tcl,images)

flow-images: export QT_QPA_PLATFORM = offscreen
flow-images: $(FLOW_BUILD)/images/placed.png

# pictures of the routed layout and its clock trees
$(FLOW_BUILD)/images/routed.png: $(FLOW_BUILD)/6_final.odb $(FLOW_SCRIPTS)/route_images.tcl $(FLOW_SCRIPTS)/route_views.tcl
	$(call stage,$(FLOW_SCRIPTS)/route_images.tcl,route_images)

flow-route-images: export QT_QPA_PLATFORM = offscreen
flow-route-images: $(FLOW_BUILD)/images/routed.png

# ci: the flow through global placement, then constraints, memories and supplies in both modes
FLOW_CHECK = $(OPENROAD) $(FLOW_SCRIPTS)/check_place.tcl

flow-check: $(FLOW_BUILD)/7_global_place.odb
	@mkdir -p $(FLOW_LOGS)
	@for mode in func shift; do \
	  echo "flow: check, $$mode"; \
	  FLOW_SDC=$(SFB_ROOT)/constraints/sfb_bridge.$$mode.sdc $(FLOW_CHECK) > $(FLOW_LOGS)/check_$$mode.log 2>&1 \
	    || { grep -E "^check:|ERROR" $(FLOW_LOGS)/check_$$mode.log; exit 1; }; \
	done

ci-place: flow-check ci-place-planted

# the same check must fail on a constraint that names a missing port
ci-place-planted: $(FLOW_BUILD)/7_global_place.odb
	@mkdir -p $(FLOW_LOGS)
	@if FLOW_SDC=$(SFB_ROOT)/tests/cases/sfb_bridge.missing_port.sdc $(FLOW_CHECK) > $(FLOW_LOGS)/check_planted.log 2>&1; then \
	  echo "flow: the planted constraint passed the check"; exit 1; \
	else \
	  grep -E "^check:" $(FLOW_LOGS)/check_planted.log; echo "flow: planted constraint caught"; \
	fi

# ci: outline and starting utilization, memories, keep-outs, pins, scan and layers of the placed design
FLOORPLAN_CHECK = $(OPENROAD) $(FLOW_SCRIPTS)/check_floorplan.tcl

floorplan-check: $(FLOW_BUILD)/2_floorplan.odb $(FLOW_BUILD)/8_detail_place.odb
	@mkdir -p $(FLOW_LOGS)
	@echo "flow: floorplan check"
	@CHECK_DB=$(FLOW_BUILD)/2_floorplan.odb CHECK_START_UTILIZATION=1 $(FLOORPLAN_CHECK) > $(FLOW_LOGS)/floorplan_start.log 2>&1 \
	  || { grep -E "^check:|ERROR" $(FLOW_LOGS)/floorplan_start.log; exit 1; }
	@CHECK_DB=$(FLOW_BUILD)/8_detail_place.odb $(FLOORPLAN_CHECK) > $(FLOW_LOGS)/floorplan.log 2>&1 \
	  || { grep -E "^check:|ERROR" $(FLOW_LOGS)/floorplan.log; exit 1; }
	@grep -E "^check:" $(FLOW_LOGS)/floorplan_start.log $(FLOW_LOGS)/floorplan.log | sed 's/^[^:]*://'

# the same check must fail on a turned memory and two swapped pins
floorplan-check-planted: $(FLOW_BUILD)/8_detail_place.odb
	@mkdir -p $(FLOW_LOGS)
	@$(OPENROAD) $(SFB_ROOT)/tests/cases/floorplan_damage.tcl > $(FLOW_LOGS)/floorplan_damage.log 2>&1
	@if CHECK_DB=$(FLOW_BUILD)/check_damaged.odb $(FLOORPLAN_CHECK) > $(FLOW_LOGS)/floorplan_planted.log 2>&1; then \
	  echo "flow: the damaged floorplan passed the check"; exit 1; \
	else \
	  grep -E "^check:" $(FLOW_LOGS)/floorplan_planted.log; echo "flow: damaged floorplan caught"; \
	fi
