# Where each failing path loses its time: logic, wire or skew.
report_failing_paths -format tsv -max_count 500 -file $::build/$::stage.failing.tsv
