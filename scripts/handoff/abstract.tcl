# abstract of the routed top for the parent: outline, edge pins, M8 and M9 supply pins, M1 to M7 blocked whole
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(HANDOFF_TILE_LEF)
read_lef $platform/lef/fakeram7_256x32.lef
read_def $::env(HANDOFF_TOP_DEF)

set block [ord::get_db_block]
set units [$block getDefUnits]
set die [$block getDieArea]
set width [expr {double([$die xMax] - [$die xMin]) / $units}]
set height [expr {double([$die yMax] - [$die yMin]) / $units}]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  puts "FAIL: the die does not start at the origin"
  exit 1
}
set supply_layers {M8 M9}
set blocked_layers {M1 M2 M3 M4 M5 M6 M7}

proc microns {value} {
  format %.3f [expr {double($value) / $::units}]
}

# a box as LEF, clipped to the outline
proc rectangle {box} {
  set x0 [expr {max(0, [$box xMin])}]
  set y0 [expr {max(0, [$box yMin])}]
  set x1 [expr {min([$::die xMax], [$box xMax])}]
  set y1 [expr {min([$::die yMax], [$box yMax])}]
  if {$x0 >= $x1 || $y0 >= $y1} {
    return ""
  }
  return "RECT [microns $x0] [microns $y0] [microns $x1] [microns $y1] ;"
}

# the edge a pin touches
proc side {box} {
  if {[$box yMin] <= 0} { return south }
  if {[$box yMax] >= [$::die yMax]} { return north }
  if {[$box xMin] <= 0} { return west }
  if {[$box xMax] >= [$::die xMax]} { return east }
  return inside
}

set lef [open $::env(HANDOFF_LEF) w]
set table [open $::env(HANDOFF_PIN_TABLE) w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\nUNITS\n  DATABASE MICRONS $units ;\nEND UNITS\n"
puts $lef "MACRO dfe_top\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN dfe_top 0 0 ;\n  SIZE [format %.3f $width] BY [format %.3f $height] ;"
puts $table "pin,direction,layer,side,x,y"

# signal pins as placed
set failures 0
set terms [lsort -dictionary -index 0 [lmap term [$block getBTerms] { list [$term getName] $term }]]
foreach item $terms {
  lassign $item name term
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set direction [$term getIoType]
  set use [expr {$name in $::env(HANDOFF_CLOCK_PORTS) ? "CLOCK" : "SIGNAL"}]
  set shapes {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set rect [rectangle $box]
      if {$rect eq ""} {
        continue
      }
      lappend shapes $layer $rect
      set edge [side $box]
      if {$edge eq "inside"} {
        puts "FAIL: pin $name on $layer does not reach the outline"
        incr failures
      }
      puts $table [format "%s,%s,%s,%s,%.3f,%.3f" $name [string tolower $direction] $layer $edge \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
    }
  }
  if {![llength $shapes]} {
    puts "FAIL: pin $name has no shape"
    incr failures
    continue
  }
  puts $lef "  PIN $name\n    DIRECTION $direction ;\n    USE $use ;\n    PORT"
  foreach {layer rect} $shapes {
    puts $lef "      LAYER $layer ;\n        $rect"
  }
  puts $lef "    END\n  END $name"
}

# supply pins: the straps on M8 and M9, where the parent's grid lands
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set shapes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer ni $supply_layers} {
        continue
      }
      set rect [rectangle $box]
      if {$rect ne ""} {
        dict lappend shapes $layer $rect
      }
    }
  }
  foreach layer $supply_layers {
    if {![dict exists $shapes $layer]} {
      puts "FAIL: $name has no strap on $layer"
      incr failures
      continue
    }
    puts [format "supply %s on %s: %d straps" $name $layer [llength [dict get $shapes $layer]]]
  }
  puts $lef "  PIN $name\n    DIRECTION INOUT ;\n    USE [expr {$type eq "POWER" ? "POWER" : "GROUND"}] ;\n    PORT"
  dict for {layer rects} $shapes {
    puts $lef "      LAYER $layer ;"
    foreach rect $rects {
      puts $lef "        $rect"
    }
  }
  puts $lef "    END\n  END $name"
}

# Every routing layer under the supply straps is blocked over the whole outline. The pins lie under the
# blockage at the edges and are reached from outside the outline.
puts $lef "  OBS"
foreach layer $blocked_layers {
  puts $lef "    LAYER $layer ;\n      RECT 0.000 0.000 [format %.3f $width] [format %.3f $height] ;"
}
puts $lef "  END\nEND dfe_top\n\nEND LIBRARY"
close $lef
close $table

set counts {}
foreach item $terms {
  set term [lindex $item 1]
  if {[$term getSigType] ni {POWER GROUND}} {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        dict incr counts "[side $box] [[$box getTechLayer] getName]"
      }
    }
  }
}
dict for {key count} $counts {
  puts "pins $key: $count"
}
puts [format "outline %.3f by %.3f um" $width $height]
if {$failures} {
  exit 1
}
