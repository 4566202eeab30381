# the router's own list of the worst late path of each failing register or port
report_failing_paths -format tsv -max_count 200 -file $reports/placed_failing.tsv
