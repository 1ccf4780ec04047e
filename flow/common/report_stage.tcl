# ----------------------------------------------------------------------------
# report_stage.tcl: stage figures for the run table
# ----------------------------------------------------------------------------

# Taps, fill and decaps are left out of the cell figures.
proc logic_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

proc drc_markers {report} {
  if {![file exists $report]} {
    return -1
  }
  set count 0
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[string match "*violation type*" $line]} {
      incr count
    }
  }
  close $stream
  return $count
}

# One line a stage: setup at the slow corner, hold at the fast one, the
# global-route overflow and router markers when known (-1 when not), cells.
proc report_stage {stage overflow markers} {
  global results
  set count 0
  set slvt  0
  set area  0.0
  foreach inst [logic_cells] {
    set master [$inst getMaster]
    incr count
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set figures [dict create \
    stage      $stage \
    setup_wns  [format %.1f [worst_slack -max -corner slow]] \
    setup_tns  [format %.1f [total_negative_slack -max -corner slow]] \
    hold_wns   [format %.1f [worst_slack -min -corner fast]] \
    hold_tns   [format %.1f [total_negative_slack -min -corner fast]] \
    overflow   $overflow \
    drc        $markers \
    cells      $count \
    area_um2   [format %.1f $area] \
    slvt_pct   [format %.1f [expr {$count ? 100.0 * $slvt / $count : 0}]]]
  set line {}
  dict for {key value} $figures {
    lappend line "$key=$value"
  }
  puts "stage figures: [join $line { }]"
  set table [open $results/stages.tsv a]
  puts $table [join [dict values $figures] \t]
  close $table
}
