# clocks
create_clock -name clk -period 7.142 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_groups -asynchronous -group clk -group reg_clk

set_clock_uncertainty -setup 0.2 [all_clocks]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_8 -pin X [get_ports {clk reg_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]
