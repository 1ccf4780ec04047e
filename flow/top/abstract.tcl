# ----------------------------------------------------------------------------
# abstract.tcl: top LEF and one corner's timing view
# ----------------------------------------------------------------------------

# The view is written without port drivers, which would be counted into
# every arc of the cell.
set ::env(PORT_DRIVERS) 0
set ::clock_tree_built 1
source flow/common/read_design.tcl
source flow/common/settings.tcl
source flow/top/settings.tcl
source flow/common/extract.tcl

set corner $::env(FLOW_CORNER)
set views  $::env(FLOW_VIEWS)
set name   vsu_top_$corner
file mkdir $views
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics and timing view
# ----------------------------------------------------------------------------
load_extraction $views/$name.spef
write_timing_model -library_name $name -cell_name vsu_top $views/$name.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# One session writes it, since it is the same at every corner.
if {![info exists ::env(FLOW_ABSTRACT_LEF)]} {
  exit 0
}
set lef $::env(FLOW_ABSTRACT_LEF)
write_abstract_lef -bloat_occupied_layers $lef

# Openings in the obstruction at the signal pins, as in the lane's abstract:
# a wire that lands on a pin inside a whole-layer obstruction shorts with it.
# The openings run this deep from the edge, and this far past each pin.
set pin_notch_depth     0.3
set pin_notch_clearance 0.072

set block [ord::get_db_block]
set die   [$block getDieArea]
set edge_at [dict create \
  north [ord::dbu_to_microns [$die yMax]] south [ord::dbu_to_microns [$die yMin]] \
  east  [ord::dbu_to_microns [$die xMax]] west  [ord::dbu_to_microns [$die xMin]]]

# Pin spans along each edge, by layer and edge
set spans [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set edges {}
      if {[$box yMax] == [$die yMax]} { lappend edges north [$box xMin] [$box xMax] }
      if {[$box yMin] == [$die yMin]} { lappend edges south [$box xMin] [$box xMax] }
      if {[$box xMax] == [$die xMax]} { lappend edges east [$box yMin] [$box yMax] }
      if {[$box xMin] == [$die xMin]} { lappend edges west [$box yMin] [$box yMax] }
      foreach {edge low high} $edges {
        dict lappend spans [list $layer $edge] \
          [list [expr {[ord::dbu_to_microns $low] - $pin_notch_clearance}] \
                [expr {[ord::dbu_to_microns $high] + $pin_notch_clearance}]]
      }
    }
  }
}

# Neighbouring openings merge into one
set openings [dict create]
dict for {key list} $spans {
  set merged {}
  foreach span [lsort -real -index 0 $list] {
    lassign $span low high
    if {[llength $merged] && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged $span
    }
  }
  dict set openings $key $merged
  puts [format "abstract: %d pins on %s at the %s edge, %d openings" \
          [llength $list] {*}$key [llength $merged]]
}

# Rectangles of one layer with the strip along an edge kept only between
# the openings. Coordinates are turned so that "along" follows the edge.
proc cut_strip {rects edge edge_at depth openings} {
  set result {}
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    if {$edge in {north south}} {
      lassign [list $x1 $x2 $y1 $y2] along_low along_high across_low across_high
    } else {
      lassign [list $y1 $y2 $x1 $x2] along_low along_high across_low across_high
    }
    if {$edge in {north east}} {
      set cut [expr {$edge_at - $depth}]
      set inner [list $across_low [expr {min($across_high, $cut)}]]
      set strip [list [expr {max($across_low, $cut)}] $across_high]
    } else {
      set cut [expr {$edge_at + $depth}]
      set inner [list [expr {max($across_low, $cut)}] $across_high]
      set strip [list $across_low [expr {min($across_high, $cut)}]]
    }
    set pieces {}
    if {[lindex $inner 1] > [lindex $inner 0]} {
      lappend pieces [list $along_low $along_high {*}$inner]
    }
    if {[lindex $strip 1] > [lindex $strip 0]} {
      set start $along_low
      foreach opening $openings {
        lassign $opening low high
        if {$low > $start && $low < $along_high} {
          lappend pieces [list $start $low {*}$strip]
        }
        set start [expr {max($start, $high)}]
      }
      if {$start < $along_high} {
        lappend pieces [list $start $along_high {*}$strip]
      }
    }
    foreach piece $pieces {
      lassign $piece along_low along_high across_low across_high
      if {$edge in {north south}} {
        lappend result [list $along_low $across_low $along_high $across_high]
      } else {
        lappend result [list $across_low $along_low $across_high $along_high]
      }
    }
  }
  return $result
}

# ----------------------------------------------------------------------------
# Supply pins on M9 and obstructions with openings
# ----------------------------------------------------------------------------
# The grid also leaves pin stubs on M1, M2, M6 and M8 where rails and straps
# reach the die edge. The chip connects the supplies only on the M9 straps
# under the bumps, so the stubs are left out of the pins and stay under the
# obstructions.
set stream [open $lef]
set lines [split [string trimright [read $stream] \n] \n]
close $stream

set written {}
set supply ""
set in_obs 0
set obs_layer ""
set obs_rects [dict create]
set obs_layers {}
foreach line $lines {
  if {[regexp {^\s*PIN\s+(VDD|VSS|VDDS)\s*$} $line -> supply]} {
    set keep 1
  } elseif {$supply ne "" && [regexp "^\\s*END\\s+$supply\\s*\$" $line]} {
    set supply ""
  } elseif {$supply ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set keep [expr {$layer eq "M9"}]
    if {!$keep} {
      continue
    }
  } elseif {$supply ne "" && [regexp {^\s*RECT\s} $line] && !$keep} {
    continue
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
    foreach layer $obs_layers {
      lappend written "    LAYER $layer ;"
      set rects [dict get $obs_rects $layer]
      foreach edge {north south east west} {
        if {[dict exists $openings [list $layer $edge]]} {
          set rects [cut_strip $rects $edge [dict get $edge_at $edge] $pin_notch_depth \
                       [dict get $openings [list $layer $edge]]]
        }
      }
      foreach rect $rects {
        lappend written [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$rect]
      }
    }
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> obs_layer]} {
    lappend obs_layers $obs_layer
    dict set obs_rects $obs_layer {}
    continue
  } elseif {$in_obs && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
    dict lappend obs_rects $obs_layer [list $x1 $y1 $x2 $y2]
    continue
  }
  lappend written $line
}

set stream [open $lef w]
puts $stream [join $written \n]
close $stream
