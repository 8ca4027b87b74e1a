# The clock nets of a saved layout with the most register clock pins, to find a leaf that a later step has grown.
# Environment: LEAVES_ODB, the database; LEAVES_COUNT, how many nets to list (10 unless set).
# openroad -exit -no_splash scripts/clock_leaves.tcl
read_db $::env(LEAVES_ODB)
set count [expr {[info exists ::env(LEAVES_COUNT)] ? $::env(LEAVES_COUNT) : 10}]
set rows {}
set total 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks 0
  foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getName] in {CLK clk}} {
      incr sinks
    }
  }
  if {$sinks > 0} {
    lappend rows [list $sinks [$net getName]]
    incr total $sinks
  }
}
if {[llength $rows] == 0} {
  puts "FAIL: no clock net with a register clock pin in $::env(LEAVES_ODB)"
  exit 1
}
puts "clock leaves: [llength $rows] nets, $total register clock pins"
foreach row [lrange [lsort -integer -decreasing -index 0 $rows] 0 [expr {$count - 1}]] {
  puts [format "%6d  %s" {*}$row]
}
