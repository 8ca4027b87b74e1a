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

# An activity file whose scope matches nothing leaves every pin at the default activity, and the power would
# then be a guess: no pin annotated from the file, or a report without its count of unannotated pins, fails.
if {![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
  puts "FAIL: the activity annotation report has no count of unannotated pins"
  exit 1
}
set annotated [expr {[regexp -line {^(?:saif|vcd)\s+(\d+)} $annotation -> count] ? $count : 0}]
puts [format "FIGURE activity_annotated_pins_%s %d" $::env(CHECK_RUN) $annotated]
puts [format "FIGURE activity_unannotated_pins_%s %d" $::env(CHECK_RUN) $unannotated]
if {$annotated == 0} {
  puts "FAIL: no pin took its activity from $activity under the scope $::env(CHECK_ACTIVITY_SCOPE)"
  exit 1
}
# A file that misses a block's insides (as a simulator that builds the tile as a block of its own may write it)
# leaves that block at the default activity: under 90% of pins annotated, the power is no measure of the run.
set annotated_pct [expr {100.0 * $annotated / ($annotated + $unannotated)}]
puts [format "FIGURE activity_annotated_pct_%s %.1f" $::env(CHECK_RUN) $annotated_pct]
if {$annotated_pct < 90.0} {
  puts [format "FAIL: only %.1f%% of pins took their activity from %s (at least 90%%)" $annotated_pct $activity]
  exit 1
}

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
