# One corner a session, because with two corners loaded write_sdf mixes
# their delays. SDF_CORNER is slow or fast.
set corner $::env(SDF_CORNER)
set database $::env(SDF_DB)
set output $::env(SDF_OUT)
set spef [file rootname $database]_$corner.spef
if { [info exists ::env(SDF_SPEF)] } {
  set spef $::env(SDF_SPEF)
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set io_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
file mkdir $output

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

# DESIGN
read_db $database
if { ![file exists $spef] } {
  error "no parasitics for the $corner corner: $spef"
}
read_spef $spef

# NAMES
# Icarus splits an SDF instance name at every dot, escaped or not, so every
# instance with other characters than letters, digits and underscores gets a
# plain name in this session. The netlist is written with the same names, and
# the map gives the database name of each. Bond pads are left out, as in the
# other netlists written for simulation.
set block [ord::get_db_block]
set map [open $output/bield_top_names.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [[$inst getMaster] getName] eq "bondpad_70x70" } {
    odb::dbInst_destroy $inst
    continue
  }
  if { ![regexp {[^A-Za-z0-9_]} $name] } {
    continue
  }
  set plain [regsub -all {[^A-Za-z0-9_]} $name _]
  while { [$block findInst $plain] ne "NULL" } {
    append plain _
  }
  $inst rename $plain
  puts $map "$plain [string map {\\ {}} $name]"
}
close $map

# No SDC is read. Without clocks every net carries its propagated slew, and
# without case analysis the arcs of every mode are written.
write_sdf -divider / -include_typ -digits 4 -no_timestamp -no_version $output/bield_top_$corner.sdf
write_verilog $output/bield_top.v
puts "SDF of the $corner corner written to $output/bield_top_$corner.sdf"
