# ----------------------------------------------------------------------------
# model_check.tcl: block timing view against the flat port slacks
# ----------------------------------------------------------------------------

set corner    $::env(CHECK_CORNER)
set out_dir   $::env(CHECK_OUT)
# Shares of the port clock's period by which the model may read more or
# less slack than the flat run
set optimism  $::env(CHECK_OPTIMISM)
set pessimism $::env(CHECK_PESSIMISM)
file mkdir $out_dir

if {$corner eq "ss"} {
  set delay max
  set check setup
  set column 2
} else {
  set delay min
  set check hold
  set column 3
}

proc fail {message} {
  puts "model check $::corner: FAIL, $message"
  exit 1
}

foreach name {CHECK_MODEL CHECK_CLOCKS CHECK_FLAT CHECK_FLAT_REFERENCE CHECK_SDC} {
  if {![file readable $::env($name)]} {
    fail "missing file $::env($name)"
  }
}

# ----------------------------------------------------------------------------
# Views and a wrapper round the model cell
# ----------------------------------------------------------------------------
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_liberty $::env(CHECK_MODEL)

set model [get_lib_cells -quiet */vsu_top]
if {[llength $model] != 1} {
  fail "no single cell vsu_top in $::env(CHECK_MODEL)"
}

# A Liberty cell can't be the top of a design, so a module with the same
# ports holds one instance of it.
set widths [dict create]
set directions [dict create]
foreach pin [get_lib_pins -of_objects $model] {
  set name [get_name $pin]
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
    set width [expr {$bit + 1}]
    if {[dict exists $widths $base]} {
      set width [expr {max($width, [dict get $widths $base])}]
    }
    dict set widths $base $width
  } else {
    set base $name
    dict set widths $base 0
  }
  dict set directions $base [get_property $pin direction]
}

set wrapper $out_dir/vsu_top_check.v
set stream [open $wrapper w]
puts $stream "module vsu_top_check ([join [dict keys $widths] {, }]);"
dict for {base width} $widths {
  set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
  puts $stream "  [dict get $directions $base] $range$base;"
}
set connections [lmap base [dict keys $widths] {string cat ".$base" "($base)"}]
puts $stream "  vsu_top u_model ([join $connections {, }]);"
puts $stream "endmodule"
close $stream

read_verilog $wrapper
link_design vsu_top_check

# ----------------------------------------------------------------------------
# Constraints of mode func
# ----------------------------------------------------------------------------
# The sign-off constraints, port drivers included. The clocks propagate
# through the port drivers to the model's clock pins, whose arcs hold the
# block's own trees.
set ::env(TIMING_MODE) func
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Early and late clock arrival of the block's reference register at this
# corner, from the session that wrote the model
set references [dict create]
set stream [open $::env(CHECK_CLOCKS)]
gets $stream header
while {[gets $stream line] >= 0} {
  if {![regexp {^(\S+)\t\S+\t(-?[0-9.]+)\t(-?[0-9.]+)\t(-?[0-9.]+)$} $line -> clock mean early late]} {
    fail "unparsed line in $::env(CHECK_CLOCKS): $line"
  }
  dict set references $clock [list $early $late]
}
close $stream
if {$header ne "clock\treference_pin\tmean_ps\tearly_ps\tlate_ps" || [dict size $references] == 0} {
  fail "no clock arrivals in $::env(CHECK_CLOCKS)"
}

# The flat run counts its budgets from a register among the lanes' too,
# whose arrival it records beside its port slacks
set flat_references [dict create]
set stream [open $::env(CHECK_FLAT_REFERENCE)]
gets $stream header
while {[gets $stream line] >= 0} {
  if {![regexp {^(\S+)\t\S+\t(-?[0-9.]+)\t(-?[0-9.]+)$} $line -> clock early late]} {
    fail "unparsed line in $::env(CHECK_FLAT_REFERENCE): $line"
  }
  dict set flat_references $clock [list $early $late]
}
close $stream
if {$header ne "clock\treference_pin\tearly_ps\tlate_ps" || [dict size $flat_references] == 0} {
  fail "no clock arrivals in $::env(CHECK_FLAT_REFERENCE)"
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# ----------------------------------------------------------------------------
# Flat port slacks
# ----------------------------------------------------------------------------
set flat [dict create]
set stream [open $::env(CHECK_FLAT)]
gets $stream header
if {$header ne "port\tdirection\tmax_slack_ps\tmin_slack_ps"} {
  fail "unexpected header in $::env(CHECK_FLAT): $header"
}
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 4} {
    fail "unparsed line in $::env(CHECK_FLAT): $line"
  }
  foreach value [lrange $fields 2 3] {
    if {$value ne "-" && ![string is double -strict $value]} {
      fail "unparsed line in $::env(CHECK_FLAT): $line"
    }
  }
  dict set flat [lindex $fields 0] [lindex $fields $column]
}
close $stream

# ----------------------------------------------------------------------------
# Model port slacks, counted from the reference register
# ----------------------------------------------------------------------------
# The SDC counts the model's budgets from the clock's edge, and the flat
# run's from the reference register's arrival: the late one where it
# launches an input or checks an output's hold, the early one where it
# checks an output's setup or launches an input's hold. The flat slacks are
# moved from the flat run's reference register to the block's.
proc reference_shift {table clock direction} {
  global delay
  if {![dict exists $table $clock]} {
    fail "no clock arrival for $clock"
  }
  lassign [dict get $table $clock] early late
  switch $direction,$delay {
    input,max  { return [expr {-$late}] }
    output,max { return $early }
    input,min  { return $early }
    output,min { return [expr {-$late}] }
  }
}

set rows {}
set misses {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    dict unset flat $name
    continue
  }
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $delay]
    set clock_of startpoint_clock
  } else {
    set paths [find_timing_paths -to $port -path_delay $delay]
    set clock_of endpoint_clock
  }
  set model_slack "-"
  set clock ""
  if {[llength $paths]} {
    set path [lindex $paths 0]
    set clock [get_name [get_property $path $clock_of]]
    set model_slack [expr {[get_property $path slack] + [reference_shift $references $clock $direction]}]
  }
  if {![dict exists $flat $name]} {
    lappend misses "$name has no row in the flat table"
    continue
  }
  set flat_slack [dict get $flat $name]
  dict unset flat $name
  if {$flat_slack ne "-" && $clock ne ""} {
    set flat_slack [expr {$flat_slack - [reference_shift $flat_references $clock $direction] \
                                      + [reference_shift $references $clock $direction]}]
  }
  if {$model_slack eq "-" && $flat_slack eq "-"} {
    continue
  }
  if {$model_slack eq "-" || $flat_slack eq "-"} {
    lappend misses "$name is timed on one side only (model $model_slack, flat $flat_slack)"
    continue
  }
  regsub {\[\d+\]$} $name {} group
  lappend rows [list $group $direction $name $clock $model_slack $flat_slack \
                     [expr {$model_slack - $flat_slack}]]
}
dict for {name value} $flat {
  lappend misses "$name is in the flat table and not on the model"
}

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
set table [open $out_dir/${corner}_ports.tsv w]
puts $table "port\tdirection\tclock\tmodel_${check}_ps\tflat_${check}_ps\tdifference_ps"
set groups [dict create]
foreach row $rows {
  lassign $row group direction name clock model_slack flat_slack difference
  puts $table [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f" $name $direction $clock $model_slack $flat_slack $difference]
  dict lappend groups [list $group $direction $clock] $row
}
close $table

set passed 0
foreach key [lsort [dict keys $groups]] {
  lassign $key group direction clock
  set members [dict get $groups $key]
  set period [get_property [get_clocks $clock] period]
  set high_limit [expr {$optimism * $period}]
  set low_limit  [expr {-$pessimism * $period}]
  set model_worst [tcl::mathfunc::min {*}[lmap row $members {lindex $row 4}]]
  set flat_worst  [tcl::mathfunc::min {*}[lmap row $members {lindex $row 5}]]
  set differences [lmap row $members {lindex $row 6}]
  set low  [tcl::mathfunc::min {*}$differences]
  set high [tcl::mathfunc::max {*}$differences]
  if {$low >= $low_limit && $high <= $high_limit} {
    set verdict ok
    incr passed [llength $members]
  } else {
    set verdict MISS
    lappend misses [format "%s differs by %+.1f to %+.1f ps, allowed %+.1f to %+.1f ps" \
                      $group $low $high $low_limit $high_limit]
  }
  puts [format "model check %s %s: %-14s %-6s %-7s %4d ports  model %8.1f  flat %8.1f  difference %+6.1f to %+6.1f ps  %s" \
          $corner $check $group $direction $clock [llength $members] $model_worst $flat_worst $low $high $verdict]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $rows] == 0} {
  lappend misses "no port timed on both sides"
}
foreach miss [lrange $misses 0 19] {
  puts "model check $corner: $miss"
}
if {[llength $misses]} {
  fail "[llength $misses] misses"
}
puts [format "model check %s: pass, %d ports within %.1f%% more and %.1f%% less slack than flat, of their clock's period" \
        $corner $passed [expr {100 * $optimism}] [expr {100 * $pessimism}]]
