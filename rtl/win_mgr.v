// Window manager: per-slot flops, retirement cursor, release requests and the initialization sweep.
module win_mgr (
    input         clk,
    input         rst_n,
    input  [11:0] ts_core,
    input  [9:0]  latency,
    output        init_busy,
    input  [8:0]  hit_window,
    input         hit_issue,
    input         hit_masked,
    output        hit_open,
    input         full_drop,
    input  [7:0]  full_slot,
    input  [7:0]  look_slot,
    output        look_lost,
    input         take_valid,
    input  [8:0]  take_window,
    output        take_ok,
    input         release_valid,
    input  [7:0]  release_slot,
    output        retire_valid,
    output [7:0]  retire_slot,
    output        sweep_valid,
    output [7:0]  sweep_slot
);

    // SLOT FLOPS
    reg [255:0] epoch;
    reg [255:0] pending;
    reg [255:0] stale;
    reg [255:0] lost;
    reg [1023:0] refs;

    wire [255:0] refs_zero;
    wire [255:0] refs_one;

    // SEQUENCE
    localparam [1:0] WAIT = 2'd0;
    localparam [1:0] LOAD = 2'd1;
    localparam [1:0] SWEEP = 2'd2;
    localparam [1:0] RUN = 2'd3;

    reg [1:0] phase;
    reg [7:0] sweep_count;
    reg [8:0] cursor;
    reg [7:0] age;
    reg due;
    reg release_pending;
    reg [7:0] release_target;

    wire [8:0] now = ts_core[11:3];
    wire [7:0] cursor_slot = cursor[7:0];
    wire cursor_epoch = cursor[8];

    assign init_busy = (phase != RUN);
    assign sweep_valid = (phase == SWEEP);
    assign sweep_slot = sweep_count;

    // HIT AND LOOKUP CHECKS
    wire [7:0] hit_slot = hit_window[7:0];
    wire hit_epoch = hit_window[8];
    wire hit_slot_epoch = epoch[hit_slot];
    wire hit_slot_pending = pending[hit_slot];
    wire hit_slot_stale = stale[hit_slot];

    assign hit_open = (hit_slot_epoch == hit_epoch) && !hit_slot_pending && !hit_slot_stale;

    // A hit of the slot's own epoch while it is pending is older than the window and loses nothing.
    wire hit_lost = hit_issue && (hit_slot_stale || (hit_slot_pending && (hit_slot_epoch != hit_epoch)));

    // The loss is applied a cycle late, so the set starts from a flop. No retirement
    // issues together with a hit, so a clear can only follow it, never be overtaken.
    reg lost_valid;
    reg [7:0] lost_slot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lost_valid <= 1'b0;
            lost_slot <= 8'd0;
        end else begin
            lost_valid <= hit_lost && !hit_masked;
            lost_slot <= hit_slot;
        end
    end

    // The lookup flag is registered here and joins the table pipeline at stage 1.
    reg look_lost_hold;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            look_lost_hold <= 1'b0;
        end else begin
            look_lost_hold <= lost[look_slot] || (lost_valid && (lost_slot == look_slot));
        end
    end

    assign look_lost = look_lost_hold;

    // REFERENCES
    wire [7:0] take_slot = take_window[7:0];
    wire take_blocked = release_pending && (release_target == take_slot);

    assign take_ok = (epoch[take_slot] == take_window[8]) && !stale[take_slot] && !take_blocked;

    wire take = take_valid && take_ok;

    // The last reference of a pending slot retires it in the next cycle.
    wire release_fire = release_valid && refs_one[release_slot] && pending[release_slot]
                     && !(take && (take_slot == release_slot));

    // CURSOR
    // The cursor waits a cycle when a reference moves on its slot, so its decision sees the
    // count. The epoch and reference state of the cursor slot are registered a cycle before
    // the decision, so the cursor also waits after a reference move, a release retirement
    // or the sweep, any of which may have changed that state.
    wire cursor_blocked = (take_valid && (take_slot == cursor_slot))
                       || (release_valid && (release_slot == cursor_slot));

    reg cursor_quiet;
    reg cursor_match;
    reg cursor_free;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cursor_quiet <= 1'b0;
            cursor_match <= 1'b0;
            cursor_free <= 1'b0;
        end else begin
            cursor_quiet <= (phase == RUN) && !cursor_blocked && !release_pending;
            cursor_match <= (epoch[cursor_slot] == cursor_epoch);
            cursor_free <= refs_zero[cursor_slot];
        end
    end

    wire cursor_step = (phase == RUN) && due && cursor_quiet && !release_pending && !cursor_blocked;
    wire cursor_retire = cursor_step && cursor_match && cursor_free;
    wire cursor_hold = cursor_step && cursor_match && !cursor_free;
    wire cursor_stale = cursor_step && !cursor_match;

    assign retire_valid = release_pending || cursor_retire;
    assign retire_slot = release_pending ? release_target : cursor_slot;

    // A released slot opens for the epoch of its next window at or after the cursor. The
    // epoch is taken when the release fires, because a cursor step in that cycle cannot
    // pass the released slot.
    reg release_epoch;
    wire sweep_epoch = (sweep_count >= cursor_slot) ? cursor_epoch : !cursor_epoch;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= WAIT;
            sweep_count <= 8'd0;
            cursor <= 9'd0;
            age <= 8'd0;
            due <= 1'b0;
            release_pending <= 1'b0;
            release_target <= 8'd0;
            release_epoch <= 1'b0;
        end else begin
            age <= {1'b0, latency[9:3]} + 8'd13;

            case (phase)
                WAIT: begin
                    phase <= LOAD;
                end
                LOAD: begin
                    cursor <= now - {1'b0, age};
                    phase <= SWEEP;
                end
                SWEEP: begin
                    sweep_count <= sweep_count + 8'd1;
                    if (sweep_count == 8'd255) begin
                        phase <= RUN;
                    end
                end
                default: begin
                    if (cursor_step) begin
                        cursor <= cursor + 9'd1;
                    end
                end
            endcase

            due <= !cursor_step && ((now - cursor) >= {1'b0, age});

            release_pending <= release_fire;
            if (release_fire) begin
                release_target <= release_slot;
                release_epoch <= (release_slot >= cursor_slot) ? cursor_epoch : !cursor_epoch;
            end
        end
    end

    // SLOT UPDATES
    // Each source compares its own slot register, so no slot mux sits in front of the
    // 256 decoders. The sweep, a release retirement and the cursor never act together.
    // The sweep only sets the epoch, since the datapath reset that precedes it has
    // already cleared the other flags.
    wire sweeping = (phase == SWEEP);

    genvar index;

    generate
        for (index = 0; index < 256; index = index + 1) begin : slot_flops
            wire sweep_here = sweeping && (sweep_count == index);
            wire release_retire_here = release_pending && (release_target == index);
            wire cursor_here = (cursor_slot == index);
            wire lost_here = (lost_valid && (lost_slot == index)) || (full_drop && (full_slot == index));
            wire take_here = take && (take_slot == index);
            wire release_here = release_valid && (release_slot == index);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    epoch[index] <= 1'b0;
                    pending[index] <= 1'b0;
                    stale[index] <= 1'b0;
                    lost[index] <= 1'b0;
                    refs[index * 4 +: 4] <= 4'd0;
                end else begin
                    if (sweep_here) begin
                        epoch[index] <= sweep_epoch;
                    end else if (release_retire_here) begin
                        epoch[index] <= release_epoch;
                    end else if (cursor_here && cursor_retire) begin
                        epoch[index] <= !cursor_epoch;
                    end

                    if (release_retire_here) begin
                        pending[index] <= 1'b0;
                    end else if (cursor_here && cursor_hold) begin
                        pending[index] <= 1'b1;
                    end

                    if (release_retire_here) begin
                        stale[index] <= 1'b0;
                    end else if (cursor_here && cursor_stale) begin
                        stale[index] <= 1'b1;
                    end

                    if (cursor_here && cursor_retire) begin
                        lost[index] <= 1'b0;
                    end else if (lost_here) begin
                        lost[index] <= 1'b1;
                    end

                    if (take_here && !release_here) begin
                        refs[index * 4 +: 4] <= refs[index * 4 +: 4] + 4'd1;
                    end else if (release_here && !take_here) begin
                        refs[index * 4 +: 4] <= refs[index * 4 +: 4] - 4'd1;
                    end
                end
            end

            assign refs_zero[index] = (refs[index * 4 +: 4] == 4'd0);
            assign refs_one[index] = (refs[index * 4 +: 4] == 4'd1);
        end
    endgenerate

    // CHECKS
    always @(posedge clk) begin
        if (take) begin
            assert (refs[take_slot * 4 +: 4] != 4'd15);
        end
        if (release_valid) begin
            assert (!refs_zero[release_slot]);
        end
    end

endmodule
