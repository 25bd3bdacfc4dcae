# orfs design settings, synthesis only; the later stages are the project's own scripts
export DESIGN_NAME = sfb_bridge
export DESIGN_NICKNAME = sfb_bridge
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(FLOW_PLATFORM)

# sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(SFB_ROOT)/rtl/sfb_pkg.sv \
                       $(filter-out %/sfb_pkg.sv,$(sort $(wildcard $(SFB_ROOT)/rtl/*.sv))) \
                       $(sort $(wildcard $(SFB_ROOT)/rtl/kit/ihp/*.sv))
export SDC_FILE = $(SFB_ROOT)/constraints/sfb_bridge.func.sdc

# memories
SRAM_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/gds/$(macro).gds)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_SLOW_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)

# synthesis at the slow corner, flat, with abc's delay script
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
# state machines keep the RTL's encoding
export SYNTH_ARGS = -nofsm
export SYNTH_CANONICALIZE_TCL = $(SFB_ROOT)/flow/synth_keep.tcl
export SYNTH_SCRIPT = $(SFB_ROOT)/flow/synth.tcl
