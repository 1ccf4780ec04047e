# ----------------------------------------------------------------------------
# grid.tcl: top power grid, bump straps and the sensor supply
# ----------------------------------------------------------------------------

add_global_connection -net VDD  -pin_pattern {^VDD$} -power
add_global_connection -net VSS  -pin_pattern {^VSS$} -ground
add_global_connection -net VDDS -inst_pattern "^[$sensor getName]$" -pin_pattern {^VDDS$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDS

# ----------------------------------------------------------------------------
# Rails and straps of the top's own rows, mesh over the whole block
# ----------------------------------------------------------------------------
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $strap_width -spacing $strap_spacing \
               -pitch $strap_pitch -offset $strap_offset -nets {VDD VSS}
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing \
               -pitch $m6_pitch -offset $m6_offset -nets {VDD VSS}
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing \
               -pitch $m7_pitch -offset $m7_offset -nets {VDD VSS}
# M8 straps in groups of four, VDD and VSS alternating, with the VDDS strap
# in the gap between two groups nearest the sensor's middle: pdngen drops a
# VDDS strap in a gap narrower than about 6 um.
set group_width [expr {4 * $mesh_width + 3 * $mesh_spacing}]
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing \
               -pitch $mesh_pitch -offset $mesh_offset -nets {VDD VSS VDD VSS}
set sensor_mid  [expr {$sensor_y + $sensor_height / 2.0}]
set gap_centre  [expr {$mesh_offset - $mesh_width / 2.0 + ($group_width + $mesh_pitch) / 2.0}]
set vdds_m8     [expr {$gap_centre + $mesh_pitch * round(($sensor_mid - $gap_centre) / $mesh_pitch)}]

# M9 straps run under the bump columns, four under each column, the two
# nets alternating, so that every bump of the checkerboard lands on two
# straps of its own net. The VDDS column has VDDS where the others have VDD.
# pdngen takes the offset to a strap's centre line.
for {set index 0} {$index < $bump_columns} {incr index} {
  set column [expr {$bump_first + $index * $bump_pitch}]
  set nets [expr {$index == $vdds_bump_column ? {VDDS VSS} : {VDD VSS}}]
  for {set strap 0} {$strap < $bump_straps} {incr strap} {
    set centre [expr {$column + ($strap - ($bump_straps - 1) / 2.0) * $bump_strap_pitch}]
    if {$centre + $bump_strap_width / 2.0 < $block_width} {
      add_pdn_stripe -grid top -layer M9 -width $bump_strap_width -pitch [expr {2 * $block_width}] \
                     -offset $centre -nets [list [lindex $nets [expr {$strap % 2}]]]
    }
  }
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# ----------------------------------------------------------------------------
# Lanes: their M5 strap pins join the M6 straps above
# ----------------------------------------------------------------------------
define_pdn_grid -name lanes -macro -cells vsu_lane -voltage_domains CORE -halo $lane_halo
add_pdn_connect -grid lanes -layers {M5 M6}

# ----------------------------------------------------------------------------
# Queue SRAMs: supply bars on M4 under the M5 straps
# ----------------------------------------------------------------------------
define_pdn_grid -name queue_srams -macro -cells $sram_master -voltage_domains CORE -halo $sram_halo
# M5 straps over each SRAM at half the core pitch, so that its M4 bars are
# fed every 2 um rather than every 4 (6.4 mV along one bar at 0.35 mA)
add_pdn_stripe -grid queue_srams -layer M5 -width $strap_width -spacing $strap_spacing \
               -pitch [expr {$strap_pitch / 2.0}] -offset $strap_offset
add_pdn_connect -grid queue_srams -layers {M4 M5}
add_pdn_connect -grid queue_srams -layers {M5 M6}

# ----------------------------------------------------------------------------
# Sensor supply
# ----------------------------------------------------------------------------
# VDDS has straps on M6 to M8 the full length of the block, in the gaps of
# the VDD and VSS pairs nearest the sensor, and its M9 strap under its bump
# column beside the sensor. The pins drop to them through M5 straps in
# the open pin strip, VSS beside VDDS, and M6 straps of each net cross
# its own pins.
# Centre of the gap between two VDD and VSS pairs nearest the target. pdngen
# takes a pair's offset to the centre line of its first strap.
proc strap_gap {offset width spacing pitch target} {
  set pair   [expr {2 * $width + $spacing}]
  set centre [expr {$offset - $width / 2.0 + ($pair + $pitch) / 2.0}]
  return [expr {$centre + $pitch * round(($target - $centre) / $pitch)}]
}

set pin_column  [expr {$sensor_x + $sensor_strap_offset}]
set sensor_mid  [expr {$sensor_y + $sensor_height / 2.0}]
set vdds_m7 [strap_gap $m7_offset $m7_width $m7_spacing $m7_pitch $pin_column]
add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch [expr {2 * $block_width}] \
               -offset $vdds_m7 -nets {VDDS}
add_pdn_stripe -grid top -layer M8 -width $vdds_mesh_width -pitch [expr {2 * $block_height}] \
               -offset $vdds_m8 -nets {VDDS}
# Heights of the sensor's VDDS and VSS pins
array set pin_heights {VDDS {} VSS {}}
foreach mterm [[$sensor getMaster] getMTerms] {
  set name [$mterm getName]
  if {![info exists pin_heights($name)]} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend pin_heights($name) [expr {$sensor_y + [microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    }
  }
}

# VDDS straps on M6 across the sensor's VDDS pins, and one in every other
# gap of the VDD and VSS pairs over the sensor, so that the 2 mA of the
# sensor pass several via stacks to its M5 strap and reach the pins with
# little M5 between. With straps in the gaps only, 0.8 mA ran 2.5 um along
# the 0.12 um M5 strap to a pin (7.8 mV).
set vdds_m6 $pin_heights(VDDS)
set first_m6 [strap_gap $m6_offset $m6_width $m6_spacing $m6_pitch $sensor_y]
for {set centre $first_m6} {$centre < $sensor_y + $sensor_height} {set centre [expr {$centre + $m6_pitch}]} {
  set near 0
  foreach pin_y $vdds_m6 {
    if {abs($pin_y - $centre) < $m6_pitch / 2.0} {
      set near 1
    }
  }
  if {!$near && $centre - $m6_width / 2.0 >= $sensor_y} {
    lappend vdds_m6 $centre
  }
}
foreach centre $vdds_m6 {
  add_pdn_stripe -grid top -layer M6 -width $m6_width -pitch [expr {2 * $block_height}] \
                 -offset $centre -nets {VDDS}
}

# VSS straps on M6 across the sensor's VSS pins, as for VDDS. The return
# current reached the pair straps through 1.5 to 4 um of the 0.12 um M5
# strap (0.7 mA into the strap at 21.924 um), which left the sensor 7 mV
# above the grid beside it (13.4 mV of VSS drop at 1.1 GHz).
foreach centre $pin_heights(VSS) {
  add_pdn_stripe -grid top -layer M6 -width $m6_width -pitch [expr {2 * $block_height}] \
                 -offset $centre -nets {VSS}
}

define_pdn_grid -name sensor_supply -macro -instances "^[$sensor getName]$" -voltage_domains CORE -halo 0
add_pdn_stripe -grid sensor_supply -layer M5 -width $sensor_strap_width -spacing $sensor_strap_spacing \
               -pitch [expr {4 * $block_width}] -offset $sensor_strap_offset -nets {VDDS VSS}
add_pdn_connect -grid sensor_supply -layers {M4 M5}
add_pdn_connect -grid sensor_supply -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
check_power_grid -net VDDS

# ----------------------------------------------------------------------------
# Edge rows under the north and south pins
# ----------------------------------------------------------------------------
# The M5 straps stop short of the north and south edges where the port pins
# stand, so the rail on each edge has no via to them there. Store-port
# registers in the bottom row drew their ground current along that rail
# (45 mV of VSS drop at the south edge). As in the lane, the edge rows are
# kept free of cells along those spans, taps and row ends apart.
set block  [ord::get_db_block]
set die    [$block getDieArea]
set row_dy [ord::microns_to_dbu $row_height]
set reach  [ord::microns_to_dbu $strap_pitch]
foreach {edge row_low row_high} [list north [expr {[$die yMax] - $row_dy}] [$die yMax] \
                                      south [$die yMin] [expr {[$die yMin] + $row_dy}]] {
  # Lowest and highest end of the M5 straps at each x, over all their pieces
  array unset strap_low
  array unset strap_high
  foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} {
          continue
        }
        set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
        if {![info exists strap_low($x)]} {
          set strap_low($x)  [$wire yMin]
          set strap_high($x) [$wire yMax]
        }
        set strap_low($x)  [expr {min($strap_low($x), [$wire yMin])}]
        set strap_high($x) [expr {max($strap_high($x), [$wire yMax])}]
      }
    }
  }
  # Over the lanes the top's straps are only pieces in the north strip, and
  # under the writeback pins the VDD pieces end a row below the edge row, so
  # the edge rail there has no via for up to 37 um. A piece that ends in the
  # edge row reaches the rail of its own net and is left alone.
  set short_x {}
  foreach x [array names strap_low] {
    set gap [expr {$edge eq "north" ? [$die yMax] - $strap_high($x) : $strap_low($x) - [$die yMin]}]
    set full_height [expr {$strap_high($x) - $strap_low($x) >= [$die dy] / 2}]
    set below_row   [expr {$gap > $row_dy && $gap <= 2 * $row_dy}]
    if {$full_height ? $gap > 0 : $below_row} {
      lappend short_x $x
    }
  }
  set spans {}
  foreach x [lsort -integer -unique $short_x] {
    if {[llength $spans] && $x - [lindex $spans end 1] <= $reach} {
      lset spans end 1 $x
    } else {
      lappend spans [list $x $x]
    }
  }
  set fixed {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box yMin] < $row_high && [$box yMax] > $row_low} {
      lappend fixed [list [$box xMin] [$box xMax]]
    }
  }
  set fixed [lsort -integer -index 0 $fixed]
  foreach span $spans {
    lassign $span low high
    set x1 [expr {max([$die xMin], $low - $reach / 2)}]
    set x2 [expr {min([$die xMax], $high + $reach / 2)}]
    set start $x1
    foreach cell [concat $fixed [list [list $x2 $x2]]] {
      lassign $cell cell_low cell_high
      if {$cell_high <= $start} {
        continue
      }
      set end [expr {min($cell_low, $x2)}]
      if {$end > $start} {
        odb::dbBlockage_create $block $start $row_low $end $row_high
      }
      set start [expr {max($start, $cell_high)}]
      if {$start >= $x2} {
        break
      }
    }
    puts [format "top grid: %s row kept free from %.3f to %.3f um, taps apart" $edge \
            [ord::dbu_to_microns $x1] [ord::dbu_to_microns $x2]]
  }
}
