set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(TILE_SCAN_CHAINS)

# the root clock gate, or the free clock, that drives a flop
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return free
}

# scan flops by place, west to east, with their clock roots
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst \
      [clock_root $inst]]
  }
}
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]

# each chain takes an equal share of the width and snakes north and south through strips of about two columns,
# an even number of them, so that it ends at the south edge beside its scan_out pin
set strip_width [expr {2.0 * [[$block getCoreArea] dx] / $::env(TILE_COLUMNS)}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set share [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
  set west [lindex $share 0 0]
  set east [lindex $share end 0]
  set strips [expr {max(2, 2 * int(round(($east - $west) / $strip_width / 2.0)))}]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members {}
    foreach flop $share {
      set index [expr {min($strips - 1, int(($strips * ([lindex $flop 0] - $west)) / max(1, $east - $west + 1)))}]
      if {$index == $strip} {
        lappend members $flop
      }
    }
    # Neighbours under different root gates share no clock path, so the full derate counts against their
    # scan hold: a strip runs through each root's flops in turn, roots in the order of their lowest flop.
    set members [lsort -integer -index 1 $members]
    set roots {}
    foreach flop $members {
      if {[lindex $flop 3] ni $roots} {
        lappend roots [lindex $flop 3]
      }
    }
    set grouped {}
    foreach root $roots {
      foreach flop $members {
        if {[lindex $flop 3] eq $root} {
          lappend grouped $flop
        }
      }
    }
    if {$strip % 2} {
      set grouped [lreverse $grouped]
    }
    lappend order {*}$grouped
  }

  # scan_in to the first flop, each output to the next flop's scan input, the last output to scan_out
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $order {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$inst getName]"]
      $output connect $previous
    }
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  foreach iterm [$tied getITerms] {
    set tie [$iterm getInst]
    if {[[$tie getMaster] getName] ne "" && [string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
    odb::dbNet_destroy $tied
  }
  utl::report "scan chain $chain: [llength $order] flops in $strips strips"
}
