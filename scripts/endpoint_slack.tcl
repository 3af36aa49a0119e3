# One mode and one corner a session, as sign-off times them, with the finish
# stage's scaled SPEF of that corner.
set mode $::env(SLACK_MODE)
set corner $::env(SLACK_CORNER)
set database $::env(SLACK_DB)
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

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
set spef [file rootname $database]_$corner.spef
if { ![file exists $spef] } {
  error "$spef is missing"
}
read_spef $spef

# SLACK AT EACH GROUP OF ENDPOINTS
# A group whose pins take no timing check in this mode is printed as untimed.
set groups {
  link_mask_d {core.regfile.link_mask*/D}
  link_mask_scd {core.regfile.link_mask*/SCD}
  spi_request_d {core.spi_slave.held*/D core.spi_slave.request_toggle*/D core.spi_slave.frame_ok*/D}
}
set found 0
foreach {name patterns} $groups {
  set pins [get_pins -quiet $patterns]
  if { [llength $pins] == 0 } {
    error "$name: no pin matches $patterns"
  }
  incr found [llength $pins]
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -to $pins -path_delay $delay -sort_by_slack -group_path_count 1]
    if { [llength $paths] == 0 } {
      puts [format "slack %s %s %s %s: %d pins, untimed" $mode $corner $name $check [llength $pins]]
    } else {
      set path [lindex $paths 0]
      puts [format "slack %s %s %s %s: %d pins, %.3f ns at %s from %s" $mode $corner $name $check [llength $pins] \
        [get_property $path slack] [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
    }
  }
}
puts "slack $mode $corner: $found endpoints read"
