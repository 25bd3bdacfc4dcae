source $::env(SFB_ROOT)/flow/corners.tcl
read_db $build/11_global_route.odb
source $platform/setRC.tcl
set block [ord::get_db_block]

# Decap cells go in ahead of routing, because sg13g2_decap_* beside routed Metal1 breaks M1.b.
# The filler command leaves no gap, so the one- and two-site fillers that it adds beside the
# decaps are taken out again, which leaves room for antenna diodes.
filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_fill_2 sg13g2_fill_1}
set decaps 0
foreach inst [$block getInsts] {
  if {![string match DECAP_* [$inst getName]]} continue
  if {[[$inst getMaster] getName] eq "sg13g2_decap_8"} {
    incr decaps
  } else {
    odb::dbInst_destroy $inst
  }
}
global_connect
check_placement -verbose
puts "detail_route: $decaps decap cells"

# signals on Metal1 to Metal5
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
file mkdir $build/reports
set route_args [list \
  -output_drc $build/reports/detail_route_drc.rpt \
  -verbose 1]
detailed_route {*}$route_args

# antenna diodes on the routed wires, then the touched nets routed again
for {set pass 1} {$pass <= 2} {incr pass} {
  if {![check_antennas]} break
  puts "detail_route: antenna repair, pass $pass"
  repair_antennas sg13g2_antennanp -ratio_margin 10
  detailed_route {*}$route_args
}
check_antennas -report_file $build/reports/detail_route_antenna.rpt

write_db $build/12_detail_route.odb

# parasitics for the ECO stage, extracted after the database is written
source $::env(SFB_ROOT)/flow/extract.tcl
extract 12_detail_route
