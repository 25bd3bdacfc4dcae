source $::env(SFB_ROOT)/flow/corners.tcl
read_db $build/12_detail_route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
source $platform/fastroute.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]
file mkdir $build/reports

# Extracted parasitics go to the timer through a SPEF. Sign-off reads the slow corner with maximum
# RC, the capacitance 12% over the extracted value, and the fast corner with minimum RC, 12% under
# it; the copies for each corner carry that scale in their capacitance unit. With the unscaled
# SPEF, the detailed-routed design read -0.890 ns at the slow corner where sign-off read -1.418;
# with the scaled copy it read -1.418 too.
proc extract {name} {
  global build platform
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$name.spef
  set file [open $build/$name.spef]
  set text [read $file]
  close $file
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled $text
    if {[regsub {\*C_UNIT 1 PF} $scaled "*C_UNIT $scale PF" scaled] != 1} {
      error "eco: no capacitance unit in $name.spef"
    }
    set file [open $build/$name.$corner.spef w]
    puts -nonewline $file $scaled
    close $file
    read_spef -corner $corner $build/$name.$corner.spef
  }
}

proc report {when} {
  puts "eco: $when"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

extract 13_eco_before
report "functional mode, extracted, before repair"

# The decap cells that fill the free sites go, so that repair has room. They come back before the
# new routing, because decaps beside routed Metal1 break its spacing.
remove_fillers
global_route -start_incremental

source $::env(SFB_ROOT)/flow/clock_balance.tcl

# Repair estimates the nets that it changes from placement and keeps the extracted values of the
# others: the placement estimate comes first, for every net, and the SPEF is read over it. With the
# SPEF alone, repair found no estimate for its new nets and costed their wires as nothing (EST-0027),
# and a drive-1 repeater that it put on a 420 um net to two SRAMs had a slew of 2.3 ns at sign-off.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build/13_eco_before.$corner.spef
}
report "functional mode, extracted, after the clock corrections"

# Slew, capacitance and fanout of the data nets, with a margin of a fifth, and slew held to 1.0 ns
# here, under the kit's 2.5 ns: the worst paths at sign-off ran through drive-1 cells with slews
# of 1.2 to 2.1 ns on 140 to 240 fF, where the 12% of maximum RC alone cost about 0.5 ns. The
# limit is the ECO's own and does not enter the constraints that sign-off reads. Sign-off also
# judges the typical corner, which this session does not load and where the SRAM pins' slew limit
# is 0.476 ns, and the new routing below lengthens some nets again.
set_max_transition 1.0 [current_design]
repair_design -slew_margin 20 -cap_margin 20 -verbose

source $::env(SFB_ROOT)/flow/clock_fanout.tcl
global_connect

# Setup is repaired with a margin at the slow corner, on top of the scaled parasitics, since new
# wires are estimated; hold the same way at both corners. Cells may change footprint, because
# every net is routed again below: the worst paths start at drive-1 flip-flops, which the
# footprint holds at drive 1. Buffer removal is left out: it crashed in its slew estimate on this
# design (signal 11).
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 0.12 -verbose
read_sdc $::env(SFB_ROOT)/constraints/sfb_bridge.shift.sdc
repair_timing -hold -hold_margin 0.12 -verbose
unset_case_analysis [get_ports test_mode]
read_sdc $::env(FLOW_SDC)
report "functional mode, estimated for changed nets, after repair"
detailed_placement
global_route -end_incremental

# Decaps go back into every other free slot of eight sites, as before the first routing. The
# slots left empty take the antenna diodes: the first ECO run with every slot filled found 160
# antenna violations after its new routing and could not place their diodes (DPL-0036).
filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_fill_2 sg13g2_fill_1}
set decaps 0
set slot 0
foreach inst [$block getInsts] {
  if {![string match DECAP_* [$inst getName]]} continue
  if {[[$inst getMaster] getName] eq "sg13g2_decap_8" && [incr slot] % 2} {
    incr decaps
  } else {
    odb::dbInst_destroy $inst
  }
}
global_connect
check_placement -verbose
puts "eco: $decaps decap cells"

# Every signal net is routed again from fresh guides. A routed net read back from the database
# carries the router's off-grid jogs at the memory pins, which detailed_route then refuses
# (DRT-1010), so the wires of untouched nets cannot stay either.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -congestion_iterations 30 -congestion_report_file $build/reports/eco_congestion.rpt
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
set route_args [list -output_drc $build/reports/eco_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Antenna diodes on the new wires, then the touched nets routed again. Two rounds left three nets
# over the ratio in the first whole run, so up to four are made.
for {set pass 1} {$pass <= 4} {incr pass} {
  if {![check_antennas]} break
  puts "eco: antenna repair, pass $pass"
  repair_antennas sg13g2_antennanp -ratio_margin 20
  detailed_route {*}$route_args
}
check_antennas -report_file $build/reports/eco_antenna.rpt
global_connect

# The database goes out before extraction, which drops the router's minimum-area patches: the first
# whole run, written after it, had 9,763 minimum-area faults on Metal2 to Metal4.
write_db $build/13_eco.odb

extract 13_eco_after
report "functional mode, extracted, after repair"
