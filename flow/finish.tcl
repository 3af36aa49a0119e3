source flow/setup.tcl
source flow/common.tcl
source flow/extraction.tcl
set ::clock_tree_built 1
load_stage pin_repairs
set_propagated_clock [all_clocks]
set_repair_exceptions

# FILL CELLS
# Plain fill only: the decap went in before routing.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect

save_stage final
write_def $build/final.def

# The fill in the GDS keeps out of the routing obstructions (the keep-out).
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set boxes {}
foreach obstruction [[ord::get_db_block] getObstructions] {
  set box [$obstruction getBBox]
  lappend boxes [format "%.3f %.3f %.3f %.3f" [expr { [$box xMin] / double($dbu) }] \
    [expr { [$box yMin] / double($dbu) }] [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
}
set file [open $build/final_keepout.txt w]
puts $file [join [lsort -unique $boxes] "\n"]
close $file

# REPORTS
read_extraction final
report_stage_timing final
report_stage_paths final
sta::redirect_file_begin $build/reports/final_area.txt
report_design_area
report_cell_usage
sta::redirect_file_end
