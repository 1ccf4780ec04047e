# ----------------------------------------------------------------------------
# query.tcl: finding instances and spreading pins
# ----------------------------------------------------------------------------

proc find_instance {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "query: [llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Keep rows and other cells this far from a macro.
proc set_halo {inst margin} {
  set halo [ord::microns_to_dbu $margin]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# Port bits in bus order: name, then index.
proc port_bits {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -command [list compare_bits $patterns] $names]
}

proc compare_bits {patterns left right} {
  set keys {}
  foreach name [list $left $right] {
    set index 0
    regexp {\[(\d+)\]$} $name -> index
    set group 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        break
      }
      incr group
    }
    lappend keys [list $group [regsub {\[\d+\]$} $name ""] $index]
  }
  lassign $keys a b
  foreach x $a y $b {
    if {$x eq $y} {
      continue
    }
    if {[string is integer $x] && [string is integer $y]} {
      return [expr {$x < $y ? -1 : 1}]
    }
    return [string compare $x $y]
  }
  return 0
}

# Spread port bits evenly along one edge between two coordinates.
proc spread_pins {names edge layer from to} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($to - $from) / $count}]
  set die [[ord::get_db_block] getDieArea]
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    switch $edge {
      north { set location [list $position [microns [$die yMax]]] }
      south { set location [list $position [microns [$die yMin]]] }
      east  { set location [list [microns [$die xMax]] $position] }
      west  { set location [list [microns [$die xMin]] $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}
