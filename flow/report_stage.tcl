# Slack by corner, for the whole design, for core_clk paths alone, since the
# port and crossing groups carry their own budgets, and for recovery and
# removal.
proc report_stage {stage} {
  suppress_message STA 1010
  set reports $::env(FLOW_OUT)/reports
  file delete $reports/${stage}_paths.rpt
  set figures [open $reports/${stage}_figures.rpt w]
  foreach corner {slow fast} {
    set line [format "%-5s setup WNS %8.3f TNS %10.3f   hold WNS %8.3f TNS %10.3f" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
    puts $figures $line
  }
  close $figures

  foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -path_group core_clk -format slack_only >> $reports/${stage}_figures.rpt
    report_checks -corner $corner -path_delay min -path_group core_clk -format slack_only >> $reports/${stage}_figures.rpt
    report_checks -corner $corner -path_delay max -path_group asynchronous -format slack_only >> $reports/${stage}_figures.rpt
    report_checks -corner $corner -path_delay min -path_group asynchronous -format slack_only >> $reports/${stage}_figures.rpt
    report_checks -corner $corner -path_delay max -group_path_count 5 -format end >> $reports/${stage}_paths.rpt
    report_checks -corner $corner -path_delay min -group_path_count 5 -format end >> $reports/${stage}_paths.rpt
  }
  report_checks -corner slow -path_delay max -path_group core_clk -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $reports/${stage}_paths.rpt
  report_design_area >> $reports/${stage}_figures.rpt
}
