# TEST CLOCK
# With test_mode high the link and SPI trees take core_clk through their clock muxes, so
# core_clk at the shift rate clocks every register.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# FORWARDED CLOCK
# ro_clk_fwd still drives the core clock out on ro_clk in test. No port is timed against it.
create_generated_clock -name ro_clk -source [get_ports core_clk] -master_clock core_clk -divide_by 1 -invert [get_ports ro_clk]
