# clocks
create_clock -name clk -period 7.142 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]

# the scan enable is low in functional operation, so scan data never reaches a register
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] sfb_bridge.shared.sdc]
