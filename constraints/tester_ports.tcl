# TESTER INPUTS
# The tester's budgets count from the core_clk pin, as every pad budget does. Its clock
# reaches the registers at the end of the gated bank trees more than 4 ns after the pin, so
# the 2 ns hold budget needs delay on the inputs, which the held stage adds.
set tester_inputs [get_ports {link_data* link_frame* trigger ts_reset spi_mosi spi_cs_n}]
set_input_delay -clock core_clk -max 10.0 $tester_inputs
set_input_delay -clock core_clk -min 2.0 $tester_inputs

# TESTER OUTPUTS
set tester_outputs [get_ports {ro_data* ro_valid spi_miso}]
set_output_delay -clock core_clk -max 10.0 $tester_outputs
set_output_delay -clock core_clk -min 0.0 $tester_outputs
