source flow/setup.tcl
load_stage floorplan

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x1 [expr { double([$core xMin]) / $dbu }]
set core_y1 [expr { double([$core yMin]) / $dbu }]
set core_x2 [expr { double([$core xMax]) / $dbu }]
set core_y2 [expr { double([$core yMax]) / $dbu }]

# MACROS BY MASTER
proc macros_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found $inst
    }
  }
  return $found
}

set banks [dict create]
foreach inst [macros_of RM_IHPSG13_1P_1024x64_c2_bm_bist] {
  if { ![regexp {bank\D{0,3}(\d+)} [$inst getName] -> index] } {
    error "no bank number in [$inst getName]"
  }
  dict set banks $index $inst
}
set win_table [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist]
set ro_fifo [macros_of RM_IHPSG13_2P_512x32_c2_bm_bist]
if { [lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7} || [llength $win_table] != 1 || [llength $ro_fifo] != 1 } {
  error "expected banks 0 to 7, one window table and one readout FIFO"
}

set bank_master [[dict get $banks 0] getMaster]
set bank_width [expr { double([$bank_master getWidth]) / $dbu }]
set bank_height [expr { double([$bank_master getHeight]) / $dbu }]

# Every SRAM pin lies on the bottom edge in R0. A pair of banks faces across
# one pin channel: the upper bank R0 with its pins down, the lower bank MX
# with its pins up.
set spine_width 400
set south_band 300
set pin_channel 120
set back_gap 40
set top_margin 60
set center_x [expr { ($core_x1 + $core_x2) / 2 }]
set west_x [expr { $center_x - $spine_width / 2.0 - $bank_width }]
set east_x [expr { $center_x + $spine_width / 2.0 }]
set array_y [expr { $core_y1 + $south_band }]
set pair_height [expr { 2 * $bank_height + $pin_channel }]

set placements {}
foreach {column x first} [list west $west_x 0 east $east_x 4] {
  for { set pair 0 } { $pair < 2 } { incr pair } {
    set lower_y [expr { $array_y + $pair * ($pair_height + $back_gap) }]
    set upper_y [expr { $lower_y + $bank_height + $pin_channel }]
    set lower [expr { $first + 2 * $pair }]
    lappend placements [dict get $banks $lower] $x $lower_y MX
    lappend placements [dict get $banks [expr { $lower + 1 }]] $x $upper_y R0
  }
}

# The window table sits across the top of the spine, pins down into it, as
# high as the readout FIFO. Only 80 um above the array, it left a band too
# narrow for the wires between the spine and the logic north of the banks,
# and global routing detoured them by millimetres (run 17).
set table_master [[lindex $win_table 0] getMaster]
set table_width [expr { double([$table_master getWidth]) / $dbu }]
set table_height [expr { double([$table_master getHeight]) / $dbu }]
lappend placements [lindex $win_table 0] [expr { $center_x - $table_width / 2 }] \
  [expr { $core_y2 - $top_margin - $table_height }] R0

# The readout FIFO sits in the north-east corner, its pins down toward the
# output stage that runs along the east pads.
set fifo_master [[lindex $ro_fifo 0] getMaster]
set fifo_width [expr { double([$fifo_master getWidth]) / $dbu }]
set fifo_height [expr { double([$fifo_master getHeight]) / $dbu }]
lappend placements [lindex $ro_fifo 0] [expr { $core_x2 - $top_margin - $fifo_width }] \
  [expr { $core_y2 - $top_margin - $fifo_height }] R0

# PLACEMENT
# Origins snap to the site grid, which is also on the manufacturing grid.
set site_width 0.48
set row_height 3.78
foreach {inst x y orient} $placements {
  set x [expr { $core_x1 + round(($x - $core_x1) / $site_width) * $site_width }]
  set y [expr { $core_y1 + round(($y - $core_y1) / $row_height) * $row_height }]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "%-40s %-4s %9.3f %9.3f" [$inst getName] $orient $x $y]
}

# LEGALITY
if { [check_macros] > 0 } {
  error "illegal macro placement"
}

# ROWS
cut_rows -halo_width_x 5 -halo_width_y 5

# POCKETS
# Beside the middle banks of each column lies a strip between the core edge
# and the macros, reached only through the pin channels or over the banks,
# where the banks leave vertical wires no room at all. Logic placed there in
# run 14 drew its wires over banks 5 and 6 and overflowed global routing, so
# the strips get soft blockages: global placement keeps out, and repair
# buffers may still land there. The back gap between the pairs is closed to
# every cell, since a repair buffer there in run 19 drove bank 5's A_DIN round
# the bank at 1.19 ns of slew (at most 0.595).
proc box_of { inst } {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# Rows under a closed area are cut round it, or the decap and fill would land
# there.
proc remove_rows { x1 y1 x2 y2 } {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] >= $y2 || [$box yMax] <= $y1 || [$box xMin] >= $x2 || [$box xMax] <= $x1 } {
      continue
    }
    set site [$row getSite]
    set width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] origin_x origin_y
    odb::dbRow_destroy $row
    set left [expr { ($x1 - $origin_x) / $width }]
    if { $left > 0 } {
      odb::dbRow_create $block ${name}_left $site $origin_x $origin_y $orient HORIZONTAL $left $width
    }
    set start [expr { $origin_x + (($x2 - $origin_x + $width - 1) / $width) * $width }]
    set right [expr { ([$box xMax] - $start) / $width }]
    if { $right > 0 } {
      odb::dbRow_create $block ${name}_right $site $start $origin_y $orient HORIZONTAL $right $width
    }
  }
}

foreach {lower upper outer} {1 2 west 5 6 east} {
  lassign [box_of [dict get $banks $lower]] lx1 ly1 lx2 ly2
  lassign [box_of [dict get $banks $upper]] ux1 uy1 ux2 uy2
  if { $outer eq "west" } {
    set strip [list [$core xMin] $ly1 $lx1 $uy2]
  } else {
    set strip [list $lx2 $ly1 [$core xMax] $uy2]
  }
  set gap [list $lx1 $ly2 $lx2 $uy1]
  set blockage [odb::dbBlockage_create $block {*}$strip]
  $blockage setSoft
  puts "soft blockage [lmap value $strip { expr { double($value) / $dbu } }]"
  odb::dbBlockage_create $block {*}$gap
  remove_rows {*}$gap
  puts "blockage [lmap value $gap { expr { double($value) / $dbu } }]"
}

# The band above the window table is cut off from the spine in the same way:
# logic placed there in run 16 had its wires detour round the table, and the
# global route overflowed along it. So are the slivers north and east of the
# readout FIFO.
lassign [box_of [lindex $win_table 0]] tx1 ty1 tx2 ty2
lassign [box_of [lindex $ro_fifo 0]] fx1 fy1 fx2 fy2
set areas [list [list $tx1 $ty2 $tx2 [$core yMax]] \
            [list $fx1 $fy2 [$core xMax] [$core yMax]] \
            [list $fx2 $fy1 [$core xMax] $fy2]]
foreach area $areas {
  set blockage [odb::dbBlockage_create $block {*}$area]
  $blockage setSoft
  puts "soft blockage [lmap value $area { expr { double($value) / $dbu } }]"
}

save_stage macros
