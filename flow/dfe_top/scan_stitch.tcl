set block [ord::get_db_block]
set db [ord::get_db]

# the clock port behind a register, through clock gates and buffers
proc scan_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Both stages of a synchronizer form one link, so that the first stage feeds only the second.
set links {}
set pairs {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(.*)\.stage([12])_q(\[\d+\])?} $name -> path stage bit]} {
    dict set pairs "$path$bit" $stage $inst
  } else {
    lappend links [list $inst]
  }
}
dict for {key stages} $pairs {
  lappend links [list [dict get $stages 1] [dict get $stages 2]]
}

# Each chain runs west to east in a serpentine over 2 um columns, from its input port to its output port:
# chain 0 over the west half of the south strip, chain 1 over the east half, chain 2 over the north strip
# and chain 3 over the ring-domain registers.
set chains {{} {} {} {}}
set die [$block getDieArea]
set centre_x [expr {[$die xMax] / 2}]
set centre_y [expr {[$die yMax] / 2}]
set column [ord::microns_to_dbu 2.0]
foreach link $links {
  set head [lindex $link 0]
  lassign [$head getLocation] x y
  set band [expr {$x / $column}]
  set depth [expr {$band % 2 == 0 ? $y : -$y}]
  set clock [scan_clock_root $head]
  if {$clock eq "ring_clk"} {
    set chain 3
  } elseif {$clock ne "core_clk"} {
    error "scan: [$head getName] has no clock from a port"
  } elseif {$y >= $centre_y} {
    set chain 2
  } elseif {$x < $centre_x} {
    set chain 0
  } else {
    set chain 1
  }
  lset chains $chain [linsert [lindex $chains $chain] end [list $band $depth $link]]
}
set chains [lmap chain $chains { lmap item [lsort -integer -index 0 [lsort -real -index 1 $chain]] { lindex $item 2 } }]

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
for {set chain 0} {$chain < 4} {incr chain} {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  foreach link [lindex $chains $chain] {
    foreach inst $link {
      incr length
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain${chain}_${length}_q"]
        $output connect $previous
      }
      set last $inst
    }
  }

  # The chain's output port was tied low. Its last register now drives it through a buffer.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach term [$tie getITerms] {
        if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out${chain}_buffer"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  lassign [$last getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "scan: chain $chain holds $length registers"
}
global_connect
