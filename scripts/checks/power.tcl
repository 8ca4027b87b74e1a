set ::flat_unrouted 1
source [file dirname [info script]]/flat_design.tcl

# activity of one bench run over its window
set activity [required CHECK_ACTIVITY]
if {[file extension $activity] eq ".saif"} {
  read_saif -scope $::env(CHECK_ACTIVITY_SCOPE) $activity
} else {
  read_vcd -scope $::env(CHECK_ACTIVITY_SCOPE) $activity
}
with_output_to_variable annotation {report_activity_annotation}
puts $annotation

# standard cells are every group but macros and pads
with_output_to_variable report {report_power -digits 6}
puts $report
set cells 0.0
set groups 0
foreach group {Sequential Combinational Clock} {
  if {[regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $report -> total]} {
    set cells [expr {$cells + $total}]
    incr groups
  }
}
if {$groups != 3} {
  puts "FAIL: the power report lacks a group of standard cells"
  exit 1
}
puts [format "FIGURE power_cells_mw_%s %.4f" $::env(CHECK_RUN) [expr {$cells * 1e3}]]
