# kit cells that the wrappers instantiate stay as written, whatever their loads
yosys setattr -set keep 1 t:sky130_sram_* t:sky130_fd_sc_hd__*
