# ----------------------------------------------------------------------------
# scan_stitch.tcl: scan chains by location after global placement
# ----------------------------------------------------------------------------
# Chains are cut into vertical slabs of equal flop count. Each runs up the
# west half of its slab and back down the east half, so that both ends lie
# at the south, near the scan pins. SDFH has only QN, so each chain inverts.
# At the top, each chain that passes through a lane first takes a segment
# of the top flops nearest the lane's scan input pin, so that the chains of
# a domain are balanced over the whole block.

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

# Lane scan input pin that a port net feeds, through buffers alone
proc lane_scan_pin {net} {
  set queue [list $net]
  set found {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Chain table of a level: bit, clock, the level's own flops, flops inside
# the lanes that the chain passes through, and the chain's length
proc read_chain_table {path} {
  set stream [open $path]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  set header [split [lindex $lines 0] \t]
  set chain_column [lsearch -exact $header chain]
  set clock_column [lsearch -exact $header clock]
  set flops_column [lsearch -exact $header flops]
  if {$chain_column < 0 || $clock_column < 0 || $flops_column < 0} {
    error "scan stitch: $path has no chain, clock and flops columns"
  }
  set table {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    set flops [lindex $fields $flops_column]
    if {![string is integer -strict $flops]} {
      error "scan stitch: unparsed line in $path: $line"
    }
    dict set table [lindex $fields $chain_column] [list [lindex $fields $clock_column] $flops]
  }
  if {[dict size $table] == 0} {
    error "scan stitch: no chains in $path"
  }
  return $table
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan inputs from a port through the flops given; returns the last net
proc stitch {bit order} {
  set previous [port_net "scan_in\[$bit\]"]
  foreach flop $order {
    set inst [lindex $flop 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  return $previous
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
# Segments ahead of the lane chains
# ----------------------------------------------------------------------------
# Lengths of the lane chains come from the lane's own chain table.
set chain_rows {}
array set segment_of {}
if {[info exists lane_chain_table]} {
  set lane_table [read_chain_table $lane_chain_table]
  lassign $lane_chain_ports first_bit last_bit
  for {set bit $first_bit} {$bit <= $last_bit} {incr bit} {
    set port [$block findBTerm "scan_in\[$bit\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      error "scan stitch: scan_in\[$bit\] drives no lane"
    }
    set pins [lane_scan_pin [$port getNet]]
    if {[llength $pins] != 1} {
      error "scan stitch: scan_in\[$bit\] reaches [llength $pins] lane pins"
    }
    set pin [lindex $pins 0]
    regexp {\[(\d+)\]} [[$pin getMTerm] getName] -> lane_bit
    if {![dict exists $lane_table $lane_bit]} {
      error "scan stitch: lane chain $lane_bit is not in $lane_chain_table"
    }
    lassign [dict get $lane_table $lane_bit] domain lane_flops
    set segment_of($bit) [list $domain $pin $lane_flops]
  }

  # Lengths over the whole domain: the first chains by bit take the extra flops.
  array set target {}
  foreach domain [lsort -unique [lmap {bit entry} [array get segment_of] {lindex $entry 0}]] {
    if {![info exists domain_flops($domain)]} {
      error "scan stitch: no top scan flops on $domain"
    }
    set bits [lsort -integer [lmap {bit entry} [array get segment_of] \
                                {expr {[lindex $entry 0] eq $domain ? $bit : [continue]}}]]
    set total [llength $domain_flops($domain)]
    foreach bit $bits {
      incr total [lindex $segment_of($bit) 2]
    }
    if {[dict exists $chains $domain]} {
      lappend bits {*}[dict get $chains $domain]
    }
    set bits [lsort -integer $bits]
    set count [llength $bits]
    set index 0
    foreach bit $bits {
      set target($bit) [expr {$total / $count + ($index < $total % $count)}]
      incr index
    }
  }

  # Each lane pin in turn takes its nearest free flop, until every segment
  # is full.
  array set ranked {}
  array set next_rank {}
  array set segment {}
  array set taken {}
  foreach bit [lsort -integer [array names segment_of]] {
    lassign $segment_of($bit) domain pin lane_flops
    set length [expr {$target($bit) - $lane_flops}]
    if {$length < 0} {
      error "scan stitch: lane chain behind scan_in\[$bit\] is longer than the balanced length $target($bit)"
    }
    lassign [pin_centre $pin] px py
    set distances {}
    foreach flop $domain_flops($domain) {
      lassign $flop inst x y
      lappend distances [list $inst [expr {abs($x - $px) + abs($y - $py)}]]
    }
    set ranked($bit) [lsort -integer -index 1 $distances]
    set next_rank($bit) 0
    set segment($bit) {}
    set wanted($bit) $length
  }
  set open [lsort -integer [array names segment_of]]
  while {[llength $open] > 0} {
    set still_open {}
    foreach bit $open {
      if {[llength $segment($bit)] >= $wanted($bit)} {
        continue
      }
      while {1} {
        set candidate [lindex $ranked($bit) $next_rank($bit)]
        incr next_rank($bit)
        if {$candidate eq ""} {
          error "scan stitch: too few top flops for the segment of scan_in\[$bit\]"
        }
        if {![info exists taken([lindex $candidate 0])]} {
          break
        }
      }
      set taken([lindex $candidate 0]) $bit
      lappend segment($bit) $candidate
      if {[llength $segment($bit)] < $wanted($bit)} {
        lappend still_open $bit
      }
    }
    set open $still_open
  }

  # Farthest flop first, so that the last stands beside the lane pin
  foreach bit [lsort -integer [array names segment_of]] {
    lassign $segment_of($bit) domain pin lane_flops
    set order [lreverse $segment($bit)]
    set last_net [stitch $bit $order]
    set old_net [$pin getNet]
    $pin disconnect
    $pin connect $last_net
    remove_dead_logic $old_net
    set lane_pin "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    lappend chain_rows [list $bit $domain [llength $order] $lane_pin $lane_flops]
  }
  foreach domain [array names domain_flops] {
    set free {}
    foreach flop $domain_flops($domain) {
      if {![info exists taken([lindex $flop 0])]} {
        lappend free $flop
      }
    }
    set domain_flops($domain) $free
  }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
set row_band [ord::microns_to_dbu [expr {8 * $row_height}]]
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
    set last_net [stitch $bit $order]
    set out_port [$block findBTerm "scan_out\[$bit\]"]
    set old_net [$out_port getNet]
    $out_port disconnect
    remove_dead_logic $old_net
    $out_port connect $last_net
    lappend chain_rows [list $bit $domain [llength $order] - 0]
  }
}

# ----------------------------------------------------------------------------
# Chain table
# ----------------------------------------------------------------------------
set table [open [file join $results $chain_table_name] w]
puts $table [join {chain clock level_flops lane_pin lane_flops flops} \t]
puts [format "scan chains: %5s  %-8s  %11s  %-20s  %10s  %6s" chain clock "level flops" "lane pin" "lane flops" total]
foreach row [lsort -integer -index 0 $chain_rows] {
  lassign $row bit domain own_flops lane_pin lane_flops
  set total [expr {$own_flops + $lane_flops}]
  puts $table [join [list $bit $domain $own_flops $lane_pin $lane_flops $total] \t]
  puts [format "scan chains: %5d  %-8s  %11d  %-20s  %10d  %6d" $bit $domain $own_flops $lane_pin $lane_flops $total]
}
close $table
