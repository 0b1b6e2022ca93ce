# Where each failing path loses its time: logic, wire or skew.
report_failing_paths -format tsv -max_count 500 -file $::build/$::stage.failing.tsv
# The 200 worst ends, one line for each bit, whether they fail or not, with
# the same shares, for the reads that sort them by pipeline stage and unit.
report_failing_paths -format tsv -bits -slack_max 1000000 -max_count 200 -file $::build/$::stage.worst.tsv
