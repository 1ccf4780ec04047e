# ----------------------------------------------------------------------------
# spare_report.tcl: spare cells apart from the function's, at TT
# ----------------------------------------------------------------------------

source flow/common/read_design.tcl
source flow/common/settings.tcl
source scripts/spare_cells.tcl
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cells and area
# ----------------------------------------------------------------------------
set spares {}
set counts {}
set spare_area 0.0
set function_count 0
set function_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[is_spare $inst]} {
    lappend spares $inst
    dict incr counts [$master getName]
    set spare_area [expr {$spare_area + $area}]
  } else {
    incr function_count
    set function_area [expr {$function_area + $area}]
  }
}
if {[llength $spares] == 0} {
  error "spare report: no spare cells in $::env(FLOW_INPUT_DB)"
}

# ----------------------------------------------------------------------------
# Power with the clocks' own activity and no other
# ----------------------------------------------------------------------------
# Leakage does not depend on activity. The spare registers' clock pins are
# the only spare pins that switch.
set_propagated_clock [all_clocks]
set names {}
foreach inst $spares {
  lappend names [$inst getName]
}
with_output_to_variable text {report_power -instances [get_cells $names] -digits 9}
set spare_leakage 0.0
set spare_internal 0.0
set read 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*([-+0-9.e]+)\s+([-+0-9.e]+)\s+([-+0-9.e]+)\s+([-+0-9.e]+)\s+(\S+)$} $line -> internal switching leakage total name]} {
    set spare_internal [expr {$spare_internal + $internal}]
    set spare_leakage [expr {$spare_leakage + $leakage}]
    incr read
  }
}
if {$read != [llength $spares]} {
  error "spare report: power read for $read of [llength $spares] spares"
}
set design [sta::design_power [sta::cmd_scene]]
set total_leakage [lindex $design 2]

set out [open $::env(SPARE_OUT) w]
puts $out [format "%-28s %s" level $level]
puts $out [format "%-28s %d" groups [llength [spare_group_centres $block]]]
puts $out [format "%-28s %d" "spare cells and ties" [llength $spares]]
dict for {master_name count} $counts {
  puts $out [format "%-28s %d" "  $master_name" $count]
}
puts $out [format "%-28s %.1f um2" "spare area" $spare_area]
puts $out [format "%-28s %d" "function cells" $function_count]
puts $out [format "%-28s %.1f um2" "function area" $function_area]
puts $out [format "%-28s %.2f %%" "spare share of cell area" [expr {100 * $spare_area / ($spare_area + $function_area)}]]
puts $out [format "%-28s %.2f nW" "spare leakage" [expr {$spare_leakage * 1e9}]]
puts $out [format "%-28s %.2f nW" "level leakage" [expr {$total_leakage * 1e9}]]
puts $out [format "%-28s %.2f %%" "spare share of leakage" [expr {100 * $spare_leakage / $total_leakage}]]
puts $out [format "%-28s %.3f uW" "spare clock pin power" [expr {$spare_internal * 1e6}]]
close $out
puts [exec cat $::env(SPARE_OUT)]
