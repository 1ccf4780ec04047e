# ----------------------------------------------------------------------------
# abstract.tcl: lane LEF and one corner's timing view
# ----------------------------------------------------------------------------

# The view is written without port drivers, which would be counted into
# every arc of the cell.
set ::env(PORT_DRIVERS) 0
set ::clock_tree_built 1
source flow/common/read_design.tcl
source flow/common/settings.tcl
source flow/lane/settings.tcl
source flow/common/extract.tcl

set corner $::env(FLOW_CORNER)
set_propagated_clock [all_clocks]

load_extraction $results/vsu_lane_$corner.spef
write_timing_model -library_name vsu_lane_$corner -cell_name vsu_lane $results/vsu_lane_$corner.lib

# Mean register clock
# The lane's port budgets count from the mean late clock arrival at its
# registers. The top adds this figure to the arrival at each lane's clk pin
# to time its own paths against those budgets. The clock enters at the slew
# that the top's tree aims at, since the view is written with an ideal edge.
set_input_transition $clock_max_slew [get_ports clk]
set total 0.0
set count 0
foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
  if {![string match {[SD]*F*} [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) >= 1e29} {
    continue
  }
  set total [expr {$total + $arrival}]
  incr count
}
if {$count == 0} {
  error "abstract: no register clock pins of clk"
}
set stream [open $results/vsu_lane_${corner}_clock.tcl w]
puts $stream "# Mean late clock arrival at the lane's $count registers, ps"
puts $stream [format "set lane_register_clock %.1f" [expr {$total / $count}]]
puts $stream "set lane_register_count $count"
close $stream

# ----------------------------------------------------------------------------
# Abstract with notches at the north pins
# ----------------------------------------------------------------------------
# The abstract blocks the whole of M5, pins included, and every top wire that
# landed on a writeback pin shorted with it (1,081 router markers). The M5
# obstruction is cut back along the north edge and kept there only between
# the pins, so a top wire can reach each pin and no other lane wire.
set lef $results/vsu_lane.lef
write_abstract_lef -bloat_occupied_layers $lef

set block    [ord::get_db_block]
set north    [ord::dbu_to_microns [[$block getDieArea] yMax]]
set cut_y    [expr {$north - $pin_notch_depth}]
set notches  {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M5" && [$box yMax] == [[$block getDieArea] yMax]} {
        lappend notches [list [expr {[ord::dbu_to_microns [$box xMin]] - $pin_notch_clearance}] \
                              [expr {[ord::dbu_to_microns [$box xMax]] + $pin_notch_clearance}]]
      }
    }
  }
}
set notches [lsort -real -index 0 $notches]
set merged {}
foreach notch $notches {
  lassign $notch left right
  if {[llength $merged] && $left <= [lindex $merged end 1]} {
    lset merged end 1 [expr {max([lindex $merged end 1], $right)}]
  } else {
    lappend merged $notch
  }
}
set notches $merged

# The lane's own M5 metal inside an opening stays obstructed, so that a top
# net that enters the opening beside a pin cannot land on it. Metal on a
# pin's track is the pin's own net and stays open.
set pin_spans {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M5" && [$box yMax] == [[$block getDieArea] yMax]} {
        lappend pin_spans [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
      }
    }
  }
}
proc overlaps {left right spans} {
  foreach span $spans {
    lassign $span low high
    if {$left < $high && $right > $low} {
      return 1
    }
  }
  return 0
}
set kept {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
    continue
  }
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL" || "M5" ni [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]} {
        continue
      }
    } elseif {[[$shape getTechLayer] getName] ne "M5"} {
      continue
    }
    set x1 [ord::dbu_to_microns [$shape xMin]]
    set x2 [ord::dbu_to_microns [$shape xMax]]
    set y1 [ord::dbu_to_microns [$shape yMin]]
    set y2 [ord::dbu_to_microns [$shape yMax]]
    if {$y2 <= $cut_y || ![overlaps $x1 $x2 $notches] || [overlaps $x1 $x2 $pin_spans]} {
      continue
    }
    lappend kept [format "     RECT  %.3f %.3f %.3f %.3f ;" $x1 [expr {max($y1, $cut_y)}] $x2 $y2]
  }
}

set stream [open $lef]
set lines [split [read $stream] \n]
close $stream
set written {}
set in_obs 0
set layer ""
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
  } elseif {$in_obs && $layer eq "M5" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2] && $y2 > $cut_y} {
    if {$y1 < $cut_y} {
      lappend written [format "     RECT  %.3f %.3f %.3f %.3f ;" $x1 $y1 $x2 $cut_y]
    }
    set low [expr {max($y1, $cut_y)}]
    set start $x1
    foreach notch $notches {
      lassign $notch left right
      if {$left > $start && $left < $x2} {
        lappend written [format "     RECT  %.3f %.3f %.3f %.3f ;" $start $low $left $y2]
      }
      set start [expr {max($start, $right)}]
    }
    if {$start < $x2} {
      lappend written [format "     RECT  %.3f %.3f %.3f %.3f ;" $start $low $x2 $y2]
    }
    continue
  }
  lappend written $line
  if {$in_obs && [regexp {^\s*LAYER\s+M5\s} $line]} {
    lappend written {*}$kept
  }
}
set stream [open $lef w]
puts -nonewline $stream [join $written \n]
close $stream
puts "abstract: [llength $notches] openings cut into the M5 obstruction at the north pins,\
      [llength $kept] lane shapes kept obstructed in them"
