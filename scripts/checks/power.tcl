set ::flat_unrouted 1
source [file dirname [info script]]/flat_design.tcl

# activity of one bench run over its window
set activity [required CHECK_ACTIVITY]
set reader [expr {[file extension $activity] eq ".saif" ? "read_saif" : "read_vcd"}]

# Some timers stop on a scope that the file lacks, where others annotate nothing: both count as no pin.
if {[catch {$reader -scope $::env(CHECK_ACTIVITY_SCOPE) $activity} message]} {
  puts [format "FIGURE activity_annotated_pins_%s 0" $::env(CHECK_RUN)]
  puts "FAIL: $reader under the scope $::env(CHECK_ACTIVITY_SCOPE) stopped: $message"
  exit 1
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
set leakage 0.0
set groups 0
foreach group {Sequential Combinational Clock} {
  if {[regexp -line "^$group\\s+\\S+\\s+\\S+\\s+(\\S+)\\s+(\\S+)" $report -> group_leakage total]} {
    set cells [expr {$cells + $total}]
    set leakage [expr {$leakage + $group_leakage}]
    set group_total($group) $total
    incr groups
  }
}
if {$groups != 3} {
  puts "FAIL: the power report lacks a group of standard cells"
  exit 1
}
set run $::env(CHECK_RUN)
puts [format "FIGURE power_cells_mw_%s %.4f" $run [expr {$cells * 1e3}]]
puts [format "FIGURE power_clock_mw_%s %.4f" $run [expr {$group_total(Clock) * 1e3}]]
puts [format "FIGURE power_leakage_mw_%s %.4f" $run [expr {$leakage * 1e3}]]

# total power of each cell in a list, by full name
proc instance_power {cells} {
  with_output_to_variable report [list report_power -instances $cells -digits 6]
  set power {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> internal switching leakage total name]
        && [string is double -strict $total] && [string is double -strict $internal]} {
      dict set power [string map {\\ {}} $name] $total
    }
  }
  return $power
}

# The Clock group holds the cells whose every output is on a clock network, so the same cells are summed by
# level. Cells that the group counts but this search misses would shift power from the clock to the logic.
set clock_cells {}
foreach cell [get_cells -hierarchical * -filter "is_hierarchical == 0"] {
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength $outputs] && !(0 in [lmap out $outputs {sta::is_clock $out}])} {
    lappend clock_cells $cell
  }
}
set clock_power [expr {[llength $clock_cells] ? [instance_power $clock_cells] : {}}]
if {[dict size $clock_power] != [llength $clock_cells]} {
  puts "FAIL: the instance power report covers [dict size $clock_power] of [llength $clock_cells] clock network cells"
  exit 1
}
set clock_sum [tcl::mathop::+ 0.0 {*}[dict values $clock_power]]
if {abs($clock_sum - $group_total(Clock)) > 1e-3 * $group_total(Clock) + 1e-12} {
  puts [format "FAIL: the %d clock network cells take %.6g W, the Clock group %.6g W" \
    [llength $clock_cells] $clock_sum $group_total(Clock)]
  exit 1
}

# each tile with its clock network apart; the top alone is the block less its tiles
set tile_power [instance_power $tiles]
set tile_cells 0.0
set tile_clock 0.0
foreach tile $tiles {
  set name [get_full_name $tile]

  # A timer may report a block instance as one line, or as a line for each of its cells.
  if {![dict exists $tile_power $name]} {
    set leaves 0
    set sum 0.0
    dict for {cell power} $tile_power {
      if {[string first "$name/" $cell] == 0} {
        incr leaves
        set sum [expr {$sum + $power}]
      }
    }
    set expected [llength [get_cells $name/*]]
    if {$leaves == 0 || $leaves != $expected} {
      puts "FAIL: the instance power report has no line for $name, and $leaves of its $expected cells"
      exit 1
    }
    dict set tile_power $name $sum
  }
  set clock 0.0
  dict for {cell power} $clock_power {
    if {[string first "$name/" $cell] == 0} {
      set clock [expr {$clock + $power}]
    }
  }
  set total [dict get $tile_power $name]
  puts [format "tile %s: %.4f mW, clock network %.4f mW" $name [expr {$total * 1e3}] [expr {$clock * 1e3}]]
  set tile_cells [expr {$tile_cells + $total}]
  set tile_clock [expr {$tile_clock + $clock}]
}
set top_cells [expr {$cells - $tile_cells}]
set top_clock [expr {$group_total(Clock) - $tile_clock}]
if {$top_cells < 0 || $top_clock < -1e-12} {
  puts [format "FAIL: the tiles take %.6g W of %.6g W in standard cells" $tile_cells $cells]
  exit 1
}
set count [llength $tiles]
puts [format "FIGURE power_tile_cells_mw_%s %.4f" $run [expr {$tile_cells / $count * 1e3}]]
puts [format "FIGURE power_tile_clock_mw_%s %.4f" $run [expr {$tile_clock / $count * 1e3}]]
puts [format "FIGURE power_top_cells_mw_%s %.4f" $run [expr {$top_cells * 1e3}]]
puts [format "FIGURE power_top_clock_mw_%s %.4f" $run [expr {$top_clock * 1e3}]]
puts "note: the tile figures are the mean of $count tiles"
