# faults left by the routes after the repair, mended before fill
# A second detailed route checks only the area of the nets it routes, so faults can stay at its edges. The
# whole tile is checked, and every net with wires near a fault is routed again, in a wider box each round.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set route_args [list -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/5_3_route_faults_drc.rpt]
for {set round 1} {$round <= $::env(TILE_ROUTED_CHECK_ROUNDS)} {incr round} {
  set check $::env(REPORTS_DIR)/5_3_route_faults_$round.rpt
  drt::check_drc -output_file $check
  set in [open $check]
  set boxes [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} [read $in]]
  close $in
  set faults [expr {[llength $boxes] / 5}]
  utl::report "route faults, round $round: $faults"
  if {$faults == 0} {
    break
  }

  # nets whose wires come within a margin of a fault
  set margin [expr {int($round * $::env(TILE_ROUTED_CHECK_MARGIN) * $dbu)}]
  set areas {}
  foreach {all x1 y1 x2 y2} $boxes {
    lappend areas [list [expr {int($x1 * $dbu) - $margin}] [expr {int($y1 * $dbu) - $margin}] \
      [expr {int($x2 * $dbu) + $margin}] [expr {int($y2 * $dbu) + $margin}]]
  }
  set nearby {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set box [[$net getWire] getBBox]
    foreach area $areas {
      lassign $area x1 y1 x2 y2
      if {[$box xMin] <= $x2 && [$box xMax] >= $x1 && [$box yMin] <= $y2 && [$box yMax] >= $y1} {
        lappend nearby $net
        break
      }
    }
  }
  utl::report "route faults, round $round: [llength $nearby] nets routed again"
  global_route -start_incremental
  foreach net $nearby {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route {*}$route_args
}
if {$faults > 0} {
  error "$faults route faults left after $::env(TILE_ROUTED_CHECK_ROUNDS) rounds"
}
