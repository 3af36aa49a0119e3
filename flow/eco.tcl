source flow/setup.tcl
source flow/common.tcl
source flow/extraction.tcl
set ::clock_tree_built 1
load_stage routed
set_propagated_clock [all_clocks]
set_repair_exceptions

set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]

# TIMING ON THE ROUTED DATABASE
# Extraction drops the router's patches (Metal2 to Metal4 minimum area), so
# without a repair round the database is written before it. The round runs
# only with ECO_REPAIR=1: its detailed route stopped on DRT-1010 in run 18,
# and with the macro and pad nets rerouted it started at 700,000 violations.
set repair [expr { [info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) }]
if { !$repair } {
  save_stage eco
}
read_extraction routed
report_stage_timing eco_before

# REPAIR ROUND
# Slew, capacitance and fanout are repaired on the extracted loads, then the
# worst setup endpoints (no TNS sweep, because each round costs a detailed
# route) and hold.
# Only new and resized cells may move: every other cell is locked around the
# legalizer. Nets whose pins changed lose their wires and are routed again.
# The resizer stops with RSZ-0074 on a net that has no global route, as in a
# database read back from disk, so the route stage's guides are read first.
if { $repair } {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  set_global_routing_layer_adjustment Metal2 0.5
  set_global_routing_layer_adjustment Metal3 0.35
  set_global_routing_layer_adjustment Metal4-Metal5 0.1
  read_guides $build/grt.guide
  global_route -start_incremental
  sta::redirect_file_begin $build/reports/eco_electrical_before.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_file_end
  repair_design
  repair_timing -setup -setup_margin 0.02 -repair_tns 0 -max_passes 20
  repair_timing -hold -hold_margin 0.03

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] } {
      if { [$inst getPlacementStatus] eq "PLACED" } { $inst setPlacementStatus LOCKED }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "LOCKED" } { $inst setPlacementStatus PLACED }
  }

  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } { dict set nets [$net getName] $net }
    }
  }
  # The router reads back its own jogs to the off-grid macro and pad pins as
  # non-orthogonal wires and stops (DRT-1010), so every net on such a pin is
  # routed again too, clock nets included.
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] && ![[$inst getMaster] isPad] } { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} } { dict set nets [$net getName] $net }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if { $wire ne "NULL" } { odb::dbWire_destroy $wire }
  }
  puts "eco: [llength $changed] cells new or resized, [dict size $nets] nets rerouted"
  global_route -end_incremental
  global_connect

  detailed_route -output_drc $build/reports/eco_drc.rpt \
    -droute_end_iter 64 -verbose 1
  if { [check_antennas -report_file $build/reports/eco_antennas.txt] > 0 } {
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20 -allow_congestion
    global_connect
    detailed_route -output_drc $build/reports/eco_drc.rpt \
      -droute_end_iter 64 -verbose 1
  }
}

if { $repair } {
  save_stage eco
  read_extraction eco
  report_stage_timing eco
  sta::redirect_file_begin $build/reports/eco_electrical.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_file_end
}
