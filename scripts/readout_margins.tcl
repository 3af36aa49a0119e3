# One corner a session, because with two loaded the generated ro_clk takes
# its latency from one corner and the data from the other.
set corner $::env(MARGIN_CORNER)
set database $::env(MARGIN_DB)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set io_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io

# LIBRARIES
set views [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}]
lassign [dict get $views $corner] cell_view io_view sram_view
read_liberty $platform/lib/$cell_view.lib
read_liberty $io_dir/lib/$io_view.lib
foreach sram {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${sram}_$sram_view.lib
}
read_db $database

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
# The SPEF goes under a name of its own, since the finish stage's
# final_slow.spef and final_fast.spef feed the views, the timed netlist and the
# package (run 21's were overwritten here without the corner scaling). Wire
# capacitance is scaled like sign-off's, 1.12 at slow and 0.88 at fast.
if { [[ord::get_db_block] designIsRouted 0] } {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file rootname $database]_readout_$corner.spef
  write_spef $spef
  set file [open $spef]
  set text [read $file]
  close $file
  set unit [dict get {slow 1.12 fast 0.88} $corner]
  if { [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $unit PF" text] != 1 } {
    error "$spef: no *C_UNIT 1 PF line to scale"
  }
  set file [open $spef w]
  puts -nonewline $file $text
  close $file
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# MARGINS AT THE PINS
# Setup slack is D minus the 4 ns setup budget, hold slack the 9 ns hold
# budget minus D, each less the locked uncertainty and 5 % OCV.
set outputs [get_ports {ro_data* ro_valid}]
set worst_setup [get_property [lindex [find_timing_paths -to $outputs -path_delay max -sort_by_slack] 0] slack]
set worst_hold [get_property [lindex [find_timing_paths -to $outputs -path_delay min -sort_by_slack] 0] slack]

puts [format "corner %s: ro_data setup slack %.3f ns, hold slack %.3f ns" $corner $worst_setup $worst_hold]
sta::redirect_file_begin [file rootname $database]_readout_$corner.txt
report_checks -to [get_ports ro_data*] -path_delay max -format full_clock_expanded -digits 3
report_checks -to [get_ports ro_data*] -path_delay min -format full_clock_expanded -digits 3
sta::redirect_file_end
