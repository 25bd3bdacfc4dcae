# Clock nets over the fanout limit of eight are cut into groups of at most eight loads, ordered by
# distance from the driver. The nearest group stays on the driver, and each other group gets a copy
# of the driver at the same place. A copy loads the net above it, so the work list is scanned again
# until no clock net is over the limit.
set block [ord::get_db_block]
set copies 0
set changed 1
while {$changed} {
  set changed 0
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
    set groups [expr {([llength $ordered] + 7) / 8}]
    set size [expr {([llength $ordered] + $groups - 1) / $groups}]

    for {set group 1} {$group < $groups} {incr group} {
      set copy [odb::dbInst_create $block [$inst getMaster] [$block makeNewInstName NULL clock_fanout]]
      set copy_net [odb::dbNet_create $block [$block makeNewNetName]]
      $copy_net setSigType CLOCK
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
      foreach item [lrange $ordered [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr copies
    }
    puts "clock_fanout: [$net getName] fanout [llength $loads] cut into $groups groups"
    set changed 1
  }
}
puts "clock_fanout: $copies driver copies"
