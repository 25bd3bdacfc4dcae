# clock margins
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk reg_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports -filter "direction == output" {s_axi_* m_axi_*}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl

# core clock ports
set outside [at_mean_arrival clk]

# link receive
set link_inputs [get_ports {lrx_* ltx_ready}]
set_input_delay {*}$outside -max 2.5 $link_inputs
set_input_delay {*}$outside -min 0.1 $link_inputs

# axi4 slave
set slave_inputs [get_ports -filter "direction == input" s_axi_*]
set slave_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$outside -max 3.6 $slave_inputs
set_input_delay {*}$outside -min 0.1 $slave_inputs
set_output_delay {*}$outside -max 3.6 $slave_outputs
set_output_delay {*}$outside -min 0.0 $slave_outputs

# link transmit
set link_outputs [get_ports -filter "direction == output" ltx_*]
set_output_delay {*}$outside -max 2.5 $link_outputs
set_output_delay {*}$outside -min 0.0 $link_outputs

# axi4 master
set master_inputs [get_ports -filter "direction == input" m_axi_*]
set master_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$outside -max 3.6 $master_inputs
set_input_delay {*}$outside -min 0.1 $master_inputs
set_output_delay {*}$outside -max 3.6 $master_outputs
set_output_delay {*}$outside -min 0.0 $master_outputs

# scan data
# The tester reaches scan_in and scan_out through the processor's test access logic, which is given
# a quarter of the clock period each way, 10 ns in shift. The block keeps at least half the period.
set scan_budget [expr {0.25 * [get_property [get_clocks clk] period]}]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0.1 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# register port
set register_side [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_side -max 18.0 $register_inputs
set_input_delay {*}$register_side -min 0.1 $register_inputs
set_output_delay {*}$register_side -max 18.0 $register_outputs
set_output_delay {*}$register_side -min 0.0 $register_outputs

# asynchronous inputs
# Resets assert at any time and release through their synchronizers, and test_mode is static in
# each mode. The zero input delays only name the clock at the far end, and the bound below takes
# the place of that clock's setup relation.
set_input_delay 0.0 -clock clk [get_ports {rst_n test_mode}]
set_input_delay 0.0 -clock reg_clk [get_ports reg_rst_n]
set asynchronous_inputs [get_ports {rst_n reg_rst_n test_mode}]
set_max_delay 7.0 -ignore_clock_latency -from $asynchronous_inputs
# no hold relation to any clock, see above
set_false_path -hold -from $asynchronous_inputs

# register port crossings
# Request and acknowledge are four-phase levels, each into a two-flop synchronizer, so only the
# wire to the first stage is bounded, well inside a core period.
set_max_delay 7.0 -ignore_clock_latency \
  -from [get_pins u_reg_port.port_request*/CLK] -to [get_pins u_reg_port.u_request_sync.stage0*/D]
# a synchronizer's first stage has no hold relation to the launching clock
set_false_path -hold \
  -from [get_pins u_reg_port.port_request*/CLK] -to [get_pins u_reg_port.u_request_sync.stage0*/D]
# see the request above
set_max_delay 7.0 -ignore_clock_latency \
  -from [get_pins u_reg_port.core_acknowledge*/CLK] -to [get_pins u_reg_port.u_acknowledge_sync.stage0*/D]
# see the request above
set_false_path -hold \
  -from [get_pins u_reg_port.core_acknowledge*/CLK] -to [get_pins u_reg_port.u_acknowledge_sync.stage0*/D]

# Address and data stand still in their holding registers from before the request is raised until
# the acknowledge has fallen, and are captured only after the synchronized level, two edges later.
set_max_delay 7.0 -ignore_clock_latency \
  -from [get_pins u_reg_port.hold_*/CLK] \
  -to [get_pins {u_reg_port.access_write*/D u_reg_port.access_address*/D}]
# held data, no hold relation between the clocks
set_false_path -hold \
  -from [get_pins u_reg_port.hold_*/CLK] \
  -to [get_pins {u_reg_port.access_write*/D u_reg_port.access_address*/D}]
# read data stands still while the acknowledge is high, and the port samples it after the synchronized level
set_max_delay 7.0 -ignore_clock_latency \
  -from [get_pins u_reg_port.core_read_data*/CLK] -to [get_pins u_reg_port.reg_rdata*/D]
# held data, no hold relation between the clocks
set_false_path -hold \
  -from [get_pins u_reg_port.core_read_data*/CLK] -to [get_pins u_reg_port.reg_rdata*/D]
