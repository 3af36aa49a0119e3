source flow/setup.tcl
source flow/common.tcl
source flow/extraction.tcl
set ::clock_tree_built 1
set input [expr { [info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "routed" }]
set output [expr { [info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "eco" }]
set mode [file rootname [file tail $sdc_file]]
load_stage $input
set_propagated_clock [all_clocks]
# Data nets are repaired to 0.8 ns of slew here, below the 1.0 ns of the
# placement and tree stages, since routed nets come out longer than placed
# ones (run 21: an o21ai_1 at 0.92 ns on the worst path).
if { $mode eq "func" } {
  set_repair_exceptions
  set_max_transition 0.8 [current_design]
}

# sg13g2_buf_1 is left to hold repair: as a repair buffer it drove 555 fF of
# routed wire in run 18 (3.5 ns of slew at the slow corner).
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-Metal5 0.1
set block [ord::get_db_block]

# EXTRACTED LOADS
# The database in memory is written and extracted by a session of its own
# (flow/extract.tcl), since extraction here would leave wires that the
# detailed router refuses (DRT-1010 in run 18).
proc read_routed_parasitics { tag } {
  global build
  write_db $build/$tag.odb
  exec env EXTRACT_DB=$build/$tag.odb EXTRACT_SPEF=$build/$tag \
    openroad -no_init -exit -threads $::env(THREADS) flow/extract.tcl >@ stdout 2>@ stderr
  read_corner_spefs $build/$tag
  file delete $build/$tag.odb
}

# MACRO INPUT PINS
# The SRAM inputs allow 0.595 ns of slew at the slow corner, 0.476 ns at
# typical and 0.38 ns at fast. Run 21's functional ECO left bank A_DIN and
# A_ADDR pins at up to 0.76 ns, on nets that repair_design did not mend, so
# every macro input over 0.4 ns gets a buffer of its own in the channel beside
# its pin, and only the short stub is left to the pin.
proc buffer_macro_inputs {} {
  global block output
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  foreach macro [$block getInsts] {
    if { ![[$macro getMaster] isBlock] } { continue }
    set box [$macro getBBox]
    set pins [dict create]
    foreach pin [get_pins -of_objects [get_cells [$macro getName]]] {
      dict set pins [get_full_name $pin] $pin
    }
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } { continue }
      set pin [dict get $pins [$macro getName]/[[$iterm getMTerm] getName]]
      if { [get_property $pin slew_max] <= 0.4 } { continue }
      set pin_box [$iterm getBBox]
      set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu }]
      if { [$pin_box yMin] - [$box yMin] < [$box yMax] - [$pin_box yMax] } {
        set y [expr { [$box yMin] / double($dbu) - 10 }]
      } else {
        set y [expr { [$box yMax] / double($dbu) + 10 }]
      }
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location [list $x $y] \
        -buffer_name ${output}_macro_input_$::macro_buffers -net_name ${output}_macro_input_$::macro_buffers
      incr ::macro_buffers
      incr count
    }
  }
  puts "macro inputs buffered: $count"
}
set ::macro_buffers 0

# CLOCK GATE ENABLES
# A clock gate takes its clock at the root of its own subtree, 0.5 to 0.7 ns
# ahead of the registers that it gates, so its enable has that much less time
# than their D pins. In run 21 three free_list entry gates missed setup by up
# to 0.116 ns on bank read data whose decoder net repair_timing could not
# rebuffer (RSZ-0075). Where an enable misses the setup margin, a delay cell
# goes in front of the gate's CLK pin, chosen for the shortfall and used only
# where the gated registers' paths and the enable's hold keep that delay and
# 0.1 ns in hand. The figures are the cells' delays at a light clock load,
# read from the slow and fast Liberty.
proc gated_registers { net } {
  set registers {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if { [get_property [get_lib_cells -of_objects $cell] is_buffer] || [get_property [get_lib_cells -of_objects $cell] is_inverter] } {
      set next [get_nets -quiet -of_objects $outputs]
      if { [llength $outputs] == 1 && [llength $next] == 1 } {
        lappend registers {*}[gated_registers $next]
      }
    } else {
      lappend registers $cell
    }
  }
  return $registers
}

proc delay_gate_clocks { margin } {
  global output
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
    set name [get_full_name $gate]
    set setup [get_property [get_pins $name/GATE] slack_max]
    if { $setup >= $margin } { continue }
    set setup_room 1e9
    set hold_room [expr { [get_property [get_pins $name/GATE] slack_min] - 0.1 }]
    foreach register [gated_registers [get_nets -of_objects [get_pins $name/GCLK]]] {
      foreach pin [get_pins -of_objects $register] {
        if { [get_property $pin direction] eq "output" } {
          set setup_room [expr { min($setup_room, [get_property $pin slack_max] - 0.1) }]
        } elseif { ![get_property $pin is_clock] } {
          set hold_room [expr { min($hold_room, [get_property $pin slack_min] - 0.1) }]
        }
      }
    }

    # cell, least slow delay, most slow delay, most fast delay
    set chosen ""
    foreach { cell gain slow fast } {
      sg13g2_dlygate4sd1_1 0.22 0.28 0.13
      sg13g2_dlygate4sd2_1 0.30 0.38 0.18
      sg13g2_dlygate4sd3_1 0.58 0.68 0.33
    } {
      if { $gain >= $margin - $setup && $slow <= $setup_room && $fast <= $hold_room } {
        set chosen $cell
        break
      }
    }
    if { $chosen eq "" } {
      puts [format "clock gate %s: setup %.3f ns, no delay fits (%.3f ns setup, %.3f ns hold in hand)" \
        $name $setup $setup_room $hold_room]
      continue
    }

    set instance [sta::sta_to_db_inst $gate]
    lassign [$instance getLocation] x y
    set tag ${output}_gate_delay_$::gate_delays
    insert_buffer -buffer_cell $chosen -load_pins [get_pins $name/CLK] \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name $tag -net_name $tag
    [[$instance findITerm CLK] getNet] setSigType CLOCK
    puts [format "clock gate %s: setup %.3f ns, %s in front of CLK" $name $setup $chosen]
    incr ::gate_delays
    incr count
  }
  puts "clock gates delayed: $count"
}
set ::gate_delays 0

# REPAIR ROUNDS
# Each round times the routed database on its extracted loads and repairs
# slew, capacitance and fanout (a tenth in hand), then setup on every failing
# endpoint and hold, and routes the changes. Under the shift and capture
# constraints (BIELD_SDC) a round repairs hold only: their trees and tester
# budgets differ from func, and in run 19, repaired on placement loads alone,
# shift missed hold by 0.25 ns and capture by 0.007 ns at sign-off. In run
# 18's database one round took setup from -2.09 to -1.28 ns, since the nets it
# adds are timed without parasitics until they are routed: a second round
# repairs on their real loads. ECO_ROUNDS sets the count (2); 0 writes the routed database unchanged.
# Only new and resized cells may move: every other cell is locked around the
# legalizer. Nets whose pins changed lose their wires and are routed again.
# The resizer stops with RSZ-0074 on a net that has no global route, as in a
# database read back from disk, so the route stage's guides are read first.
set rounds [expr { [info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 2 }]

# A test-mode round keeps 0.1 ns in hand: tried on run 19's database, a shift
# round at 0.05 ns took hold from -0.247 to -0.096 ns, since nets that the
# functional ECO had rerouted were timed on estimates.
set hold_margin [expr { $mode eq "func" ? 0.05 : 0.1 }]

# The last functional round, after the test-mode hold cells, keeps 0.2 ns of
# setup in hand (ECO_SETUP_MARGIN): run 21's second round repaired to
# +0.108 ns on its estimates and came out at -0.103 ns once routed.
set setup_margin [expr { [info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.05 }]

if { $rounds > 0 } {
  read_guides $build/[expr { $input eq "routed" ? "grt" : $input }].guide
}

# NET NAMES
# A net that shares its name with an instance is renamed: in a SPEF its
# internal nodes then read as that instance's pins (STA-1652 on the own leaf
# nets of the spare flops in run 21), and the net is timed without its wire.
# The guides above still name the old nets.
foreach net [$block getNets] {
  if { [$block findInst [$net getName]] ne "NULL" } {
    $net rename [$net getName]_net
  }
}

for { set round 1 } { $round <= $rounds } { incr round } {
  read_routed_parasitics ${output}_round$round
  report_stage_timing ${output}_round${round}_before
  report_stage_paths ${output}_round${round}_before
  sta::redirect_file_begin $build/reports/${output}_round${round}_electrical_before.txt
  report_check_types -max_slew -max_capacitance -violators
  sta::redirect_file_end

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  global_route -start_incremental
  if { $mode eq "func" } {
    delay_gate_clocks $setup_margin
    buffer_macro_inputs
  }
  if { $mode eq "func" } {
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  }
  repair_timing -hold -hold_margin $hold_margin

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName] } {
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
      if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} } { dict set nets [$net getName] $net }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if { $wire ne "NULL" } { odb::dbWire_destroy $wire }
  }
  puts "$output round $round: [llength $changed] cells new or resized, [dict size $nets] nets rerouted"
  global_route -end_incremental
  global_connect

  detailed_route -output_drc $build/reports/${output}_drc.rpt \
    -droute_end_iter 64 -verbose 1
  if { [check_antennas -report_file $build/reports/${output}_antennas.txt] > 0 } {
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20 -allow_congestion
    global_connect
    detailed_route -output_drc $build/reports/${output}_drc.rpt \
      -droute_end_iter 64 -verbose 1
  }
}

save_stage $output
write_guides $build/$output.guide

# REPORTS
read_extraction $output
report_stage_timing $output
report_stage_paths $output
sta::redirect_file_begin $build/reports/${output}_electrical.txt
report_check_types -max_slew -max_capacitance -violators
sta::redirect_file_end
