# Router settings for each stage

switch $::hook_stage {
  place - cts - route {
    # Time placement and repairs as sign-off reads the tables on estimated wires
    set_signoff_aim -placed
  }
}

switch $::hook_stage {
  cts {
    # Bound the skew, which the tree builder would otherwise spend on timing, and build the
    # latency set on the memory clock pins as real skew
    lappend ::cts_options -max_skew 0.15 -latency_as_skew
  }
  place_report {
    report_failing_paths -format tsv -max_count 200 -file $::out/reports/failing_paths.tsv
  }
  cts_report - route_report {
    report_failing_paths -format tsv -max_count 200 -file $::out/reports/failing_paths_$::hook_stage.tsv
  }
}
