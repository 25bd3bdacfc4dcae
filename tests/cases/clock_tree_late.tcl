# a memory clock leaf with 1 pF of extra load, which must break the skew limit
set leaf [get_nets -of_objects [get_pins u_rxb_data_lo.u_macro/B_CLK]]
set_load 1.0 $leaf
