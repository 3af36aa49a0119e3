// Register file with configuration, status, event counters and soft reset control.
module regfile (
    input         clk,
    input         rst_n,
    input         req_valid,
    input         req_write,
    input  [6:0]  req_addr,
    input  [15:0] req_wdata,
    output [15:0] rdata,
    output [9:0]  latency,
    output [1:0]  nwin_extra,
    output        core_reset_pulse,
    output        link_reset_pulse,
    output        mbist_start_pulse,
    input         core_busy,
    input         mbist_busy,
    input         mbist_done,
    input         mbist_failed,
    input  [9:0]  mbist_fail_flags,
    input  [13:0] free_count,
    input         reinit_valid,
    input  [13:0] reinit_lost_count,
    input         ro_stopped,
    input         hit_accepted,
    input         hit_dropped_window,
    input         trig_accepted,
    input         trig_dropped,
    input  [1:0]  ecc_corrected,
    input  [1:0]  ecc_uncorrectable,
    input  [7:0]  bank_access,
    input  [7:0]  link_drop_toggle,
    input  [7:0]  frame_error_toggle,
    input         trig_drop_toggle,
    output        inject_armed,
    output        inject_double,
    output [5:0]  inject_first,
    output [5:0]  inject_second,
    input         inject_done,
    output [7:0]  link_mask,
    input         scan_en
);

    // ADDRESS MAP
    localparam [6:0] ADDR_ID = 7'h00;
    localparam [6:0] ADDR_CTRL = 7'h01;
    localparam [6:0] ADDR_LATENCY = 7'h02;
    localparam [6:0] ADDR_NWIN_EXTRA = 7'h03;
    localparam [6:0] ADDR_STATUS = 7'h04;
    localparam [6:0] ADDR_MBIST_FAIL = 7'h05;
    localparam [6:0] ADDR_FREE_COUNT = 7'h06;
    localparam [6:0] ADDR_FIRST_COUNTER = 7'h07;
    localparam [6:0] ADDR_ECC_INJECT = 7'h18;
    localparam [6:0] ADDR_LINK_MASK = 7'h19;

    localparam [15:0] CHIP_ID = 16'hB1E2;
    localparam        COUNTERS = 17;

    wire write = req_valid && req_write;

    // SOFT RESETS AND MBIST START
    // MBIST_START wins over the reset bits, and every CTRL write is ignored while MBIST runs.
    reg core_reset_q;
    reg link_reset_q;
    reg mbist_start_q;

    wire control_write = write && (req_addr == ADDR_CTRL) && !mbist_busy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_reset_q <= 1'b0;
            link_reset_q <= 1'b0;
            mbist_start_q <= 1'b0;
        end else begin
            mbist_start_q <= control_write && req_wdata[2];
            core_reset_q <= control_write && req_wdata[0] && !req_wdata[2];
            link_reset_q <= control_write && req_wdata[1] && !req_wdata[2];
        end
    end

    assign core_reset_pulse = core_reset_q;
    assign link_reset_pulse = link_reset_q;
    assign mbist_start_pulse = mbist_start_q;

    // CONFIGURATION
    wire latency_write = write && (req_addr == ADDR_LATENCY);
    wire nwin_write = write && (req_addr == ADDR_NWIN_EXTRA);
    wire inject_write = write && (req_addr == ADDR_ECC_INJECT);

    wire       config_clk;
    reg  [9:0] latency_q;
    reg  [1:0] nwin_q;
    reg  [5:0] first_q;
    reg  [5:0] second_q;

    clk_gate config_gate (
        .clk  (clk),
        .en   (latency_write || nwin_write || inject_write),
        .te   (scan_en),
        .gclk (config_clk)
    );

    always @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            latency_q <= 10'd640;
            nwin_q <= 2'd2;
            first_q <= 6'd0;
            second_q <= 6'd0;
        end else begin
            if (latency_write) begin
                latency_q <= req_wdata[9:0];
            end
            if (nwin_write) begin
                nwin_q <= req_wdata[1:0];
            end
            if (inject_write) begin
                first_q <= req_wdata[5:0];
                second_q <= req_wdata[11:6];
            end
        end
    end

    assign latency = latency_q;
    assign nwin_extra = (nwin_q == 2'd3) ? 2'd2 : nwin_q;
    assign inject_first = first_q;
    assign inject_second = second_q;

    // LINK MASK
    reg [7:0] link_mask_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_mask_q <= 8'd0;
        end else if (write && (req_addr == ADDR_LINK_MASK)) begin
            link_mask_q <= req_wdata[7:0];
        end
    end

    assign link_mask = link_mask_q;

    // ERROR INJECTION ARM
    // A write in the cycle of inject_done arms a new injection, so the write wins.
    reg arm_one;
    reg arm_two;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arm_one <= 1'b0;
            arm_two <= 1'b0;
        end else if (inject_write) begin
            arm_one <= req_wdata[12];
            arm_two <= req_wdata[13];
        end else if (inject_done) begin
            arm_one <= 1'b0;
            arm_two <= 1'b0;
        end
    end

    assign inject_armed = arm_one || arm_two;
    assign inject_double = arm_two;

    // STICKY RE-INITIALIZATION FLAG
    // A re-initialization in the cycle of a clearing write sets the flag again.
    reg reinit_flag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reinit_flag <= 1'b0;
        end else if (reinit_valid) begin
            reinit_flag <= 1'b1;
        end else if (write && (req_addr == ADDR_STATUS) && req_wdata[4]) begin
            reinit_flag <= 1'b0;
        end
    end

    // LINK-SIDE EVENT TOGGLES
    wire [16:0] toggle_in = {trig_drop_toggle, frame_error_toggle, link_drop_toggle};
    wire [16:0] toggle_sync;
    reg  [16:0] toggle_seen;

    genvar toggle;
    generate
        for (toggle = 0; toggle < 17; toggle = toggle + 1) begin : crossing
            sync2 toggle_bit (
                .clk   (clk),
                .rst_n (rst_n),
                .d     (toggle_in[toggle]),
                .q     (toggle_sync[toggle])
            );
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            toggle_seen <= 17'd0;
        end else begin
            toggle_seen <= toggle_sync;
        end
    end

    wire [16:0] toggle_event = toggle_sync ^ toggle_seen;

    function [3:0] ones;
        input [7:0] bits;
        integer position;
        begin
            ones = 4'd0;
            for (position = 0; position < 8; position = position + 1) begin
                ones = ones + {3'd0, bits[position]};
            end
        end
    endfunction

    wire [3:0] link_drops = ones(toggle_event[7:0]);
    wire [3:0] frame_errors = ones(toggle_event[15:8]);
    wire [1:0] trigger_drops = {1'b0, trig_dropped} + {1'b0, toggle_event[16]};

    // COUNTER INCREMENTS
    wire [14*COUNTERS-1:0] increment;

    assign increment[14*0 +: 14] = {13'd0, hit_accepted};
    assign increment[14*1 +: 14] = {13'd0, hit_dropped_window};
    assign increment[14*2 +: 14] = {10'd0, link_drops};
    assign increment[14*3 +: 14] = {10'd0, frame_errors};
    assign increment[14*4 +: 14] = {13'd0, trig_accepted};
    assign increment[14*5 +: 14] = {12'd0, trigger_drops};
    assign increment[14*6 +: 14] = {12'd0, ecc_corrected};
    assign increment[14*7 +: 14] = {12'd0, ecc_uncorrectable};
    assign increment[14*8 +: 14] = reinit_valid ? reinit_lost_count : 14'd0;

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : bank_load
            assign increment[14*(9+bank) +: 14] = {13'd0, bank_access[bank]};
        end
    endgenerate

    // COUNTERS
    // A clearing write takes the cycle, so an event in that cycle is lost.
    wire [16*COUNTERS-1:0] counts;

    genvar index;
    generate
        for (index = 0; index < COUNTERS; index = index + 1) begin : counter
            wire [13:0] step = increment[14*index +: 14];
            wire        clear = write && (req_addr == ADDR_FIRST_COUNTER + index);
            wire        saturated;
            wire [16:0] sum;
            wire        count_clk;
            reg  [15:0] value;

            assign saturated = (value == 16'hFFFF);
            assign sum = {1'b0, value} + {3'd0, step};

            clk_gate count_gate (
                .clk  (clk),
                .en   (clear || ((step != 14'd0) && !saturated)),
                .te   (scan_en),
                .gclk (count_clk)
            );

            always @(posedge count_clk or negedge rst_n) begin
                if (!rst_n) begin
                    value <= 16'd0;
                end else if (clear) begin
                    value <= 16'd0;
                end else if (sum[16]) begin
                    value <= 16'hFFFF;
                end else begin
                    value <= sum[15:0];
                end
            end

            assign counts[16*index +: 16] = value;
        end
    endgenerate

    // READ DATA
    wire [15:0] status = {10'd0, ro_stopped, reinit_flag, mbist_failed, mbist_done, mbist_busy, core_busy};
    wire [4:0]  counter_index = req_addr[4:0] - ADDR_FIRST_COUNTER[4:0];
    reg  [15:0] read_value;

    always @(*) begin
        case (req_addr)
            ADDR_ID: read_value = CHIP_ID;
            ADDR_LATENCY: read_value = {6'd0, latency_q};
            ADDR_NWIN_EXTRA: read_value = {14'd0, nwin_q};
            ADDR_STATUS: read_value = status;
            ADDR_MBIST_FAIL: read_value = {6'd0, mbist_fail_flags};
            ADDR_FREE_COUNT: read_value = {2'd0, free_count};
            ADDR_ECC_INJECT: read_value = {2'd0, arm_two, arm_one, second_q, first_q};
            ADDR_LINK_MASK: read_value = {8'd0, link_mask_q};
            default: read_value = 16'd0;
        endcase
        if ((req_addr >= ADDR_FIRST_COUNTER) && (req_addr < ADDR_FIRST_COUNTER + COUNTERS)) begin
            read_value = counts[16*counter_index +: 16];
        end
    end

    assign rdata = read_value;

endmodule
