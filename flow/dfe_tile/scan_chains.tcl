set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(TILE_SCAN_CHAINS)

# scan flops by place, west to east
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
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
    set members [lsort -integer -index 1 $members]
    if {$strip % 2} {
      set members [lreverse $members]
    }
    lappend order {*}$members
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
