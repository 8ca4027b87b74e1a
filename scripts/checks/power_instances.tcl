set ::flat_unrouted 1
source [file dirname [info script]]/flat_design.tcl

# activity of one bench run over its window
read_saif -scope $::env(CHECK_ACTIVITY_SCOPE) [required CHECK_ACTIVITY]
with_output_to_variable annotation {report_activity_annotation}
puts $annotation
if {![regexp -line {^(?:saif|vcd)\s+(\d+)} $annotation -> annotated] || $annotated == 0} {
  puts "FAIL: no pin took its activity from $::env(CHECK_ACTIVITY)"
  exit 1
}

with_output_to_variable report {report_power -digits 6}
puts $report
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> block_total]} {
  puts "FAIL: the power report has no total"
  exit 1
}

# one line a leaf cell, in watts
set table [open $::env(CHECK_REPORT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set scene [sta::cmd_scene]
set sum 0.0
set count 0
foreach instance [sta::network_leaf_instances] {
  set power [sta::instance_power $instance $scene]
  puts $table [join [list [string map {\\ {}} [get_full_name $instance]] [get_property $instance ref_name] {*}$power] \t]
  set sum [expr {$sum + [lindex $power 3]}]
  incr count
}
close $table
puts [format "FIGURE power_instances %d" $count]
puts [format "FIGURE power_instances_sum_mw %.4f" [expr {$sum * 1e3}]]
puts [format "FIGURE power_block_mw %.4f" [expr {$block_total * 1e3}]]

# the lines must add up to the group report
if {abs($sum - $block_total) > 1e-3 * $block_total} {
  puts [format "FAIL: the instance lines add up to %.6g W, the report to %.6g W" $sum $block_total]
  exit 1
}
puts "pass"
