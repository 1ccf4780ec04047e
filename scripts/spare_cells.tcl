# ----------------------------------------------------------------------------
# spare_cells.tcl: spare groups and the cells they must reach
# ----------------------------------------------------------------------------

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc is_spare {inst} {
  return [regexp "^${::spare_prefix}\[0-9\]+_" [$inst getName]]
}

# Registers and gates of the function, port buffers, ties and the clock
# tree aside. A port buffer is one that the port buffering named, or any
# buffer on a port net; a clock tree cell drives a clock net.
proc function_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [is_spare $inst]
      || [regexp {^(TIE|TAPCELL|FILLER|DECAP)} [$master getName]]} {
    return 0
  }
  set buffer [regexp {^(BUF|INV|HB)} [$master getName]]
  if {$buffer && [regexp {^(input|output)[0-9]+$} [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return 0
    }
    if {$buffer && [llength [$net getBTerms]] > 0} {
      return 0
    }
  }
  return 1
}

# Group name to the centre of its spare cells, ties left out
proc spare_group_centres {block} {
  array set sums {}
  foreach inst [$block getInsts] {
    if {![regexp "^(${::spare_prefix}\[0-9\]+)_(.*)$" [$inst getName] -> group member] || $member eq "tie"} {
      continue
    }
    lassign [centre_of $inst] x y
    if {![info exists sums($group)]} {
      set sums($group) {0.0 0.0 0}
    }
    lassign $sums($group) sum_x sum_y count
    set sums($group) [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
  }
  set centres {}
  foreach group [lsort [array names sums]] {
    lassign $sums($group) sum_x sum_y count
    lappend centres [list $group [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  return $centres
}

# Port that clocks a pin through buffers alone, or "" behind a clock gate
proc ungated_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach candidate [$net getITerms] {
      if {![$candidate isOutputSignal]} {
        continue
      }
      set cell [$candidate getInst]
      if {![regexp {^(BUF|INV|CKINV|HB)} [[$cell getMaster] getName]]} {
        return ""
      }
      set next [[$cell findITerm A] getNet]
    }
    set net $next
  }
  return ""
}
