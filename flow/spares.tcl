source flow/setup.tcl
load_stage $::env(SPARES_INPUT)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# GROUP CONTENTS
# Each group ties its gate inputs to one tielo and its flop inputs to another,
# so no tie net exceeds the fanout limit of 8. The flop stays on the core
# clock, because the tree builder stops on a dont_touch flop.
set group_cells {
  inv    sg13g2_inv_2
  nand2  sg13g2_nand2_2
  nor2   sg13g2_nor2_2
  mux2   sg13g2_mux2_2
  buf    sg13g2_buf_2
  flop   sg13g2_sdfrbp_1
}
set group_pitch 260
set reach 200
set clock_net [[[$block findInst pad_core_clk] findITerm p2c] getNet]

# FREE SITES
# A group goes to the nearest row, so none lands on a macro or in the keep-out.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc nearest_row_point { x y } {
  global rows dbu
  set best {}
  set best_distance inf
  set margin [expr { 20 * $dbu }]
  foreach row $rows {
    lassign $row x1 y1 x2 y2
    if { $x2 - $x1 < 2 * $margin } { continue }
    set px [expr { min(max($x, $x1 + $margin), $x2 - $margin) }]
    set py $y1
    set distance [expr { hypot($px - $x, $py - $y) }]
    if { $distance < $best_distance } {
      set best_distance $distance
      set best [list $px $py]
    }
  }
  return $best
}

proc master_of { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } { error "no master $name" }
  return $master
}

set spare_count 0
set centres {}
proc add_group { x y } {
  global block group_cells clock_net centres spare_count
  set index [llength $centres]
  lassign [nearest_row_point $x $y] px py
  lappend centres [list $px $py]
  set gate_tie [odb::dbInst_create $block [master_of sg13g2_tielo] spare_${index}_tie_gates]
  set flop_tie [odb::dbInst_create $block [master_of sg13g2_tielo] spare_${index}_tie_flop]
  set gate_low [odb::dbNet_create $block spare_${index}_gates_low]
  set flop_low [odb::dbNet_create $block spare_${index}_flop_low]
  [$gate_tie findITerm L_LO] connect $gate_low
  [$flop_tie findITerm L_LO] connect $flop_low
  set cells [list $gate_tie $flop_tie]
  foreach {kind master_name} $group_cells {
    set inst [odb::dbInst_create $block [master_of $master_name] spare_${index}_$kind]
    lappend cells $inst
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set pin [[$iterm getMTerm] getName]
      if { $kind ne "flop" } {
        $iterm connect $gate_low
      } elseif { $pin eq "CLK" } {
        $iterm connect $clock_net
      } else {
        $iterm connect $flop_low
      }
    }
    incr spare_count
  }

  # the legalizer spreads the group around its centre
  set x_offset 0
  foreach inst $cells {
    $inst setLocation [expr { $px + $x_offset }] $py
    $inst setPlacementStatus PLACED
    incr x_offset [[$inst getMaster] getWidth]
  }
}

# OCCUPIED AREA
# Array points with no logic cell within reach get no group: a spare there
# would serve nothing, and its flop would need a long clock wire.
set bin [expr { 25 * $dbu }]
set occupied [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isCore] } {
    lassign [$inst getLocation] x y
    dict set occupied [expr { $x / $bin }],[expr { $y / $bin }] 1
  }
}

proc near_logic { x y } {
  global bin occupied reach dbu
  set radius [expr { int(ceil($reach * $dbu / double($bin))) }]
  set column [expr { $x / $bin }]
  set line [expr { $y / $bin }]
  for { set i -$radius } { $i <= $radius } { incr i } {
    for { set j -$radius } { $j <= $radius } { incr j } {
      if { hypot($i, $j) * $bin > $reach * $dbu } { continue }
      if { [dict exists $occupied [expr { $column + $i }],[expr { $line + $j }]] } { return 1 }
    }
  }
  return 0
}

# REGULAR ARRAY
set pitch [expr { $group_pitch * $dbu }]
set columns [expr { int(ceil(double([$core dx]) / $pitch)) }]
set lines [expr { int(ceil(double([$core dy]) / $pitch)) }]
for { set column 0 } { $column < $columns } { incr column } {
  for { set line 0 } { $line < $lines } { incr line } {
    set x [expr { [$core xMin] + int(($column + 0.5) * [$core dx] / $columns) }]
    set y [expr { [$core yMin] + int(($line + 0.5) * [$core dy] / $lines) }]
    set point [nearest_row_point $x $y]
    # points over a macro fold onto its edge; skip those next to a group
    set taken 0
    foreach centre $centres {
      if { hypot([lindex $centre 0] - [lindex $point 0], [lindex $centre 1] - [lindex $point 1]) < 0.5 * $pitch } {
        set taken 1
        break
      }
    }
    if { !$taken && [near_logic {*}$point] } {
      add_group $x $y
    }
  }
}

# COVERAGE
# Any logic cell still beyond reach of every group gets a group of its own.
# Hold buffers, antenna diodes and the ECO's input buffers go in after this
# stage beside the macros' pins and where the pads' nets enter the core, so
# those places count as cells too (run 21: hold buffers and diodes on a pad
# net at the west core edge beside bank 1, 262 um from the nearest group).
set points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isCore] && ![string match spare_* [$inst getName]] } {
    lappend points [$inst getLocation]
    continue
  }
  if { ![$master isBlock] && ![$master isPad] } { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } { continue }
    set box [$iterm getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    lappend points [list [expr { min(max($x, [$core xMin]), [$core xMax]) }] \
                         [expr { min(max($y, [$core yMin]), [$core yMax]) }]]
  }
}

proc farthest_cell { limit } {
  global centres dbu points
  set worst {}
  set worst_distance 0
  foreach point $points {
    lassign $point x y
    set nearest inf
    foreach centre $centres {
      set distance [expr { hypot($x - [lindex $centre 0], $y - [lindex $centre 1]) }]
      if { $distance < $nearest } { set nearest $distance }
    }
    if { $nearest > $worst_distance } {
      set worst_distance $nearest
      set worst [list $x $y]
    }
  }
  return [list $worst [expr { $worst_distance / $dbu }]]
}

set limit [expr { $reach - 30 }]
while { 1 } {
  lassign [farthest_cell $limit] point distance
  if { $distance <= $limit } { break }
  puts [format "adding a group at (%.0f, %.0f) um, %.0f um from the nearest" \
          [expr { [lindex $point 0] / double($dbu) }] [expr { [lindex $point 1] / double($dbu) }] $distance]
  add_group {*}$point
  lassign [farthest_cell $limit] next_point next_distance
  if { $next_point eq $point && $next_distance >= $distance } {
    error "a group added for ([join $point ,]) does not bring it within reach"
  }
}

detailed_placement
check_placement -verbose

# global_connect skips dont_touch cells, so the supplies are joined first
global_connect
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential] } {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if { [string match spare_*_low [$net getName]] } {
    $net setDoNotTouch 1
  }
}

set instances 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isCore] } { incr instances }
}
puts [format "spare groups %d, spare cells %d, %.2f %% of %d standard cells, farthest cell %.0f um" \
        [llength $centres] $spare_count [expr { 100.0 * $spare_count / $instances }] $instances \
        [lindex [farthest_cell 0] 1]]

save_stage spares
