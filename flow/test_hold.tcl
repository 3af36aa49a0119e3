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
