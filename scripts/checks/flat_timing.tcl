source [file dirname [info script]]/flat_design.tcl

# annotation, as a sign that the parasitics match the netlists
with_output_to_variable annotation {report_parasitic_annotation}
set unannotated 0
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
set instances [llength [get_cells -hierarchical *]]
puts "flat: $unannotated drivers without parasitics"

# setup at the slow corner, hold at every corner
set mode $::env(CHECK_MODE)
set checks [expr {$corner eq "SS" ? {setup max hold min} : {hold min}}]
set failures 0
set out [open $::env(CHECK_REPORT) w]
foreach {check delay} $checks {
  set slack [worst_slack -$delay]
  if {$slack > 1e29} {
    puts "FAIL: no $check path is timed in the $mode mode at the $corner corner"
    incr failures
    continue
  }
  puts [format "FIGURE flat_%s_slack_ps_%s_%s %.1f" $check $mode [string tolower $corner] $slack]
  with_output_to_variable paths [list report_checks -path_delay $delay -group_path_count 10 -digits 1 -format end]
  puts $out "$check, $mode mode, $corner corner\n$paths"
  if {$slack < 0} {
    puts [format "FAIL: %s slack %.1f ps in the %s mode at the %s corner, worst endpoints in %s" \
      $check $slack $mode $corner $::env(CHECK_REPORT)]
    incr failures
  }
}
close $out
if {$unannotated > 0.01 * $instances} {
  puts "FAIL: $unannotated of about $instances drivers have no parasitics"
  incr failures
}
if {$failures} {
  exit 1
}
puts "pass: no negative slack in the $mode mode at the $corner corner"
