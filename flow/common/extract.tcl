# ----------------------------------------------------------------------------
# extract.tcl: extracted parasitics for the timer
# ----------------------------------------------------------------------------

# The timer keeps its wire estimates until the extraction is read back as
# SPEF, one copy for each corner that is loaded.
proc load_extraction {spef} {
  global extraction_rules
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $spef
  if {[llength [sta::scenes]] > 1} {
    foreach scene [sta::scenes] {
      read_spef -corner [$scene name] $spef
    }
  } else {
    read_spef $spef
  }
}
