source flow/setup.tcl
source flow/common.tcl
set ::clock_tree_built 1
load_stage held
set_propagated_clock [all_clocks]
set_repair_exceptions

set block [ord::get_db_block]
set core [$block getCoreArea]
set decap [[ord::get_db] findMaster sg13g2_decap_8]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set decap_sites [expr { [$decap getWidth] / $site_width }]

# DECAP SHARE
# Decap fills 3 % of the core. It goes in before routing, because decap cells
# placed as fill after routing break M1.b.
set share 0.031
set decap_area [expr { double([$decap getWidth]) * [$decap getHeight] }]
set wanted [expr { int(ceil($share * [$core dx] * [$core dy] / $decap_area)) }]

# ROW GAPS
set used [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isCore] } { continue }
  set box [$inst getBBox]
  dict lappend used [$box yMin] [list [$box xMin] [$box xMax]]
}

set gaps {}
set capacity 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set x [$box xMin]
  set cells {}
  if { [dict exists $used $y] } {
    set cells [lsort -integer -index 0 [dict get $used $y]]
  }
  lappend cells [list [$box xMax] [$box xMax]]
  foreach cell $cells {
    lassign $cell cell_x1 cell_x2
    if { $cell_x2 <= [$box xMin] || $cell_x1 > [$box xMax] } { continue }
    set slots [expr { ($cell_x1 - $x) / $site_width / $decap_sites }]
    if { $slots > 0 } {
      lappend gaps [list $x $cell_x1 $y [$row getOrient] $slots]
      incr capacity $slots
    }
    set x [expr { max($x, $cell_x2) }]
  }
}
puts "decap wanted $wanted, room for $capacity in [llength $gaps] gaps"
if { $capacity < $wanted } {
  error "no room for $wanted decap cells"
}

# PLACEMENT
# Every gap takes the same share of its room, spread along it, so the decap
# follows the free space evenly.
set fraction [expr { double($wanted) / $capacity }]
set owed 0.0
set count 0
foreach gap $gaps {
  lassign $gap x1 x2 y orient slots
  set owed [expr { $owed + $slots * $fraction }]
  set here [expr { min($slots, int(floor($owed))) }]
  if { $here == 0 } { continue }
  set owed [expr { $owed - $here }]
  set gap_sites [expr { ($x2 - $x1) / $site_width }]
  for { set index 0 } { $index < $here } { incr index } {
    set site [expr { int(($index + 0.5) * $gap_sites / $here) - $decap_sites / 2 }]
    set site [expr { min(max($site, $index * $decap_sites), $gap_sites - ($here - $index) * $decap_sites) }]
    set inst [odb::dbInst_create $block $decap decap_$count]
    $inst setOrient $orient
    $inst setLocation [expr { $x1 + $site * $site_width }] $y
    $inst setPlacementStatus PLACED
    incr count
  }
}
global_connect
check_placement -verbose

set placed_area [expr { $count * $decap_area }]
puts [format "decap cells %d, %.0f um2, %.2f %% of the core" $count \
        [expr { $placed_area / 1e6 }] [expr { 100.0 * $placed_area / ([$core dx] * double([$core dy])) }]]

save_stage decap
