# ----------------------------------------------------------------------------
# grid.tcl: lane power grid, M5 straps as supply pins
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Rails and straps
# ----------------------------------------------------------------------------
define_pdn_grid -name lane -voltage_domains CORE -pins M5
add_pdn_stripe -grid lane -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width $strap_width -spacing $strap_spacing \
               -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}

# ----------------------------------------------------------------------------
# SRAM supply bars on M4, crossed by the M5 straps
# ----------------------------------------------------------------------------
define_pdn_grid -name lane_srams -macro -cells $sram_master -voltage_domains CORE -halo $sram_halo
add_pdn_connect -grid lane_srams -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Top row under the north pins
# ----------------------------------------------------------------------------
# The M5 straps stop short of the north edge where the writeback and control
# pins stand, so the VSS rail on that edge has no via to them there. Cells in
# the top row drew their ground current along that rail to the next whole
# strap (1.30% VSS drop against the 1% share, at an input buffer of the
# north edge). The top row is kept free of cells along those spans.
set block   [ord::get_db_block]
set die     [$block getDieArea]
set edge_y  [$die yMax]
set short_x {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} {
        continue
      }
      if {[$wire yMax] < $edge_y} {
        lappend short_x [expr {([$wire xMin] + [$wire xMax]) / 2}]
      }
    }
  }
}
set short_x [lsort -integer -unique $short_x]
set reach   [ord::microns_to_dbu $strap_pitch]
set row_low [expr {$edge_y - [ord::microns_to_dbu $row_height]}]
set spans   {}
foreach x $short_x {
  if {[llength $spans] && $x - [lindex $spans end 1] <= $reach} {
    lset spans end 1 $x
  } else {
    lappend spans [list $x $x]
  }
}
# Taps and row ends already stand in that row, so the blockages fill the
# room between them.
set fixed {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box yMax] == $edge_y && [$box yMin] >= $row_low} {
    lappend fixed [list [$box xMin] [$box xMax]]
  }
}
set fixed [lsort -integer -index 0 $fixed]
set kept 0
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
      odb::dbBlockage_create $block $start $row_low $end $edge_y
      incr kept [expr {$end - $start}]
    }
    set start [expr {max($start, $cell_high)}]
    if {$start >= $x2} {
      break
    }
  }
  puts [format "lane grid: top row kept free from %.3f to %.3f um, taps apart" \
          [ord::dbu_to_microns $x1] [ord::dbu_to_microns $x2]]
}
