// Register file against a mutated copy on every output, from a reset.
module mutant_miter (
    input         clk,
    input         rst_n,
    input         req_valid,
    input         req_write,
    input  [6:0]  req_addr,
    input  [15:0] req_wdata,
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
    input         inject_done,
    input         scan_en
);

    // OUTPUTS
    localparam WIDTH = 16 + 10 + 2 + 3 + 2 + 6 + 6;

    wire [WIDTH-1:0] original;
    wire [WIDTH-1:0] mutated;

    regfile reference (
        .clk                (clk),
        .rst_n              (rst_n),
        .req_valid          (req_valid),
        .req_write          (req_write),
        .req_addr           (req_addr),
        .req_wdata          (req_wdata),
        .rdata              (original[15:0]),
        .latency            (original[25:16]),
        .nwin_extra         (original[27:26]),
        .core_reset_pulse   (original[28]),
        .link_reset_pulse   (original[29]),
        .mbist_start_pulse  (original[30]),
        .core_busy          (core_busy),
        .mbist_busy         (mbist_busy),
        .mbist_done         (mbist_done),
        .mbist_failed       (mbist_failed),
        .mbist_fail_flags   (mbist_fail_flags),
        .free_count         (free_count),
        .reinit_valid       (reinit_valid),
        .reinit_lost_count  (reinit_lost_count),
        .ro_stopped         (ro_stopped),
        .hit_accepted       (hit_accepted),
        .hit_dropped_window (hit_dropped_window),
        .trig_accepted      (trig_accepted),
        .trig_dropped       (trig_dropped),
        .ecc_corrected      (ecc_corrected),
        .ecc_uncorrectable  (ecc_uncorrectable),
        .bank_access        (bank_access),
        .link_drop_toggle   (link_drop_toggle),
        .frame_error_toggle (frame_error_toggle),
        .trig_drop_toggle   (trig_drop_toggle),
        .inject_armed       (original[31]),
        .inject_double      (original[32]),
        .inject_first       (original[38:33]),
        .inject_second      (original[44:39]),
        .inject_done        (inject_done),
        .scan_en            (scan_en)
    );

    regfile_mutant mutant (
        .clk                (clk),
        .rst_n              (rst_n),
        .req_valid          (req_valid),
        .req_write          (req_write),
        .req_addr           (req_addr),
        .req_wdata          (req_wdata),
        .rdata              (mutated[15:0]),
        .latency            (mutated[25:16]),
        .nwin_extra         (mutated[27:26]),
        .core_reset_pulse   (mutated[28]),
        .link_reset_pulse   (mutated[29]),
        .mbist_start_pulse  (mutated[30]),
        .core_busy          (core_busy),
        .mbist_busy         (mbist_busy),
        .mbist_done         (mbist_done),
        .mbist_failed       (mbist_failed),
        .mbist_fail_flags   (mbist_fail_flags),
        .free_count         (free_count),
        .reinit_valid       (reinit_valid),
        .reinit_lost_count  (reinit_lost_count),
        .ro_stopped         (ro_stopped),
        .hit_accepted       (hit_accepted),
        .hit_dropped_window (hit_dropped_window),
        .trig_accepted      (trig_accepted),
        .trig_dropped       (trig_dropped),
        .ecc_corrected      (ecc_corrected),
        .ecc_uncorrectable  (ecc_uncorrectable),
        .bank_access        (bank_access),
        .link_drop_toggle   (link_drop_toggle),
        .frame_error_toggle (frame_error_toggle),
        .trig_drop_toggle   (trig_drop_toggle),
        .inject_armed       (mutated[31]),
        .inject_double      (mutated[32]),
        .inject_first       (mutated[38:33]),
        .inject_second      (mutated[44:39]),
        .inject_done        (inject_done),
        .scan_en            (scan_en)
    );

    // RESET AND PROPERTY
    // Only the first step is held in reset. Clock, reset and every input are otherwise
    // free on each step, so the proof also covers a reset asserted again at any time.
    reg started = 1'b0;

    always @($global_clock) begin
        started <= 1'b1;
    end

    always @* begin
        if (!started) begin
            assume (!rst_n);
        end
        assert (original == mutated);
    end

endmodule
