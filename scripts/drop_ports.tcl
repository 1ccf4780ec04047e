#!/usr/bin/env tclsh
# ----------------------------------------------------------------------------
# drop_ports.tcl: turn output ports of a netlist into inner wires
# ----------------------------------------------------------------------------
# Usage: drop_ports.tcl IN.v OUT.v PORT...

lassign $argv source target
set ports [lrange $argv 2 end]

set in [open $source]
set text [read $in]
close $in

foreach port $ports {
  set before $text
  regsub -line "^(\\s*)$port,\\s*$" $text "" text
  regsub -line "^(\\s*)output(\\s.*\\s|\\s)$port;" $text "\\1wire\\2$port;" text
  if {$text eq $before} {
    puts stderr "drop_ports: no output port $port in $source"
    exit 1
  }
}

set out [open $target w]
puts -nonewline $out $text
close $out
