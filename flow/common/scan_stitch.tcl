# ----------------------------------------------------------------------------
# scan_stitch.tcl: scan chains by location after global placement
# ----------------------------------------------------------------------------
# Chains are cut into vertical slabs of equal flop count. Each runs up the
# west half of its slab and back down the east half, so that both ends lie
# at the south, near the scan pins. SDFH has only QN, so each chain inverts.

set block [ord::get_db_block]

# The RTL ties each scan output low, and synthesis may buffer the tie. Once
# the port moves to the chain's end, that net drives nothing: its net and
# the cells that only fed it are removed, back to the tie, so that no net
# is left with the port's name and a second driver.
proc remove_dead_logic {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach inst $drivers {
    if {![regexp {^(TIE|BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return
    }
  }
  foreach inst [lsort -unique $drivers] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead_logic $input
  }
}

proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "${name}_chain"]
    $bterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------
array set domain_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {$source eq ""} {
    error "scan stitch: no clock port found for [$inst getName]"
  }
  lassign [$inst getLocation] x y
  lappend domain_flops($source) [list $inst $x $y]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
set row_band [ord::microns_to_dbu [expr {8 * $row_height}]]
set chain_report {}
foreach {domain bits} $chains {
  if {![info exists domain_flops($domain)]} {
    error "scan stitch: no scan flops on $domain"
  }
  set flops [lsort -integer -index 1 $domain_flops($domain)]
  set total [llength $flops]
  set count [llength $bits]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last  [expr {($chain + 1) * $total / $count - 1}]
    set slab [lrange $flops $first $last]
    set middle [lindex [lindex $slab [expr {[llength $slab] / 2}]] 1]
    set up {}
    set down {}
    foreach flop $slab {
      lassign $flop inst x y
      set band [expr {$y / $row_band}]
      if {$x < $middle} {
        lappend up [list $inst $band [expr {$band % 2 ? -$x : $x}]]
      } else {
        lappend down [list $inst [expr {-$band}] [expr {$band % 2 ? $x : -$x}]]
      }
    }
    set order [concat [lsort -integer -index 1 [lsort -integer -index 2 $up]] \
                      [lsort -integer -index 1 [lsort -integer -index 2 $down]]]

    set bit [lindex $bits $chain]
    set previous [port_net "scan_in\[$bit\]"]
    foreach flop $order {
      set inst [lindex $flop 0]
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    set out_port [$block findBTerm "scan_out\[$bit\]"]
    set old_net [$out_port getNet]
    $out_port disconnect
    remove_dead_logic $old_net
    $out_port connect $previous
    lappend chain_report [list $domain $bit [llength $order]]
  }
}

foreach entry $chain_report {
  puts [format "scan chain %-8s bit %2d: %5d flops" {*}$entry]
}
