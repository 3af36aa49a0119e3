set build $::env(BIELD_BUILD)
set sdc_file $::env(BIELD_SDC)
set_thread_count $::env(THREADS)
file mkdir $build/reports

# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set io_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
set srams {
  RM_IHPSG13_1P_1024x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
}

proc read_lefs {} {
  global platform sram_dir srams
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $platform/lef/sg13g2_io.lef
  read_lef $platform/lef/bondpad_70x70.lef
  foreach sram $srams {
    read_lef $sram_dir/lef/$sram.lef
  }
}

# The SRAM fast view is characterized at -55 C, the pads' at -40 C.
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner slow $io_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -corner fast $io_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
foreach sram $srams {
  read_liberty -corner slow $sram_dir/lib/${sram}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
}

# CONSTRAINTS
# An SDC object that matches nothing stops the stage, because it would
# silently drop a constraint.
proc read_constraints {} {
  global sdc_file
  sta::redirect_string_begin
  read_sdc $sdc_file
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  set unmatched [regexp -all -line {^.*(not found|matches nothing).*$} $messages]
  if { $unmatched > 0 } {
    error "$sdc_file: $unmatched objects match nothing"
  }
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

proc load_stage { name } {
  global build
  read_db $build/$name.odb
  read_constraints
}

proc save_stage { name } {
  global build
  write_db $build/$name.odb.tmp
  file rename -force $build/$name.odb.tmp $build/$name.odb
}

# MACRO LEGALITY
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if { ![$inst isFixed] } {
      lappend faults "$name is not fixed"
    }
    if { [$box xMin] % $grid || [$box yMin] % $grid } {
      lappend faults "$name is off the manufacturing grid"
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
         [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      lappend faults "$name lies outside the core"
    }
    foreach other [concat $macros [$block getBlockages]] {
      if { $other eq $inst } { continue }
      set other_box [$other getBBox]
      if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
           [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
        lappend faults "$name overlaps [expr { [$other getObjName] eq "dbInst" ? [$other getName] : "a placement blockage" }]"
      }
    }
  }
  foreach fault $faults {
    puts "macro fault: $fault"
  }
  return [llength $faults]
}

# DATA SLEW RULE
# The slow Liberty allows 2.5 ns on a data pin. In run 19, 4-input gates drove
# 73 to 118 fF of wire at 1.3 to 1.6 ns on the take_window paths, which
# repair_design left and repair_timing could not rebuffer (RSZ-0075). The
# placement and tree stages repair data nets to 1.0 ns at the slow corner, about
# 0.6 ns at typical; the SDC keeps the Liberty limits that sign-off reads.
proc set_data_slew_rule {} {
  set_max_transition 1.0 [current_design]
}
