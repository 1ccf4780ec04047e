# ----------------------------------------------------------------------------
# after_place.tcl: laypnr's path diagnosis after placement
# ----------------------------------------------------------------------------

report_failing_paths -format tsv -slack_max 0 -max_count 200 -file $results/place_failing.tsv
