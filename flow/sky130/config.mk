# orfs design settings of the sky130 reference, synthesis only
export DESIGN_NAME = sfb_bridge
export DESIGN_NICKNAME = sfb_bridge
export PLATFORM = sky130hd

# sources, with the sky130 wrappers
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(SFB_ROOT)/rtl/sfb_pkg.sv \
                       $(filter-out %/sfb_pkg.sv,$(sort $(wildcard $(SFB_ROOT)/rtl/*.sv))) \
                       $(sort $(wildcard $(SFB_ROOT)/rtl/kit/sky130/*.sv))
export SDC_FILE = $(SFB_ROOT)/flow/sky130/sfb_bridge.sdc

# memories; the macro has a typical view only, so the platform's typical cells are kept too
SRAM_ROOT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MACRO = sky130_sram_1kbyte_1rw1r_32x256_8
export ADDITIONAL_LEFS = $(SRAM_ROOT)/lef/$(SRAM_MACRO).lef
export ADDITIONAL_GDS = $(SRAM_ROOT)/gds/$(SRAM_MACRO).gds
export ADDITIONAL_LIBS = $(SRAM_ROOT)/lib/$(SRAM_MACRO)_TT_1p8V_25C.lib

# synthesis, flat, as for the product
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export SYNTH_CANONICALIZE_TCL = $(SFB_ROOT)/flow/sky130/synth_keep.tcl

# orfs would pass the sdc's period in ns to abc, which wants ps
export ABC_CLOCK_PERIOD_IN_PS = 7142
