source flow/setup.tcl
source flow/common.tcl
source flow/extraction.tcl
set ::clock_tree_built 1
load_stage eco_final
set_propagated_clock [all_clocks]
set_repair_exceptions
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-Metal5 0.1
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
read_corner_spefs $build/eco_final
read_guides $build/eco_final.guide

# MACRO OUTPUT PINS
# repair_design leaves nets that a macro drives as they are, so in run 27 the
# window table's A_DOUT[22] drove 67 fF of routed wire against the SRAM's
# 64 fF limit through every ECO round. Each macro output over its limit on the
# extracted loads gets a sg13g2_buf_4 in the channel beside its pin, which then
# drives every load of the net, and only the short stub is left to the pin.
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set report [sta::redirect_string_end]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } { lappend macros [$inst getName] }
}
set over {}
foreach line [split $report "\n"] {
  if { [regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> owner pin] && $owner in $macros } {
    lappend over $owner/$pin
  }
}
set over [lsort -unique $over]
puts "macro outputs over their capacitance limit: [llength $over] ([join $over {, }])"

# CLOCK PINS
# A register whose clock leaf runs far from its driver sees a slow clock
# edge: in run 27 the read_pending flops of banks 2 and 3 took their clock
# over 400 um of wire from one buffer, 254 ps of slew at the slow corner (187
# at typical, against 150) while no other clock pin passed 118. Clock pins
# over 0.18 ns at the slow corner get a sg13g2_buf_8 among them on each net,
# fed by the old net.
set slow_clocks [dict create]
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock == 1"] {
  if { [get_property $pin slew_max] > 0.18 } {
    dict lappend slow_clocks [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
puts "clock nets with pins over 0.18 ns: [dict size $slow_clocks]"

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
global_route -start_incremental
set count 0
dict for {net pins} $slow_clocks {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set location [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getLocation]
    set x [expr { $x + [lindex $location 0] / double($dbu) }]
    set y [expr { $y + [lindex $location 1] / double($dbu) }]
  }
  set x [expr { $x / [llength $pins] }]
  set y [expr { $y / [llength $pins] }]
  puts "clock net $net: [llength $pins] pins, buffer at ([format %.1f $x], [format %.1f $y])"
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x $y] \
    -buffer_name clock_pin_$count -net_name clock_pin_$count
  incr count
}

set count 0
foreach name $over {
  set driver [get_pins $name]
  set macro [$block findInst [get_full_name [get_cells -of_objects $driver]]]
  set iterm [$macro findITerm [get_property $driver lib_pin_name]]
  set loads {}
  foreach pin [get_pins -of_objects [get_nets -of_objects $driver]] {
    if { [get_property $pin direction] eq "input" } { lappend loads $pin }
  }
  set box [$macro getBBox]
  set pin_box [$iterm getBBox]
  set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu }]
  if { [$pin_box yMin] - [$box yMin] < [$box yMax] - [$pin_box yMax] } {
    set y [expr { [$box yMin] / double($dbu) - 10 }]
  } else {
    set y [expr { [$box yMax] / double($dbu) + 10 }]
  }
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location [list $x $y] \
    -buffer_name macro_output_$count -net_name macro_output_$count
  incr count
}

# Only the new cells may move, and only the nets at their pins are routed again.
set changed {}
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] } {
    if { [$inst getPlacementStatus] eq "PLACED" } { $inst setPlacementStatus LOCKED }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" } { $inst setPlacementStatus PLACED }
}
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} } { dict set nets [$net getName] $net }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if { $wire ne "NULL" } { odb::dbWire_destroy $wire }
}
puts "pin repairs: [llength $changed] cells added, [dict size $nets] nets rerouted"
global_route -end_incremental
global_connect
detailed_route -output_drc $build/reports/pin_repairs_drc.rpt -droute_end_iter 64 -verbose 1

save_stage pin_repairs
write_guides $build/pin_repairs.guide

# REPORTS
read_extraction pin_repairs
report_stage_timing pin_repairs
report_stage_paths pin_repairs
sta::redirect_file_begin $build/reports/pin_repairs_electrical.txt
report_check_types -max_slew -max_capacitance -violators
sta::redirect_file_end
sta::redirect_file_begin $build/reports/pin_repairs_clock_slew.txt
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock == 1"] {
  if { [get_property $pin slew_max] > 0.12 } {
    puts "[get_full_name $pin] [format %.3f [get_property $pin slew_max]]"
  }
}
sta::redirect_file_end
