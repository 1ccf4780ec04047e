# ----------------------------------------------------------------------------
# after_cts.tcl: laypnr's path diagnosis after the clock tree
# ----------------------------------------------------------------------------

report_failing_paths -format tsv -slack_max 0 -max_count 200 -file $results/cts_failing.tsv
