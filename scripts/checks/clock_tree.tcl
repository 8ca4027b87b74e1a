source [file dirname [info script]]/flat_design.tcl

# late arrival of the rising edge at every register clock pin, macros and clock dividers left out
set clock core_clk
set head "($clock ^) r "
set arrivals {}
set untimed {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell is_macro]} {
    continue
  }
  if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} {
    continue
  }
  with_output_to_variable report [list report_arrival -digits 3 $pin]
  set at [string first $head $report]
  if {$at >= 0 && [scan [string range $report [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
    lappend arrivals [list $late [get_full_name $pin]]
  } else {
    lappend untimed [get_full_name $pin]
  }
}
if {[llength $arrivals] == 0} {
  puts "FAIL: no register of $clock has a clock arrival"
  exit 1
}
set arrivals [lsort -real -index 0 $arrivals]
set earliest [lindex $arrivals 0]
set latest [lindex $arrivals end]
set insertion [lindex $latest 0]
set skew [expr {$insertion - [lindex $earliest 0]}]

# every arrival, earliest first
set out [open $::env(CHECK_REPORT) w]
foreach item $arrivals {
  puts $out [format "%9.3f %s" {*}$item]
}
close $out

puts [format "FIGURE clock_insertion_ps_%s %.1f" [string tolower $corner] $insertion]
puts [format "FIGURE clock_skew_ps_%s %.1f" [string tolower $corner] $skew]
puts [format "%d registers of %s, earliest %.1f ps at %s, latest %.1f ps at %s (late arrivals, every one in %s)" \
  [llength $arrivals] $clock {*}$earliest {*}$latest $::env(CHECK_REPORT)]
set failures 0
if {[llength $untimed]} {
  puts "FAIL: [llength $untimed] registers have no arrival of $clock, such as [lrange $untimed 0 2]"
  incr failures
}
if {$insertion > $::env(CHECK_INSERTION_PS)} {
  puts [format "FAIL: insertion %.1f ps over the limit of %s ps" $insertion $::env(CHECK_INSERTION_PS)]
  incr failures
}
if {$skew > $::env(CHECK_SKEW_PS)} {
  puts [format "FAIL: skew %.1f ps over the limit of %s ps" $skew $::env(CHECK_SKEW_PS)]
  incr failures
}
if {$failures} {
  exit 1
}
puts "pass: insertion and skew within $::env(CHECK_INSERTION_PS) and $::env(CHECK_SKEW_PS) ps at the $corner corner"
