# ----------------------------------------------------------------------------
# tie_share.tcl: shared tie cells on macro pins
# ----------------------------------------------------------------------------
# The tie repair gives every load its own tie cell, which puts 64 cells on
# the write mask of each SRAM. Tied macro pins along one edge share a tie in
# groups of tie_share_pins, in their order along the edge.

proc tie_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return ""
  }
  set driver ""
  set loads 0
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    } else {
      incr loads
    }
  }
  if {$driver eq "" || $loads != 1 || ![string match TIE* [[$driver getMaster] getName]]} {
    return ""
  }
  return $driver
}

set block [ord::get_db_block]
set shared 0
set removed 0
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach macro $macros {
  set groups [dict create]
  foreach iterm [$macro getITerms] {
    set tie [tie_driver $iterm]
    if {$tie eq ""} {
      continue
    }
    set box [$iterm getBBox]
    dict lappend groups [[$tie getMaster] getName] [list [$box yMin] [$box xMin] $iterm $tie]
  }
  dict for {master pins} $groups {
    set pins [lsort -integer -index 0 [lsort -integer -index 1 $pins]]
    for {set first 0} {$first < [llength $pins]} {incr first $tie_share_pins} {
      set group [lrange $pins $first [expr {$first + $tie_share_pins - 1}]]
      set keeper [lindex $group [expr {[llength $group] / 2}]]
      set net [[lindex $keeper 2] getNet]
      foreach pin $group {
        lassign $pin y x iterm tie
        if {$tie eq [lindex $keeper 3]} {
          continue
        }
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
        incr removed
      }
      incr shared
    }
  }
}
puts "tie share: $shared tie cells serve tied macro pins, $removed removed"
