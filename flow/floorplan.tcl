source flow/setup.tcl
read_lefs

read_verilog $build/synth.v
link_design bield_top

# SCAN FLOPS
# Every flop is swapped for its scan twin here, because scan_replace crashes
# once constraints or edits are loaded. The chains are not stitched yet,
# so each scan flop holds its own value in shift.
scan_replace
set block [ord::get_db_block]
set scan_enable [[[$block findInst pad_scan_en] findITerm p2c] getNet]
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [regexp {^sg13g2_dfrbp} $name] } {
    incr plain
  } elseif { [regexp {^sg13g2_sdfrbp} $name] } {
    incr scan
    [$inst findITerm SCE] connect $scan_enable
    set output [[$inst findITerm Q] getNet]
    if { $output eq "NULL" } {
      set output [[$inst findITerm Q_N] getNet]
    }
    [$inst findITerm SCD] connect $output
  }
}
puts "scan flops $scan, plain flops left $plain"
if { $plain > 0 } {
  error "$plain flops have no scan twin"
}

read_constraints

# NETLIST CLEAN-UP
# ABC's buffers are dropped here and rebuilt by repair_design after placement.
# The delay cells of the forwarded readout clock are buffers by function, so
# they are held dont_touch first, or ro_clk would leave without its delay.
foreach inst [$block getInsts] {
  if { [string match ro_clk_fwd.* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_dlygate4sd3_1" } {
    $inst setDoNotTouch 1
  }
}
remove_buffers
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach {cell pin} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$pin
}

# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

# DIE AND CORE
set die_size 3111
set core_offset 340
set core_size 2431
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_size $die_size] \
  -core_area [list $core_offset $core_offset \
                [expr { $core_offset + $core_size }] [expr { $core_offset + $core_size }]]

# ROUTING TRACKS
# Metal1 to Metal5 share the cells' grid of 0.48 x 0.42 um.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# PAD ORDER
# West and north run clockwise through the links, so links 3 and 4 meet at the
# north-west corner where the link receivers sit. Every side lists its pads
# from the lower (west) or left (north, south) end. The east and south ends
# next to the keep-out hold supply pads only.
proc link_pads { link } {
  set pads {}
  for { set bit 0 } { $bit < 4 } { incr bit } {
    lappend pads pad_link_data_[expr { 4 * $link + $bit }]
  }
  lappend pads pad_link_frame_$link
  return $pads
}

proc bus_pads { port first last } {
  set pads {}
  for { set bit $first } { $bit <= $last } { incr bit } {
    lappend pads pad_${port}_$bit
  }
  return $pads
}

set pads_west [concat \
  [link_pads 0] pad_vdd_w0 [link_pads 1] pad_vss_w0 [link_pads 2] pad_vdd_w1 [link_pads 3]]
set pads_north [concat \
  [link_pads 4] pad_vss_n0 [link_pads 5] pad_vdd_n0 [link_pads 6] pad_vss_n1 [link_pads 7]]
set pads_east [concat \
  pad_vss_e0 pad_vdd_e0 pad_iovss_e0 pad_ro_ready [bus_pads ro_data 0 9] \
  pad_ro_clk pad_ro_valid pad_iovdd_e0 [bus_pads ro_data 10 14] pad_vdd_e1 [bus_pads ro_data 15 19]]
set pads_south {
  pad_spi_miso pad_spi_mosi pad_spi_cs_n pad_spi_sclk pad_vdd_s0 pad_rst_n pad_test_mode
  pad_link_clk pad_core_clk pad_vss_s0 pad_scan_en pad_iovdd_s0 pad_trigger pad_ts_reset
  pad_iovss_s0 pad_vss_s1
}

# PAD RING
# The ring starts 140 um inside the die edge (70 um bond pad and 70 um seal
# ring offset) and is 180 um deep.
set pad_offset 140
set pad_depth 180
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $pad_offset

# Pads are spread evenly between the corners, so every pair of pads has a
# filler between them. Some supply pads break the rules where they abut.
set row_start [expr { $pad_offset + $pad_depth }]
set row_length [expr { $die_size - 2 * $row_start }]
set pad_width 80
foreach {row pads} [list IO_WEST $pads_west IO_NORTH $pads_north IO_EAST $pads_east IO_SOUTH $pads_south] {
  set count [llength $pads]
  set pitch [expr { double($row_length) / $count }]
  set index 0
  foreach pad $pads {
    if { [$block findInst $pad] eq "NULL" } {
      error "pad $pad is not in the netlist"
    }
    set location [expr { round($row_start + ($index + 0.5) * $pitch - $pad_width / 2.0) }]
    place_pad -row $row -location $location $pad
    incr index
  }
}

set unplaced {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isPad] && ![$inst isPlaced] } {
    lappend unplaced [$inst getName]
  }
}
if { [llength $unplaced] > 0 } {
  error "pads on no side: $unplaced"
}

place_corners sg13g2_Corner
set io_fillers {
  sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000
  sg13g2_Filler400 sg13g2_Filler200
}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
global_connect
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} \
  [concat $pads_west $pads_north $pads_east $pads_south]

# The bond pad placement makes each chip terminal on the bond pad's top metal.
# Signals end on Metal5, which the bond pad carries over its whole square too,
# so each terminal is drawn again there.
set metal5 [[ord::get_db_tech] findLayer Metal5]
set moved 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getName] ne "TopMetal2" } { continue }
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if { [llength $boxes] == 0 } { continue }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set pin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $pin $metal5 {*}$box
    }
    $pin setPlacementStatus $status
    incr moved
  }
}
puts "terminals moved to Metal5: $moved"
remove_io_rows

# KEEP-OUT
# The 250 um square at the south-east core corner is left to the process
# monitor ring oscillators: no rows, no cells and no signal wires.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set keepout_size [expr { 250 * $dbu }]
set core [$block getCoreArea]
set keepout_box [list [expr { [$core xMax] - $keepout_size }] [$core yMin] \
                   [$core xMax] [expr { [$core yMin] + $keepout_size }]]
lassign $keepout_box keepout_x1 keepout_y1 keepout_x2 keepout_y2

odb::dbBlockage_create $block {*}$keepout_box
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout_box
}

foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] >= $keepout_y2 || [$box yMax] <= $keepout_y1 || [$box xMax] <= $keepout_x1 } {
    continue
  }
  set site [$row getSite]
  set sites [expr { ($keepout_x1 - [$box xMin]) / [$site getWidth] }]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

save_stage floorplan
