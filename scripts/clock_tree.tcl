# ----------------------------------------------------------------------------
# clock_tree.tcl: clock tree levels, cells, wire and latency
# ----------------------------------------------------------------------------

set clock_name $::env(TREE_CLOCK)
set corner     $::env(TREE_CORNER)
set out_file   $::env(TREE_OUT)

# ----------------------------------------------------------------------------
# Views of one corner
# ----------------------------------------------------------------------------
foreach lib $::env(TREE_LIBS) {
  read_liberty $lib
}
read_db $::env(TREE_DB)
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne ""} {
  read_spef $::env(TREE_SPEF)
  set wires routed
} else {
  estimate_parasitics -placement
  set wires estimated
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc late {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) >= 1e29} {
    return ""
  }
  return $time
}

# Routed length where the net has wires, else half the pin box perimeter
proc wire_length {net} {
  global dbu
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    return [expr {double([$wire getLength]) / $dbu}]
  }
  set box [$net getTermBBox]
  return [expr {double([$box getDX] + [$box getDY]) / $dbu}]
}

proc sta_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc clock_input_of {inst} {
  foreach name {CLK A} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && $iterm ne ""} {
      return $iterm
    }
  }
  return ""
}

proc kind_of {inst} {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    return sink
  }
  if {[regexp {^ICG} $master]} {
    return gate
  }
  if {[regexp {^(BUF|INV|HB)} $master] && [clock_input_of $inst] ne ""} {
    return tree
  }
  return sink
}

proc mean {values} {
  if {![llength $values]} {
    return 0.0
  }
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# ----------------------------------------------------------------------------
# Walk from the clock port
# ----------------------------------------------------------------------------
# Each tree cell gets the level of its output net: the port's net is level 0.
set port [$block findBTerm $clock_name]
if {$port eq "NULL"} {
  error "clock_tree: no port $clock_name"
}
set root_arrival [late [get_ports $clock_name]]
set frontier [list [list [$port getNet] 0 ""]]
set cells {}
set sinks {}
while {[llength $frontier]} {
  set next {}
  foreach item $frontier {
    lassign $item net level parent
    set length [wire_length $net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [kind_of $inst]
      set in_time [late [sta_pin $iterm]]
      if {$kind eq "sink"} {
        lappend sinks [list $level [[$inst getMaster] getName] $in_time $parent]
        continue
      }
      set out [output_of $inst]
      if {$out eq ""} {
        continue
      }
      set out_net [$out getNet]
      set loads 0
      foreach load [$out_net getITerms] {
        if {![$load isOutputSignal]} {
          incr loads
        }
      }
      set master [[$inst getMaster] getName]
      if {[string match macro_clock_buffer* [$inst getName]]} {
        set kind hung
      }
      dict set cells [$inst getName] [dict create level [expr {$level + 1}] master $master \
        kind $kind loads $loads wire [wire_length $out_net] in $in_time out [late [sta_pin $out]] \
        parent $parent area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]]
      lappend next [list $out_net [expr {$level + 1}] [$inst getName]]
    }
    if {$level == 0} {
      set root_wire $length
    }
  }
  set frontier $next
}
if {![dict size $cells]} {
  error "clock_tree: no tree below $clock_name"
}

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
set stream [open $out_file w]
proc put {text} {
  global stream
  puts $stream $text
  puts $text
}

put "clock_tree $corner $clock_name ($wires wires), port at [format %.1f $root_arrival] ps, root wire [format %.1f $root_wire] um"
put [format "%-5s %-6s %5s %-34s %9s %9s %9s %9s %9s" \
       level kind cells masters fanout wire_um in_ps out_ps cell_ps]
set levels [lsort -integer -unique [lmap {name cell} $cells {dict get $cell level}]]
set total_area 0.0
set total_wire $root_wire
foreach level $levels {
  foreach kind {tree gate hung} {
    set rows [dict filter $cells script {name cell} {
      expr {[dict get $cell level] == $level && [dict get $cell kind] eq $kind}
    }]
    if {![dict size $rows]} {
      continue
    }
    set masters [dict create]
    set loads {}
    set wire 0.0
    set ins {}
    set outs {}
    set delays {}
    dict for {name cell} $rows {
      dict incr masters [regsub {_ASAP7_75t_(R|L|SL)$} [dict get $cell master] ""]
      lappend loads [dict get $cell loads]
      set wire [expr {$wire + [dict get $cell wire]}]
      set total_area [expr {$total_area + [dict get $cell area]}]
      if {[dict get $cell in] ne "" && [dict get $cell out] ne ""} {
        lappend ins [dict get $cell in]
        lappend outs [dict get $cell out]
        lappend delays [expr {[dict get $cell out] - [dict get $cell in]}]
      }
    }
    set total_wire [expr {$total_wire + $wire}]
    set names [join [lmap {master count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {string cat $master : $count}] " "]
    put [format "%-5d %-6s %5d %-34s %3d/%5.1f %9.1f %4.0f-%-4.0f %4.0f-%-4.0f %9.1f" \
           $level $kind [dict size $rows] $names [tcl::mathfunc::min {*}$loads] [mean $loads] $wire \
           [tcl::mathfunc::min {*}$ins] [tcl::mathfunc::max {*}$ins] \
           [tcl::mathfunc::min {*}$outs] [tcl::mathfunc::max {*}$outs] [mean $delays]]
  }
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
set groups [dict create]
foreach sink $sinks {
  lassign $sink level master time parent
  if {$time eq ""} {
    continue
  }
  if {[string match fakeregfile* $master] || [string match droop* $master]} {
    set group macro
  } elseif {[string match vsu_lane* $master]} {
    set group lane_pin
  } else {
    set group register
  }
  dict lappend groups $group,levels $level
  dict lappend groups $group,times $time
}
foreach group {register macro lane_pin} {
  if {![dict exists $groups $group,times]} {
    continue
  }
  set times  [dict get $groups $group,times]
  set depths [dict get $groups $group,levels]
  put [format "sinks %-9s %5d  depth %d-%d  arrival %.1f / %.1f / %.1f ps (min / mean / max)" \
         $group [llength $times] [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] \
         [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
}
put [format "tree %d cells, %.1f um2, wire %.0f um" [dict size $cells] $total_area $total_wire]
close $stream
