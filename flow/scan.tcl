source $::env(SFB_ROOT)/flow/load.tcl
read_db $build/4_pins.odb
read_sdc $::env(FLOW_SDC)

# full scan in eight chains on the rtl's own scan ports. Replacement goes ahead of the grid and of
# the supply connections, since scan_replace crashes on cells whose supply pins are connected.
set_dft_config -max_chains 8 -clock_mixing clock_mix \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern {scan_in[{}]} \
  -scan_out_name_pattern {scan_out[{}]}
report_dft_config
scan_replace

set flops 0
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_*df* $master]} {
    incr flops
    if {[string match sg13g2_sdf* $master]} {
      incr scan_flops
    }
  }
}
puts "scan: $scan_flops of $flops flip-flops are scan flip-flops"
write_db $build/5_scan.odb
