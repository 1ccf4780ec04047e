# ----------------------------------------------------------------------------
# scan_swap.tcl: plain flops to SDFH scan flops
# ----------------------------------------------------------------------------
# The database refuses a master swap between cells of unlike pin counts, so
# each flop is rebuilt under its own name. SDFH has only QN, as DFFHQN. SE
# goes to scan_en here; SI stays open until the chains are stitched.

set block    [ord::get_db_block]
set scan_en  [[$block findBTerm scan_en] getNet]
set swapped  0
set excluded 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(R|L|SL)$} [$master getName] -> base vt]} {
    continue
  }
  set skip 0
  foreach pattern $scan_exclude {
    if {[string match $pattern [$inst getName]]} {
      set skip 1
    }
  }
  if {$skip} {
    incr excluded
    continue
  }
  set twin [[ord::get_db] findMaster "[dict get $scan_pairs $base]_ASAP7_75t_$vt"]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_en
  incr swapped
}

puts "scan swap: $swapped flops swapped, $excluded synchronizer first stages left out"
