# ----------------------------------------------------------------------------
# scan_reorder.tcl: scan chains in clock tree order
# ----------------------------------------------------------------------------
# Each chain keeps its flops, its first and last flop and its ports. Between
# them the flops go leaf by leaf, so that a shift path between neighbours on
# different leaves is rare. Leaves are taken in bands of clock arrival from
# the latest to the earliest, so that a crossing is captured no later than
# it is launched by more than a band. Within a band the next leaf is the
# nearest, which keeps the scan wires short: taken in tree order, the leaves
# doubled the lane's scan wire. At the top, a segment ahead of a lane chain
# is reordered alike between its first flop and its last, which stays
# beside the lane pin.

set block [ord::get_db_block]
set chain_plan [expr {$level eq "vsu_lane" ? $lane_chains : $top_chains}]
set segment_bits {}
if {$level eq "vsu_top"} {
  lassign $lane_chain_ports first_bit last_bit
  for {set bit $first_bit} {$bit <= $last_bit} {incr bit} {
    lappend segment_bits $bit
  }
}

proc reorder_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Scan input pins, lane scan input pins and scan output ports reached from
# a net through buffers and inverters alone
proc reorder_loads {net} {
  set loads {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend loads [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend loads [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend loads [list lane $iterm]
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $loads
}

# Net one level up the clock tree, or NULL at its root
proc tree_parent {net} {
  set driver [reorder_driver $net]
  if {$driver eq "NULL"} {
    return NULL
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [[$inst findITerm CLK] getNet]
  }
  if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
    return [[$inst findITerm A] getNet]
  }
  return NULL
}

# Mean of early and late rising arrival at the fast corner
proc leaf_arrival {inst} {
  set pin [get_pins [$inst getName]/CLK]
  with_output_to_variable text [list report_arrival -scene fast -digits 3 $pin]
  if {![regexp {\((?:apb_)?clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "scan reorder: no clock arrival at [$inst getName]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc flop_location {inst} {
  set box [[$inst findITerm CLK] getBBox]
  return [list [$box xMin] [$box yMin]]
}

# Flops of a group from a starting place, each next the nearest
proc nearest_order {flops x y} {
  set order {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance Inf
    set index 0
    foreach flop $flops {
      lassign [flop_location $flop] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend order $flop
    lassign [flop_location $flop] x y
  }
  return $order
}

proc hop_counts {flops} {
  set crossings 0
  set length 0
  for {set index 1} {$index < [llength $flops]} {incr index} {
    set from [lindex $flops [expr {$index - 1}]]
    set to   [lindex $flops $index]
    if {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]} {
      incr crossings
    }
    lassign [flop_location $from] x1 y1
    lassign [flop_location $to] x2 y2
    incr length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  return [list $crossings [ord::dbu_to_microns $length]]
}

# Nets left without loads once the chain moves, back to the flop
proc remove_dead_buffers {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [reorder_driver $net]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    return
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  remove_dead_buffers $input
}

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------
set stitched {}
set lane_pin_of [dict create]
foreach bit [concat $segment_bits {*}[dict values $chain_plan]] {
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set flops {}
  while {1} {
    set loads [reorder_loads $net]
    if {[llength $loads] != 1} {
      error "scan reorder: chain $bit has [llength $loads] loads after [llength $flops] flops"
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      if {$bit in $segment_bits || [$object getName] ne "scan_out\[$bit\]"} {
        error "scan reorder: chain $bit ends on [$object getName]"
      }
      break
    }
    if {$kind eq "lane"} {
      if {$bit ni $segment_bits} {
        error "scan reorder: chain $bit enters [[$object getInst] getName]"
      }
      dict set lane_pin_of $bit $object
      break
    }
    lappend flops $object
    set net [[$object findITerm QN] getNet]
  }
  lappend stitched $bit $flops
}

# ----------------------------------------------------------------------------
# New order
# ----------------------------------------------------------------------------
set moved_inputs 0
set dead_nets {}
foreach {bit flops} $stitched {
  set first [lindex $flops 0]
  set last  [lindex $flops end]
  lassign [hop_counts $flops] crossings_before length_before

  array unset leaf_flops
  array unset children
  array unset leaf_arrival_of
  set roots {}
  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    if {![info exists leaf_flops($leaf)]} {
      set leaf_arrival_of($leaf) [leaf_arrival $flop]
    }
    lappend leaf_flops($leaf) $flop
  }
  foreach leaf [array names leaf_flops] {
    set net $leaf
    while {1} {
      set parent [tree_parent $net]
      if {$parent eq "NULL"} {
        lappend roots $net
        break
      }
      set known [info exists children($parent)]
      if {!$known || $net ni $children($parent)} {
        lappend children($parent) $net
      }
      if {$known} {
        break
      }
      set net $parent
    }
  }
  set roots [lsort -unique $roots]
  if {[llength $roots] != 1} {
    error "scan reorder: chain $bit spans [llength $roots] clock roots"
  }

  set leaves [array names leaf_flops]

  # The last flop's leaf closes the chain, with the last flop at its end.
  set first_leaf [[$first findITerm CLK] getNet]
  set last_leaf  [[$last findITerm CLK] getNet]
  set order [list $first]
  lassign [flop_location $first] x y
  set pending {}
  foreach leaf $leaves {
    if {$leaf ne $first_leaf && $leaf ne $last_leaf} {
      lappend pending $leaf
    }
  }
  set leaf $first_leaf
  while {$leaf ne ""} {
    if {$leaf ne $last_leaf || $leaf eq $first_leaf} {
      set group {}
      foreach flop $leaf_flops($leaf) {
        if {$flop ne $first && $flop ne $last} {
          lappend group $flop
        }
      }
      foreach flop [nearest_order $group $x $y] {
        lappend order $flop
      }
      lassign [flop_location [lindex $order end]] x y
    }

    # Nearest leaf of the latest band left
    set leaf ""
    if {[llength $pending] == 0} {
      break
    }
    set latest [tcl::mathfunc::max {*}[lmap candidate $pending {set leaf_arrival_of($candidate)}]]
    set best_distance Inf
    foreach candidate $pending {
      if {$leaf_arrival_of($candidate) < $latest - $scan_leaf_band} {
        continue
      }
      foreach flop $leaf_flops($candidate) {
        lassign [flop_location $flop] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set leaf $candidate
        }
      }
    }
    set pending [lsearch -all -inline -not -exact $pending $leaf]
  }
  if {$last_leaf ne $first_leaf} {
    set group {}
    foreach flop $leaf_flops($last_leaf) {
      if {$flop ne $last} {
        lappend group $flop
      }
    }
    lassign [flop_location $last] x y
    lappend order {*}[lreverse [nearest_order $group $x $y]]
  }
  lappend order $last
  if {[llength $order] != [llength $flops] || [llength [lsort -unique $order]] != [llength $flops]} {
    error "scan reorder: chain $bit has [llength $order] flops in the new order, [llength $flops] before"
  }

  # Each scan input joins the output net of the flop before it.
  for {set index 1} {$index < [llength $order]} {incr index} {
    set flop [lindex $order $index]
    set previous [[[lindex $order [expr {$index - 1}]] findITerm QN] getNet]
    set scan_input [$flop findITerm SI]
    set old [$scan_input getNet]
    if {$old eq $previous} {
      continue
    }
    $scan_input disconnect
    $scan_input connect $previous
    lappend dead_nets [$old getName]
    incr moved_inputs
  }

  lassign [hop_counts $order] crossings_after length_after
  set lane_hop ""
  if {[dict exists $lane_pin_of $bit]} {
    set pin [dict get $lane_pin_of $bit]
    lassign [flop_location $last] x y
    set box [$pin getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    set lane_hop [format ", %.1f um to %s/%s" [ord::dbu_to_microns $distance] \
                    [[$pin getInst] getName] [[$pin getMTerm] getName]]
  }
  puts [format "scan reorder: chain %2d, %4d flops on %3d leaves, %4d leaf crossings before, %3d after, hops %.0f um before, %.0f um after%s" \
          $bit [llength $order] [llength $leaves] $crossings_before $crossings_after $length_before $length_after $lane_hop]
}

set removed [llength [$block getInsts]]
foreach name [lsort -unique $dead_nets] {
  remove_dead_buffers [$block findNet $name]
}
set removed [expr {$removed - [llength [$block getInsts]]}]
puts "scan reorder: $moved_inputs scan inputs moved, $removed buffers removed"
estimate_parasitics -placement
