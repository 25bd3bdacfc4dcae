# Clock nets over the fanout limit of eight get a twin of their driver, which takes the farther
# half of the loads, so the two halves see the same delay.
set block [ord::get_db_block]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] <= 8} continue
  set inst [$driver getInst]
  lassign [$inst getLocation] x y
  set ordered {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] load_x load_y
    lappend ordered [list $iterm [expr {abs($load_x - $x) + abs($load_y - $y)}]]
  }
  set ordered [lsort -integer -index 1 $ordered]
  set twin [odb::dbInst_create $block [$inst getMaster] [$inst getName]_twin]
  set twin_net [odb::dbNet_create $block [$net getName]_twin]
  $twin_net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  [$twin findITerm [[$driver getMTerm] getName]] connect $twin_net
  foreach item [lrange $ordered [expr {[llength $ordered] / 2}] end] {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $twin_net
  }
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  incr split
  puts "split_clock_nets: [$net getName] fanout [llength $loads] split with [$twin getName]"
}
puts "split_clock_nets: $split clock nets split"
