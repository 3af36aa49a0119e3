# PIECES
# Sign-off and the flow's own stages read this file from the project root. The ORFS stages
# read a copy in their results folder, so there the root is found from the flow configuration.
set constraints constraints
if {![file exists $constraints/clocks.tcl] && [info exists ::env(DESIGN_CONFIG)]} {
    set constraints [file join [file dirname [file dirname [file normalize $::env(DESIGN_CONFIG)]]] constraints]
}

# MODE
# Scan shift. Every flop takes its scan input, the test muxes put the chain ends on ro_data,
# and the reset synchronizers pass rst_n straight through.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds the functional clock pins low. The clock muxes select core_clk, so these
# pins reach no register in test.
set_case_analysis 0 [get_ports {link_clk spi_sclk}]

# CLOCK AND TESTER PORTS
source $constraints/test.tcl
source $constraints/variation.tcl
source $constraints/pads.tcl
source $constraints/tester_ports.tcl
source $constraints/asynchronous.tcl
source $constraints/scan_shift.tcl
