# Bield-EVB event builder, whole chip with its pad ring: the specification's limits.
kind = "block"
kit = "ihp-sg13g2"
cells = 60000                      # twice the planned 30,000 instances

[limits]
ir_drop_pct = 1.6                  # 2 % at 1.25 times the heavier load

[power]
corner = "slow_1p08V_125C"         # the targets' corner

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"

[decks]
density = true                     # a filled chip

[timing]
max_delay_ns = 10.0                # crossings and asynchronous inputs, one core period

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
[[corner]]
name = "typ_1p20V_25C"
role = "typical"
[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Clocks by mode. Setup uncertainty is 3 % of the period, hold 50 ps.
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]
[[timing.clock]]
name = ["ro_clk"]
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]
[[timing.clock]]
name = ["link_clk"]
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]
[[timing.clock]]
name = ["spi_sclk"]
modes = ["func", "mbist"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Port budgets at the pins.
[[timing.port]]
name = ["link_data*", "link_frame*", "trigger", "ts_reset"]
modes = ["func", "mbist"]
input_ns = [2.0, 10.0]             # system-synchronous on link_clk
against = "pin"
[[timing.port]]
name = ["ro_data*", "ro_valid"]
modes = ["func", "mbist"]
output_ns = [-1.0, 4.0]            # against the forwarded ro_clk
against = "pin"
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func", "mbist"]
input_ns = [0.0, 40.0]
against = "pin"
[[timing.port]]
name = ["spi_miso"]
modes = ["func", "mbist"]
output_ns = [0.0, 40.0]
against = "pin"
[[timing.port]]
name = ["ro_*", "spi_miso"]
load_ff = 5000.0                   # board load on every output, all modes

# Sustained workload: all eight links at full rate with back-to-back triggers.
[[goal]]
figure = "bench_readout_hits_per_kcycle"
min = 333
[[goal]]
figure = "bench_hits_lost"
max = 0

# Outline fixed at RTL freeze: standard cells 714,151 um2 at placement and macros
# 2,358,486 um2 at 52 % utilization give a square core of 2,431 um; with the pad ring
# and seal ring (340 um a side) the die is 3,111 um square.
[[goal]]
figure = "die_area_um2"
min = 9660000                      # 3,108 um square
max = 9697000                      # 3,114 um square
