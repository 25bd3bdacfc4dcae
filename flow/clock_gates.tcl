# Registers that share an enable get one of the kit's test-enable clock gates in place of their
# hold logic. A single register keeps its hold logic, because the gate (30.8 um2) costs more
# than the hold logic it removes (27 um2 a register on average). The register port stays
# ungated: its reg_clk registers, its holding registers and its synchronizers.
select -set ungated t:\$_DFF* u_reg_port.* %i
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 2 * @ungated %d

# test input on scan_en, so that every gate is open in shift and follows its enable in capture
yosys cd $::env(DESIGN_NAME)
foreach gate [tee -q -s result.string select -list t:sg13g2_slgcp_1 n:*clockgate* %i] {
  connect -port [lindex [split $gate /] end] SCE scan_en
}
yosys cd
