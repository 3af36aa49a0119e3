# HOLD IN A TEST MODE
# The tree stage repairs the functional constraints. In capture and shift
# every tree runs on core_clk, so paths between the link, SPI and core trees
# are timed as ordinary paths and get their hold repair here, one mode a
# session: HOLD_INPUT names the database read, HOLD_OUTPUT the one written,
# and BIELD_SDC the mode's constraints.
source flow/setup.tcl
source flow/common.tcl
set ::clock_tree_built 1
load_stage $::env(HOLD_INPUT)
set_propagated_clock [all_clocks]


set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
estimate_parasitics -placement
set mode [file rootname [file tail $sdc_file]]
report_stage_timing ${mode}_before

# TEST CONTROL TREES
# scan_en and test_mode are constants under every mode's case analysis, so no
# other repair buffers them: in run 19 the read gates' SCE pins saw 4.22 ns of
# slew (at most 2.5). In the shift session they are freed for one repair, with
# a fifth in hand for the routed wires, and held again before hold repair.
if { $mode eq "shift" } {
  set_dont_use sg13g2_buf_1
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 20 -cap_margin 20
  set_case_analysis 1 [get_ports {scan_en test_mode}]
  unset_dont_use sg13g2_buf_1
}

# The margin is the mode's (HOLD_MARGIN). Shift lost 0.43 ns from this
# estimate to sign-off in run 18, but margins of 0.5 ns in shift and 0.3 ns in
# capture took 8,300 hold cells and still left shift at -0.75 ns: both stay at
# 0.1 ns, and the misses after routing are the ECO's.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect

save_stage $::env(HOLD_OUTPUT)

estimate_parasitics -placement
report_stage_timing ${mode}_after
sta::redirect_file_begin $build/reports/${mode}_hold_paths.txt
report_checks -path_delay min -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -group_path_count 10 -fields {slew cap fanout} -digits 3
sta::redirect_file_end
