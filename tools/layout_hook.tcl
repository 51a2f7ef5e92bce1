# Router settings for each stage

switch $::hook_stage {
  place {
    # Time placement and repairs as sign-off reads the tables on estimated wires
    set_signoff_aim -placed
  }
  place_report {
    report_failing_paths -format tsv -max_count 200 -file $::out/reports/failing_paths.tsv
  }
}
