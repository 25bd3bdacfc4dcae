# functional constraints with one budget on a port that the block does not have
source [file join [file dirname [info script]] ../../constraints/sfb_bridge.func.sdc]

# link receive parity, a port that was never added
set_input_delay -clock clk -max 2.5 [get_ports lrx_parity]
