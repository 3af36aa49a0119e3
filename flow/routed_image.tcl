read_db $::env(BIELD_BUILD)/final.odb

# The supply grid and the fill cells are dropped from this copy only, so that
# the signal routing shows.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
save_image -width 1200 $::env(BIELD_BUILD)/reports/routed.png
save_image -width 640 $::env(BIELD_BUILD)/reports/routed_small.png
