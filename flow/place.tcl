source flow/setup.tcl
load_stage pdn

# sg13g2_buf_1 is left to hold repair: as a repair buffer it drove 555 fF of
# routed wire in run 18 (3.5 ns of slew at the slow corner).
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_data_slew_rule

# READ-DATA REGISTERS AT THEIR BANKS
# In run 19 the placer spread each bank's 64 read-data flops over up to 1.7 mm,
# so the gated tree under the read gate grew deep (bank2.rdata clocked 1.9 ns
# after its gate) and A_DOUT drove up to 71 fF against the SRAM's 64. Each flop
# now starts beside its own data-out pin, in two rows at the bank's edge of the
# pin channel, with the read gate and read_pending at the middle of the rows.
# They are held only while the rest is placed around them.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set seeded {}
for { set bank 0 } { $bank < 8 } { incr bank } {
  set macro [$block findInst core.hit_store.bank$bank.macro]
  if { $macro eq "NULL" } { error "no macro for bank $bank" }
  set flops {}
  for { set bit 0 } { $bit < 64 } { incr bit } {
    set found {}
    foreach iterm [[[$macro findITerm "A_DOUT\[$bit\]"] getNet] getITerms] {
      if { [[$iterm getMTerm] getName] eq "D" } { lappend found [$iterm getInst] }
    }
    if { [llength $found] != 1 } { error "bank $bank A_DOUT\[$bit\] reaches [llength $found] flops" }
    dict set flops $bit [lindex $found 0]
  }
  set box [$macro getBBox]
  set pins_up [expr { [$macro getOrient] eq "MX" }]
  set row_height 3780
  set edge_gap [expr { 6 * $dbu }]
  dict for {bit flop} $flops {
    set pin [[$macro findITerm "A_DOUT\[$bit\]"] getBBox]
    set width [[$flop getMaster] getWidth]
    set x [expr { ([$pin xMin] + [$pin xMax]) / 2 - $width / 2 }]
    set row [expr { $bit % 2 }]
    if { $pins_up } {
      set y [expr { [$box yMax] + $edge_gap + $row * $row_height }]
    } else {
      set y [expr { [$box yMin] - $edge_gap - ($row + 1) * $row_height }]
    }
    $flop setLocation $x $y
    lappend seeded $flop
  }
  set middle [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { $pins_up ? [$box yMax] + $edge_gap + 2 * $row_height : [$box yMin] - $edge_gap - 3 * $row_height }]
  foreach name [list core.hit_store.bank$bank.read_gate.gate_cell core.hit_store.bank$bank.read_pending*] {
    set matches [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] $name]
    if { [llength $matches] != 1 } { error "bank $bank: [llength $matches] cells match $name" }
    set inst [$block findInst [lindex $matches 0]]
    $inst setLocation $middle $y
    lappend seeded $inst
    incr middle [expr { 30 * $dbu }]
  }
}
foreach inst $seeded {
  $inst setPlacementStatus FIRM
}
puts "read-data cells held at their banks: [llength $seeded]"

# GLOBAL PLACEMENT
# Standard cells fill about a sixth of the free core. At a target density of
# 0.55 the spine packed and global routing overflowed at the channel mouths;
# at 0.40 the logic spreads into the south band (run 17).
global_placement -density 0.40 -timing_driven -routability_driven \
  -pad_left 1 -pad_right 1
foreach inst $seeded {
  $inst setPlacementStatus PLACED
}

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

save_stage placed

# REPORTS
estimate_parasitics -placement
set reports $build/reports
set summary [open $reports/place_timing.txt w]
puts $summary [format "%-10s %10s %10s %10s" clock wns_ns tns_ns endpoints]
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_property $clock name]
}
foreach clock [lsort $clocks] {
  set ends [find_timing_paths -path_group $clock -path_delay max -sort_by_slack \
              -group_path_count 100000 -endpoint_path_count 1 -corner slow]
  set wns [get_property [lindex $ends 0] slack]
  set tns 0
  foreach path $ends {
    set slack [get_property $path slack]
    if { $slack < 0 } { set tns [expr { $tns + $slack }] }
  }
  puts $summary [format "%-10s %10.3f %10.3f %10d" $clock $wns $tns [llength $ends]]
}
close $summary
puts [exec cat $reports/place_timing.txt]

sta::redirect_file_begin $reports/place_worst_paths.txt
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3
sta::redirect_file_end

sta::redirect_file_begin $reports/place_area.txt
report_design_area
report_cell_usage
sta::redirect_file_end
puts [exec head -3 $reports/place_area.txt]

exec openroad -no_init -exit flow/image.tcl >@ stdout 2>@ stderr

# CI CHECKS
source flow/ci_checks.tcl
