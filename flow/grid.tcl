source $::env(SFB_ROOT)/flow/load.tcl
read_db $build/5_scan.odb
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]

# supplies, memories' own pins too; the rules stay in the database for cells added later.
# They come after scan replacement, which fails on cells whose supply pins are connected.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the clock roots stay the buffers that the wrappers chose; the resizer must still be free to
# buffer the nets into memories and clock gates, so those are not held
set_dont_touch [get_cells *_root.u_cell]

# cell rows on Metal1, fed from TopMetal1 straps, which are the block's supply pins;
# the processor's TopMetal2 grid crosses them from above
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# memories: Metal5 straps across their upright Metal4 supply pins, narrow and 40 um apart,
# so that most Metal5 tracks over the memories stay free for signals
set memories {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_* $master] && $master ni $memories} {
    lappend memories $master
  }
}
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memories
add_pdn_stripe -grid memories -layer Metal5 -width 1.6 -pitch 40.0 -offset 10.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $build/6_grid.odb
