// SPI mode 0 register port with a toggle handshake into the core.
module spi_slave (
    input         sclk,
    input         cs_n,
    input         mosi,
    output        miso,
    input         rst_n,
    input         core_clk,
    input         core_rst_n,
    output        req_valid,
    output        req_write,
    output [6:0]  req_addr,
    output [15:0] req_wdata,
    input  [15:0] rdata,
    input         scan_en
);

    // FRAME SHIFT REGISTER
    wire frame_rst_n = !cs_n;

    reg [5:0]  edges;         // rising edges so far, stops at 32
    reg [29:0] shift;
    reg        frame_write;

    always @(posedge sclk or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            edges <= 6'd0;
            shift <= 30'd0;
            frame_write <= 1'b0;
        end else begin
            shift <= {shift[28:0], mosi};
            if (edges != 6'd32) begin
                edges <= edges + 6'd1;
            end
            if (edges == 6'd0) begin
                frame_write <= mosi;
            end
        end
    end

    // FRAME START
    // A frame counts only if its first rising edge comes after rst_n has risen, so a
    // frame cut by the chip reset loads nothing with the edges left after it. The flop
    // is cleared straight from rst_n, because a frame may start as soon as rst_n rises.
    reg frame_ok;

    always @(posedge sclk or negedge rst_n) begin
        if (!rst_n) begin
            frame_ok <= 1'b0;
        end else if (edges == 6'd0) begin
            frame_ok <= 1'b1;
        end
    end

    // HELD REQUEST
    // The request is held in flops that only the chip reset clears, so the core can
    // read it after the toggle has crossed even if spi_cs_n has risen meanwhile.
    wire load_read = frame_ok && (edges == 6'd7) && !frame_write;
    wire load_write = frame_ok && (edges == 6'd31) && frame_write;

    wire [23:0] request_next = load_write ? {1'b1, shift[29:23], shift[14:0], mosi} : {1'b0, shift[5:0], mosi, 16'd0};

    wire        held_clk;
    reg  [23:0] held;
    reg         request_toggle;

    clk_gate held_gate (
        .clk  (sclk),
        .en   (load_read || load_write),
        .te   (scan_en),
        .gclk (held_clk)
    );

    always @(posedge held_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            held <= 24'd0;
        end else begin
            held <= request_next;
        end
    end

    always @(posedge sclk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            request_toggle <= 1'b0;
        end else if (load_read || load_write) begin
            request_toggle <= !request_toggle;
        end
    end

    assign req_write = held[23];
    assign req_addr = held[22:16];
    assign req_wdata = held[15:0];

    // CORE HANDSHAKE
    wire toggle_sync;
    reg  toggle_seen;
    reg  request_pulse;
    reg  read_capture;

    sync2 toggle_crossing (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (request_toggle),
        .q     (toggle_sync)
    );

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            toggle_seen <= 1'b0;
            request_pulse <= 1'b0;
            read_capture <= 1'b0;
        end else begin
            toggle_seen <= toggle_sync;
            request_pulse <= toggle_sync ^ toggle_seen;
            read_capture <= request_pulse && !held[23];
        end
    end

    assign req_valid = request_pulse;

    // READ DATA HOLD
    wire        read_clk;
    reg  [15:0] read_hold;

    clk_gate read_gate (
        .clk  (core_clk),
        .en   (read_capture),
        .te   (scan_en),
        .gclk (read_clk)
    );

    always @(posedge read_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            read_hold <= 16'd0;
        end else begin
            read_hold <= rdata;
        end
    end

    // MISO SHIFT
    // Each bit is launched by the rising edge that samples the one before it, so it has a
    // whole period to reach the master. The hold register was loaded hundreds of
    // nanoseconds before the 16th rising edge. The chip reset clears these flops as well,
    // so a read frame that it cuts sends nothing more. They take 0 for the rest of such
    // a frame, so the release of that reset changes nothing.
    wire       miso_rst_n = frame_rst_n && rst_n;
    reg [14:0] out_shift;
    reg        miso_q;

    always @(posedge sclk or negedge miso_rst_n) begin
        if (!miso_rst_n) begin
            out_shift <= 15'd0;
            miso_q <= 1'b0;
        end else if (frame_ok && !frame_write && (edges == 6'd15)) begin
            out_shift <= read_hold[14:0];
            miso_q <= read_hold[15];
        end else if (!frame_write && (edges > 6'd15) && (edges < 6'd31)) begin
            out_shift <= {out_shift[13:0], 1'b0};
            miso_q <= out_shift[14];
        end else begin
            miso_q <= 1'b0;
        end
    end

    assign miso = miso_q;

endmodule
