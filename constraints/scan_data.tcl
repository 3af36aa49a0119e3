# SCAN DATA WITH SCAN_EN LOW
# Func, mbist and capture hold scan_en at 0, so a scan flop whose SCE pin is on the scan_en
# tree takes D and never SCD. The kit's setup and hold arcs of SCD carry no condition on SCE,
# so they are disabled on those flops alone, found by tracing scan_en to the SCE pins. Any
# other scan flop keeps its SCD timed. Shift times them all, with scan_en at 1.
set scan_enable_pins {}
foreach pin [get_fanout -from [get_ports scan_en] -flat -endpoints_only -trace_arcs all] {
    if { [get_property $pin lib_pin_name] eq "SCE" } {
        lappend scan_enable_pins $pin
    }
}
if { [llength $scan_enable_pins] > 0 } {
    set_disable_timing -from CLK -to SCD [get_cells -of_objects $scan_enable_pins]
}
