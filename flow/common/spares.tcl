# ----------------------------------------------------------------------------
# spares.tcl: spare cell groups over the placeable area
# ----------------------------------------------------------------------------
# Groups are spread by a greedy cover: points along the rows, wherever a
# cell may be placed, must each lie within the cover radius of a group.
# Sites are taken from the same points. Each group is placed as a small
# cluster that the next legal placement spreads.

set block [ord::get_db_block]

proc spare_dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# ----------------------------------------------------------------------------
# Rows and blockages
# ----------------------------------------------------------------------------
set row_dy [spare_dbu $row_height]
array unset row_spans
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_spans([expr {[$box yMin] / $row_dy}]) [list [$box xMin] [$box xMax]]
}

set hard_blocked {}
set all_blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend all_blocked $area
  if {![$blockage isSoft]} {
    lappend hard_blocked $area
  }
}
# Macros with their placement halos
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set area [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                   [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
  lappend hard_blocked $area
  lappend all_blocked $area
}

proc spare_blocked {x y areas} {
  foreach area $areas {
    lassign $area x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Points to cover and candidate sites
# ----------------------------------------------------------------------------
# Points along every row a sample step apart, rows a sample step apart, so
# that a channel narrower than the step still gets points
set step [spare_dbu $spare_sample_step]
set row_stride [expr {max(1, round($spare_sample_step / $row_height))}]
set points {}
set sites {}
foreach index [lsort -integer [array names row_spans]] {
  if {$index % $row_stride != 0} {
    continue
  }
  set y [expr {$index * $row_dy + $row_dy / 2}]
  foreach span [lsort -integer -index 0 $row_spans($index)] {
    lassign $span low high
    for {set x [expr {$low + min($step, $high - $low) / 2}]} {$x < $high} {incr x $step} {
      if {[spare_blocked $x $y $hard_blocked]} {
        continue
      }
      lappend points [list $x $y]
      lappend sites [list $x $y [spare_blocked $x $y $all_blocked]]
    }
  }
}
if {[llength $sites] == 0} {
  error "spares: no site in the rows"
}

# Points within the radius of each site, found through buckets of that size
set radius [spare_dbu $spare_cover_radius]
array unset bucket
set index 0
foreach point $points {
  lassign $point x y
  lappend bucket([expr {$x / $radius}],[expr {$y / $radius}]) $index
  incr index
}
array unset covers
array unset covered_by
set site_index 0
foreach site $sites {
  lassign $site sx sy soft
  set in_soft($site_index) $soft
  set bx [expr {$sx / $radius}]
  set by [expr {$sy / $radius}]
  set covers($site_index) {}
  for {set i [expr {$bx - 1}]} {$i <= $bx + 1} {incr i} {
    for {set j [expr {$by - 1}]} {$j <= $by + 1} {incr j} {
      if {![info exists bucket($i,$j)]} {
        continue
      }
      foreach point_index $bucket($i,$j) {
        lassign [lindex $points $point_index] px py
        if {hypot($px - $sx, $py - $sy) <= $radius} {
          lappend covers($site_index) $point_index
          lappend covered_by($point_index) $site_index
        }
      }
    }
  }
  set gain($site_index) [llength $covers($site_index)]
  incr site_index
}

# ----------------------------------------------------------------------------
# Greedy cover
# ----------------------------------------------------------------------------
# Each round takes the site that covers most points not yet covered, the
# first in scan order on a tie, so that a run repeats exactly. A site under
# a soft blockage is taken only for points that no other site reaches, such
# as the middle of the port strips above the lanes.
set uncovered [llength $points]
array unset done
set chosen {}
while {$uncovered > 0} {
  set best -1
  set best_gain 0
  foreach soft {0 1} {
    for {set i 0} {$i < $site_index} {incr i} {
      if {$in_soft($i) == $soft && $gain($i) > $best_gain} {
        set best $i
        set best_gain $gain($i)
      }
    }
    if {$best >= 0} {
      break
    }
  }
  if {$best < 0} {
    set left {}
    for {set i 0} {$i < [llength $points]} {incr i} {
      if {![info exists done($i)]} {
        lassign [lindex $points $i] x y
        lappend left [format "(%.1f %.1f)" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      }
    }
    error "spares: $uncovered points cannot be covered, first [lrange $left 0 5]"
  }
  lappend chosen [lindex $sites $best]
  foreach point_index $covers($best) {
    if {[info exists done($point_index)]} {
      continue
    }
    set done($point_index) 1
    incr uncovered -1
    foreach other $covered_by($point_index) {
      incr gain($other) -1
    }
  }
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# Inputs go to one tie cell a group and outputs stay open. The registers
# wait on the main clock's port net; the clock tree stage moves them onto
# its leaves. Logic cells and ties are kept from repair now, the registers
# once they are on the leaves.
set clock_net [[$block findBTerm $spare_clock] getNet]
set tie_master [[ord::get_db] findMaster $spare_tie]
set group 0
foreach site [lsort -index 1 -integer [lsort -index 0 -integer $chosen]] {
  lassign $site sx sy soft
  set prefix [format "%s%02d" $spare_prefix $group]
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_low]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $tie_net
    }
  }
  $tie setLocation $sx $sy
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1

  # Cells in three rows about the site, each row centred on it
  set members {}
  foreach {master_name count} $spare_cells {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no cell $master_name"
    }
    regsub {_ASAP7_.*$} $master_name {} kind
    for {set i 0} {$i < $count} {incr i} {
      lappend members [list $master [format "%s_%s_%d" $prefix [string tolower $kind] $i]]
    }
  }
  array unset row_width
  foreach row_index {0 1 2} {
    set row_width($row_index) 0
  }
  set index 0
  foreach member $members {
    set row_index [expr {$index % 3}]
    incr row_width($row_index) [[lindex $member 0] getWidth]
    incr index
  }
  array unset next_x
  foreach row_index {0 1 2} {
    set next_x($row_index) [expr {$sx - $row_width($row_index) / 2}]
  }
  set index 0
  foreach member $members {
    lassign $member master name
    set inst [odb::dbInst_create $block $master $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK} || ![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq $spare_clock_pin} {
        $iterm connect $clock_net
      } else {
        $iterm connect $tie_net
      }
    }
    set row_index [expr {$index % 3}]
    $inst setLocation $next_x($row_index) [expr {$sy + ($row_index - 1) * $row_dy}]
    $inst setPlacementStatus PLACED
    incr next_x($row_index) [$master getWidth]
    if {![regexp $spare_register_pattern [$master getName]]} {
      $inst setDoNotTouch 1
    }
    incr index
  }
  $tie_net setDoNotTouch 1
  incr group
}
set soft_groups 0
foreach site $chosen {
  incr soft_groups [lindex $site 2]
}
puts [format "spares: %d groups, %d of them under soft blockages, cover %d points within %.1f um" \
        $group $soft_groups [llength $points] $spare_cover_radius]
