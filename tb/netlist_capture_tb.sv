`timescale 1ns/1ps

module netlist_capture_tb;

  localparam int MAX_PATTERNS = 256;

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
  logic scan_en = 1'b0;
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

  // PATTERNS
  // NETLIST_FLOPS and the included lists come from scripts/annotated_sim.py,
  // which orders the flops as in the chain list. A state row is written from
  // the last flop to the first.
  logic [`NETLIST_FLOPS-1:0] loaded [0:MAX_PATTERNS-1];
  logic [`NETLIST_FLOPS-1:0] state;
  logic [44:0] inputs [0:MAX_PATTERNS-1];
  logic off_chain = 1'bx;  // every flop off the chains after a load
  string folder;
  string captured_file = "captured.txt";
  string off_chain_text;
  int patterns;
  int captured;

  // A load does not set a flop off the chains, so a test tool takes it as
  // unknown. The runs with 0 and 1 tell its unknowns from those of a macro.
  task automatic load_state;
    `include "netlist_flop_load.svh"
    `include "netlist_flop_unknown.svh"
  endtask

  task automatic read_state;
    `include "netlist_flop_read.svh"
  endtask

  // CAPTURE CYCLE
  // Same edges as a capture cycle of the tester: inputs at 5 ns, core_clk up
  // at 20 ns and down at 40 ns, all with scan_en low.
  initial begin
    if (!$value$plusargs("folder=%s", folder) || !$value$plusargs("patterns=%d", patterns)) begin
      $display("CAPTURE ERROR +folder and +patterns are required");
      $finish;
    end
    if ($value$plusargs("off_chain=%s", off_chain_text))
      off_chain = off_chain_text == "0" ? 1'b0 : off_chain_text == "1" ? 1'b1 : 1'bx;
    void'($value$plusargs("captured=%s", captured_file));
    $readmemb({folder, "/loaded.mem"}, loaded, 0, patterns - 1);
    $readmemb({folder, "/inputs.mem"}, inputs, 0, patterns - 1);
    captured = $fopen({folder, "/", captured_file}, "w");
    for (int pattern = 0; pattern < patterns; pattern++) begin
      state = loaded[pattern];
      load_state;
      #5.0;
      {ro_ready, spi_mosi, ts_reset, trigger, scan_en, link_frame, link_data} = inputs[pattern];
      #15.0;
      core_clk = 1'b1;
      #20.0;
      core_clk = 1'b0;
      #5.0;
      read_state;
      $fwrite(captured, "%b\n", state);
      #15.0;
    end
    $fclose(captured);
    $display("CAPTURE DONE %0d patterns", patterns);
    $finish;
  end

endmodule
