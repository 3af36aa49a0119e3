`timescale 1ns/1ps

module netlist_scan_tb;

  localparam int MAX_CYCLES = 16384;
  localparam real PERIOD = 40.0;

  // PINS
  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b0;
  logic spi_mosi = 1'b0;
  logic rst_n = 1'b1;
  logic trigger = 1'b0;
  logic ts_reset = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic ro_ready = 1'b1;
  logic [31:0] link_data = 32'h0;
  logic [7:0] link_frame = 8'h0;
  wire [19:0] ro_data;
  wire ro_valid;
  wire ro_clk;
  wire spi_miso;

  bield_top dut (
    .core_clk   (core_clk),
    .link_clk   (link_clk),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .rst_n      (rst_n),
    .trigger    (trigger),
    .ts_reset   (ts_reset),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .link_data  (link_data),
    .link_frame (link_frame),
    .ro_data    (ro_data),
    .ro_valid   (ro_valid),
    .ro_clk     (ro_clk),
    .ro_ready   (ro_ready)
  );

  // STIMULUS
  // A row is {ro_ready, spi_mosi, ts_reset, trigger, scan_en, link_frame, link_data}.
  logic [44:0] stimulus [0:MAX_CYCLES-1];
  string stimulus_file;
  string observed_file;
  int cycles;
  int observed;

  // OUTPUT TIMING
  // The last change of ro_data after each rising edge shows that the
  // annotated delays are in effect, because it is 0 ns without them.
  realtime last_rise = 0.0;
  realtime latest_change = 0.0;
  always @(posedge core_clk) last_rise = $realtime;
  always @(ro_data) begin
    if ($realtime > 0.0 && $realtime - last_rise > latest_change && $realtime - last_rise < PERIOD / 2.0)
      latest_change = $realtime - last_rise;
  end

  // TESTER CYCLE
  // Inputs change 5 ns into the cycle, ro_data is strobed at 15 ns, and
  // core_clk rises at 20 ns and falls at the end of the cycle. The
  // falling-edge flops at the head of the SPI chain therefore shift in the
  // same cycle as the rest, and a capture cycle clocks both edges with
  // scan_en low.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("observed=%s", observed_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN ERROR +stimulus, +observed and +cycles are required");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("SCAN ERROR %0d cycles, at most %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    observed = $fopen(observed_file, "w");
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #5.0;
      {ro_ready, spi_mosi, ts_reset, trigger, scan_en, link_frame, link_data} = stimulus[cycle];
      #10.0;
      $fwrite(observed, "%b\n", ro_data);
      #5.0;
      core_clk = 1'b1;
      #(PERIOD / 2.0);
      core_clk = 1'b0;
    end
    $fclose(observed);
    $display("SCAN DONE %0d cycles, ro_data settles %0.3f ns after the rising edge", cycles, latest_change);
    $finish;
  end

endmodule
