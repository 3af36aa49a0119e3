source flow/setup.tcl
source flow/common.tcl
load_stage spares

# sg13g2_buf_1 is left to hold repair: as a repair buffer it drove 555 fF of
# routed wire in run 18 (3.5 ns of slew at the slow corner).
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_root [[[$block findInst pad_core_clk] findITerm p2c] getNet]

# TEST CLOCK MUXES AT THE CORE CLOCK PAD
# In the test modes core_clk reaches the link and SPI trees through their
# muxes. Taken from a leaf of the core tree, as in run 15, the link registers
# came 1.75 ns after the core registers (port skew and 97 hold misses in shift
# and capture). Each mux now sits beside the core clock pad and, once the
# trees are built, takes core_clk from the pad itself, so that a test-mode
# path runs pad, mux and its own tree, as the core registers run pad and tree.
set pad_pin [[[$block findInst pad_core_clk] findITerm p2c] getBBox]
set core [$block getCoreArea]
set mux_x [expr { ([$pad_pin xMin] + [$pad_pin xMax]) / 2 }]
set mux_y [expr { [$core yMin] + 4 * 3780 }]
set clock_muxes {}
foreach name {link_clk_mux.mux_cell spi_clk_mux.mux_cell} {
  set mux [$block findInst $name]
  if { $mux eq "NULL" } { error "no clock mux $name" }
  $mux setLocation $mux_x $mux_y
  $mux setPlacementStatus PLACED
  lappend clock_muxes $mux
  incr mux_x [expr { 20 * $dbu }]
}
detailed_placement
foreach mux $clock_muxes {
  puts "clock mux [$mux getName] at [lmap value [$mux getLocation] { expr { double($value) / $dbu } }]"
}

# CLOCK GATES AND MUXES HELD
# The tree builder clones a clock gate or mux whose sinks lie far apart. In
# run 16 it cloned the link clock mux, whose clone then took core_clk from a
# leaf of the core tree, and on the next placement the cloning crashed
# (signal 11 in findLongEdges). It skips cells that are fixed, so the gates
# and muxes are held while the trees are built.
# Each gate first moves to the centre of its registers, as the cloning would
# have put it, so that its own tree stays short.
set held_cells $clock_muxes
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "sg13g2_slgcp_1" } { continue }
  lappend held_cells $inst
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if { [$iterm getInst] eq $inst } { continue }
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if { [llength $xs] > 0 } {
    $inst setLocation [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }] \
      [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]
  }
}
detailed_placement
foreach inst $held_cells {
  $inst setPlacementStatus FIRM
}

# SPARE FLOPS OFF THE TREE
# The tree builder hung the lone spare flops on its trunk nets, where they saw
# 804 ps of clock slew (run 15). They leave the clock while the trees are built
# and join a nearby leaf net afterwards.
set spare_flops {}
foreach inst [$block getInsts] {
  if { [regexp {^spare_\d+_flop$} [$inst getName]] } {
    [$inst findITerm CLK] disconnect
    lappend spare_flops $inst
  }
}
puts "spare flops taken off the clock: [llength $spare_flops]"

# CLOCK TREES
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters stay at
# 8 sinks and the trunks are buffered every 100 um. In func mode the test muxes
# pass link_clk and spi_sclk, so each of the three pads gets its own tree.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -distance_between_buffers 100 \
  -balance_levels -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]
foreach inst $held_cells {
  $inst setPlacementStatus PLACED
}

# TEST CLOCK MUXES TO THE PAD
foreach mux $clock_muxes {
  set pin [$mux findITerm A1]
  set old_net [[$pin getNet] getName]
  $pin disconnect
  $pin connect $core_root
  puts "[$mux getName]/A1 moved from $old_net to [$core_root getName]"
}

# SPI TREE IN TEST
# Behind its mux the SPI tree is shallow: in run 19 its registers took the
# test clock 1.75 ns after the pin on average, the core registers 3.11 ns,
# and port skew in shift and capture came to 1.79 ns (at most 1.2). Two delay
# cells ahead of the mux's test input, about 0.7 ns each at the slow corner,
# are to bring it level; in func the mux passes spi_sclk from its own pad.
# Probe 20 took this stage and the held stage to global route (port skew
# itself not yet measured).
set spi_mux [$block findInst spi_clk_mux.mux_cell]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
lassign [$spi_mux getLocation] mux_x mux_y
set feed $core_root
for { set stage 0 } { $stage < 2 } { incr stage } {
  set cell [odb::dbInst_create $block $delay_master spi_test_clock_delay_$stage]
  $cell setLocation $mux_x [expr { $mux_y + ($stage + 1) * 3780 }]
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $feed
  set feed [odb::dbNet_create $block spi_test_clock_delay_$stage]
  [$cell findITerm X] connect $feed
}
[$spi_mux findITerm A1] disconnect
[$spi_mux findITerm A1] connect $feed

# SPARE FLOPS ONTO LEAF NETS
# Each joins the nearest leaf net of the core register tree that has fewer
# than 8 sinks, counted from the net's driver.
set leaves {}
foreach net [$block getNets] {
  if { ![string match clknet_leaf_*core_clk_regs [$net getName]] } { continue }
  set driver NULL
  set sinks 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { set driver [$iterm getInst] } else { incr sinks }
  }
  if { $driver ne "NULL" && $sinks < 8 } {
    lassign [$driver getLocation] x y
    dict set leaves [$net getName] [list $net $x $y $sinks]
  }
}

# A spare flop farther than 100 um from that driver gets a leaf buffer of its
# own beside it: in run 19 six spare flops at up to 505 um saw 277 ps of clock
# slew at typical (at most 150).
set leaf_reach [expr { 100 * $dbu }]
set leaf_master [[ord::get_db] findMaster sg13g2_buf_2]
set own_leaves 0
set farthest 0
foreach flop $spare_flops {
  lassign [$flop getLocation] fx fy
  set best {}
  set best_distance inf
  dict for {name leaf} $leaves {
    lassign $leaf net x y sinks
    set distance [expr { abs($x - $fx) + abs($y - $fy) }]
    if { $distance < $best_distance } {
      set best $name
      set best_distance $distance
    }
  }
  if { $best eq {} } { error "no leaf net with room for [$flop getName]" }
  lassign [dict get $leaves $best] net x y sinks
  if { $best_distance > $leaf_reach } {
    set buffer [odb::dbInst_create $block $leaf_master clock_[$flop getName]]
    $buffer setLocation $fx [expr { $fy + 3780 }]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set own_leaf [odb::dbNet_create $block clock_[$flop getName]]
    $own_leaf setSigType CLOCK
    [$buffer findITerm X] connect $own_leaf
    [$flop findITerm CLK] connect $own_leaf
    incr own_leaves
  } else {
    [$flop findITerm CLK] connect $net
  }
  incr sinks
  if { $sinks >= 8 } {
    dict unset leaves $best
  } else {
    dict set leaves $best [list $net $x $y $sinks]
  }
  set farthest [expr { max($farthest, $best_distance) }]
}
puts "spare flops on leaf nets: [llength $spare_flops], $own_leaves with a leaf buffer of their own, farthest [expr { double($farthest) / $dbu }] um from its leaf driver"

# LONG LEAF WIRES
# Sinks that the placer spread far from their cluster leave leaf nets several
# hundred microns long: in run 18 one buffer drove four bank read-data flops
# 600 um apart, with 586 ps of slew at typical against 150. Clock wires get a
# buffer every 400 um (200 um took 641 buffers on 251 nets).
repair_clock_nets -max_wire_length 400

# CONSTRAINTS AFTER THE TREE
# The SDC drops its estimate of the ro_clk forwarding latency once the tree
# exists. Reading it again alone would leave the old latency on the clock.
set ::clock_tree_built 1
unset_clock_latency -source [get_clocks ro_clk]
read_constraints
set_propagated_clock [all_clocks]
set_repair_exceptions
set_data_slew_rule

detailed_placement
estimate_parasitics -placement
report_clock_skew -setup -corner slow -digits 3
report_stage_timing cts_tree

# REPAIR
repair_design
repair_timing -setup -setup_margin 0.2 -repair_tns 100
repair_timing -hold -hold_margin 0.1
detailed_placement
optimize_mirroring

# FIXED MIRRORING
# optimize_mirroring flips cells that tie on wire length in an order that
# follows the session's memory addresses, so two runs of this stage on one
# input can differ in the orientation of a few cells, and every later stage
# follows them. CTS_MIRRORED may name a list of the standard cells that stand
# mirrored about the y axis in an earlier clock-tree database (written by
# scripts/cts_mirrored.tcl); every standard cell is then set to that mirroring
# here, in place, so that the stage repeats that database. A listed cell that
# is missing, or that stands in a row of the other orientation, stops the
# stage. Unset or empty, the stage keeps optimize_mirroring's result.
# flow/cts_mirrored.txt is release 1.0's list.
set mirrored_list [expr { [info exists ::env(CTS_MIRRORED)] ? $::env(CTS_MIRRORED) : "" }]
if { $mirrored_list ne "" } {
  set wanted [dict create]
  set file [open $mirrored_list]
  while { [gets $file line] >= 0 } {
    if { [string match "#*" $line] || $line eq "" } { continue }
    # Names hold backslashes (bus bits), so the line is split, not read as a list.
    set fields [split $line " "]
    if { [llength $fields] != 2 || [lindex $fields 1] ni {MY R180} } {
      error "$mirrored_list: unreadable line '$line'"
    }
    dict set wanted [lindex $fields 0] [lindex $fields 1]
  }
  close $file
  set unflipped {MY R0 R180 MX}
  set flipped {R0 MY MX R180}
  set changed {}
  set found 0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isCore] } { continue }
    set name [$inst getName]
    set orient [$inst getOrient]
    if { [dict exists $wanted $name] } {
      incr found
      set target [dict get $wanted $name]
      if { $orient eq $target } { continue }
      if { ![dict exists $flipped $orient] || [dict get $flipped $orient] ne $target } {
        error "$name stands $orient, and release 1.0 has it $target: another row orientation"
      }
    } else {
      if { $orient ni {MY R180} } { continue }
      set target [dict get $unflipped $orient]
    }
    $inst setLocationOrient $target
    lappend changed "$name $orient -> $target"
  }
  if { $found != [dict size $wanted] } {
    error "$mirrored_list names [expr { [dict size $wanted] - $found }] cells that are not in the database"
  }
  puts "release 1.0's mirroring: [dict size $wanted] cells mirrored, [llength $changed] set from optimize_mirroring's result"
  foreach line $changed {
    puts "  $line"
  }
}
check_placement -verbose
global_connect

save_stage cts

# REPORTS
estimate_parasitics -placement
report_stage_timing cts
report_stage_paths cts
sta::redirect_file_begin $build/reports/cts_clocks.txt
report_clock_skew -setup -corner slow -digits 3
report_clock_skew -hold -corner fast -digits 3
report_clock_properties
sta::redirect_file_end
