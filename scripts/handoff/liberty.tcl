# timing view of the routed top at one corner, from its extracted parasitics and the tile's and SRAM's views
proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
  foreach file $::env($name) {
    if {![file exists $file]} {
      puts "FAIL: $name names $file, which does not exist"
      exit 1
    }
  }
  return $::env($name)
}

sta::set_thread_count 1
set corner $::env(HANDOFF_CORNER)
set role $::env(HANDOFF_ROLE)
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1212 1010

# cells at the corner, first, so that the view takes their units and nominal conditions
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                  OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty $library/asap7sc7p5t_$name
  }
  read_liberty [required HANDOFF_SEQ_LIBRARIES]/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
set sram_cell fakeram7_256x32
read_liberty $library/$sram_cell.lib
read_liberty [required HANDOFF_TILE_LIB]

read_verilog [required HANDOFF_TOP_NETLIST]
link_design dfe_top
read_spef [required HANDOFF_TOP_SPEF]
with_output_to_variable annotation {report_parasitic_annotation}
set unannotated 0
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
puts "liberty: $corner corner, $unannotated drivers without parasitics"

# The clocks are propagated through the routed tree, so every arc carries the insertion to its register.
set ::clock_tree_built 1
read_sdc [required HANDOFF_SDC]
set_propagated_clock [all_clocks]

# ports whose paths pass through an SRAM, whose model is typical only
set srams [get_cells -hierarchical -filter "ref_name == $sram_cell" *]
set sram_names [lmap sram $srams { get_full_name $sram }]
set sram_pins [get_pins -of_objects $srams]
if {![llength $sram_pins]} {
  puts "FAIL: no $sram_cell instance in the top"
  exit 1
}
set estimated {}
foreach delay {max min} {
  foreach path [find_timing_paths -from [all_inputs] -through $sram_pins -path_delay $delay -group_path_count 100000] {
    dict set estimated [get_full_name [get_property $path startpoint]] 1
  }
  foreach path [find_timing_paths -through $sram_pins -to [all_outputs] -path_delay $delay -group_path_count 100000] {
    dict set estimated [get_full_name [$path pin]] 1
  }
}
set estimated [lsort -dictionary [dict keys $estimated]]
puts "liberty: [llength $estimated] ports with a path through an SRAM"

set figures [open [required HANDOFF_FIGURES_DIR]/$corner.figures w]

set liberty $::env(HANDOFF_LIBERTY)
write_timing_model -library_name dfe_top_$role $liberty

# The writer takes each clock's tree up to the tile's clock pin only and leaves out its derates. The tree
# arcs are written again with the nominal insertion to every register and SRAM, the tiles' inner trees
# taken from their views.
unset_timing_derate

# Mean late and early arrival at the top's own registers, nominal, which the port budgets count from: a parent
# takes the late one for its -max delays and the early one for its -min delays, as the block's own timing does
# with its reference register.
foreach clock {core_clk ring_clk} {
  set late {}
  set early {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} {
      continue
    }
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} {
      continue
    }
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  if {![llength $late]} {
    puts "FAIL: no register of $clock has a clock arrival"
    exit 1
  }
  set late [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  set early [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
  puts $figures [format "mean_arrival %s %.1f %.1f" $clock $late $early]
  puts [format "FIGURE mean_clock_arrival_ps_%s_%s %.1f %.1f" $clock [string tolower $corner] $late $early]
}

with_output_to_variable latency {report_clock_latency -include_internal_latency -digits 3}
puts $latency

# A port bounded by set_max_delay -ignore_clock_latency gets an arc that counts from the clock pin, so its
# parent needs the clock's nominal insertion at the port's register to keep the same bound.
foreach port $::env(HANDOFF_BOUNDED_PORTS) {
  set path [lindex [find_timing_paths -from [get_ports $port] -path_delay max] 0]
  if {$path eq "" || ![$path is_path_delay]} {
    puts "FAIL: $port has no bounded path"
    exit 1
  }
  set delay [expr {[$path target_clk_delay] * 1e12}]
  puts $figures [format "bounded_latency %s %.1f" $port $delay]
  puts [format "FIGURE bounded_latency_ps_%s_%s %.1f" $port [string tolower $corner] $delay]
}
set insertion {}
set clock ""
set edge ""
foreach line [split $latency \n] {
  if {[regexp {^Clock (\S+)} $line -> clock]} {
    continue
  }
  if {[regexp {^(rise|fall) -> (rise|fall)} $line -> from to]} {
    set edge [expr {$from eq $to ? $from : ""}]
    continue
  }
  if {$edge eq ""} {
    continue
  }
  if {[regexp {^\s*[-\d.]+\s+network latency (\S+)} $line -> sink]} {
    dict lappend sinks $clock,$edge $sink
  }
  if {[regexp {^\s*([-\d.]+)\s+([-\d.]+) latency$} $line -> low high]} {
    dict set insertion $clock $edge [list $low $high]
  }
}
set text [read [set channel [open $liberty]]]
close $channel
foreach clock {core_clk ring_clk} {
  foreach edge {rise fall} {
    if {![dict exists $insertion $clock $edge]} {
      puts "FAIL: the latency report has no $edge insertion of $clock"
      exit 1
    }
  }
  set start [string first "pin(\"$clock\") \{" $text]
  if {$start < 0} {
    puts "FAIL: the view has no pin $clock"
    exit 1
  }
  foreach {type index} {min_clock_tree_path 0 max_clock_tree_path 1} {
    set at [string first "timing_type : $type;" $text $start]
    if {$at < 0 || $at > $start + 2000} {
      puts "FAIL: the view has no $type arc on $clock"
      exit 1
    }
    foreach {group edge} {cell_rise rise cell_fall fall} {
      set value [lindex [dict get $insertion $clock $edge] $index]
      set open [string first "$group\(scalar\) \{" $text $at]
      set first [string first "values(\"" $text $open]
      set last [string first "\")" $text $first]
      set text [string replace $text [expr {$first + 8}] [expr {$last - 1}] [format %.5f $value]]
    }
  }
  puts [format "FIGURE clock_insertion_ps_%s_%s %.1f %.1f" $clock [string tolower $corner] \
    {*}[dict get $insertion $clock rise]]
}

# what rests on the SRAM's typical-only model
set notes {}
foreach clock {core_clk ring_clk} {
  foreach {type index} {min_clock_tree_path 0 max_clock_tree_path 1} {
    foreach edge {rise fall} {
      if {[file dirname [lindex [dict get $sinks $clock,$edge] $index]] in $sram_names} {
        lappend notes "the $type arcs of $clock end at an SRAM clock pin"
        break
      }
    }
  }
}
if {[llength $estimated]} {
  lappend notes "the arcs of [join $estimated {, }] pass through an SRAM"
}
if {[llength $notes]} {
  set header "dfe_top at $corner, from $::env(HANDOFF_SOURCE). Estimates, since the SRAM has a typical view only: [join $notes {; }]."
} else {
  set header "dfe_top at $corner, from $::env(HANDOFF_SOURCE). No arc rests on the SRAM's typical-only view."
}
if {![llength $estimated]} {
  append header " No port arc passes through an SRAM."
}
puts "liberty: $header"
set text [string map [list {comment                        : "";} "comment : \"$header\";"] $text]
if {[string first $header $text] < 0} {
  puts "FAIL: the view has no comment attribute to fill"
  exit 1
}
set channel [open $liberty w]
puts -nonewline $channel $text
close $channel
puts $figures "estimates [join $notes {; }]"
puts $figures "sram_ports [llength $estimated]"
close $figures
puts "liberty: written $liberty"
