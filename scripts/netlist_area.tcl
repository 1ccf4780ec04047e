#!/usr/bin/env tclsh
# ----------------------------------------------------------------------------
# netlist_area.tcl: cell count, area and Vt mix of a netlist
# ----------------------------------------------------------------------------
# Usage: netlist_area.tcl NETLIST SUMMARY ESTIMATE PARTITIONS LEF...

lassign $argv netlist summary estimate partitions
set lefs [lrange $argv 4 end]

set scan_twin {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# ----------------------------------------------------------------------------
# Cell sizes from LEF
# ----------------------------------------------------------------------------
array set size {}
array set is_block {}
foreach lef $lefs {
  set channel [open $lef]
  set macro ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      set is_block($macro) 0
    } elseif {$macro ne "" && [regexp {^\s*CLASS\s+BLOCK} $line]} {
      set is_block($macro) 1
    } elseif {$macro ne "" && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
      set size($macro) [expr {$width * $height}]
    }
  }
  close $channel
}

# ----------------------------------------------------------------------------
# Instances of the netlist
# ----------------------------------------------------------------------------
array set count {}
set ports {}
set channel [open $netlist]
set module ""
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*module\s+([^\s(]+)} $line -> name]} {
    set module $name
    lappend modules $name
  } elseif {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction range msb lsb port]} {
    set bits [expr {$range eq "" ? 1 : abs($msb - $lsb) + 1}]
    dict set ports $port $bits
  } elseif {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master instance]} {
    if {$master ni {module input output inout wire assign}} {
      incr count($master)
    }
  }
}
close $channel

set cells 0
set cell_area 0.0
set block_area 0.0
set blocks {}
set flops 0
set scan_growth 0.0
array set vt_cells {R 0 L 0 SL 0}
foreach master [lsort [array names count]] {
  if {![info exists size($master)]} {
    if {$master in $modules || $master in $partitions} {
      continue
    }
    puts stderr "netlist_area: no LEF size for $master"
    exit 1
  }
  set number $count($master)
  if {$is_block($master)} {
    set block_area [expr {$block_area + $number * $size($master)}]
    dict incr blocks $master $number
    continue
  }
  incr cells $number
  set cell_area [expr {$cell_area + $number * $size($master)}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    incr vt_cells($vt) $number
  }
  if {[regexp {^(DFFHQNx[0-9])_ASAP7_75t_(R|L|SL)$} $master -> base vt]} {
    incr flops $number
    set twin "[dict get $scan_twin $base]_ASAP7_75t_$vt"
    set scan_growth [expr {$scan_growth + $number * ($size($twin) - $size($master))}]
  }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set slvt_pct [expr {100.0 * $vt_cells(SL) / max($cells, 1)}]
set channel [open $summary w]
puts $channel "set cells       $cells"
puts $channel "set cell_area   [format %.3f $cell_area]"
puts $channel "set scan_growth [format %.3f $scan_growth]"
puts $channel "set flops       $flops"
puts $channel "set block_area  [format %.3f $block_area]"
puts $channel "set blocks      [list $blocks]"
puts $channel "set slvt_pct    [format %.1f $slvt_pct]"
puts $channel "set ports       [list $ports]"
close $channel

puts [format "%-26s %10s" "Standard cells" $cells]
puts [format "%-26s %10.0f" "Plan estimate" $estimate]
puts [format "%-26s %10.1f %%" "Against the estimate" [expr {100.0 * $cells / $estimate}]]
puts [format "%-26s %10.1f um2" "Cell area" $cell_area]
puts [format "%-26s %10.1f um2" "Scan swap growth" $scan_growth]
puts [format "%-26s %10s" "Flip-flops" $flops]
dict for {master number} $blocks {
  puts [format "%-26s %10s x %.2f um2" $master $number $size($master)]
}
foreach vt {R L SL} {
  puts [format "%-26s %10s %6.1f %%" "${vt}VT cells" $vt_cells($vt) [expr {100.0 * $vt_cells($vt) / max($cells, 1)}]]
}
