// Table pipeline: window record reads, forwarding, record and cell writes.
module hit_writer (
    input         clk,
    input         rst_n,
    input         chip_rst_n,
    input         scan_en,
    input         hit_valid,
    input  [39:0] hit_data,
    input  [2:0]  hit_link,
    input         hit_masked,
    output        hit_take,
    input         hit_open,
    output        full_drop,
    output [7:0]  full_slot,
    input         retire_valid,
    input  [7:0]  retire_slot,
    input         sweep_valid,
    input  [7:0]  sweep_slot,
    input         look_valid,
    input  [7:0]  look_slot,
    input  [1:0]  look_tag,
    input         look_lost_flag,
    output        look_grant,
    output        look_done,
    output [1:0]  look_done_tag,
    output [12:0] look_head,
    output [5:0]  look_count,
    output        look_lost,
    input  [4:0]  cell_count,
    input  [12:0] fifo_cell,
    output        cell_take,
    output        splice_valid,
    output [12:0] splice_head,
    output [12:0] splice_tail,
    output [5:0]  splice_count,
    input         splice_write,
    input  [12:0] splice_cell,
    output        store_write,
    output [12:0] store_cell,
    output [63:0] store_data,
    output        hit_accepted,
    output        hit_dropped,
    input         inject_armed,
    input         inject_double,
    input  [5:0]  inject_first,
    input  [5:0]  inject_second,
    output        inject_done,
    input         bist_en,
    input         bist_men,
    input         bist_wen,
    input         bist_ren,
    input  [9:0]  bist_addr,
    input         bist_data,
    input         bist_clear,
    output        bist_fail
);

    // PIPELINE REGISTERS
    reg s1_retire;
    reg s1_look;
    reg s1_hit;
    reg [7:0] s1_slot;
    reg s1_open;
    reg [1:0] s1_tag;
    reg [42:0] s1_payload;

    reg s2_retire;
    reg s2_look;
    reg s2_hit;
    reg [7:0] s2_slot;
    reg s2_open;
    reg s2_lost;
    reg [1:0] s2_tag;
    reg [42:0] s2_payload;
    reg [2:0] s2_forward;

    reg s3_table_write;
    reg s3_cell_write;
    reg s3_splice;
    reg s3_look;
    reg [7:0] s3_slot;
    reg [31:0] s3_record;
    reg [12:0] s3_cell;
    reg [12:0] s3_head;
    reg [12:0] s3_tail;
    reg [5:0] s3_count;
    reg s3_lost;
    reg [1:0] s3_tag;
    reg [63:0] s3_data;

    reg s4_valid;
    reg [7:0] s4_slot;
    reg [31:0] s4_record;
    reg [31:0] s5_record;

    // ISSUE
    wire table_write = s3_table_write || sweep_valid;
    wire [7:0] table_write_slot = sweep_valid ? sweep_slot : s3_slot;
    wire [31:0] table_write_record = sweep_valid ? 32'd0 : s3_record;

    wire s1_needs_cell = s1_hit && s1_open;
    wire s2_needs_cell = s2_hit && s2_open;
    wire [4:0] cells_needed = 5'd1 + {4'd0, s1_needs_cell} + {4'd0, s2_needs_cell};

    // A waiting hit goes ahead of a lookup. Retirement can take every second cycle while
    // the cursor catches up after LATENCY falls, and the links still need 0.4 a cycle.
    wire hit_ready = hit_valid && (cell_count >= cells_needed);
    wire issue_retire = retire_valid;
    wire issue_hit = !retire_valid && !sweep_valid && hit_ready;
    wire issue_look = !retire_valid && !sweep_valid && !hit_ready && look_valid;
    wire issue = issue_retire || issue_look || issue_hit;

    wire [7:0] hit_slot = hit_data[38:31];
    wire [7:0] issue_slot = issue_retire ? retire_slot : (issue_hit ? hit_slot : look_slot);

    // A read of the slot that port B writes in this cycle is left to forwarding.
    wire table_read = issue && !(table_write && (table_write_slot == issue_slot));

    assign hit_take = issue_hit;
    assign look_grant = issue_look;

    // WINDOW TABLE
    wire [31:0] table_data;

    sram_2p256x32 win_table (
        .clk        (clk),
        .rst_n      (chip_rst_n),
        .scan_en    (scan_en),
        .read_en    (table_read),
        .read_addr  (issue_slot),
        .read_data  (table_data),
        .write_en   (table_write),
        .write_addr (table_write_slot),
        .write_data (table_write_record),
        .bist_en    (bist_en),
        .bist_men   (bist_men),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail)
    );

    // STAGE 1
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_retire <= 1'b0;
            s1_look <= 1'b0;
            s1_hit <= 1'b0;
        end else begin
            s1_retire <= issue_retire;
            s1_look <= issue_look;
            s1_hit <= issue_hit && !hit_masked;
        end
    end

    always @(posedge clk) begin
        s1_slot <= issue_slot;
        s1_open <= hit_open;
        s1_tag <= look_tag;
        s1_payload <= issue_hit ? {hit_link, hit_data} : 43'd0;
    end

    // STAGE 2
    wire s2_accept;
    wire s2_writes = s2_retire || s2_accept;
    wire forward_s3 = s2_writes && (s2_slot == s1_slot);
    wire forward_s4 = s3_table_write && (s3_slot == s1_slot);
    wire forward_s5 = s4_valid && (s4_slot == s1_slot);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_retire <= 1'b0;
            s2_look <= 1'b0;
            s2_hit <= 1'b0;
        end else begin
            s2_retire <= s1_retire;
            s2_look <= s1_look;
            s2_hit <= s1_hit;
        end
    end

    always @(posedge clk) begin
        s2_slot <= s1_slot;
        s2_open <= s1_open;
        s2_lost <= look_lost_flag;
        s2_tag <= s1_tag;
        s2_payload <= s1_payload;
        s2_forward <= {forward_s3, forward_s4, forward_s5};
    end

    // The newest record wins: the write now leaving stage 3, then the two before it.
    reg [31:0] record;

    always @* begin
        if (s2_forward[2]) begin
            record = s3_record;
        end else if (s2_forward[1]) begin
            record = s4_record;
        end else if (s2_forward[0]) begin
            record = s5_record;
        end else begin
            record = table_data;
        end
    end

    wire [12:0] old_head = record[31:19];
    wire [12:0] old_tail = record[18:6];
    wire [5:0] old_count = record[5:0];
    wire window_full = (old_count == 6'd63);
    wire window_empty = (old_count == 6'd0);

    assign s2_accept = s2_hit && s2_open && !window_full;
    assign cell_take = s2_accept;

    // A retirement issued behind a full-window drop already cleared the loss flag for the next epoch.
    assign full_drop = s2_hit && s2_open && window_full && !(s1_retire && (s1_slot == s2_slot));
    assign full_slot = s2_slot;

    wire [31:0] new_record = s2_retire ? 32'd0
                           : {fifo_cell, window_empty ? fifo_cell : old_tail, old_count + 6'd1};

    // CELL ENCODING
    wire [63:0] clean_word;

    secded_enc encoder (
        .data ({old_head, s2_payload}),
        .word (clean_word)
    );

    wire inject = s2_accept && inject_armed;
    wire [63:0] first_flip = 64'd1 << inject_first;
    wire [63:0] second_flip = inject_double ? (64'd1 << inject_second) : 64'd0;
    wire [63:0] cell_word = inject ? (clean_word ^ first_flip ^ second_flip) : clean_word;

    assign inject_done = inject;

    // STAGE 3
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s3_table_write <= 1'b0;
            s3_cell_write <= 1'b0;
            s3_splice <= 1'b0;
            s3_look <= 1'b0;
        end else begin
            s3_table_write <= s2_writes;
            s3_cell_write <= s2_accept;
            s3_splice <= s2_retire && !window_empty;
            s3_look <= s2_look;
        end
    end

    always @(posedge clk) begin
        s3_slot <= s2_slot;
        s3_record <= new_record;
        s3_cell <= fifo_cell;
        s3_head <= old_head;
        s3_tail <= old_tail;
        s3_count <= old_count;
        s3_lost <= s2_lost || window_full;
        s3_tag <= s2_tag;
    end

    wire data_clk;

    clk_gate data_gate (
        .clk  (clk),
        .en   (s2_writes),
        .te   (scan_en),
        .gclk (data_clk)
    );

    always @(posedge data_clk) begin
        s3_data <= cell_word;
    end

    assign store_write = s3_cell_write || splice_write;
    assign store_cell = s3_cell_write ? s3_cell : splice_cell;
    assign store_data = s3_data;

    assign splice_valid = s3_splice;
    assign splice_head = s3_head;
    assign splice_tail = s3_tail;
    assign splice_count = s3_count;

    assign look_done = s3_look;
    assign look_done_tag = s3_tag;
    assign look_head = s3_head;
    assign look_count = s3_count;
    assign look_lost = s3_lost;

    // FORWARDING HISTORY
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s4_valid <= 1'b0;
        end else begin
            s4_valid <= s3_table_write;
        end
    end

    always @(posedge clk) begin
        s4_slot <= s3_slot;
        s4_record <= s3_record;
        s5_record <= s4_record;
    end

    // COUNTS
    reg accepted_pulse;
    reg dropped_pulse;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accepted_pulse <= 1'b0;
            dropped_pulse <= 1'b0;
        end else begin
            accepted_pulse <= s2_accept;
            dropped_pulse <= s2_hit && !s2_accept;
        end
    end

    assign hit_accepted = accepted_pulse;
    assign hit_dropped = dropped_pulse;

    // CHECKS
    always @(posedge clk) begin
        assert (!(sweep_valid && (retire_valid || s3_table_write)));
        assert (!(s3_cell_write && splice_write));
    end

endmodule
