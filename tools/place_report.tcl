# laypnr's own reports after placement: the worst path of each failing
# register, split into logic, wire and skew.
report_failing_paths -format tsv -max_count 200 -file $report_dir/place_failing.tsv
