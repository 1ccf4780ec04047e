# ----------------------------------------------------------------------------
# spare_group_removed.tcl: a level with its most needed spare group removed
# ----------------------------------------------------------------------------
# The group taken out is the one whose loss leaves a cell farthest from the
# other groups, so that the floorplan check's reach must fail.

source flow/common/settings.tcl
read_db $::env(CASE_INPUT_DB)
set block [ord::get_db_block]

source scripts/spare_cells.tcl

array unset members
set cells {}
foreach inst [$block getInsts] {
  if {[regexp "^(${spare_prefix}\[0-9\]+)_" [$inst getName] -> group]} {
    lappend members($group) $inst
  } elseif {[function_cell $inst]} {
    lappend cells [centre_of $inst]
  }
}
set centres [spare_group_centres $block]

# Nearest and second nearest group of each cell
array unset loss
foreach cell $cells {
  lassign $cell x y
  set first Inf
  set second Inf
  set first_group ""
  foreach centre $centres {
    lassign $centre group gx gy
    set distance [expr {hypot($x - $gx, $y - $gy)}]
    if {$distance < $first} {
      set second $first
      set first $distance
      set first_group $group
    } elseif {$distance < $second} {
      set second $distance
    }
  }
  if {![info exists loss($first_group)] || $second > $loss($first_group)} {
    set loss($first_group) $second
  }
}
set worst ""
foreach group [lsort [array names loss]] {
  if {$worst eq "" || $loss($group) > $loss($worst)} {
    set worst $group
  }
}
if {$worst eq ""} {
  error "case: no spare group in $::env(CASE_INPUT_DB)"
}

set tie_net [$block findNet ${worst}_tie_low]
if {$tie_net ne "NULL"} {
  $tie_net setDoNotTouch 0
}
foreach inst $members($worst) {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
if {$tie_net ne "NULL"} {
  odb::dbNet_destroy $tie_net
}
puts [format "case: %s removed, its farthest cell %.1f um from another group" \
        $worst [ord::dbu_to_microns [expr {round($loss($worst))}]]]
write_db $::env(CASE_OUTPUT_DB)
