# SCAN DATA WITH SCAN_EN LOW
# Func, mbist and capture hold scan_en at 0, so a scan flop whose SCE pin is on the scan_en
# tree takes D and never SCD. The kit's setup and hold arcs of SCD carry no condition on SCE,
# so they are disabled on those flops alone, found by tracing scan_en to the SCE pins. Any
# other scan flop keeps its SCD timed. Shift times them all, with scan_en at 1.
set scan_enabled_flops {}
foreach pin [get_fanout -from [get_ports scan_en] -flat -endpoints_only -trace_arcs all] {
    set cell [get_cells -of_objects $pin]
    if { [get_property $pin lib_pin_name] eq "SCE" && [string match sg13g2_sdfrbp* [get_property $cell ref_name]] } {
        lappend scan_enabled_flops $cell
    }
}
if { [llength $scan_enabled_flops] > 0 } {
    set_disable_timing -from CLK -to SCD $scan_enabled_flops
}
