# SCAN DATA WITH SCAN_EN LOW
# Every SCE pin is on the scan_en net, which func, mbist and capture hold at 0, so a scan flop
# takes D and never SCD. The kit's setup and hold arcs of SCD carry no condition on SCE, so
# they are disabled here. Shift times them, with scan_en at 1.
set_disable_timing -from CLK -to SCD [get_lib_cells */sg13g2_sdfrbp*]
