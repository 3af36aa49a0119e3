patience = 4

# IR LOAD
# Sign-off's power and drop run on the heavier of two loads: the workload run (throughput
# with back-to-back triggers) and the mbist run (March C- on all ten macros at once).
# 'signoff run ... -D ir_load=test=mbist -D ir_mode=mbist --only power,ir' measures the other.
[vars]
ir_load = "test=workload"
ir_mode = "func"

[power]
workload = "$ir_load"
mode = "$ir_mode"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# TIMING OF THE TEST MODES
[[timing.clock]]
name = ["core_clk"]
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Tester budgets at the shift rate, the same in capture, counted from the
# core_clk pin like every pad budget. The clock reaches the registers more
# than 4 ns after the pin edge in the gated bank trees, so the held stage adds
# delay on the tester inputs for the 2 ns hold budget.
[[timing.port]]
name = ["link_data*", "link_frame*", "trigger", "ts_reset", "spi_mosi", "spi_cs_n"]
modes = ["shift", "capture"]
input_ns = [2.0, 10.0]
[[timing.port]]
name = ["ro_data*", "ro_valid", "spi_miso"]
modes = ["shift", "capture"]
output_ns = [0.0, 10.0]

# BOARD LOAD ON THE OUTPUT PADS
[[timing.macro_pin]]
name = ["pad_ro_data_*/pad", "pad_ro_valid/pad", "pad_ro_clk/pad", "pad_spi_miso/pad"]
reason = "the 5 pF board load is above the output pads' Liberty limit of 2.1 pF, and inside their delay tables"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the flow swaps in scan flops, stitches the chains with their lockup latches and adds the test_mode muxes at the ro_data pads, all idle with scan_en and test_mode low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the SPI clock tree to the link clock tree, clocked low-transparent by the SPI tree"

# Pad cells, by corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]
[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["core.link[*].fifo.*", "core.trig_rx.queue.*"]
to = ["core.link[*].fifo.crossing[*].*.stage1", "core.trig_rx.queue.crossing[*].*.stage1"]
reason = "Gray-coded write and read pointers of the link and trigger FIFOs, one bit into each sync2"
[[crossing]]
scheme = "synchroniser"
from = ["core.ts_gen.*"]
to = ["core.ts_gen.crossing[*].gray_bit.stage1"]
reason = "Gray-coded timestamp into the core"
[[crossing]]
scheme = "synchroniser"
from = ["core.*restart*"]
to = ["core.reset_ctrl.restart_crossing.stage1"]
reason = "restart request, a level held for as long as ts_reset is high"
[[crossing]]
scheme = "synchroniser"
from = ["core.*toggle*"]
to = ["core.regfile.crossing[*].toggle_bit.stage1"]
reason = "event toggles of the link receivers and the trigger capture into the counters"
[[crossing]]
scheme = "synchroniser"
from = ["core.spi_slave.*"]
to = ["core.spi_slave.toggle_crossing.stage1"]
reason = "SPI request toggle into the core"
[[crossing]]
scheme = "synchroniser"
from = ["ro_ready"]
to = ["core.readout.ready_sync_flops.stage1"]
reason = "the receiver's stop request, asynchronous at the pin"
[[crossing]]
scheme = "qualified"
from = ["core.link[*].fifo.*", "core.trig_rx.queue.*"]
reason = "FIFO words, read only below the synchronized write pointer"
[[crossing]]
scheme = "qualified"
from = ["core.*req_*"]
reason = "SPI request held in spi_sclk flops until the next frame, taken by the core on the pulse from the request toggle"
[[crossing]]
scheme = "other"
from = ["core.spi_slave.read_hold"]
reason = "read data held in the core from about 60 ns after the 8th rising spi_sclk edge, and shifted out from the 16th rising edge, 800 ns after the 8th at 10 MHz"
[[crossing]]
scheme = "static"
from = ["core.reset_ctrl.core_chip_sync.stage2"]
reason = "the core chip reset releases the SPI request flops while they take no loading spi_sclk edge: held and request_toggle load only at the 8th or 32nd rising edge of a frame whose first rising edge came after rst_n rose (frame_ok), at least 700 ns after it at 10 MHz, and the chip reset is released within three core cycles of that rise"
[[crossing]]
scheme = "static"
from = ["rst_n"]
to = ["core.spi_slave.frame_ok*", "core.spi_slave.out_shift*", "core.spi_slave.miso*"]
modes = ["func", "mbist"]
reason = "rst_n clears frame_ok directly, because a frame may start as soon as rst_n rises. A release near a rising spi_sclk edge can change frame_ok only at a frame's first edge, where either value gives the whole frame or none of it, and it settles 700 ns before the 8th edge reads it. rst_n also clears the spi_miso shift flops, which take 0 for the rest of a frame that the reset cuts, so their release changes nothing"
[[crossing]]
scheme = "reset"
from = ["rst_n", "core.dp_reset_active", "core.reset_ctrl.link_request"]
modes = ["func", "mbist"]
reason = "chip reset and soft reset requests, each released through the rst_sync of the domain that it clears"
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test mode every rst_sync passes rst_n straight to its flops, and the tester holds rst_n still around each capture edge"
