# clocks, both from the tester at 25 MHz
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]

# shift: scan enable and test mode held high by the tester for the whole shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] sfb_bridge.shared.sdc]
