# ----------------------------------------------------------------------------
# cts.tcl: clock tree, macro clocks and two-corner repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Mean of early and late arrival of the rising clock edge at a pin
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "cts: no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------
# Left on the clock net, SRAMs and the sensor get a macro tree of their own
# that runs far ahead of their registers. They are joined to the register
# tree below.
set hung {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach {hung_master pins lead} $hung_clocks {
    if {$master ne $hung_master} {
      continue
    }
    foreach name $pins {
      [$inst findITerm $name] disconnect
    }
    lappend hung [list $inst $pins $lead]
  }
}

# Spare registers are off the tree while it is built, and are hung on its
# leaves below.
set spare_registers {}
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]]
      && [regexp $spare_register_pattern [[$inst getMaster] getName]]} {
    [$inst findITerm $spare_clock_pin] disconnect
    lappend spare_registers $inst
  }
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set sink_slew_limit {}
if {[info exists clock_max_sink_slew]} {
  set sink_slew_limit [list -max_sink_slew $clock_max_sink_slew]
}
clock_tree_synthesis -max_skew $clock_max_skew -max_slew $clock_max_slew \
  -root_buf $clock_root_cell -tree_buf $clock_tree_cell \
  -sink_clustering_buffer $clock_leaf_cell -buf_list $clock_cells {*}$sink_slew_limit
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Spare registers onto the leaves
# ----------------------------------------------------------------------------
# The registers of each group take the leaf net of the function register
# nearest to them on the main clock whose clock passes no clock gate, and
# are then kept from repair. Built with the spares as sinks, the lane tree
# rose 4.9 ps in mean latency and its chunk outputs came up to 10 ps earlier
# at FF, which cost the top some 2,500 more hold cells.
proc ungated_leaf {net port} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $port}]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      if {![regexp {^(BUF|INV|CKINV|HB)} [[$cell getMaster] getName]]} {
        return 0
      }
      set next [[$cell findITerm A] getNet]
    }
    set net $next
  }
  return 0
}

set leaf_ok {}
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp $spare_register_pattern [[$inst getMaster] getName]]
      || [string match ${spare_prefix}* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm $spare_clock_pin] getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {![dict exists $leaf_ok [$net getName]]} {
    dict set leaf_ok [$net getName] [ungated_leaf $net $spare_clock]
  }
  if {[dict get $leaf_ok [$net getName]]} {
    lappend leaves [concat [list $net] [$inst getLocation]]
  }
}
# A group whose nearest leaf register is farther than the reach gets a
# buffer of its own beside it. Hung straight on a leaf 58.7 um away, the
# registers of a group in a port strip read 60.1 ps of clock slew at TT,
# over the kit's 60 ps.
array unset group_registers
foreach spare $spare_registers {
  regexp "^(${spare_prefix}\[0-9\]+)_" [$spare getName] -> group
  lappend group_registers($group) $spare
}
set buffer_master [[ord::get_db] findMaster $spare_clock_buffer]
set hung_spares 0
set buffered 0
set farthest 0
foreach group [lsort [array names group_registers]] {
  set sum_x 0
  set sum_y 0
  foreach spare $group_registers($group) {
    lassign [$spare getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $group_registers($group)]
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set nearest ""
  set best Inf
  foreach leaf $leaves {
    lassign $leaf net lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $net
    }
  }
  if {$nearest eq ""} {
    error "cts: no ungated leaf for $group"
  }
  set clock_net $nearest
  if {$best > [ord::microns_to_dbu $spare_clock_reach]} {
    set buffer [odb::dbInst_create $block $buffer_master ${spare_prefix}_clock_buffer_$group]
    set clock_net [odb::dbNet_create $block ${spare_prefix}_clock_$group]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $nearest
    [$buffer findITerm Y] connect $clock_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    incr buffered
  }
  foreach spare $group_registers($group) {
    [$spare findITerm $spare_clock_pin] connect $clock_net
    $spare setDoNotTouch 1
    incr hung_spares
  }
  set farthest [expr {max($farthest, $best)}]
}
puts [format "cts: %d spare registers on ungated leaves, %d groups through a buffer, farthest leaf register %.1f um" \
        $hung_spares $buffered [ord::dbu_to_microns $farthest]]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Macro clock pins onto the register tree
# ----------------------------------------------------------------------------
# Each macro gets a buffer of the tree's leaf cell, fed from the branch of
# its nearest input register. Hung on a leaf net, the two pins of an SRAM
# slowed that leaf by over 100 ps, so the buffer climbs the branch instead,
# one level at a time, until the pins reach the registers' mean arrival less
# the lead.
set hung_index 0
foreach entry $hung {
  lassign $entry macro pins lead
  set name [$macro getName]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]

  # Start points also hold ports and the SRAM's own tied inputs.
  set registers {}
  foreach pin [get_fanin -to $inputs -startpoints_only] {
    if {[string match */CLK [get_full_name $pin]]} {
      lappend registers $pin
    }
  }
  if {[llength $registers] == 0} {
    error "cts: no input registers found for $name"
  }
  set total 0.0
  foreach pin $registers {
    set total [expr {$total + [clock_arrival $pin]}]
  }
  set mean   [expr {$total / [llength $registers]}]
  set target [expr {$mean - $lead}]

  set first_pin [$macro findITerm [lindex $pins 0]]
  lassign [pin_location $first_pin] x y
  set nearest ""
  set best_distance Inf
  foreach pin $registers {
    set iterm [$block findITerm [get_full_name $pin]]
    lassign [pin_location $iterm] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set nearest $iterm
    }
  }

  # Tree nets from that register up to the root, leaving out those behind a
  # clock gate, since the macro clocks must never stop, and those between
  # the inverters of a tree that has them, which carry the inverted clock.
  set branch {}
  set leaf_master ""
  set inverted 0
  set net [$nearest getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    set cell_master [[$cell getMaster] getName]
    if {[regexp {^ICG} $cell_master]} {
      set branch {}
    } elseif {!$inverted} {
      lappend branch $net
      if {$leaf_master eq "" && [regexp {^BUF} $cell_master]} {
        set leaf_master [$cell getMaster]
      }
    }
    if {[regexp {^INV} $cell_master]} {
      set inverted [expr {!$inverted}]
    }
    # Clock gates pass the clock from CLK, buffers and inverters from A.
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  if {[llength $branch] == 0} {
    error "cts: no free tree net above the registers of $name"
  }
  if {$leaf_master eq ""} {
    set leaf_master [[ord::get_db] findMaster [lindex $hung_clock_cells 0]]
  }

  set buffer [odb::dbInst_create $block $leaf_master macro_clock_buffer_$hung_index]
  set buffered [odb::dbNet_create $block macro_clock_$hung_index]
  $buffered setSigType CLOCK
  [$buffer findITerm Y] connect $buffered
  foreach pin $pins {
    [$macro findITerm $pin] connect $buffered
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr hung_index

  # Tree levels are some 30 ps apart, so the buffer size trims the rest.
  set chosen ""
  set chosen_error Inf
  foreach net $branch {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    set earliest Inf
    foreach cell [concat [$leaf_master getName] $hung_clock_cells] {
      $buffer swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set arrival [clock_arrival [get_pins "$name/[lindex $pins 0]"]]
      set earliest [expr {min($earliest, $arrival)}]
      if {abs($arrival - $target) < $chosen_error} {
        set chosen [list $net $cell $arrival]
        set chosen_error [expr {abs($arrival - $target)}]
      }
    }
    if {$earliest < $target} {
      break
    }
  }
  lassign $chosen net cell arrival
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  $buffer swapMaster [[ord::get_db] findMaster $cell]
  puts [format "cts: %s clocks from %s through %s, registers at %.1f ps, macro at %.1f ps" \
          $name [$net getName] $cell $mean $arrival]
}

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew
report_clock_latency
foreach entry $hung {
  lassign $entry macro pins lead
  foreach name $pins {
    set pin [get_pins "[$macro getName]/$name"]
    puts [format "cts: %s/%s arrives at %.1f ps" [$macro getName] $name [clock_arrival $pin]]
  }
}
report_stage cts_built -1 -1

source flow/common/scan_reorder.tcl

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------
# Sign-off wants a buffer between every port and the logic. Where a level
# sets fixed_port_nets, its port nets are left as placement wired them.
# Supply nets stay free, or global_connect can't tie the cells added later.
if {[info exists fixed_port_nets] && $fixed_port_nets} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      $net setDoNotTouch 1
    }
  }
}
if {[llength [info procs apply_lane_budgets]]} {
  apply_lane_budgets
}
if {[llength [info procs apply_top_limits]]} {
  apply_top_limits
}
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement
