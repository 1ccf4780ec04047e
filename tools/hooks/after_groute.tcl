# ----------------------------------------------------------------------------
# after_groute.tcl: laypnr's path diagnosis after the global route
# ----------------------------------------------------------------------------

report_failing_paths -format tsv -slack_max 0 -max_count 200 -file $results/groute_failing.tsv
