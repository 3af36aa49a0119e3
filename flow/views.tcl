# HAND-OFF VIEWS OF ONE CORNER AND MODE
# A timing view written with several corners loaded takes delays from the
# wrong one, so each corner gets a session of its own (VIEW_CORNER is slow,
# typ or fast), and so does each mode's resolved SDC (VIEW_MODE). The func
# session at the slow corner also writes the netlist, LEF, GDS and SPEF.
set build $::env(BIELD_BUILD)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $build/views
file mkdir $views
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set io_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io

# LIBRARIES
# The SRAM fast view is characterized at -55 C, the pads' at -40 C.
set names [dict create \
  slow {stdcell sg13g2_stdcell_slow_1p08V_125C io sg13g2_io_slow_1p08V_3p0V_125C sram slow_1p08V_125C} \
  typ  {stdcell sg13g2_stdcell_typ_1p20V_25C io sg13g2_io_typ_1p2V_3p3V_25C sram typ_1p20V_25C} \
  fast {stdcell sg13g2_stdcell_fast_1p32V_m40C io sg13g2_io_fast_1p32V_3p6V_m40C sram fast_1p32V_m55C}]
set name [dict get $names $corner]
read_liberty $platform/lib/[dict get $name stdcell].lib
read_liberty $io_dir/lib/[dict get $name io].lib
foreach sram {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${sram}_[dict get $name sram].lib
}

# DESIGN
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
# The slow and fast corners read their scaled copies (flow/extraction.tcl).
if { [file exists $build/final_$corner.spef] } {
  read_spef $build/final_$corner.spef
} else {
  read_spef $build/final.spef
}

# VIEWS
if { $mode eq "func" } {
  write_timing_model -library_name bield_top_$corner $views/bield_top_$corner.lib
}
if { $corner eq "slow" } {
  write_sdc $views/bield_top_$mode.sdc
}
if { $corner eq "slow" && $mode eq "func" } {
  write_verilog -remove_cells bondpad_70x70 $views/bield_top.v
  write_abstract_lef -bloat_occupied_layers $views/bield_top.lef
  file copy -force $build/final.gds $views/bield_top.gds
  file copy -force $build/final.spef $views/bield_top.spef
}
puts "views of $mode at $corner written to $views"
