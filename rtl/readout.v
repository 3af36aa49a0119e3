// Readout: event framer, chain walker, readout FIFO and output stage.
module readout (
    input         clk,
    input         rst_n,
    input         chip_rst_n,
    input         scan_en,
    input         queue_valid,
    input  [31:0] queue_entry,
    output        queue_pop,
    output        look_valid,
    output [7:0]  look_slot,
    output [1:0]  look_tag,
    input         look_grant,
    input         look_done,
    input  [1:0]  look_done_tag,
    input  [12:0] look_head,
    input  [5:0]  look_count,
    input         look_lost,
    output        release_valid,
    output [7:0]  release_slot,
    output        store_request,
    output [12:0] store_cell,
    input         store_grant,
    output        store_cancel,
    input         store_valid,
    input  [12:0] store_pointer,
    input  [55:0] store_data,
    input         store_corrected,
    input         store_uncorrectable,
    input         ro_ready,
    output [19:0] ro_data,
    output        ro_valid,
    output        ro_stopped,
    input         bist_en,
    input         bist_men,
    input         bist_wen,
    input         bist_ren,
    input  [9:0]  bist_addr,
    input         bist_data,
    input         bist_clear,
    output        bist_fail
);

    // EVENT
    reg event_active;
    reg header_pending;
    reg trailer_pending;
    reg [5:0] number;
    reg [11:0] stamp;
    reg [8:0] first_window;
    reg [1:0] last;
    reg [2:0] missing;
    reg [7:0] hit_count;
    reg [2:0] flags;                    // missing window, lost hits, uncorrectable cell
    reg [19:0] trailer_word;

    // LOOKUPS
    reg look_active;
    reg [1:0] look_index;
    reg [7:0] look_target;              // slot of the lookup at look_index
    reg [2:0] window_ready;
    reg [38:0] window_head;
    reg [17:0] window_count;

    // WALKER
    reg [1:0] walk_index;
    reg window_open;
    reg inflight;
    reg [12:0] pointer;
    reg [5:0] left;
    reg space_ok;
    reg cancel_next;
    reg release_pulse;
    reg [7:0] release_target;

    // FIFO
    reg [9:0] write_pointer;
    reg [9:0] read_pointer;
    reg [1:0] emit_phase;
    reg [35:0] emit_hit;

    // WORD SOURCES
    wire write_trailer = (emit_phase == 2'd0) && trailer_pending;
    wire write_header = (emit_phase == 2'd0) && !trailer_pending && header_pending;
    wire write_enable = (emit_phase != 2'd0) || write_trailer || write_header;

    // EVENT START
    // An event starts, like a cell read, only with room in the FIFO (space_ok: at most
    // 496 words used a cycle before). The words that can follow one such check, the
    // header or trailer and the four words of two cells, stay within the 512.
    assign queue_pop = !event_active && !header_pending && queue_valid && space_ok;

    // LOOKUP ISSUE
    wire look_skip = missing[look_index];

    assign look_valid = look_active && !look_skip;
    assign look_slot = look_target;
    assign look_tag = look_index;

    wire look_advance = look_active && (look_grant || look_skip);

    // WINDOW SELECTION
    wire [12:0] current_head = window_head[walk_index * 13 +: 13];
    wire [5:0] current_count = window_count[walk_index * 6 +: 6];
    wire at_window = event_active && !window_open && !header_pending && (walk_index <= last);
    wire window_skip = at_window && missing[walk_index];
    wire window_start = at_window && !missing[walk_index] && window_ready[walk_index];
    wire window_empty = window_start && (current_count == 6'd0);
    wire window_enter = window_start && (current_count != 6'd0);
    wire walk_done = event_active && !window_open && !header_pending && (walk_index > last);

    // CELL READS
    // The next read leaves in the decode cycle from the raw pointer. A corrected word
    // cancels it and the walker retries from the corrected pointer in the next cycle. A
    // double error ends the window and cancels that read, so its data never reaches the walker.
    wire decode = store_valid;
    wire decode_good = decode && !store_uncorrectable;
    wire decode_bad = decode && store_uncorrectable;
    wire decode_fixed = decode && store_corrected;
    wire last_cell = (left == 6'd1);

    wire request_enter = window_enter && space_ok;
    wire request_next = window_open && decode && !last_cell && space_ok;
    wire request_retry = window_open && !decode && !inflight && space_ok;

    assign store_request = request_enter || request_next || request_retry;
    assign store_cell = decode ? store_pointer : (window_open ? pointer : current_head);
    assign store_cancel = cancel_next;

    wire window_close = window_open && (decode_bad || (decode_good && last_cell));
    wire release_now = window_empty || window_close;
    wire advance = window_skip || window_empty || window_close;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_active <= 1'b0;
            header_pending <= 1'b0;
            trailer_pending <= 1'b0;
            last <= 2'd0;
            missing <= 3'd0;
            hit_count <= 8'd0;
            flags <= 3'd0;
            look_active <= 1'b0;
            look_index <= 2'd0;
            window_ready <= 3'd0;
            walk_index <= 2'd0;
            window_open <= 1'b0;
            inflight <= 1'b0;
            left <= 6'd0;
            cancel_next <= 1'b0;
            release_pulse <= 1'b0;
        end else begin
            // event boundaries
            if (queue_pop) begin
                event_active <= 1'b1;
                header_pending <= 1'b1;
                last <= queue_entry[4:3];
                missing <= queue_entry[2:0];
                hit_count <= 8'd0;
                flags <= 3'd0;
                look_active <= 1'b1;
                look_index <= 2'd0;
                window_ready <= 3'd0;
                walk_index <= 2'd0;
            end else begin
                if (walk_done) begin
                    event_active <= 1'b0;
                end
                if (write_header) begin
                    header_pending <= 1'b0;
                end

                if (look_advance) begin
                    look_index <= look_index + 2'd1;
                    if (look_index == last) begin
                        look_active <= 1'b0;
                    end
                end
                if (look_done) begin
                    window_ready[look_done_tag] <= 1'b1;
                end

                if (decode_good && window_open) begin
                    hit_count <= hit_count + 8'd1;
                end
                if (window_skip) begin
                    flags[0] <= 1'b1;
                end
                if (look_done && look_lost) begin
                    flags[1] <= 1'b1;
                end
                if (decode_bad && window_open) begin
                    flags[2] <= 1'b1;
                end
                if (advance) begin
                    walk_index <= walk_index + 2'd1;
                end
            end

            if (walk_done) begin
                trailer_pending <= 1'b1;
            end else if (write_trailer) begin
                trailer_pending <= 1'b0;
            end

            // walker
            if (window_enter) begin
                window_open <= 1'b1;
                left <= current_count;
            end else if (window_close) begin
                window_open <= 1'b0;
            end else if (decode_good) begin
                left <= left - 6'd1;
            end

            if (decode_bad || decode_fixed) begin
                inflight <= 1'b0;
            end else if (store_grant) begin
                inflight <= 1'b1;
            end else if (decode) begin
                inflight <= 1'b0;
            end

            cancel_next <= (decode_bad || decode_fixed) && store_grant;
            release_pulse <= release_now;
        end
    end

    integer slot;

    always @(posedge clk) begin
        if (queue_pop) begin
            number <= queue_entry[31:26];
            stamp <= queue_entry[25:14];
            first_window <= queue_entry[13:5];
            look_target <= queue_entry[12:5];
        end else if (look_advance) begin
            look_target <= look_target + 8'd1;
        end
        // Write the window fields through constant selects. A variable select at a stride
        // of 13 or 6 leaves Yosys as a part-select with a negative base, which Verilator
        // evaluates as a right shift, so windows 1 and 2 would read as empty.
        for (slot = 0; slot < 3; slot = slot + 1) begin
            if (look_done && (look_done_tag == slot[1:0])) begin
                window_head[slot * 13 +: 13] <= look_head;
                window_count[slot * 6 +: 6] <= look_count;
            end
        end
        if (window_enter) begin
            pointer <= current_head;
        end else if (decode_good) begin
            pointer <= store_data[55:43];
        end
        if (release_now) begin
            release_target <= first_window[7:0] + {6'd0, walk_index};
        end
        if (walk_done) begin
            trailer_word <= {2'b11, hit_count, 7'd0, flags};
        end
    end

    assign release_valid = release_pulse;
    assign release_slot = release_target;

    // FIFO WRITE

    wire [19:0] header_word = {2'b00, number, stamp};
    wire [19:0] first_word = {2'b01, emit_hit[32:28], emit_hit[35:33], emit_hit[27:18]};
    wire [19:0] second_word = {2'b10, emit_hit[17:0]};

    reg [19:0] write_word;

    always @* begin
        case (emit_phase)
            2'd1: write_word = first_word;
            2'd2: write_word = second_word;
            default: write_word = trailer_pending ? trailer_word : header_word;
        endcase
    end

    wire [9:0] used = write_pointer - read_pointer;
    wire ready_sync;
    wire read_enable = ready_sync && (used != 10'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            emit_phase <= 2'd0;
            write_pointer <= 10'd0;
            read_pointer <= 10'd0;
            space_ok <= 1'b0;
        end else begin
            if (decode_good && window_open) begin
                emit_phase <= 2'd1;
            end else if (emit_phase == 2'd1) begin
                emit_phase <= 2'd2;
            end else begin
                emit_phase <= 2'd0;
            end
            if (write_enable) begin
                write_pointer <= write_pointer + 10'd1;
            end
            if (read_enable) begin
                read_pointer <= read_pointer + 10'd1;
            end
            space_ok <= (used <= 10'd496);
        end
    end

    always @(posedge clk) begin
        if (decode_good && window_open) begin
            emit_hit <= {store_data[42:40], store_data[32:0]};
        end
    end

    // READOUT FIFO
    wire [31:0] fifo_data;

    sram_2p512x32 ro_fifo (
        .clk        (clk),
        .rst_n      (chip_rst_n),
        .scan_en    (scan_en),
        .write_en   (write_enable),
        .write_addr (write_pointer[8:0]),
        .write_data ({12'd0, write_word}),
        .read_en    (read_enable),
        .read_addr  (read_pointer[8:0]),
        .read_data  (fifo_data),
        .bist_en    (bist_en),
        .bist_men   (bist_men),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail)
    );

    // OUTPUT STAGE
    // A stop reaches the read enable at most three edges after ro_ready falls, with three
    // words then in the read pipeline, so at most five words follow (eight are allowed).
    // The synchronizer takes only the chip reset, so STATUS bit 5 keeps following ro_ready
    // through a datapath reset and MBIST.
    sync2 ready_sync_flops (
        .clk   (clk),
        .rst_n (chip_rst_n),
        .d     (ro_ready),
        .q     (ready_sync)
    );

    reg [1:0] read_valid;
    reg output_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 2'b00;
            output_valid <= 1'b0;
        end else begin
            read_valid <= {read_valid[0], read_enable};
            output_valid <= read_valid[1];
        end
    end

    wire output_clk;

    clk_gate output_gate (
        .clk  (clk),
        .en   (read_valid[1]),
        .te   (scan_en),
        .gclk (output_clk)
    );

    reg [19:0] output_data;

    always @(posedge output_clk) begin
        output_data <= fifo_data[19:0];
    end

    assign ro_data = output_data;
    assign ro_valid = output_valid;
    assign ro_stopped = !ready_sync;

    // CHECKS
    always @(posedge clk) begin
        assert (!(write_enable && (used == 10'd512)));
        assert (!(decode_good && window_open && (emit_phase == 2'd1)));
        assert (!(decode && !window_open));
    end

endmodule
