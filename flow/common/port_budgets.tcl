# ----------------------------------------------------------------------------
# port_budgets.tcl: lane port budgets from its sign-off configuration
# ----------------------------------------------------------------------------

# The [[timing.port]] entries of the lane's sign-off configuration, one dict
# each. As in sign-off, the first entry that names a port in a mode sets its
# budget.
proc read_port_budgets {path} {
  set stream [open $path]
  set lines [split [read $stream] \n]
  close $stream
  set entries {}
  set inside 0
  foreach line $lines {
    set line [string trim [regsub {#.*$} $line ""]]
    if {[regexp {^\[\[?([^\]]+)\]\]?$} $line -> heading]} {
      if {$inside} {
        lappend entries $entry
      }
      set inside [expr {$heading eq "timing.port"}]
      set entry {}
      continue
    }
    if {!$inside || $line eq ""} {
      continue
    }
    if {![regexp {^(\w+)\s*=\s*(\[[^\]]*\]|"[^"]*"|[-0-9.]+)$} $line -> key text]} {
      error "port budgets: unparsed line in $path: $line"
    }
    dict set entry $key [string map {\[ "" \] "" , " " \" ""} $text]
  }
  if {$inside} {
    lappend entries $entry
  }
  if {![llength $entries]} {
    error "port budgets: no port budget in $path"
  }
  return $entries
}

# {min max} in ps
proc port_budget {entries port mode direction period} {
  foreach entry $entries {
    if {[dict exists $entry modes] && $mode ni [dict get $entry modes]} {
      continue
    }
    set named 0
    foreach pattern [dict get $entry name] {
      if {[string match $pattern $port]} {
        set named 1
      }
    }
    if {!$named} {
      continue
    }
    if {[dict exists $entry ${direction}_ns]} {
      return [lmap bound [dict get $entry ${direction}_ns] {expr {$bound * 1000.0}}]
    }
    if {[dict exists $entry ${direction}_pct]} {
      return [lmap bound [dict get $entry ${direction}_pct] {expr {$bound * $period / 100.0}}]
    }
  }
  error "port budgets: no $mode budget for lane port $port ($direction)"
}
