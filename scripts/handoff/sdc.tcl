# The block's own constraints of one mode, as its parent reads them: the block's SDC is run here with its
# commands recorded, and written again against the clock pins, with each group's reason taken from the comment
# above it in the block's SDC. usage: tclsh sdc.tcl BLOCK_SDC MODE FIGURES_DIR OUTPUT SOURCE
lassign $argv block_sdc mode figures_dir output source
set corners {SS TT FF}

# per corner: mean clock arrival at the registers, and the insertion at each bounded port's register
set figures {}
foreach corner $corners {
  set path $figures_dir/$corner.figures
  if {![file exists $path]} {
    puts "FAIL: no figures of the $corner corner in $path"
    exit 1
  }
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    if {[regexp {^mean_arrival (\S+) ([-\d.]+) ([-\d.]+)$} $line -> name late early]} {
      dict set figures $corner mean_arrival $name max $late
      dict set figures $corner mean_arrival $name min $early
    } elseif {[regexp {^bounded_latency (\S+) ([-\d.]+)$} $line -> name value]} {
      dict set figures $corner bounded_latency $name $value
    }
  }
  close $channel
}

set channel [open $block_sdc]
set sdc_lines [split [read $channel] \n]
close $channel

# the comments of the paragraph (lines between blank ones) of the block's SDC that holds a line
proc reason {line} {
  set first [expr {$line - 1}]
  while {$first > 0 && [string trim [lindex $::sdc_lines $first-1]] ne ""} {
    incr first -1
  }
  set text {}
  for {set index $first} {$index < [llength $::sdc_lines]} {incr index} {
    set source [string trim [lindex $::sdc_lines $index]]
    if {$source eq ""} {
      break
    }
    if {[string match #* $source] && $index ni $::left_out} {
      lappend text [string trim [string range $source 1 end]]
    }
  }
  return $text
}

# the line of the block's SDC that made the current call
proc caller_line {} {
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [dict exists $frame file]
        && [file normalize [dict get $frame file]] eq [file normalize $::block_sdc]} {
      return [dict get $frame line]
    }
  }
  error "a call outside $::block_sdc"
}

set records {}
proc record {command args} {
  lappend ::records [list [caller_line] $command $args]
}

# object queries stand for themselves in the output
proc query_text {name args} {
  return "\[[list $name {*}$args]\]"
}
foreach query {get_ports get_clocks get_lib_cells get_pins all_clocks all_inputs all_outputs} {
  interp alias {} $query {} query_text $query
}
proc at_mean_arrival {clock} {
  return [list -clock $clock -mean_arrival]
}
rename source source_script
proc source {path} {
  if {[file tail $path] ne "sdc.tcl"} {
    error "the block's SDC sources $path, which this script does not follow"
  }
}
foreach command {create_clock set_clock_uncertainty set_timing_derate set_case_analysis set_driving_cell set_load
                 set_input_delay set_output_delay set_max_delay set_false_path set_multicycle_path set_clock_groups} {
  proc $command {args} "record $command {*}\$args"
}
proc unknown {args} {
  error "the block's SDC runs [lindex $args 0], which this script does not know"
}

set ::env(SIGNOFF_MODE) $mode
namespace eval sdc [list source_script $block_sdc]
rename unknown {}

# The budgets count from the mean arrival at the registers. From the clock pin, an input's launch is later by
# that arrival, and an output's capture too, which shortens the output's external delay by as much.
proc budget {command arguments} {
  if {"-mean_arrival" ni $arguments} {
    return $arguments
  }
  set clock ""
  set delay ""
  set out {}
  foreach word $arguments {
    if {$word eq "-mean_arrival"} {
      continue
    }
    lappend out $word
  }
  set index [lsearch -exact $out -clock]
  if {$index >= 0} {
    set clock [lindex $out $index+1]
  }
  set position -1
  foreach side {-max -min} {
    set at [lsearch -exact $out $side]
    if {$at >= 0} {
      set position [expr {$at + 1}]
      set bound [string range $side 1 end]
    }
  }
  if {$clock eq "" || $position < 0 || ![string is double -strict [lindex $out $position]]} {
    error "a port budget the script cannot read: $arguments"
  }
  set value [lindex $out $position]
  set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
  lset out $position "\[expr {$value $sign \$dfe_top_arrival_$bound\($clock)}\]"
  return [linsert $out $index+2 -reference_pin "\$dfe_top_pin($clock)"]
}

set out [open $output w]
puts $out "# dfe_top, $mode mode, as its parent times it: the clocks, port budgets and exceptions of $block_sdc,"
puts $out "# written by scripts/handoff/sdc.tcl for $source."
puts $out "# Every budget counts from the mean clock arrival at the block's registers, which is the arrival at the"
puts $out "# block's clock pin plus the nominal insertion tabled below. A parent sets dfe_top_pin(core_clk) and"
puts $out "# dfe_top_pin(ring_clk) to its instance's clock pins, and dfe_top_corner to SS, TT or FF (or runs with"
puts $out "# SIGNOFF_CORNER set), before it reads this file. The block's own derates are left out, since its views"
puts $out "# are nominal."
puts $out ""
puts $out "if {\[info exists dfe_top_corner\]} {"
puts $out "  set dfe_top_at \$dfe_top_corner"
puts $out "} elseif {\[info exists ::env(SIGNOFF_CORNER)\]} {"
puts $out "  set dfe_top_at \$::env(SIGNOFF_CORNER)"
puts $out "} else {"
puts $out "  error \"dfe_top: set dfe_top_corner to one of [join $corners {, }]\""
puts $out "}"
puts $out ""
puts $out "# the clock pins, which a parent that instantiates the block names by its instance"
foreach clock [lsort [dict keys [dict get $figures SS mean_arrival]]] {
  puts $out "if {!\[info exists dfe_top_pin($clock)\]} {"
  puts $out "  set dfe_top_pin($clock) \[get_ports $clock\]"
  puts $out "}"
}
puts $out "# mean late (max) and early (min) clock arrival at the registers after the clock pin, nominal, ps"
foreach clock [lsort [dict keys [dict get $figures SS mean_arrival]]] {
  foreach bound {max min} {
    set values [lmap corner $corners { list $corner [dict get $figures $corner mean_arrival $clock $bound] }]
    puts $out "set dfe_top_arrival_$bound\($clock) \[dict get {[join $values]} \$dfe_top_at\]"
  }
}
if {[dict exists $figures SS bounded_latency]} {
  puts $out "# nominal clock insertion at the register behind each bounded port, ps"
  foreach port [lsort [dict keys [dict get $figures SS bounded_latency]]] {
    set values [lmap corner $corners { list $corner [dict get $figures $corner bounded_latency $port] }]
    puts $out "set dfe_top_latency($port) \[dict get {[join $values]} \$dfe_top_at\]"
  }
}

# The views are nominal, since their writer drops the derates, so the derates of the block's own cells are
# left out with the comments right above them. The parent's own derates are the parent's.
set left_out {}
set kept {}
foreach item $records {
  lassign $item line command arguments
  if {$command eq "set_timing_derate"} {
    for {set index [expr {$line - 2}]} {[string match #* [string trim [lindex $sdc_lines $index]]]} {incr index -1} {
      lappend left_out $index
    }
    continue
  }
  lappend kept $item
}

set written {}
foreach item $kept {
  lassign $item line command arguments
  set words $arguments
  if {$command in {set_input_delay set_output_delay}} {
    set words [budget $command $arguments]
  }

  # A bound that ignores clock latency is met by an arc that counts from the clock pin, so it is shortened by
  # the clock's insertion at the bounded register.
  if {$command eq "set_max_delay" && "-ignore_clock_latency" in $words} {
    set from [lsearch -exact $words -from]
    if {$from >= 0 && [regexp {^\[get_ports (\S+)\]$} [lindex $words $from+1] -> port]} {
      set port [lindex $port 0]
      if {![dict exists $figures SS bounded_latency $port]} {
        error "no insertion figure for the bounded port $port"
      }
      set value [lindex $words 0]
      lset words 0 "\[expr {$value - \$dfe_top_latency($port)}\]"
    }
  }

  set text [reason $line]
  if {[llength $text] && $text ni $written} {
    lappend written $text
    puts $out ""
    foreach paragraph_line $text {
      puts $out "# $paragraph_line"
    }
  }
  puts $out "$command [join $words]"
}
close $out
puts "sdc: [llength $records] commands of $block_sdc written to $output"
