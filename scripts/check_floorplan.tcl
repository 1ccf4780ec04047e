# ----------------------------------------------------------------------------
# check_floorplan.tcl: floorplan, keep-out, pin, chain and layer checks
# ----------------------------------------------------------------------------

source flow/common/settings.tcl
set level $::env(CHECK_LEVEL)
switch $level {
  vsu_lane { source flow/lane/settings.tcl }
  vsu_top  { source flow/top/settings.tcl }
  default  { error "check: unknown level $level" }
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
set layout $::env(CHECK_DB)
if {[file extension $layout] eq ".def"} {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]
set misses 0

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc report {name pass figure} {
  global misses
  if {!$pass} {
    incr misses
  }
  puts [format "%-4s  %-34s %s" [expr {$pass ? "ok" : "MISS"}] $name $figure]
}

proc box_um {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc layer_level {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

# Edge of the die that a box touches, or "inside".
proc die_edge {box} {
  global die
  set tolerance 10
  if {[$box yMax] >= [$die yMax] - $tolerance} { return north }
  if {[$box yMin] <= [$die yMin] + $tolerance} { return south }
  if {[$box xMin] <= [$die xMin] + $tolerance} { return west }
  if {[$box xMax] >= [$die xMax] - $tolerance} { return east }
  return inside
}

# Side of a placed macro on which its signal pins lie, or those of them
# that match the patterns.
proc pin_edge {inst {patterns *}} {
  set box [$inst getBBox]
  set sums {west 0 east 0 south 0 north 0}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set name [[$iterm getMTerm] getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    set pins [$iterm getBBox]
    set x [expr {([$pins xMin] + [$pins xMax]) / 2.0}]
    set y [expr {([$pins yMin] + [$pins yMax]) / 2.0}]
    dict incr sums west  [expr {int($x - [$box xMin])}]
    dict incr sums east  [expr {int([$box xMax] - $x)}]
    dict incr sums south [expr {int($y - [$box yMin])}]
    dict incr sums north [expr {int([$box yMax] - $y)}]
  }
  set best ""
  dict for {side total} $sums {
    if {$best eq "" || $total < [dict get $sums $best]} {
      set best $side
    }
  }
  return $best
}

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

proc find_by_name {pattern master} {
  foreach inst [macros_of $master] {
    if {[string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Outline and partitions against the settings
# ----------------------------------------------------------------------------
proc same_box {box expected} {
  foreach value [box_um $box] want $expected {
    if {abs($value - $want) > 0.0005} {
      return 0
    }
  }
  return 1
}

proc format_box {values} {
  return [format "(%.3f %.3f) (%.3f %.3f)" {*}$values]
}

# Die and core fill the whole outline at both levels.
proc check_outline {level} {
  global block die lane_width lane_height block_width block_height
  if {$level eq "vsu_lane"} {
    set outline [list 0 0 $lane_width $lane_height]
  } else {
    set outline [list 0 0 $block_width $block_height]
  }
  set core [$block getCoreArea]
  report "die area" [same_box $die $outline] \
    "[format_box [box_um $die]] (settings [format_box $outline])"
  report "core area" [same_box $core $outline] \
    "[format_box [box_um $core]] (settings [format_box $outline])"
}

proc check_partitions {} {
  global lane_partitions
  foreach {name x y orientation} $lane_partitions {
    set inst [find_by_name $name vsu_lane]
    if {$inst eq ""} {
      report "$name origin" 0 "not found"
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set placed_x [microns $inst_x]
    set placed_y [microns $inst_y]
    set pass [expr {abs($placed_x - $x) < 0.0005 && abs($placed_y - $y) < 0.0005
                    && [$inst getOrient] eq $orientation}]
    report "$name origin" $pass \
      [format "(%.3f %.3f) %s (settings (%.3f %.3f) %s)" $placed_x $placed_y [$inst getOrient] $x $y $orientation]
  }
}

check_outline $level
if {$level eq "vsu_top"} {
  check_partitions
}

# ----------------------------------------------------------------------------
# Utilization over the level's own area
# ----------------------------------------------------------------------------
set die_area   [expr {[microns [$die dx]] * [microns [$die dy]]}]
set own_area   $die_area
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getName] eq "vsu_lane"} {
    set own_area [expr {$own_area - $area}]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set target [expr {$level eq "vsu_lane" ? $lane_utilization : $top_utilization}]
set utilization [expr {($cell_area + $macro_area) / $own_area}]
report "utilization" \
  [expr {$utilization >= $target - 0.02 && $utilization <= $target + $utilization_growth}] \
  [format "%.1f %% (cells %.0f + macros %.0f over %.0f um2; target %.0f %%, placement may add %.0f)" \
     [expr {100 * $utilization}] $cell_area $macro_area $own_area [expr {100 * $target}] [expr {100 * $utilization_growth}]]

# Spare cells and their ties apart from the function's cells
set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
  if {[regexp "^${spare_prefix}\[0-9\]+_" [$inst getName]]} {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr spare_count
  }
}
puts [format "      %-34s %.1f %% without %d spare cells and ties (%.1f um2, %.2f %% of the own area)" \
        "utilization of the function" [expr {100 * ($cell_area - $spare_area + $macro_area) / $own_area}] \
        $spare_count $spare_area [expr {100 * $spare_area / $own_area}]]

# ----------------------------------------------------------------------------
# Threshold mix
# ----------------------------------------------------------------------------
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE}} {
    continue
  }
  incr logic_cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
set slvt_share [expr {100.0 * $slvt_cells / max($logic_cells, 1)}]
report "SLVT share" [expr {$slvt_share <= $slvt_limit}] \
  [format "%.1f %% of %d cells (at most %.0f %%)" $slvt_share $logic_cells $slvt_limit]

# ----------------------------------------------------------------------------
# Pin sides and pin layers
# ----------------------------------------------------------------------------
if {$level eq "vsu_lane"} {
  set pin_sides {
    wb_* north
    cmd_* east chk_* east clk east rst_n east lane_id* east scan_* east
  }
  set pin_layers $lane_pin_layers
} else {
  set pin_sides {
    wb_* north iss_* north throttle north clk north rst_n north
    st_* south
    apb_* west scan_* west
  }
  set pin_layers $top_pin_layers
}
set wrong_side {}
set wrong_layer {}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected ""
  foreach {pattern side} $pin_sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend unplaced $name
    continue
  }
  set side [die_edge [$bterm getBBox]]
  if {$expected ne "" && $side ne $expected} {
    lappend wrong_side "$name:$side"
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ni $pin_layers} {
        lappend wrong_layer "$name:[[$box getTechLayer] getName]"
      }
    }
  }
}
report "pins placed" [expr {[llength $unplaced] == 0}] "[llength $unplaced] unplaced [lrange $unplaced 0 4]"
report "pin sides" [expr {[llength $wrong_side] == 0}] "[llength $wrong_side] on a wrong edge [lrange $wrong_side 0 4]"
report "pin layers" [expr {[llength $wrong_layer] == 0}] "[llength $wrong_layer] off $pin_layers [lrange $wrong_layer 0 4]"

# ----------------------------------------------------------------------------
# Macros: orientation and pin edges
# ----------------------------------------------------------------------------
set srams [macros_of $sram_master]
set expected_srams [expr {$level eq "vsu_lane" ? $lane_srams : $top_srams}]
report "SRAM count" [expr {[llength $srams] == $expected_srams}] "[llength $srams] of $expected_srams"

# A pin edge faces logic when a probe strip beyond it lies inside the die
# and crosses no other macro.
proc faces_logic {inst side depth} {
  global die
  set box [$inst getBBox]
  set reach [ord::microns_to_dbu $depth]
  switch $side {
    west  { set probe [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]] }
    east  { set probe [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]] }
    south { set probe [list [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] [$box yMin]] }
    north { set probe [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $reach}]] }
  }
  lassign $probe x1 y1 x2 y2
  if {$x1 < [$die xMin] || $y1 < [$die yMin] || $x2 > [$die xMax] || $y2 > [$die yMax]} {
    return 0
  }
  foreach other [[ord::get_db_block] getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} {
      continue
    }
    set obox [$other getBBox]
    if {[$obox xMin] < $x2 && [$obox xMax] > $x1 && [$obox yMin] < $y2 && [$obox yMax] > $y1} {
      return 0
    }
  }
  return 1
}

set blocked {}
foreach inst $srams {
  set side [pin_edge $inst]
  if {![faces_logic $inst $side $pin_probe]} {
    lappend blocked "[$inst getName]:$side"
  }
}
report "SRAM pin edges toward logic" [expr {[llength $blocked] == 0}] "[llength $blocked] blocked [lrange $blocked 0 3]"

if {$level eq "vsu_lane"} {
  set even [find_by_name *u_even_lo* $sram_master]
  set odd  [find_by_name *u_odd_lo* $sram_master]
  if {$even eq "" || $odd eq ""} {
    report "bank columns face each other" 0 "bank SRAMs not found"
  } else {
    set facing [expr {[pin_edge $even] eq "east" && [pin_edge $odd] eq "west" \
                      && [[$even getBBox] xMax] < [[$odd getBBox] xMin]}]
    report "bank columns face each other" $facing \
      "even [$even getOrient] pins [pin_edge $even], odd [$odd getOrient] pins [pin_edge $odd]"
  }
  set top_edge 0
  set bottom_edge [$die yMax]
  foreach inst $srams {
    set top_edge [expr {max($top_edge, [[$inst getBBox] yMax])}]
    set bottom_edge [expr {min($bottom_edge, [[$inst getBBox] yMin])}]
  }
  set from_north [microns [expr {[$die yMax] - $top_edge}]]
  set free_height [microns [expr {[$die dy] - ($top_edge - $bottom_edge)}]]
  set reach [expr {$north_passage * $free_height + $row_height}]
  report "SRAM block toward north edge" [expr {$from_north <= $reach}] \
    [format "%.2f um below it (at most %.2f)" $from_north $reach]
}

# ----------------------------------------------------------------------------
# Top only: lanes, channels and the sensor
# ----------------------------------------------------------------------------
if {$level eq "vsu_top"} {
  set lanes {}
  for {set index 0} {$index < $lane_count} {incr index} {
    set inst [find_by_name *u_lane$index vsu_lane]
    if {$inst eq ""} {
      report "u_lane$index" 0 "not found"
      continue
    }
    lappend lanes $inst
    set expected [expr {$index < 2 ? "R0" : "MY"}]
    set side [pin_edge $inst {cmd_* chk_*}]
    set inward [expr {$index < 2 ? "east" : "west"}]
    report "u_lane$index orientation" [expr {[$inst getOrient] eq $expected && $side eq $inward}] \
      "[$inst getOrient], inner pins face $side"
  }

  # Channels between the two lanes on each side of the centre
  foreach {left right} {0 1 2 3} {
    if {$left < [llength $lanes] && $right < [llength $lanes]} {
      set left_box  [[lindex $lanes $left] getBBox]
      set right_box [[lindex $lanes $right] getBBox]
      set gap [microns [expr {[$right_box xMin] - [$left_box xMax]}]]
      report "channel u_lane$left to u_lane$right" [expr {$gap >= 0 && $gap <= $channel_max}] \
        [format "%.3f um (at most %.1f)" $gap $channel_max]
    }
  }

  set sensors [macros_of $sensor_master]
  report "sensor count" [expr {[llength $sensors] == 1}] "[llength $sensors] of 1"
  if {[llength $sensors] == 1} {
    set sensor [lindex $sensors 0]
    set box [$sensor getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set block_x  [expr {([$die xMin] + [$die xMax]) / 2.0}]
    set block_y  [expr {([$die yMin] + [$die yMax]) / 2.0}]
    set distance [microns [expr {round(hypot($centre_x - $block_x, $centre_y - $block_y))}]]
    report "sensor from block centre" [expr {$distance <= $sensor_reach}] \
      [format "%.2f um (at most %.1f)" $distance $sensor_reach]

    set side [pin_edge $sensor]
    report "sensor pin edge toward logic" [faces_logic $sensor $side $pin_probe] "pins face $side"

    # No standard cell inside the keep-out
    set halo [ord::microns_to_dbu $sensor_halo]
    set x1 [expr {[$box xMin] - $halo}]
    set y1 [expr {[$box yMin] - $halo}]
    set x2 [expr {[$box xMax] + $halo}]
    set y2 [expr {[$box yMax] + $halo}]
    set intruders 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
      }
      set cell [$inst getBBox]
      if {[$cell xMin] < $x2 && [$cell xMax] > $x1 && [$cell yMin] < $y2 && [$cell yMax] > $y1} {
        incr intruders
      }
    }
    report "sensor keep-out" [expr {$intruders == 0}] "$intruders cells within $sensor_halo um"

    # Routing blockages cover the sensor and its keep-out on M1 to M5,
    # apart from a strip at the pin edge.
    set covered {}
    foreach obstruction [$block getObstructions] {
      set obox [$obstruction getBBox]
      lappend covered [[$obox getTechLayer] getName] [list [$obox xMin] [$obox yMin] [$obox xMax] [$obox yMax]]
    }
    set open_layers {}
    foreach layer $sensor_blocked {
      set area 0
      foreach {name rect} $covered {
        if {$name eq $layer} {
          lassign $rect ox1 oy1 ox2 oy2
          set wx [expr {min($ox2, $x2) - max($ox1, $x1)}]
          set wy [expr {min($oy2, $y2) - max($oy1, $y1)}]
          if {$wx > 0 && $wy > 0} {
            set area [expr {$area + double($wx) * $wy}]
          }
        }
      }
      set share [expr {$area / (double($x2 - $x1) * ($y2 - $y1))}]
      if {$share < $sensor_blocked_share} {
        lappend open_layers [format "%s:%.0f%%" $layer [expr {100 * $share}]]
      }
    }
    report "sensor routing blockage" [expr {[llength $open_layers] == 0}] \
      "layers under [expr {int(100 * $sensor_blocked_share)}] % covered: $open_layers"
  }
}

# ----------------------------------------------------------------------------
# Routing and supply layers
# ----------------------------------------------------------------------------
if {$level eq "vsu_lane"} {
  set signal_top  [lindex $lane_signal_layers 1]
  set supply_top  [lindex $lane_signal_layers 1]
  set power_only  {}
} else {
  set signal_top  [lindex $top_signal_layers 1]
  set supply_top  [lindex $top_power_layers 1]
  set power_only  $top_power_layers
}
set high_signal {}
set high_supply {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] > [layer_level $supply_top]} {
          lappend high_supply "[$net getName]:[$layer getName]"
        }
      }
    }
  } else {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layered [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in $layered} {
        set layer [$decoder getLayer]
        if {[$layer getRoutingLevel] > [layer_level $signal_top]} {
          lappend high_signal "[$net getName]:[$layer getName]"
        }
      }
    }
  }
}
report "signal layers" [expr {[llength $high_signal] == 0}] \
  "up to $signal_top; [llength [lsort -unique $high_signal]] nets above"
report "supply layers" [expr {[llength $high_supply] == 0}] \
  "up to $supply_top; [llength [lsort -unique $high_supply]] shapes above [lrange [lsort -unique $high_supply] 0 3]"
if {[llength $power_only] > 0} {
  set power_layers {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          lappend power_layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set missing {}
  foreach layer $power_only {
    if {$layer ni $power_layers} {
      lappend missing $layer
    }
  }
  report "power mesh layers" [expr {[llength $missing] == 0}] "$power_only, missing: $missing"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] ne "OUTPUT"} {
        continue
      }
      set inst [$candidate getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[is_buffer $inst]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

# Scan loads reached from a net through buffers and inverters alone
proc scan_loads {net} {
  set loads {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend loads [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend loads [list flop $inst]
      } elseif {[[$inst getMaster] getName] eq "vsu_lane" && [string match scan_in* $pin]} {
        lappend loads [list lane $inst $pin]
      } elseif {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $loads
}

# Lane chain lengths from the chain table that the lane's stitch wrote
proc read_lane_chains {path} {
  set stream [open $path]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  set header [split [lindex $lines 0] \t]
  set columns [lmap name {chain clock flops} {lsearch -exact $header $name}]
  if {-1 in $columns} {
    error "check: $path has no chain, clock and flops columns"
  }
  set table {}
  foreach line [lrange $lines 1 end] {
    lassign [lmap column $columns {lindex [split $line \t] $column}] chain clock flops
    if {![string is integer -strict $chain] || ![string is integer -strict $flops]} {
      error "check: unparsed line in $path: $line"
    }
    dict set table $chain [list $clock $flops]
  }
  if {[dict size $table] == 0} {
    error "check: no chains in $path"
  }
  return $table
}

set chain_plan [expr {$level eq "vsu_lane" ? $lane_chains : $top_chains}]
set domain_of [dict create]
foreach {domain bits} $chain_plan {
  foreach bit $bits {
    dict set domain_of $bit $domain
  }
}

# At the top, the chains of lane_chain_ports run through a segment of top
# flops into a lane chain and count its flops.
set segment_bits {}
if {$level eq "vsu_top"} {
  if {![info exists ::env(CHECK_LANE_CHAINS)]} {
    error "check: CHECK_LANE_CHAINS names no lane chain table"
  }
  set lane_table [read_lane_chains $::env(CHECK_LANE_CHAINS)]
  lassign $lane_chain_ports first_bit last_bit
  for {set bit $first_bit} {$bit <= $last_bit} {incr bit} {
    lappend segment_bits $bit
  }
}

set chained {}
set lengths {}
set chain_faults {}
foreach bit [concat $segment_bits [dict keys $domain_of]] {
  set segment [expr {$bit in $segment_bits}]
  set domain [expr {$segment ? "" : [dict get $domain_of $bit]}]
  set bterm [$block findBTerm "scan_in\[$bit\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_faults "$bit:no scan_in"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  set sources {}
  set entered 0
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend chain_faults "$bit:[llength $loads] scan loads after $length flops"
      break
    }
    lassign [lindex $loads 0] kind object pin
    if {$kind eq "port"} {
      if {$segment || $object ne "scan_out\[$bit\]"} {
        lappend chain_faults "$bit:ends on $object"
      }
      break
    }
    if {$kind eq "lane"} {
      if {!$segment} {
        lappend chain_faults "$bit:enters [$object getName]"
        break
      }
      regexp {\[(\d+)\]} $pin -> lane_bit
      if {![dict exists $lane_table $lane_bit]} {
        lappend chain_faults "$bit:lane chain $lane_bit not in the lane's table"
        break
      }
      lassign [dict get $lane_table $lane_bit] domain lane_flops
      set out_loads [scan_loads [[$object findITerm "scan_out\[$lane_bit\]"] getNet]]
      if {$out_loads ne [list [list port "scan_out\[$bit\]"]]} {
        lappend chain_faults "$bit:[$object getName] scan_out\[$lane_bit\] does not reach scan_out\[$bit\]"
      }
      incr length $lane_flops
      set entered 1
      break
    }
    lappend sources [list $object [clock_source [$object findITerm CLK]]]
    if {[dict exists $chained $object]} {
      lappend chain_faults "$bit:loops at [$object getName]"
      break
    }
    dict set chained $object $bit
    set last $object
    incr length
    set net [[$object findITerm QN] getNet]
  }
  if {$segment && !$entered} {
    lappend chain_faults "$bit:reaches no lane"
    continue
  }
  foreach entry $sources {
    lassign $entry flop source
    if {$source ne $domain} {
      lappend chain_faults "$bit:[$flop getName] on $source"
    }
  }
  foreach pattern $scan_exclude {
    if {!$segment && $last ne "" && [string match $pattern [$last getName]]} {
      lappend chain_faults "$bit:ends on [$last getName]"
    }
  }
  dict lappend lengths $domain [list $bit $length]
}

set loose {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && ![dict exists $chained $inst]
      && ![regexp "^${spare_prefix}\[0-9\]+_" [$inst getName]]} {
    lappend loose [$inst getName]
  }
  if {[string match DFF* $master]} {
    set excluded 0
    foreach pattern $scan_exclude {
      if {[string match $pattern [$inst getName]]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      lappend plain [$inst getName]
    }
  }
}
report "scan chains" [expr {[llength $chain_faults] == 0}] "[llength $chain_faults] faults [lrange $chain_faults 0 3]"
report "scan flops on a chain" [expr {[llength $loose] == 0 && [llength $plain] == 0}] \
  "[dict size $chained] chained, [llength $loose] off the chains, [llength $plain] not swapped, spares apart"
dict for {domain chains} $lengths {
  set longest  [lindex [lsort -integer -index 1 $chains] end]
  set shortest [lindex [lsort -integer -index 1 $chains] 0]
  set spread [expr {[lindex $longest 1] - [lindex $shortest 1]}]
  report "chain balance on $domain" [expr {$spread <= $chain_balance}] \
    [format "%d chains of %d to %d flops, longest chain %d, shortest chain %d (at most %d apart)" \
       [llength $chains] [lindex $shortest 1] [lindex $longest 1] [lindex $longest 0] [lindex $shortest 0] $chain_balance]
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
set queue [list [[$block findBTerm scan_en] getNet]]
set depth 0
set widest 0
while {[llength $queue] > 0 && $depth < 32} {
  set next {}
  foreach net $queue {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set queue $next
  incr depth
}
report "scan_en buffer tree" [expr {$widest <= $scan_enable_fanout}] \
  "$depth levels, widest net drives $widest loads (at most $scan_enable_fanout)"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
source scripts/spare_cells.tcl

array unset spare_of_group
array unset tie_of_group
foreach inst [$block getInsts] {
  if {![regexp "^(${spare_prefix}\[0-9\]+)_(.*)$" [$inst getName] -> group member]} {
    continue
  }
  if {$member eq "tie"} {
    set tie_of_group($group) $inst
  } else {
    lappend spare_of_group($group) $inst
  }
}

# Each group holds the listed cells, every one kept from repair, its inputs
# on the group's tie or on the main clock, its outputs open.
set wanted {}
foreach {master_name count} $spare_cells {
  dict incr wanted $master_name $count
}
set clock_net [[$block findBTerm $spare_clock] getNet]
set group_faults {}
set spare_counts {}
set spare_leaves {}
foreach group [lsort [array names spare_of_group]] {
  set found {}
  foreach inst $spare_of_group($group) {
    dict incr found [[$inst getMaster] getName]
    dict incr spare_counts [[$inst getMaster] getName]
  }
  foreach master_name [lsort -unique [concat [dict keys $found] [dict keys $wanted]]] {
    set have [expr {[dict exists $found $master_name] ? [dict get $found $master_name] : 0}]
    set want [expr {[dict exists $wanted $master_name] ? [dict get $wanted $master_name] : 0}]
    if {$have != $want} {
      lappend group_faults "$group:$have $master_name"
    }
  }
  if {![info exists tie_of_group($group)]} {
    lappend group_faults "$group:no tie"
    continue
  }
  set tie_net ""
  foreach iterm [$tie_of_group($group) getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie_net [$iterm getNet]
    }
  }
  # Registers are kept only once the tree has taken their clock pins off
  # the port's net.
  foreach inst [concat $spare_of_group($group) [list $tie_of_group($group)]] {
    set clock_pin [$inst findITerm $spare_clock_pin]
    set on_port [expr {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"
                       && [llength [[$clock_pin getNet] getBTerms]] > 0}]
    if {![$inst isDoNotTouch] && !$on_port} {
      lappend group_faults "[$inst getName]:not kept"
    }
    if {[$inst isPlaced] == 0} {
      lappend group_faults "[$inst getName]:not placed"
    }
  }
  foreach inst $spare_of_group($group) {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL"} {
          lappend group_faults "[$inst getName]:output used"
        }
      } elseif {[[$iterm getMTerm] getName] eq $spare_clock_pin} {
        # A leaf of the main clock that passes no clock gate
        if {$net eq "NULL" || [ungated_clock_port $iterm] ne $spare_clock} {
          lappend group_faults "[$inst getName]:clock"
        }
      } elseif {$net eq "NULL" || $net ne $tie_net} {
        lappend group_faults "[$inst getName]/[[$iterm getMTerm] getName]:not tied"
      }
    }
  }
}
set group_count [llength [array names spare_of_group]]
report "spare groups" [expr {$group_count > 0 && [llength $group_faults] == 0}] \
  "$group_count groups, [llength $group_faults] faults [lrange $group_faults 0 3]"
set counts_text {}
dict for {master_name count} $spare_counts {
  regsub {_ASAP7_.*$} $master_name {} kind
  lappend counts_text "$kind $count"
}
puts [format "      %-34s %s" "spare cells by type" [join $counts_text ", "]]

set group_centres [spare_group_centres $block]

set reach_dbu [ord::microns_to_dbu $spare_reach]
set checked 0
set beyond {}
set farthest 0.0
foreach inst [$block getInsts] {
  if {![function_cell $inst]} {
    continue
  }
  incr checked
  lassign [centre_of $inst] x y
  set nearest Inf
  foreach centre $group_centres {
    lassign $centre group gx gy
    set nearest [expr {min($nearest, hypot($x - $gx, $y - $gy))}]
  }
  set farthest [expr {max($farthest, $nearest)}]
  if {$nearest > $reach_dbu} {
    lappend beyond [$inst getName]
  }
}
report "spare reach" [expr {$checked > 0 && [llength $beyond] == 0}] \
  [format "%d cells, farthest %.1f um from a group centre (at most %.1f), %d beyond [lrange $beyond 0 2]" \
     $checked [microns [expr {round($farthest)}]] $spare_reach [llength $beyond]]

# ----------------------------------------------------------------------------
# Spare sizing cases
# ----------------------------------------------------------------------------
# Each case takes, for each anchor, the nearest free spares of each type
# that it needs within the case's reach. A spare taken by one anchor is not
# offered to the next.
set all_spares {}
foreach group [lsort [array names spare_of_group]] {
  foreach inst $spare_of_group($group) {
    lappend all_spares [concat [list $inst [[$inst getMaster] getName]] [centre_of $inst]]
  }
}

proc take_spares {anchor_name needs reach taken_name} {
  global all_spares block
  upvar 1 $taken_name taken
  set anchor [$block findInst $anchor_name]
  if {$anchor eq "NULL"} {
    return [list "no instance $anchor_name"]
  }
  lassign [centre_of $anchor] ax ay
  set reach_dbu [ord::microns_to_dbu $reach]
  set short {}
  foreach {master_name count} $needs {
    set candidates {}
    foreach spare $all_spares {
      lassign $spare inst spare_master sx sy
      if {$spare_master ne $master_name || [info exists taken($inst)]} {
        continue
      }
      set distance [expr {hypot($sx - $ax, $sy - $ay)}]
      if {$distance <= $reach_dbu} {
        lappend candidates [list $inst $distance]
      }
    }
    set candidates [lsort -real -index 1 $candidates]
    set got [expr {min($count, [llength $candidates])}]
    foreach candidate [lrange $candidates 0 [expr {$got - 1}]] {
      set taken([lindex $candidate 0]) 1
    }
    if {$got < $count} {
      regsub {_ASAP7_.*$} $master_name {} kind
      lappend short "$kind $got of $count"
    }
  }
  return $short
}

set level_cases [expr {$level eq "vsu_lane" ? $lane_spare_cases : $top_spare_cases}]
foreach {case reach parts} $level_cases {
  array unset taken
  set short {}
  set anchors 0
  foreach {anchor needs} $parts {
    incr anchors
    foreach item [take_spares $anchor $needs $reach taken] {
      lappend short "$anchor: $item"
    }
  }
  report "spare case $case" [expr {[llength $short] == 0}] \
    "$anchors anchors within $reach um, short: [expr {[llength $short] ? [lrange $short 0 2] : {none}}]"
}

# A lane change goes into one unit, anywhere in the lane: the dozen gates
# and two registers must be found within reach of every register.
if {$level eq "vsu_lane"} {
  lassign $lane_spare_anywhere reach needs
  set registers 0
  set short {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]] || ![function_cell $inst]} {
      continue
    }
    incr registers
    array unset taken
    if {[llength [take_spares [$inst getName] $needs $reach taken]]} {
      lappend short [$inst getName]
    }
  }
  report "spare case lane change" [expr {$registers > 0 && [llength $short] == 0}] \
    "$registers registers, [llength $short] without the change's spares within $reach um [lrange $short 0 2]"
}

puts [format "%s: %d misses" $level $misses]
exit [expr {$misses > 0}]
