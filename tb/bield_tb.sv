`timescale 1ns/1ps

module bield_tb;

  // OPERATIONS (same codes as model/bield_model.py)
  localparam logic [7:0] OP_SPI_WRITE     = 8'h01;
  localparam logic [7:0] OP_SPI_EXPECT    = 8'h02;
  localparam logic [7:0] OP_SPI_RANGE     = 8'h03;
  localparam logic [7:0] OP_TS_RESET      = 8'h04;
  localparam logic [7:0] OP_RST           = 8'h05;
  localparam logic [7:0] OP_RO_READY      = 8'h06;
  localparam logic [7:0] OP_POLL          = 8'h07;
  localparam logic [7:0] OP_SPI_SHORT     = 8'h08;
  localparam logic [7:0] OP_MEASURE       = 8'h09;
  localparam logic [7:0] OP_DRAIN         = 8'h0A;
  localparam logic [7:0] OP_FINISH        = 8'h0B;
  localparam logic [7:0] OP_LOSS_FIGURES  = 8'h0C;
  localparam logic [7:0] OP_TRIGGER_COUNT = 8'h0D;
  localparam logic [7:0] OP_SUM_RANGE     = 8'h0E;
  localparam logic [7:0] OP_RESET_HOLD    = 8'h0F;
  localparam logic [7:0] OP_RST_LINK_STOP = 8'h10;
  localparam logic [7:0] OP_TEST_WRITE    = 8'h11;
  localparam logic [7:0] OP_FAULT         = 8'h12;
  localparam logic [7:0] OP_ACCEPTED_SEEN = 8'h13;
  localparam logic [7:0] OP_LINK_RATE     = 8'h14;
  localparam logic [7:0] OP_COUNTER       = 8'h15;
  localparam logic [7:0] OP_RESET_FRAME   = 8'h16;

  localparam logic [15:0] ID_VALUE = 16'hB1E2;
  localparam int RATE_SLACK = 8;                 // hits of one link, two events' worth
  localparam real RESET_NS = 100.0;              // rst_n pulse of OP_RESET_FRAME

  localparam logic [23:0] END_EDGE = 24'hFFFFFF;
  localparam int HIT_ENTRIES = 65536;
  localparam int TRIGGER_ENTRIES = 16384;
  localparam int ACTION_ENTRIES = 4096;
  localparam int EVENT_ENTRIES = 262144;
  localparam int MAX_EVENT_HITS = 1024;

  // PINS
  real core_period = 10.0;
  real link_period = 19.97;
  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic link_run = 1'b1;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b0;
  logic spi_mosi = 1'b0;
  logic rst_n = 1'b1;
  logic trigger = 1'b0;
  logic ts_reset = 1'b0;
  logic test_mode = 1'b0;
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

  // STIMULUS AND EXPECTED RESULTS
  logic [71:0] hit_mem [0:HIT_ENTRIES-1];
  logic [23:0] trigger_mem [0:TRIGGER_ENTRIES-1];
  logic [95:0] action_mem [0:ACTION_ENTRIES-1];
  logic [79:0] event_mem [0:EVENT_ENTRIES-1];

  // +test may name several cases, separated by commas, which one run plays in turn.
  string case_names [$];
  int case_number = 0;
  int seed;
  int watchdog_us = 0;

  task automatic fail(input string reason);
    if (case_names.size() > 1)
      $display("BENCH FAIL %s (case %s, link cycle %0d, %0t)", reason, case_names[case_number], link_cycle, $realtime);
    else
      $display("BENCH FAIL %s (link cycle %0d, %0t)", reason, link_cycle, $realtime);
    $finish;
  endtask

  function automatic string case_folder(input int number);
    if ($value$plusargs("seed=%d", seed))
      return $sformatf("tests/cases/%s_%0d", case_names[number], seed);
    return $sformatf("tests/cases/%s", case_names[number]);
  endfunction

  function automatic int last_action_edge();
    int last;
    last = 0;
    for (int a = 0; a < ACTION_ENTRIES && action_mem[a][95:72] != END_EDGE; a++)
      last = int'(action_mem[a][95:72]);
    return last;
  endfunction

  task automatic load_case(input int number);
    string folder;
    folder = case_folder(number);
    $readmemh({folder, "/hits.mem"}, hit_mem);
    $readmemh({folder, "/triggers.mem"}, trigger_mem);
    $readmemh({folder, "/actions.mem"}, action_mem);
    $readmemh({folder, "/events.mem"}, event_mem);
  endtask

  // The watchdog covers every case of the run, so each action file is read once here.
  initial begin
    string list;
    int start;
    list = "workload";
    void'($value$plusargs("test=%s", list));
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.substr(i, i) == ",") begin
        case_names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
    for (int number = case_names.size() - 1; number >= 0; number--) begin
      load_case(number);
      watchdog_us += last_action_edge() / 50 + 600;
    end
  end

  // CLOCKS
  // The link clock runs 0.15 % fast and starts at an odd phase, so its edges
  // walk over every phase of the core clock during a run.
  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      core_period = period_ns;
    link_period = 2.0 * core_period * 0.9985;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // Reset falls only after the clocks have run with it high, as on a board,
  // so that the reset synchronizers release once and every flop on a gated or
  // stopped clock then sees the falling edge of its asynchronous reset.
  initial begin
    #0.5;
    spi_cs_n = 1'b1;
    #80.0;
    rst_n = 1'b0;
  end

  // A stopped link clock finishes its high phase and then stays low.
  initial begin
    #(core_period * 0.37 + 0.001);
    forever begin
      #(link_period / 2.0);
      if (link_run || link_clk)
        link_clk = ~link_clk;
    end
  end

  int link_cycle = 0;
  longint core_cycle = 0;
  logic link_restart = 1'b0;
  always @(posedge link_clk) link_cycle <= link_restart ? 0 : link_cycle + 1;
  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // LINK AND TRIGGER DRIVERS
  int hit_index = 0;
  int trigger_index = 0;
  logic [39:0] link_shift [0:7];
  int link_left [0:7];

  initial begin
    for (int link = 0; link < 8; link++)
      link_left[link] = 0;
  end

  always @(negedge link_clk) begin
    int next;
    next = link_cycle + 1;
    while (hit_mem[hit_index][71:48] == next[23:0]) begin
      link_shift[hit_mem[hit_index][42:40]] = hit_mem[hit_index][39:0];
      link_left[hit_mem[hit_index][42:40]] = 10;
      hit_index++;
    end
    if (hit_mem[hit_index][71:48] < next[23:0])
      fail($sformatf("hit %0d scheduled in the past", hit_index));
    for (int link = 0; link < 8; link++) begin
      if (link_left[link] > 0) begin
        link_data[4*link +: 4] <= link_shift[link][39:36];
        link_frame[link] <= (link_left[link] == 10);
        link_shift[link] = link_shift[link] << 4;
        link_left[link]--;
      end else begin
        link_data[4*link +: 4] <= 4'($urandom);
        link_frame[link] <= 1'b0;
      end
    end
    if (trigger_mem[trigger_index] == next[23:0]) begin
      trigger <= 1'b1;
      trigger_index++;
    end else begin
      trigger <= 1'b0;
    end
  end

  // SPI MASTER
  logic [15:0] spi_value;
  longint spi_sample_cycle;

  task automatic spi_frame(input logic write, input logic [6:0] addr, input logic [15:0] data,
                           input int edges);
    logic [31:0] frame;
    frame = {write, addr, 8'h00, data};
    spi_value = 16'h0;
    spi_cs_n = 1'b0;
    #50;
    for (int bit_index = 0; bit_index < edges; bit_index++) begin
      spi_mosi = frame[31 - bit_index];
      #40;
      spi_sclk = 1'b1;
      if (bit_index == 7)
        spi_sample_cycle = core_cycle;
      if (!write && bit_index >= 16)
        spi_value[31 - bit_index] = spi_miso;
      else if (spi_miso !== 1'b0)
        fail($sformatf("spi_miso not low at rising edge %0d of a frame to 0x%02h", bit_index + 1, addr));
      #50;
      spi_sclk = 1'b0;
      #10;
    end
    #40;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #260;
  endtask

  // In test_mode the SPI tree runs on core_clk. Each bit is valid for 2 ns on either
  // side of its rising edge and inverted otherwise, so the edge polarity matters.
  task automatic test_mode_write(input logic [6:0] addr, input logic [15:0] data);
    logic [31:0] frame;
    frame = {1'b1, addr, 8'h00, data};
    test_mode = 1'b1;
    #200;
    @(negedge core_clk);
    spi_cs_n = 1'b0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      #(core_period / 2.0 - 2.0);
      spi_mosi = frame[31 - bit_index];
      @(posedge core_clk);
      #2.0;
      spi_mosi = ~frame[31 - bit_index];
      @(negedge core_clk);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #300;
    test_mode = 1'b0;
    #200;
  endtask

  // FRAME ACROSS A CHIP RESET
  // rst_n falls offset ns after spi_cs_n (before it, if negative) for RESET_NS. A frame
  // that starts after rst_n has risen begins at the earliest the interface allows, with
  // its first rising edge 50 ns after spi_cs_n falls.
  real reset_fall;
  real reset_rise;
  logic reset_done;

  task automatic reset_advance(input real moment);
    if (rst_n && !reset_done && reset_fall <= moment) begin
      #(reset_fall - $realtime);
      rst_n = 1'b0;
    end
    if (!rst_n && reset_rise <= moment) begin
      #(reset_rise - $realtime);
      rst_n = 1'b1;
      reset_done = 1'b1;
    end
    #(moment - $realtime);
  endtask

  task automatic reset_frame(input logic write, input logic [6:0] addr, input logic [15:0] data,
                             input int offset, output logic whole);
    logic [31:0] frame;
    real cs_fall;
    real lead;
    real edge_time;
    string kind;
    kind = write ? "write" : "read";
    frame = {write, addr, 8'h00, data};
    spi_value = 16'h0;
    reset_done = 1'b0;
    cs_fall = $realtime + (offset < 0 ? real'(-offset) : 0.0);
    reset_fall = $realtime + (offset > 0 ? real'(offset) : 0.0);
    reset_rise = reset_fall + RESET_NS;
    lead = (reset_rise <= cs_fall) ? 50.0 : 90.0;
    whole = (reset_rise < cs_fall + lead);

    reset_advance(cs_fall);
    spi_cs_n = 1'b0;
    edge_time = cs_fall + lead;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      reset_advance(edge_time - 40.0);
      spi_mosi = frame[31 - bit_index];
      reset_advance(edge_time);
      spi_sclk = 1'b1;
      if (!write && bit_index >= 16 && (whole || reset_fall > edge_time))
        spi_value[31 - bit_index] = spi_miso;
      else if (spi_miso !== 1'b0)
        fail($sformatf("spi_miso not low at rising edge %0d of a %s frame to 0x%02h with rst_n low from %0d ns",
                       bit_index + 1, kind, addr, offset));
      reset_advance(edge_time + 50.0);
      spi_sclk = 1'b0;
      edge_time += 100.0;
    end
    reset_advance(edge_time);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    reset_advance(edge_time + 260.0);
    if (!reset_done)
      reset_advance(reset_rise);
  endtask

  task automatic spi_write(input logic [6:0] addr, input logic [15:0] data);
    spi_frame(1'b1, addr, data, 32);
  endtask

  task automatic spi_read(input logic [6:0] addr, output logic [15:0] value);
    spi_frame(1'b0, addr, 16'h0, 32);
    value = spi_value;
  endtask

  // READOUT MONITOR
  logic mon_on = 1'b0;
  logic in_event = 1'b0;
  logic have_first = 1'b0;
  logic [19:0] first_word;
  int event_pointer = 0;
  int event_base;
  int event_hits;
  int event_received;
  int event_last_window;
  logic [11:0] event_stamp;
  logic [9:0] event_latency;
  logic [1:0] event_nwin;
  logic event_cuttable;
  logic event_wild;
  logic [2:0] event_flags;
  logic [2:0] event_care;
  logic seen [0:MAX_EVENT_HITS-1];
  int link_window [0:7];
  int link_seq [0:7];
  int number_offset = 0;
  int number_group = -1;
  int events_done = 0;
  int events_cut = 0;
  int triggers_skipped = 0;
  longint hits_received = 0;
  longint last_word_cycle = 0;
  logic stopped = 1'b0;
  int words_after_stop = 0;
  int reset_edges = 0;
  longint link_hits [0:7] = '{default: 0};
  logic watched_taken [0:65535] = '{default: 1'b0};
  int watched_seen = 0;
  logic case_finished = 1'b0;

  function automatic int event_length(input int base);
    return 1 + int'(event_mem[base][15:0]);
  endfunction

  task automatic open_event(input logic [19:0] word);
    int index;
    int scanned;
    logic [79:0] entry;
    logic match;
    index = event_pointer;
    scanned = 0;
    forever begin
      entry = event_mem[index];
      if (entry[63:60] != 4'h1)
        fail($sformatf("header 0x%05h with no trigger left to match", word));
      match = (entry[53:42] == word[11:0]);
      if (match && !entry[33] && entry[59:54] != word[17:12])
        fail($sformatf("header number %0d, expected %0d (stamp %0d)", word[17:12], entry[59:54], word[11:0]));
      if (match && entry[33]) begin
        if (int'(entry[20:17]) != number_group) begin
          number_group = int'(entry[20:17]);
          number_offset = (int'(word[17:12]) - int'(entry[59:54])) & 63;
        end else if (((int'(entry[59:54]) + number_offset) & 63) != int'(word[17:12])) begin
          fail($sformatf("header number %0d out of sequence (stamp %0d)", word[17:12], word[11:0]));
        end
      end
      if (match)
        break;
      if (!entry[35])
        fail($sformatf("header stamp %0d number %0d, expected stamp %0d number %0d (trigger %0d)",
                       word[11:0], word[17:12], entry[53:42], entry[59:54], entry[79:64]));
      triggers_skipped++;
      index += event_length(index);
      scanned++;
      if (scanned > 64)
        fail($sformatf("header stamp %0d matches no trigger", word[11:0]));
    end
    event_base = index;
    event_hits = int'(entry[15:0]);
    event_stamp = entry[53:42];
    event_latency = entry[32:23];
    event_nwin = entry[22:21];
    event_cuttable = entry[34];
    event_wild = entry[16];
    event_flags = entry[41:39];
    event_care = entry[38:36];
    event_received = 0;
    event_last_window = 0;
    for (int j = 0; j < event_hits && j < MAX_EVENT_HITS; j++)
      seen[j] = 1'b0;
    for (int link = 0; link < 8; link++)
      link_window[link] = -1;
    event_pointer = index + 1 + event_hits;
    in_event = 1'b1;
  endtask

  task automatic take_hit(input logic [19:0] first, input logic [19:0] second);
    logic [11:0] window_start;
    logic [4:0] offset;
    logic [11:0] ts;
    logic [2:0] link;
    logic [39:0] hit;
    logic [79:0] entry;
    int found;
    int window;
    int older;
    window_start = (event_stamp - 12'(event_latency)) & 12'hFF8;
    offset = first[17:13] - window_start[4:0];
    if (int'(offset) >= 8 * (int'(event_nwin) + 1))
      fail($sformatf("hit ts[4:0] %0d outside the windows of stamp %0d", first[17:13], event_stamp));
    ts = window_start + 12'(offset);
    link = first[12:10];
    hit = {ts, first[9:0], second[17:12], second[11:4], second[3:0]};
    window = int'(offset) >> 3;
    if (window < event_last_window)
      fail($sformatf("window %0d sent after window %0d (stamp %0d)", window, event_last_window, event_stamp));
    event_last_window = window;
    event_received++;
    hits_received++;
    link_hits[link]++;
    if (event_wild)
      return;
    found = -1;
    for (int j = 0; j < event_hits; j++) begin
      entry = event_mem[event_base + 1 + j];
      if (entry[42:0] == {link, hit}) begin
        found = j;
        break;
      end
    end
    if (found < 0)
      fail($sformatf("hit not sent: link %0d ts %0d pixel 0x%04h tot %0d flags %0h (stamp %0d)",
                     link, ts, hit[27:12], hit[11:4], hit[3:0], event_stamp));
    if (seen[found])
      fail($sformatf("hit sent twice: link %0d ts %0d pixel 0x%04h (stamp %0d)", link, ts, hit[27:12], event_stamp));
    seen[found] = 1'b1;

    // hits near a LINK_MASK write, counted once however many events carry them
    if (entry[58] && !watched_taken[{link, entry[55:43]}]) begin
      watched_taken[{link, entry[55:43]}] = 1'b1;
      watched_seen++;
    end

    // hits of one link come newest first within a window
    if (link_window[link] == window) begin
      older = (link_seq[link] - int'(entry[55:43])) & 8191;
      if (older == 0 || older >= 4096)
        fail($sformatf("link %0d hits out of order in window %0d (stamp %0d)", link, window, event_stamp));
    end
    link_window[link] = window;
    link_seq[link] = int'(entry[55:43]);
  endtask

  task automatic close_event(input logic [19:0] word);
    logic [79:0] entry;
    if (word[9:3] != 7'h0)
      fail($sformatf("trailer 0x%05h has bits 9:3 set", word));
    if (int'(word[17:10]) != event_received)
      fail($sformatf("trailer count %0d, %0d hits received (stamp %0d)", word[17:10], event_received, event_stamp));
    if ((word[2:0] & event_care) != (event_flags & event_care))
      fail($sformatf("trailer flags %03b, expected %03b under mask %03b (stamp %0d)",
                     word[2:0], event_flags, event_care, event_stamp));
    if (!event_wild) begin
      for (int j = 0; j < event_hits; j++) begin
        entry = event_mem[event_base + 1 + j];
        if (!seen[j] && !entry[59])
          fail($sformatf("hit missing: link %0d ts %0d pixel 0x%04h (stamp %0d)",
                         entry[42:40], entry[39:28], entry[27:12], event_stamp));
      end
    end
    in_event = 1'b0;
    events_done++;
  endtask

  task automatic take_word(input logic [19:0] word);
    case (word[19:18])
      2'b00: begin
        if (in_event) begin
          if (!event_cuttable)
            fail($sformatf("event of stamp %0d cut by header 0x%05h", event_stamp, word));
          events_cut++;
          in_event = 1'b0;
        end
        have_first = 1'b0;
        open_event(word);
      end
      2'b01: begin
        if (!in_event)
          fail($sformatf("hit word 0x%05h outside an event", word));
        if (have_first)
          fail($sformatf("hit word 0x%05h follows a first hit word", word));
        first_word = word;
        have_first = 1'b1;
      end
      2'b10: begin
        if (!in_event || !have_first)
          fail($sformatf("second hit word 0x%05h without its first word", word));
        have_first = 1'b0;
        take_hit(first_word, word);
      end
      default: begin
        if (!in_event || have_first)
          fail($sformatf("trailer 0x%05h outside an event or inside a hit", word));
        close_event(word);
      end
    endcase
  endtask

  always @(posedge ro_clk) begin
    if (mon_on) begin
      // stop request: at most 8 words after the first edge with ro_ready low
      if (!ro_ready) begin
        if (!stopped) begin
          stopped = 1'b1;
          words_after_stop = 0;
        end else if (ro_valid) begin
          words_after_stop++;
          if (words_after_stop > 8)
            fail("more than 8 words after ro_ready fell");
        end
      end else begin
        stopped = 1'b0;
      end

      if (!rst_n)
        reset_edges++;
      else
        reset_edges = 0;
      if (reset_edges > 8 && ro_valid)
        fail("ro_valid high during chip reset");

      if (ro_valid) begin
        last_word_cycle = core_cycle;
        take_word(ro_data);
      end
    end
  end

  // MEMORY FAULTS
  // The fault modules of tb/memory_faults.sv read fault_code and count here.
  int fault_code = 0;
  int fault_owners [1:6] = '{default: 0};
  int fault_events = 0;

  task automatic set_fault(input int code);
    if (fault_code != 0 && fault_events == 0)
      fail($sformatf("memory fault %0d never acted", fault_code));
    if (code < 0 || code > 6 || (code != 0 && fault_owners[code] != 1))
      fail($sformatf("memory fault %0d is taken by %0d macros, not one", code,
                     (code >= 1 && code <= 6) ? fault_owners[code] : 0));
    if (code != 0)
      $display("memory fault %0d on at %.1f us", code, $realtime / 1000.0);
    else if (fault_code != 0)
      $display("memory fault %0d off after %0d changes", fault_code, fault_events);
    fault_code = code;
    fault_events = 0;
  endtask

  // ACTIONS
  longint measure_cycle [0:1];
  longint measure_hits [0:1];
  logic [15:0] bank_value [0:1][0:7];
  longint bank_cycle [0:1][0:7];

  task automatic wait_edge(input int target);
    while (link_cycle + 1 < target)
      @(negedge link_clk);
  endtask

  task automatic drain(input int quiet_us, input int limit_us);
    longint start;
    logic [79:0] entry;
    start = core_cycle;
    forever begin
      #1000;
      // every trigger sent so far has been answered
      entry = event_mem[event_pointer];
      if (!in_event && (entry[63:60] != 4'h1 || int'(entry[79:64]) >= trigger_index))
        break;
      if (core_cycle - last_word_cycle > longint'(quiet_us) * 100) begin
        if (in_event && event_cuttable) begin
          in_event = 1'b0;
          events_cut++;
        end
        entry = event_mem[event_pointer];
        while (!in_event && entry[63:60] == 4'h1 && int'(entry[79:64]) < trigger_index && entry[35]) begin
          triggers_skipped++;
          event_pointer += event_length(event_pointer);
          entry = event_mem[event_pointer];
        end
        if (in_event)
          fail($sformatf("event of stamp %0d never ended", event_stamp));
        if (entry[63:60] == 4'h1 && int'(entry[79:64]) < trigger_index)
          fail($sformatf("no event for trigger %0d (stamp %0d)", entry[79:64], entry[53:42]));
        break;
      end
      if (core_cycle - start > longint'(limit_us) * 100)
        fail("readout did not drain");
    end
  endtask

  task automatic measure(input int phase);
    logic [15:0] value;
    longint cycles;
    measure_cycle[phase] = core_cycle;
    measure_hits[phase] = hits_received;
    for (int bank = 0; bank < 8; bank++) begin
      spi_read(7'(8'h10 + bank), value);
      bank_value[phase][bank] = value;
      bank_cycle[phase][bank] = spi_sample_cycle;
    end
    if (phase == 1) begin
      cycles = measure_cycle[1] - measure_cycle[0];
      $display("FIGURE readout_hits_per_kcycle %0d", (measure_hits[1] - measure_hits[0]) * 1000 / cycles);
      $display("FIGURE sustained_cycles %0d", cycles);
      for (int bank = 0; bank < 8; bank++)
        $display("FIGURE bank%0d_accesses_per_kcycle %0d", bank,
                 longint'(16'(bank_value[1][bank] - bank_value[0][bank])) * 1000
                 / (bank_cycle[1][bank] - bank_cycle[0][bank]));
    end
  endtask

  longint rate_cycle [0:3];
  longint rate_hits [0:3][0:7];

  task automatic link_rate(input int phase, input logic [7:0] masked);
    longint reference;
    longint delivered;
    longint expected;
    rate_cycle[phase] = core_cycle;
    for (int link = 0; link < 8; link++)
      rate_hits[phase][link] = link_hits[link];
    if (phase == 3) begin
      for (int link = 0; link < 8; link++) begin
        reference = rate_hits[1][link] - rate_hits[0][link];
        delivered = rate_hits[3][link] - rate_hits[2][link];
        expected = reference * (rate_cycle[3] - rate_cycle[2]) / (rate_cycle[1] - rate_cycle[0]);
        $display("link %0d: %0d hits unmasked, %0d with mask 0x%02h", link, reference, delivered, masked);
        if (masked[link] && delivered != 0)
          fail($sformatf("masked link %0d delivered %0d hits", link, delivered));
        if (!masked[link] && (delivered < expected - RATE_SLACK || delivered > expected + RATE_SLACK))
          fail($sformatf("link %0d delivered %0d hits with mask 0x%02h, %0d without", link, delivered, masked, expected));
      end
    end
  endtask

  function automatic string counter_name(input logic [6:0] addr);
    case (addr)
      7'h07: return "HITS_ACCEPTED";
      7'h08: return "HITS_DROPPED_WINDOW";
      7'h09: return "HITS_DROPPED_LINK";
      7'h0A: return "FRAME_ERRORS";
      7'h0B: return "TRIGGERS_ACCEPTED";
      7'h0C: return "TRIGGERS_DROPPED";
      default: return $sformatf("register 0x%02h", addr);
    endcase
  endfunction

  task automatic pin_action(input logic [95:0] action);
    logic [7:0] op;
    int data;
    int arg2;
    op = action[71:64];
    data = int'(action[47:32]);
    arg2 = int'(action[31:16]);
    #(real'(action[63:56]));
    case (op)
      OP_TS_RESET: fork
        begin
          ts_reset = 1'b1;
          repeat (data) @(negedge link_clk);
          ts_reset = 1'b0;
        end
      join_none
      OP_RST: fork
        begin
          rst_n = 1'b0;
          #(real'(data));
          rst_n = 1'b1;
        end
      join_none
      OP_RST_LINK_STOP: fork
        begin
          link_run = 1'b0;
          #(2.0 * link_period);
          rst_n = 1'b0;
          #(real'(data));
          rst_n = 1'b1;
          #(real'(arg2) * 1000.0);
          link_run = 1'b1;
        end
      join_none
      OP_RO_READY: ro_ready = action[32];
      default: ;
    endcase
  endtask

  task automatic spi_action(input logic [95:0] action);
    logic [7:0] op;
    logic [6:0] addr;
    logic whole;
    string note;
    logic [15:0] data;
    logic [15:0] arg2;
    logic [15:0] arg3;
    logic [15:0] value;
    logic [15:0] other;
    longint start;
    op = action[71:64];
    addr = action[54:48];
    data = action[47:32];
    arg2 = action[31:16];
    arg3 = action[15:0];
    #(real'(action[63:56]));
    case (op)
      OP_SPI_WRITE: spi_write(addr, data);
      OP_SPI_EXPECT: begin
        spi_read(addr, value);
        if ((value & arg2) != (data & arg2))
          fail($sformatf("register 0x%02h reads 0x%04h, expected 0x%04h under mask 0x%04h", addr, value, data, arg2));
      end
      OP_SPI_RANGE: begin
        spi_read(addr, value);
        if (value < data || value > arg2)
          fail($sformatf("register 0x%02h reads %0d, expected %0d to %0d", addr, value, data, arg2));
      end
      OP_POLL: begin
        start = core_cycle;
        forever begin
          spi_read(addr, value);
          if ((value & arg2) == data)
            break;
          if (core_cycle - start > longint'(arg3) * 100)
            fail($sformatf("register 0x%02h stays 0x%04h, waiting for 0x%04h under 0x%04h", addr, value, data, arg2));
        end
      end
      OP_SPI_SHORT: spi_frame(1'b1, addr, data, int'(arg2));
      OP_TEST_WRITE: test_mode_write(addr, data);
      OP_FAULT: set_fault(int'(data));
      OP_ACCEPTED_SEEN: begin
        spi_read(7'h07, value);
        if (int'(value) != int'(data) + watched_seen)
          fail($sformatf("HITS_ACCEPTED %0d, expected %0d and %0d hits seen near LINK_MASK writes",
                         value, data, watched_seen));
        watched_seen = 0;
      end
      OP_LINK_RATE: link_rate(int'(data), arg2[7:0]);
      OP_COUNTER: begin
        note = ro_ready ? "" : " with ro_ready low";
        spi_read(addr, value);
        if (value < data || value > arg2)
          fail($sformatf("%s reads %0d%s, expected %0d to %0d", counter_name(addr), value, note, data, arg2));
      end
      OP_RESET_FRAME: begin
        // A write is read back 1 us after its frame, a whole read is compared at once.
        reset_frame(action[55], addr, data, int'($signed(arg3)), whole);
        if (!action[55] && whole && spi_value != arg2)
          fail($sformatf("register 0x%02h reads 0x%04h in a read frame that starts after rst_n rises, expected 0x%04h",
                         addr, spi_value, arg2));
        if (action[55]) begin
          #1000;
          spi_read(addr, value);
          if (value != arg2)
            fail($sformatf("register 0x%02h reads 0x%04h after a write frame of 0x%04h with rst_n low from %0d ns, expected 0x%04h",
                           addr, value, data, $signed(arg3), arg2));
        end
      end
      OP_MEASURE: measure(int'(data));
      OP_DRAIN: drain(int'(data), int'(arg3));
      OP_LOSS_FIGURES: begin
        spi_read(7'h08, value);
        spi_read(7'h09, other);
        start = longint'(value) + longint'(other);
        spi_read(7'h0F, value);
        start += longint'(value);
        $display("FIGURE hits_lost %0d", start);
        $display("FIGURE hits_delivered %0d", hits_received);
      end
      OP_TRIGGER_COUNT: begin
        // missing triggers include those that the model drops in every set and leaves out
        spi_read(7'h0C, value);
        if (int'(value) != trigger_index - events_done - events_cut)
          fail($sformatf("TRIGGERS_DROPPED %0d, %0d triggers missing in the stream", value,
                         trigger_index - events_done - events_cut));
        spi_read(7'h0B, value);
        if (int'(value) != events_done + events_cut)
          fail($sformatf("TRIGGERS_ACCEPTED %0d, %0d events in the stream", value, events_done + events_cut));
        if (data[0]) begin
          $display("FIGURE triggers_dropped %0d", triggers_skipped);
          $display("FIGURE events %0d", events_done);
        end
      end
      OP_SUM_RANGE: begin
        spi_read(7'h07, value);
        start = longint'(value);
        spi_read(7'h08, value);
        start += longint'(value);
        spi_read(7'h09, value);
        start += longint'(value);
        if (start < longint'(data) || start > longint'(arg2))
          fail($sformatf("hits counted %0d, sent %0d to %0d", start, data, arg2));
      end
      OP_RESET_HOLD: begin
        rst_n = 1'b0;
        #(real'(data));
        rst_n = 1'b1;
        spi_read(7'h00, value);
        if (value != ID_VALUE)
          fail($sformatf("ID reads 0x%04h in the first frame after rst_n", value));
      end
      OP_FINISH: begin
        if (in_event && !event_cuttable)
          fail("run ended inside an event");
        if (case_names.size() > 1)
          $display("case %s: events %0d, cut %0d, triggers skipped %0d, hits %0d", case_names[case_number],
                   events_done, events_cut, triggers_skipped, hits_received);
        else
          $display("events %0d, cut %0d, triggers skipped %0d, hits %0d",
                   events_done, events_cut, triggers_skipped, hits_received);
        case_finished = 1'b1;
      end
      default: ;
    endcase
  endtask

  function automatic logic is_pin_op(input logic [7:0] op);
    return op == OP_TS_RESET || op == OP_RST || op == OP_RST_LINK_STOP || op == OP_RO_READY;
  endfunction

  // NEXT CASE
  // The chip is held in reset while the bench restarts its edge count, files and
  // checks. The main loop then releases it at edge 10, as at the start of a run.
  logic pins_idle = 1'b0;

  task automatic next_case();
    rst_n = 1'b0;
    if (!pins_idle)
      fail("pin actions left at the end of the case");
    ro_ready = 1'b1;
    ts_reset = 1'b0;
    test_mode = 1'b0;
    link_run = 1'b1;
    link_restart = 1'b1;
    @(posedge link_clk);
    #1;
    link_restart = 1'b0;
    load_case(case_number + 1);
    case_number++;
    hit_index = 0;
    trigger_index = 0;
    for (int link = 0; link < 8; link++) begin
      link_left[link] = 0;
      link_hits[link] = 0;
    end
    in_event = 1'b0;
    have_first = 1'b0;
    event_pointer = 0;
    number_offset = 0;
    number_group = -1;
    events_done = 0;
    events_cut = 0;
    triggers_skipped = 0;
    hits_received = 0;
    last_word_cycle = core_cycle;
    stopped = 1'b0;
    for (int index = 0; index < 65536; index++)
      watched_taken[index] = 1'b0;
    watched_seen = 0;
    case_finished = 1'b0;
  endtask

  // The three processes stand apart, without fork and join, because the
  // sign-off build compiles a long process on its own and loses a fork's state.
  initial begin
    #1;
    #(real'(watchdog_us) * 1000.0);
    fail("watchdog");
  end

  initial begin
    int number;
    #1;
    forever begin
      number = case_number;
      pins_idle = 1'b0;
      for (int a = 0; a < ACTION_ENTRIES && action_mem[a][95:72] != END_EDGE; a++) begin
        if (is_pin_op(action_mem[a][71:64])) begin
          wait_edge(int'(action_mem[a][95:72]));
          pin_action(action_mem[a]);
        end
      end
      pins_idle = 1'b1;
      wait (case_number != number);
    end
  end

  initial begin
    #1;
    forever begin
      wait_edge(10);
      rst_n = 1'b1;
      mon_on = 1'b1;
      for (int a = 0; a < ACTION_ENTRIES && action_mem[a][95:72] != END_EDGE && !case_finished; a++) begin
        if (!is_pin_op(action_mem[a][71:64])) begin
          wait_edge(int'(action_mem[a][95:72]));
          spi_action(action_mem[a]);
        end
      end
      if (!case_finished) begin
        #1;
        fail("actions ended without a finish");
      end
      if (case_number == case_names.size() - 1) begin
        $display("BENCH PASS");
        $finish;
      end
      next_case();
    end
  end

endmodule

