# timing and clock figures of a stage, each corner on its own
proc captured {command} {
  with_output_to_variable text $command
  return $text
}

proc stage_report {stage} {
  set reports $::env(REPORTS_DIR)
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold.rpt
  set text ""
  foreach delay {max min} {
    append text [captured [list report_worst_slack -$delay -digits 1]]
    append text [captured [list report_tns -$delay -digits 1]]
  }
  foreach corner [sta::corners] {
    set name [$corner name]
    append text "corner $name\n"
    append text [captured [list report_checks -path_delay min_max -corner $name -format end -group_path_count 1 -digits 1]]
    append text [captured [list report_clock_latency -corner $name -digits 1]]
    append text [captured [list report_clock_skew -corner $name -digits 1]]
  }
  set out [open $reports/${stage}_figures.rpt w]
  puts $out $text
  close $out
  puts $text
}
