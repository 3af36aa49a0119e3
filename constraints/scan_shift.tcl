# FUNCTIONAL DATA WITH SCAN_EN HIGH
# Every SCE pin is on the scan_en net, which shift holds at 1, so a scan flop takes SCD and
# never D. The kit's arcs of D carry no condition on SCE, so they are disabled here, and
# capture times them. Plain flops, the synchronizers' first stages among them, keep theirs.
set_disable_timing -from CLK -to D [get_lib_cells */sg13g2_sdfrbp*]
