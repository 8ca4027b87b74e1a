set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set row_left [lindex [[lindex $rows 0] getOrigin] 0]
set row_bottom [lindex [[lindex $rows 0] getOrigin] 1]
set row_count [llength $rows]
set row_sites [[lindex $rows 0] getSiteCount]
set column_sites [expr {double($row_sites) / $::env(TILE_COLUMNS)}]

# register groups, by name
proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}
proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set seam {}
set south {}
set reestimators {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [plain_name $inst]
  if {[matches $name $::env(TILE_SEAM_REGISTERS)]} {
    lappend seam $inst
  } elseif {[matches $name $::env(TILE_SOUTH_REGISTERS)]} {
    lappend south $inst
  } elseif {[matches $name $::env(TILE_REESTIMATOR_REGISTERS)]} {
    lappend reestimators $inst
  } elseif {[regexp {g_symbol\[(\d+)\]} $name -> n]} {
    lappend column($n) $inst
  }
}

# stage of each register: the fewest registers between it and the sample inputs, along the data
# Configuration and control are left out, since their copies reach every stage in one or two cycles. Logic
# is entered once, at its earliest stage.
set stage [dict create]
set seen [dict create]
set frontier {}
foreach bterm [$block getBTerms] {
  if {[string match in_data* [$bterm getName]]} {
    lappend frontier [$bterm getNet]
  }
}
set depth 0
while {[llength $frontier]} {
  incr depth
  set next {}
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $seen $inst]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          dict set seen $inst 1
          dict set stage $inst $depth
          lappend next [[$inst findITerm QN] getNet]
        }
      } elseif {![string match ICG* $master]} {
        dict set seen $inst 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [$output getNet]
          }
        }
      }
    }
  }
  set frontier [lsearch -all -inline -not -exact $next NULL]
}
proc stage_of {inst} {
  upvar 1 stage stage
  expr {[dict exists $stage $inst] ? [dict get $stage $inst] : 0}
}

# free sites of each row, as sorted busy intervals
for {set row 0} {$row < $row_count} {incr row} {
  set busy($row) {}
}
proc occupy {row first width} {
  upvar 1 busy busy
  set busy($row) [lsort -integer -index 0 [linsert $busy($row) end [list $first [expr {$first + $width}]]]]
}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  set first [expr {([$box xMin] - $row_left) / $site_width}]
  set width [expr {([$box xMax] - [$box xMin] + $site_width - 1) / $site_width}]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    set row [expr {($y - $row_bottom) / $row_height}]
    if {$row >= 0 && $row < $row_count} {
      occupy $row $first $width
    }
  }
}

# the start of the free run of width sites in [low, high) nearest to target, or -1
proc free_run {row low high width target} {
  upvar 1 busy busy
  set best -1
  set start $low
  foreach interval [concat $busy($row) [list [list $high $high]]] {
    lassign $interval a b
    set end [expr {min($a, $high)}]
    if {$end - $start >= $width} {
      set x [expr {max($start, min($target, $end - $width))}]
      if {$best < 0 || abs($x - $target) < abs($best - $target)} {
        set best $x
      }
    }
    set start [expr {max($start, $b)}]
  }
  return $best
}

proc put {inst row first} {
  upvar 1 row_left row_left row_bottom row_bottom site_width site_width row_height row_height rows rows busy busy
  set width [expr {[[$inst getMaster] getWidth] / $site_width}]
  $inst setOrient [[lindex $rows $row] getOrient]
  $inst setLocation [expr {$row_left + $first * $site_width}] [expr {$row_bottom + $row * $row_height}]
  $inst setPlacementStatus FIRM
  occupy $row $first $width
}

proc centre_row {inst} {
  upvar 1 row_bottom row_bottom row_height row_height row_count row_count
  set box [$inst getBBox]
  set row [expr {int(round((([$box yMin] + [$box yMax]) / 2.0 - $row_bottom) / $row_height - 0.5))}]
  expr {max(0, min($row_count - 1, $row))}
}
proc centre_site {inst} {
  upvar 1 row_left row_left site_width site_width
  set box [$inst getBBox]
  expr {int(round(([$box xMin] - $row_left) / double($site_width)))}
}

# bands spanning the width, each about half full
proc band_rows {insts} {
  upvar 1 site_width site_width row_sites row_sites
  set sites 0
  foreach inst $insts {
    incr sites [expr {[[$inst getMaster] getWidth] / $site_width}]
  }
  expr {int(ceil($sites / ($row_sites * 0.5)))}
}
set south_first $::env(TILE_SOUTH_BAND_ROW)
set south_rows [band_rows $south]
set reestimator_rows [band_rows $reestimators]
set reestimator_first [expr {$row_count - $::env(TILE_REESTIMATOR_BAND_ROWS_FROM_TOP) - $reestimator_rows}]
set band_row {}
for {set row 0} {$row < $row_count} {incr row} {
  lappend band_row [expr {($row >= $south_first && $row < $south_first + $south_rows) ||
                          ($row >= $reestimator_first && $row < $reestimator_first + $reestimator_rows)}]
}

# nearest free place in a window of rows and sites, searched outward from the register's own row
proc place_near {inst first_row last_row low high {home ""}} {
  upvar 1 busy busy band_row band_row site_width site_width row_left row_left row_bottom row_bottom row_height row_height rows rows row_count row_count
  set width [expr {[[$inst getMaster] getWidth] / $site_width}]
  if {$home eq ""} {
    set home [centre_row $inst]
  }
  set home [expr {max($first_row, min($last_row, $home))}]
  set target [centre_site $inst]
  for {set step 0} {$step <= $last_row - $first_row} {incr step} {
    foreach row [list [expr {$home - $step}] [expr {$home + $step}]] {
      if {$row < $first_row || $row > $last_row} {
        continue
      }
      set x [free_run $row $low $high $width $target]
      if {$x >= 0} {
        put $inst $row $x
        return
      }
    }
  }
  error "no room for [$inst getName]"
}

# input registers on the lowest rows of their column, under their pins, before the first placement
set low_rows {}
for {set row 0} {$row < $row_count} {incr row} {
  if {![lindex $band_row $row]} {
    lappend low_rows $row
  }
}
set input_registers 0
for {set n 0} {$n < $::env(TILE_COLUMNS)} {incr n} {
  if {![info exists column($n)]} {
    continue
  }
  set low [expr {int(ceil($n * $column_sites))}]
  set high [expr {int(floor(($n + 1) * $column_sites))}]
  set later {}
  set index 0
  foreach entry [lsort -dictionary -index 0 [lmap inst $column($n) {list [$inst getName] $inst}]] {
    set inst [lindex $entry 1]
    if {[stage_of $inst] != 1} {
      lappend later $inst
      continue
    }
    set width [expr {[[$inst getMaster] getWidth] / $site_width}]
    while {[set x [free_run [lindex $low_rows $index] $low $high $width [expr {($low + $high - $width) / 2}]]] < 0} {
      incr index
    }
    put $inst [lindex $low_rows $index] $x
    incr index
    incr input_registers
  }
  set column($n) $later
}

# first placement, which gives the other registers their order within a stage
global_placement -density $::env(PLACE_DENSITY)

# seam state beside column 0, in one block at the middle row of its registers, so the loop stays short
set seam_high [expr {int(2 * $column_sites)}]
if {[llength $seam]} {
  set seam_home [lindex [lsort -integer [lmap inst $seam {centre_row $inst}]] [expr {[llength $seam] / 2}]]
}
foreach inst $seam {
  place_near $inst 0 [expr {$row_count - 1}] 0 $seam_high $seam_home
}

# configuration copies and sampler in the south band, re-estimators in the band below the outputs
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $south] {
  place_near $inst $south_first [expr {$south_first + $south_rows - 1}] 0 $row_sites
}
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $reestimators] {
  place_near $inst $reestimator_first [expr {$reestimator_first + $reestimator_rows - 1}] 0 $row_sites
}

# datapath registers in their column, from south to north by stage and within a stage by the first placement
set column_registers 0
for {set n 0} {$n < $::env(TILE_COLUMNS)} {incr n} {
  if {![info exists column($n)]} {
    continue
  }
  set low [expr {int(ceil($n * $column_sites))}]
  set high [expr {int(floor(($n + 1) * $column_sites))}]
  # a register that the data does not reach takes the stage of the one below it
  set keyed {}
  set below 1
  foreach entry [lsort -integer -index 0 [lmap inst $column($n) {list [[$inst getBBox] yMin] $inst}]] {
    lassign $entry y inst
    set below [expr {[stage_of $inst] ? [stage_of $inst] : $below}]
    lappend keyed [list $below $y [$inst getName] $inst]
  }
  set insts [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {lindex $entry 3}]
  set widest 0
  foreach inst $insts {
    set widest [expr {max($widest, [[$inst getMaster] getWidth] / $site_width)}]
  }
  set centre [expr {($low + $high - $widest) / 2}]
  set free {}
  for {set row 0} {$row < $row_count} {incr row} {
    if {[lindex $band_row $row]} {
      continue
    }
    set x [free_run $row $low $high $widest $centre]
    if {$x >= 0} {
      lappend free [list $row $x]
    }
  }
  set count [llength $insts]
  set room [llength $free]
  if {$count > $room} {
    error "column $n holds $count registers in $room rows"
  }
  # Where the first placement disagrees with the stage order, each register goes just above the one before
  # it. One a row, the late stages of the middle columns then filled every row under the outputs for up to
  # 50 um, and the logic placed around them overflowed the routes, so registers keep a pitch of rows.
  set pitch [expr {max(1, min($::env(TILE_COLUMN_ROW_PITCH), ($room - 1) / max(1, $count - 1)))}]
  set previous [expr {-$pitch}]
  set k 0
  foreach inst $insts {
    set home [centre_row $inst]
    set index [expr {$previous + $pitch}]
    while {$index < $room - 1 && [lindex $free $index 0] < $home} {
      incr index
    }
    if {$index > $previous + $pitch && abs([lindex $free [expr {$index - 1}] 0] - $home) <= abs([lindex $free $index 0] - $home)} {
      incr index -1
    }
    set index [expr {min($index, $room - 1 - ($count - 1 - $k) * $pitch)}]
    lassign [lindex $free $index] row x
    put $inst $row $x
    set previous $index
    incr k
    incr column_registers
  }
}
utl::report "registers placed: $input_registers inputs and $column_registers more in columns, [llength $seam] seam, [llength $south] south band in rows $south_first to [expr {$south_first + $south_rows - 1}], [llength $reestimators] re-estimator band in rows $reestimator_first to [expr {$reestimator_first + $reestimator_rows - 1}]"

source $::env(TILE_FLOW_DIR)/scan_chains.tcl
