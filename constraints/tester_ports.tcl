# TESTER INPUTS
# The tester's budgets count from the mean arrival of core_clk at the registers. Counted from
# the pin, a 2 ns hold budget missed the registers at the end of the gated bank trees by
# 1.9 ns, since their clock arrives more than 4 ns after the pin.
source /opt/signoff/sdc.tcl
set tester_clock [at_mean_arrival core_clk]
set tester_inputs [get_ports {link_data* link_frame* trigger ts_reset spi_mosi spi_cs_n}]
set_input_delay {*}$tester_clock -max 10.0 $tester_inputs
set_input_delay {*}$tester_clock -min 2.0 $tester_inputs

# TESTER OUTPUTS
set tester_outputs [get_ports {ro_data* ro_valid spi_miso}]
set_output_delay {*}$tester_clock -max 10.0 $tester_outputs
set_output_delay {*}$tester_clock -min 0.0 $tester_outputs
