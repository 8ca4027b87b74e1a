# worst setup and hold slack at every port of the session's top, and the mean clock arrival at its registers
# Slack queried pin by pin under several threads came back empty at random, so the whole design is timed first
# under the session's threads and then queried under one.
proc write_port_slacks {path corner {arrivals 1}} {
  with_output_to_variable worst {
    report_worst_slack -max
    report_worst_slack -min
  }
  set threads [sta::thread_count]
  sta::set_thread_count 1
  set out [open $path w]
  puts $out "# corner $corner"
  foreach clock {core_clk ring_clk} {
    if {$arrivals && [llength [info commands mean_clock_arrival]] && [llength [get_clocks -quiet $clock]]} {
      puts $out [format "arrival %s %.1f" $clock [mean_clock_arrival $clock]]
    }
  }
  set timed 0
  foreach item [lsort -dictionary -index 0 [lmap object [get_ports *] { list [get_full_name $object] $object }]] {
    lassign $item port object
    if {$port in {core_clk ring_clk}} {
      continue
    }
    foreach {check property} {setup slack_max hold slack_min} {
      set slack [get_property $object $property]
      if {$slack eq "" || abs($slack) > 1e20} {
        puts $out "$port $check none"
      } else {
        puts $out [format "%s %s %.1f" $port $check $slack]
        incr timed
      }
    }
  }
  close $out
  sta::set_thread_count $threads
  puts "ports: $timed port checks timed, written to $path"
}
