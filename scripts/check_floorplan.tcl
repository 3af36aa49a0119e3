read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set failures 0

proc um { value } {
  global dbu
  return [expr { double($value) / $dbu }]
}

proc result { ok text } {
  global failures
  if { $ok } {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc overlaps { box x1 y1 x2 y2 } {
  return [expr { [$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax] }]
}

# DIE AND CORE
# The core is 2431 um at an offset of 340 um, snapped to the site grid.
set die [$block getDieArea]
set core [$block getCoreArea]
result [expr { [um [$die dx]] == 3111 && [um [$die dy]] == 3111 }] \
  "die [um [$die dx]] x [um [$die dy]] um"
result [expr { abs([um [$core xMin]] - 340) < 4 && abs([um [$core yMin]] - 340) < 4 &&
               abs([um [$core dx]] - 2431) < 4 && abs([um [$core dy]] - 2431) < 4 }] \
  "core [um [$core dx]] x [um [$core dy]] um at ([um [$core xMin]], [um [$core yMin]])"

# UTILIZATION
# Standard cells and macros over the core. The 52 % target binds at RTL
# freeze; a trial must lie between 40 and 65 %.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isPad] || [$master getType] in {COVER CORE_SPACER} || [$master isFiller] } {
    continue
  }
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
result [expr { $utilization >= 40 && $utilization <= 65 }] [format \
  "utilization %.1f %% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  $utilization $cell_area $macro_area $core_area]

# KEEP-OUT
set keepout_x1 [expr { [$core xMax] - 250 * $dbu }]
set keepout_y1 [$core yMin]
set keepout_x2 [$core xMax]
set keepout_y2 [expr { [$core yMin] + 250 * $dbu }]

set covered 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { ![$blockage isSoft] && [$box xMin] <= $keepout_x1 && [$box yMin] <= $keepout_y1 &&
       [$box xMax] >= $keepout_x2 && [$box yMax] >= $keepout_y2 } {
    set covered 1
  }
}
result $covered "placement blockage covers the keep-out"

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [[$box getTechLayer] getName] eq $layer && [$box xMin] <= $keepout_x1 &&
         [$box yMin] <= $keepout_y1 && [$box xMax] >= $keepout_x2 && [$box yMax] >= $keepout_y2 } {
      set covered 1
    }
  }
  result $covered "routing blockage on $layer covers the keep-out"
}

set intruders {}
foreach inst [$block getInsts] {
  if { [overlaps [$inst getBBox] $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2] } {
    lappend intruders [$inst getName]
  }
}
result [expr { [llength $intruders] == 0 }] "no cell in the keep-out [lrange $intruders 0 4]"

set rows_inside 0
foreach row [$block getRows] {
  if { [overlaps [$row getBBox] $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2] } {
    incr rows_inside
  }
}
result [expr { $rows_inside == 0 }] "no row in the keep-out ($rows_inside)"

# PAD SIDES
# Links 0 to 3 on the west, links 4 to 7 on the north, the readout on the
# east, the rest on the south. Supply pads carry their side in their name.
proc expected_side { name } {
  if { [regexp {^pad_link_data_(\d+)$} $name -> bit] } {
    return [expr { $bit < 16 ? "W" : "N" }]
  }
  if { [regexp {^pad_link_frame_(\d+)$} $name -> bit] } {
    return [expr { $bit < 4 ? "W" : "N" }]
  }
  if { [regexp {^pad_ro_} $name] } {
    return E
  }
  if { [regexp {^pad_(io)?v(dd|ss)_([wnes])\d+$} $name -> io kind side] } {
    return [string toupper $side]
  }
  return S
}

set pad_row [expr { 320 * $dbu }]
set wrong {}
set pads 0
set side_count [dict create W 0 N 0 E 0 S 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isPad] || [$master getName] eq "sg13g2_Corner" || [string match sg13g2_Filler* [$master getName]] } {
    continue
  }
  incr pads
  set box [$inst getBBox]
  if { [$box xMax] <= $pad_row } {
    set side W
  } elseif { [$box xMin] >= [$die xMax] - $pad_row } {
    set side E
  } elseif { [$box yMax] <= $pad_row } {
    set side S
  } elseif { [$box yMin] >= [$die yMax] - $pad_row } {
    set side N
  } else {
    set side none
  }
  dict incr side_count $side
  if { $side ne [expected_side [$inst getName]] } {
    lappend wrong "[$inst getName]:$side"
  }
}
result [expr { $pads == 90 && [llength $wrong] == 0 }] \
  "90 pads on their sides ($pads found, W [dict get $side_count W] N [dict get $side_count N] E [dict get $side_count E] S [dict get $side_count S]) $wrong"

# MACRO ORIENTATION
# Banks stand in two columns of two pairs. In a pair the lower bank is MX and
# the upper R0, so both pin edges face one channel of at least 80 um.
set banks {}
set others {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_1P_1024x64_c2_bm_bist { lappend banks $inst }
    RM_IHPSG13_2P_256x32_c2_bm_bist { set win_table $inst }
    RM_IHPSG13_2P_512x32_c2_bm_bist { set ro_fifo $inst }
  }
}
result [expr { [llength $banks] == 8 && [info exists win_table] && [info exists ro_fifo] }] \
  "eight banks, the window table and the readout FIFO are present"

set columns [dict create]
foreach bank $banks {
  dict lappend columns [[$bank getBBox] xMin] $bank
}
result [expr { [dict size $columns] == 2 }] "banks stand in two columns"
dict for {x column} $columns {
  set column [lsort -command { apply {{a b} { expr { [[$a getBBox] yMin] - [[$b getBBox] yMin] } }} } $column]
  set orients {}
  foreach bank $column {
    lappend orients [$bank getOrient]
  }
  result [expr { $orients eq {MX R0 MX R0} }] "column at [um $x] um from the bottom: $orients"
  foreach {lower upper} $column {
    if { $upper eq "" } { continue }
    set channel [um [expr { [[$upper getBBox] yMin] - [[$lower getBBox] yMax] }]]
    result [expr { $channel >= 80 }] "pin channel between [$lower getName] and [$upper getName] is $channel um"
  }
}

set spine_x1 [lindex [lsort -integer [dict keys $columns]] 0]
set spine_x1 [expr { $spine_x1 + [[[lindex $banks 0] getMaster] getWidth] }]
set spine_x2 [lindex [lsort -integer [dict keys $columns]] end]
set table_box [$win_table getBBox]
set table_center [expr { ([$table_box xMin] + [$table_box xMax]) / 2 }]
result [expr { [$win_table getOrient] eq "R0" && $table_center > $spine_x1 && $table_center < $spine_x2 }] \
  "window table [$win_table getOrient] with its pins down into the spine"
set fifo_box [$ro_fifo getBBox]
result [expr { [$ro_fifo getOrient] eq "R0" && [$fifo_box xMin] > ([$core xMin] + [$core xMax]) / 2 &&
               [$fifo_box yMin] > ([$core yMin] + [$core yMax]) / 2 }] \
  "readout FIFO [$ro_fifo getOrient] in the north-east quarter"

# SCAN
# A flop counts as stitched when its scan input comes, through buffers and
# the hold repair's delay cells, from another flop. The walk also climbs the
# clock trees, which with the long-wire buffers of run 19 are more than 20
# buffers deep: it stops after 200, which no tree or chain link comes near.
proc scan_driver { iterm } {
  for { set depth 0 } { $depth < 200 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } { return NULL }
    set source NULL
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } { set source $candidate }
    }
    if { $source eq "NULL" } { return NULL }
    set inst [$source getInst]
    if { ![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] } {
      return $inst
    }
    set iterm [$inst findITerm A]
  }
  return NULL
}

# The functional modes disable the SCD arcs of every scan flop, which holds only
# while every SCE pin is driven, through buffers, by the scan_en pad. Spare
# flops have every input tied.
set plain 0
set scan 0
set stitched 0
set enable_pad [$block findInst pad_scan_en]
set loose_enables 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [regexp {^sg13g2_dfrbp} $name] } {
    incr plain
  } elseif { [regexp {^sg13g2_sdfrbp} $name] } {
    incr scan
    set driver [scan_driver [$inst findITerm SCD]]
    if { $driver ne "NULL" && $driver ne $inst } {
      incr stitched
    }
    if { ![string match spare_* [$inst getName]] && [scan_driver [$inst findITerm SCE]] ne $enable_pad } {
      incr loose_enables
    }
  }
}
result [expr { $plain == 0 && $scan > 0 }] "every flop is a scan flop ($scan scan, $plain plain)"
result [expr { $enable_pad ne "NULL" && $loose_enables == 0 }] "every scan enable comes from the scan_en pad ($loose_enables do not)"
puts "note  $stitched of $scan scan flops are stitched into chains"

# SCAN CHAINS
# Each chain is traced back from the test mux at its ro_data pad to its scan-in pad.
# A chain may pass from one clock tree to another only through a lockup latch, and
# none may end on a synchronizer's first stage.
proc clock_tree { inst } {
  set iterm [$inst findITerm [expr { [$inst findITerm GATE_N] ne "NULL" ? "GATE_N" : "CLK" }]]
  while { [set driver [scan_driver $iterm]] ne "NULL" } {
    switch -regexp -- [[$driver getMaster] getName] {
      {^sg13g2_inv} { set iterm [$driver findITerm A] }
      {^sg13g2_slgcp} { set iterm [$driver findITerm CLK] }
      default { return [$driver getName] }
    }
  }
  return NULL
}

if { $stitched > 0 } {
  set lengths {}
  set on_chain 0
  for { set bit 0 } { $bit < 20 } { incr bit } {
    set mux [scan_driver [[$block findInst pad_ro_data_$bit] findITerm c2p]]
    if { $mux eq "NULL" || ![string match sg13g2_mux2* [[$mux getMaster] getName]] ||
         [scan_driver [$mux findITerm S]] ne [$block findInst pad_test_mode] } {
      result 0 "ro_data\[$bit\] has a test mux on test_mode"
      continue
    }
    set length 0
    set faults {}
    set tree NULL
    set lockup 0
    set inst [scan_driver [$mux findITerm A1]]
    if { $inst ne "NULL" && [string match *.stage1 [$inst getName]] } {
      lappend faults "ends on [$inst getName]"
    }
    while { $inst ne "NULL" && ![[$inst getMaster] isPad] } {
      set master [[$inst getMaster] getName]
      if { [string match sg13g2_dllrq* $master] } {
        set lockup 1
        set inst [scan_driver [$inst findITerm D]]
        continue
      }
      if { ![string match sg13g2_sdfrbp* $master] } {
        lappend faults "passes [$inst getName]"
        break
      }
      set flop_tree [clock_tree $inst]
      if { $tree ne "NULL" && $flop_tree ne $tree && !$lockup } {
        lappend faults "enters $tree from $flop_tree without a lockup latch"
      }
      set tree $flop_tree
      set lockup 0
      incr length
      if { [info exists chained($inst)] } {
        lappend faults "meets [$inst getName] twice"
        break
      }
      set chained($inst) $bit
      set inst [scan_driver [$inst findITerm SCD]]
    }
    if { $inst eq "NULL" || ![regexp {^pad_link_(data_([0-9]|1[0-5])|frame_[0-3])$} [$inst getName]] } {
      lappend faults "starts at no scan-in pad"
    }
    lappend lengths $length
    incr on_chain $length
    result [expr { [llength $faults] == 0 }] "chain to ro_data\[$bit\], $length flops [join $faults {, }]"
  }
  set spare 0
  foreach inst [$block getInsts] {
    if { [string match spare* [$inst getName]] && [string match sg13g2_sdfrbp* [[$inst getMaster] getName]] } {
      incr spare
    }
  }
  result [expr { $on_chain == $scan - $spare }] "$on_chain of [expr { $scan - $spare }] scan flops on the chains"
  if { [llength $lengths] > 0 && [tcl::mathfunc::min {*}$lengths] > 0 } {
    set ratio [expr { double([tcl::mathfunc::max {*}$lengths]) / [tcl::mathfunc::min {*}$lengths] }]
    result [expr { $ratio <= 1.10 }] [format "chains balanced within 10 %% (longest over shortest %.3f)" $ratio]
  }
} else {
  puts "note  the chains are checked once they are stitched"
}

# ROUTING LAYERS
set top_signal [$block getMaxRoutingLayer]
set metal5 [[$tech findLayer Metal5] getRoutingLevel]
result [expr { $top_signal == $metal5 }] "signals routed up to routing level $top_signal (Metal5 is $metal5)"

if { $failures > 0 } {
  puts "$failures floorplan checks failed"
  exit 1
}
puts "floorplan checks passed"
