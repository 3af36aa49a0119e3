source flow/setup.tcl
source flow/common.tcl
set ::clock_tree_built 1
load_stage decap
set_propagated_clock [all_clocks]
set_repair_exceptions

# sg13g2_buf_1 is left to hold repair: as a repair buffer it drove 555 fF of
# routed wire in run 18 (3.5 ns of slew at the slow corner).
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
# The placer's adjustments (0.65, 0.5, 0.15) left the spine and the upper
# bank channels overflowing, where the macros already take Metal2 to Metal4.
# The router gets more of Metal2 and Metal3 back.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-Metal5 0.1

set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

# MACRO PIN DIODES
# The SRAM abstracts carry no antenna areas, so check_antennas cannot see a
# long net into or out of a macro. Every such net gets a diode beside the
# macro pin it reaches, and beside each gate that a macro output drives.
# Tie nets are left out, since their driver is a diffusion already.
proc add_diode { net x y } {
  global block diode diode_count
  set inst [odb::dbInst_create $block $diode macro_diode_$diode_count]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr diode_count
}

set diode_count 0
foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] } { continue }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } { continue }
    set driver_tie 0
    foreach other [$net getITerms] {
      if { [string match sg13g2_tie* [[[$other getInst] getMaster] getName]] } { set driver_tie 1 }
    }
    if { $driver_tie } { continue }
    if { [$iterm isInputSignal] } {
      set box [$iterm getBBox]
      add_diode $net [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
    } elseif { [$iterm isOutputSignal] } {
      foreach sink [$net getITerms] {
        if { $sink eq $iterm || ![$sink isInputSignal] } { continue }
        lassign [[$sink getInst] getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
puts "macro pin diodes: $diode_count"
global_connect
detailed_placement
check_placement -verbose

# GLOBAL ROUTE
# A few single overflows at the channel mouths are left to the detailed router
# rather than stopping the run (run 16 ended global routing with 6).
global_route -congestion_iterations 30 -congestion_report_file $build/reports/congestion.rpt -verbose \
  -allow_congestion
estimate_parasitics -global_routing
report_stage_timing grt_first
report_stage_paths grt_first

# A probe run (GRT_ONLY=1) ends here, to judge a placement at global route.
# So does a run whose routes detour so far that repair cannot recover them
# (-40 ns in run 17; -2.9 ns came back to -0.3 ns in the repair below).
if { [info exists ::env(GRT_ONLY)] } {
  write_db $build/grt_probe.odb
  exit
}
if { [sta::worst_slack -max -corner slow] < -5.0 } {
  write_db $build/grt_probe.odb
  error "global route: setup [format %.3f [sta::worst_slack -max -corner slow]] ns, not worth detailed routing"
}

# REPAIR AT GLOBAL ROUTE
# Sign-off times the slow corner with 12 % more wire capacitance than the
# extraction rules give, and in run 18 the routed nets came out longer than
# their global routes: slew and capacitance keep a fifth in hand.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.1 -repair_tns 100
repair_timing -hold -hold_margin 0.05
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt -allow_congestion

# ANTENNAS
# Without -allow_congestion the repair drops the global routes when its
# reroute leaves an overflow, and the guides are lost (EST-0005 in run 17).
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20 -allow_congestion
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_stage_timing grt
report_stage_paths grt
write_db $build/grt.odb
write_guides $build/grt.guide

# DETAILED ROUTE
detailed_route -output_drc $build/reports/route_drc.rpt -output_maze $build/reports/route_maze.log \
  -droute_end_iter 64 -verbose 1

# Diodes added after detailed routing cost another routing pass each, so the
# loop stops at three.
for { set round 0 } { $round < 3 && [check_antennas -report_file $build/reports/route_antennas.txt] > 0 } { incr round } {
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20 -allow_congestion
  check_placement
  global_connect
  detailed_route -output_drc $build/reports/route_drc.rpt \
    -droute_end_iter 64 -verbose 1
}

save_stage routed

# REPORTS
# Extraction drops the router's patches, so it runs only after the save.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage_timing routed
report_stage_paths routed
report_design_area
