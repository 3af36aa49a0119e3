// Bield-EVB core: link intake, event builder, register port, resets and memory test.
module bield_core #(
    parameter LINK_FIFO_DEPTH = 2
) (
    input         core_clk,
    input         link_clk,
    input         spi_sclk,
    input         rst_n,
    input         test_mode,
    input         scan_en,
    input  [31:0] link_data,
    input  [7:0]  link_frame,
    input         trigger,
    input         ts_reset,
    output [19:0] ro_data,
    output        ro_valid,
    input         ro_ready,
    input         spi_cs_n,
    input         spi_mosi,
    output        spi_miso
);

    // RESETS
    wire core_chip_rst_n;
    wire link_chip_rst_n;
    wire core_dp_rst_n;
    wire link_fifo_rst_n;
    wire link_rx_rst_n;
    wire dp_reset_active;
    wire core_reset_pulse;
    wire link_reset_pulse;
    wire mbist_hold;
    wire reinit_valid;
    wire restart;

    reset_ctrl reset_ctrl (
        .core_clk         (core_clk),
        .link_clk         (link_clk),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .core_reset_pulse (core_reset_pulse),
        .link_reset_pulse (link_reset_pulse),
        .mbist_hold       (mbist_hold),
        .reinit_pulse     (reinit_valid),
        .restart          (restart),
        .core_chip_rst_n  (core_chip_rst_n),
        .link_chip_rst_n  (link_chip_rst_n),
        .core_dp_rst_n    (core_dp_rst_n),
        .link_fifo_rst_n  (link_fifo_rst_n),
        .link_rx_rst_n    (link_rx_rst_n),
        .dp_reset_active  (dp_reset_active)
    );

    // LINKS
    wire [7:0] fifo_valid;
    wire [319:0] fifo_data;
    wire [7:0] fifo_pop;
    wire [7:0] link_drop_toggle;
    wire [7:0] frame_error_toggle;

    genvar index;

    generate
        for (index = 0; index < 8; index = index + 1) begin : link
            wire push;
            wire [39:0] data;
            wire full;

            link_rx rx (
                .clk                (link_clk),
                .chip_rst_n         (link_chip_rst_n),
                .rst_n              (link_rx_rst_n),
                .lane               (link_data[index * 4 +: 4]),
                .frame              (link_frame[index]),
                .fifo_full          (full),
                .push               (push),
                .data               (data),
                .frame_error_toggle (frame_error_toggle[index]),
                .drop_toggle        (link_drop_toggle[index]),
                .scan_en            (scan_en)
            );

            link_fifo #(
                .DEPTH (LINK_FIFO_DEPTH)
            ) fifo (
                .wr_clk   (link_clk),
                .wr_rst_n (link_fifo_rst_n),
                .wr_push  (push),
                .wr_data  (data),
                .wr_full  (full),
                .rd_clk   (core_clk),
                .rd_rst_n (core_dp_rst_n),
                .rd_pop   (fifo_pop[index]),
                .rd_valid (fifo_valid[index]),
                .rd_data  (fifo_data[index * 40 +: 40]),
                .scan_en  (scan_en)
            );
        end
    endgenerate

    // TIME AND TRIGGERS
    wire [11:0] link_ts;
    wire [11:0] ts_core;

    ts_gen ts_gen (
        .link_clk    (link_clk),
        .link_rst_n  (link_rx_rst_n),
        .ts_reset    (ts_reset),
        .ts          (link_ts),
        .restart     (restart),
        .core_clk    (core_clk),
        .core_rst_n  (core_chip_rst_n),
        .ts_core     (ts_core)
    );

    wire trig_drop_toggle;
    wire trig_pop;
    wire trig_valid;
    wire [5:0] trig_number;
    wire [11:0] trig_stamp;

    trig_rx trig_rx (
        .link_clk        (link_clk),
        .link_chip_rst_n (link_chip_rst_n),
        .link_fifo_rst_n (link_fifo_rst_n),
        .trigger         (trigger),
        .ts              (link_ts),
        .drop_toggle     (trig_drop_toggle),
        .core_clk        (core_clk),
        .core_rst_n      (core_dp_rst_n),
        .pop             (trig_pop),
        .valid           (trig_valid),
        .number          (trig_number),
        .stamp           (trig_stamp),
        .scan_en         (scan_en)
    );

    // REGISTERS
    wire req_valid;
    wire req_write;
    wire [6:0] req_addr;
    wire [15:0] req_wdata;
    wire [15:0] reg_rdata;

    spi_slave spi_slave (
        .sclk      (spi_sclk),
        .cs_n      (spi_cs_n),
        .mosi      (spi_mosi),
        .miso      (spi_miso),
        .rst_n     (rst_n),
        .core_clk  (core_clk),
        .core_rst_n (core_chip_rst_n),
        .req_valid (req_valid),
        .req_write (req_write),
        .req_addr  (req_addr),
        .req_wdata (req_wdata),
        .rdata     (reg_rdata),
        .scan_en   (scan_en)
    );

    wire [9:0] latency;
    wire [1:0] nwin_extra;
    wire mbist_start_pulse;
    wire mbist_busy;
    wire mbist_done;
    wire mbist_failed;
    wire [9:0] mbist_fail_flags;
    wire init_busy;
    wire [13:0] free_count;
    wire [13:0] reinit_lost_count;
    wire ro_stopped;
    wire hit_accepted;
    wire hit_dropped;
    wire trig_accepted;
    wire trig_dropped;
    wire [1:0] ecc_corrected;
    wire [1:0] ecc_uncorrectable;
    wire [7:0] bank_access;
    wire inject_armed;
    wire inject_double;
    wire [5:0] inject_first;
    wire [5:0] inject_second;
    wire inject_done;
    wire [7:0] link_mask;

    regfile regfile (
        .clk                (core_clk),
        .rst_n              (core_chip_rst_n),
        .req_valid          (req_valid),
        .req_write          (req_write),
        .req_addr           (req_addr),
        .req_wdata          (req_wdata),
        .rdata              (reg_rdata),
        .latency            (latency),
        .nwin_extra         (nwin_extra),
        .core_reset_pulse   (core_reset_pulse),
        .link_reset_pulse   (link_reset_pulse),
        .mbist_start_pulse  (mbist_start_pulse),
        .core_busy          (dp_reset_active || init_busy),
        .mbist_busy         (mbist_busy),
        .mbist_done         (mbist_done),
        .mbist_failed       (mbist_failed),
        .mbist_fail_flags   (mbist_fail_flags),
        .free_count         (free_count),
        .reinit_valid       (reinit_valid),
        .reinit_lost_count  (reinit_lost_count),
        .ro_stopped         (ro_stopped),
        .hit_accepted       (hit_accepted),
        .hit_dropped_window (hit_dropped),
        .trig_accepted      (trig_accepted),
        .trig_dropped       (trig_dropped),
        .ecc_corrected      (ecc_corrected),
        .ecc_uncorrectable  (ecc_uncorrectable),
        .bank_access        (bank_access),
        .link_drop_toggle   (link_drop_toggle),
        .frame_error_toggle (frame_error_toggle),
        .trig_drop_toggle   (trig_drop_toggle),
        .inject_armed       (inject_armed),
        .inject_double      (inject_double),
        .inject_first       (inject_first),
        .inject_second      (inject_second),
        .inject_done        (inject_done),
        .link_mask          (link_mask),
        .scan_en            (scan_en)
    );

    // MEMORY TEST
    wire bist_en;
    wire bist_men;
    wire bist_wen;
    wire bist_ren;
    wire [9:0] bist_addr;
    wire bist_data;
    wire bist_clear;
    wire [7:0] bank_fail;
    wire table_fail;
    wire fifo_fail;

    mbist mbist (
        .clk        (core_clk),
        .rst_n      (core_chip_rst_n),
        .start      (mbist_start_pulse),
        .busy       (mbist_busy),
        .done       (mbist_done),
        .failed     (mbist_failed),
        .fail_flags (mbist_fail_flags),
        .dp_hold    (mbist_hold),
        .bist_en    (bist_en),
        .bist_men   (bist_men),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_clear (bist_clear),
        .macro_fail ({fifo_fail, table_fail, bank_fail})
    );

    // HIT INTAKE
    wire hit_valid;
    wire [39:0] hit_data;
    wire [2:0] hit_link;
    wire hit_take;

    hit_arb hit_arb (
        .clk        (core_clk),
        .rst_n      (core_dp_rst_n),
        .scan_en    (scan_en),
        .enable     (!init_busy),
        .fifo_valid (fifo_valid),
        .fifo_data  (fifo_data),
        .fifo_pop   (fifo_pop),
        .hit_valid  (hit_valid),
        .hit_data   (hit_data),
        .hit_link   (hit_link),
        .hit_take   (hit_take)
    );

    wire hit_masked = link_mask[hit_link];

    // WINDOW MANAGER
    wire hit_open;
    wire full_drop;
    wire [7:0] full_slot;
    wire look_valid;
    wire [7:0] look_slot;
    wire [1:0] look_tag;
    wire look_lost_flag;
    wire take_valid;
    wire [8:0] take_window;
    wire take_ok;
    wire release_valid;
    wire [7:0] release_slot;
    wire retire_valid;
    wire [7:0] retire_slot;
    wire sweep_valid;
    wire [7:0] sweep_slot;

    win_mgr win_mgr (
        .clk           (core_clk),
        .rst_n         (core_dp_rst_n),
        .ts_core       (ts_core),
        .latency       (latency),
        .init_busy     (init_busy),
        .hit_window    (hit_data[39:31]),
        .hit_issue     (hit_take),
        .hit_masked    (hit_masked),
        .hit_open      (hit_open),
        .full_drop     (full_drop),
        .full_slot     (full_slot),
        .look_slot     (look_slot),
        .look_lost     (look_lost_flag),
        .take_valid    (take_valid),
        .take_window   (take_window),
        .take_ok       (take_ok),
        .release_valid (release_valid),
        .release_slot  (release_slot),
        .retire_valid  (retire_valid),
        .retire_slot   (retire_slot),
        .sweep_valid   (sweep_valid),
        .sweep_slot    (sweep_slot)
    );

    // TABLE PIPELINE
    wire look_grant;
    wire look_done;
    wire [1:0] look_done_tag;
    wire [12:0] look_head;
    wire [5:0] look_count;
    wire look_lost;
    wire [4:0] cell_count;
    wire [12:0] fifo_cell;
    wire cell_take;
    wire splice_valid;
    wire [12:0] splice_head;
    wire [12:0] splice_tail;
    wire [5:0] splice_count;
    wire splice_write;
    wire [12:0] splice_cell;
    wire store_write;
    wire [12:0] store_cell;
    wire [63:0] store_data;

    hit_writer hit_writer (
        .clk            (core_clk),
        .rst_n          (core_dp_rst_n),
        .chip_rst_n     (core_chip_rst_n),
        .scan_en        (scan_en),
        .hit_valid      (hit_valid),
        .hit_data       (hit_data),
        .hit_link       (hit_link),
        .hit_masked     (hit_masked),
        .hit_take       (hit_take),
        .hit_open       (hit_open),
        .full_drop      (full_drop),
        .full_slot      (full_slot),
        .retire_valid   (retire_valid),
        .retire_slot    (retire_slot),
        .sweep_valid    (sweep_valid),
        .sweep_slot     (sweep_slot),
        .look_valid     (look_valid),
        .look_slot      (look_slot),
        .look_tag       (look_tag),
        .look_lost_flag (look_lost_flag),
        .look_grant     (look_grant),
        .look_done      (look_done),
        .look_done_tag  (look_done_tag),
        .look_head      (look_head),
        .look_count     (look_count),
        .look_lost      (look_lost),
        .cell_count     (cell_count),
        .fifo_cell           (fifo_cell),
        .cell_take      (cell_take),
        .splice_valid   (splice_valid),
        .splice_head    (splice_head),
        .splice_tail    (splice_tail),
        .splice_count   (splice_count),
        .splice_write   (splice_write),
        .splice_cell    (splice_cell),
        .store_write    (store_write),
        .store_cell     (store_cell),
        .store_data     (store_data),
        .hit_accepted   (hit_accepted),
        .hit_dropped    (hit_dropped),
        .inject_armed   (inject_armed),
        .inject_double  (inject_double),
        .inject_first   (inject_first),
        .inject_second  (inject_second),
        .inject_done    (inject_done),
        .bist_en        (bist_en),
        .bist_men       (bist_men),
        .bist_wen       (bist_wen),
        .bist_ren       (bist_ren),
        .bist_addr      (bist_addr),
        .bist_data      (bist_data),
        .bist_clear     (bist_clear),
        .bist_fail      (table_fail)
    );

    // FREE STORE
    wire free_request;
    wire [12:0] free_cell;
    wire free_grant;
    wire free_cancel;
    wire free_valid;
    wire [12:0] free_pointer;
    wire [12:0] free_next;
    wire free_corrected;
    wire free_uncorrectable;

    free_list free_list (
        .clk                 (core_clk),
        .rst_n               (core_dp_rst_n),
        .scan_en             (scan_en),
        .cell_count          (cell_count),
        .fifo_cell                (fifo_cell),
        .cell_take           (cell_take),
        .splice_valid        (splice_valid),
        .splice_head         (splice_head),
        .splice_tail         (splice_tail),
        .splice_count        (splice_count),
        .splice_write        (splice_write),
        .splice_cell         (splice_cell),
        .store_request       (free_request),
        .store_cell          (free_cell),
        .store_grant         (free_grant),
        .store_cancel        (free_cancel),
        .store_valid         (free_valid),
        .store_pointer       (free_pointer),
        .store_next          (free_next),
        .store_corrected     (free_corrected),
        .store_uncorrectable (free_uncorrectable),
        .free_count          (free_count),
        .reinit_valid        (reinit_valid),
        .reinit_lost_count   (reinit_lost_count)
    );

    // MATCHING
    wire queue_valid;
    wire [31:0] queue_entry;
    wire queue_pop;

    trig_match trig_match (
        .clk           (core_clk),
        .rst_n         (core_dp_rst_n),
        .scan_en       (scan_en),
        .busy          (init_busy),
        .latency       (latency),
        .nwin_extra    (nwin_extra),
        .trig_valid    (trig_valid),
        .trig_number   (trig_number),
        .trig_stamp    (trig_stamp),
        .trig_pop      (trig_pop),
        .take_valid    (take_valid),
        .take_window   (take_window),
        .take_ok       (take_ok),
        .queue_valid   (queue_valid),
        .queue_entry   (queue_entry),
        .queue_pop     (queue_pop),
        .trig_accepted (trig_accepted),
        .trig_dropped  (trig_dropped)
    );

    // READOUT
    wire readout_request;
    wire [12:0] readout_cell;
    wire readout_grant;
    wire readout_cancel;
    wire readout_valid;
    wire [12:0] readout_pointer;
    wire [55:0] readout_data;
    wire readout_corrected;
    wire readout_uncorrectable;

    readout readout (
        .clk                 (core_clk),
        .rst_n               (core_dp_rst_n),
        .chip_rst_n          (core_chip_rst_n),
        .scan_en             (scan_en),
        .queue_valid         (queue_valid),
        .queue_entry         (queue_entry),
        .queue_pop           (queue_pop),
        .look_valid          (look_valid),
        .look_slot           (look_slot),
        .look_tag            (look_tag),
        .look_grant          (look_grant),
        .look_done           (look_done),
        .look_done_tag       (look_done_tag),
        .look_head           (look_head),
        .look_count          (look_count),
        .look_lost           (look_lost),
        .release_valid       (release_valid),
        .release_slot        (release_slot),
        .store_request       (readout_request),
        .store_cell          (readout_cell),
        .store_grant         (readout_grant),
        .store_cancel        (readout_cancel),
        .store_valid         (readout_valid),
        .store_pointer       (readout_pointer),
        .store_data          (readout_data),
        .store_corrected     (readout_corrected),
        .store_uncorrectable (readout_uncorrectable),
        .ro_ready            (ro_ready),
        .ro_data             (ro_data),
        .ro_valid            (ro_valid),
        .ro_stopped          (ro_stopped),
        .bist_en             (bist_en),
        .bist_men            (bist_men),
        .bist_wen            (bist_wen),
        .bist_ren            (bist_ren),
        .bist_addr           (bist_addr),
        .bist_data           (bist_data),
        .bist_clear          (bist_clear),
        .bist_fail           (fifo_fail)
    );

    // HIT STORE
    hit_store hit_store (
        .clk                   (core_clk),
        .rst_n                 (core_dp_rst_n),
        .chip_rst_n            (core_chip_rst_n),
        .scan_en               (scan_en),
        .write_valid           (store_write),
        .write_cell            (store_cell),
        .write_data            (store_data),
        .free_request          (free_request),
        .free_cell             (free_cell),
        .free_grant            (free_grant),
        .free_cancel           (free_cancel),
        .free_valid            (free_valid),
        .free_pointer          (free_pointer),
        .free_next             (free_next),
        .free_corrected        (free_corrected),
        .free_uncorrectable    (free_uncorrectable),
        .readout_request       (readout_request),
        .readout_cell          (readout_cell),
        .readout_grant         (readout_grant),
        .readout_cancel        (readout_cancel),
        .readout_valid         (readout_valid),
        .readout_pointer       (readout_pointer),
        .readout_data          (readout_data),
        .readout_corrected     (readout_corrected),
        .readout_uncorrectable (readout_uncorrectable),
        .bank_access           (bank_access),
        .ecc_corrected         (ecc_corrected),
        .ecc_uncorrectable     (ecc_uncorrectable),
        .bist_en               (bist_en),
        .bist_men              (bist_men),
        .bist_wen              (bist_wen),
        .bist_ren              (bist_ren),
        .bist_addr             (bist_addr),
        .bist_data             (bist_data),
        .bist_clear            (bist_clear),
        .bist_fail             (bank_fail)
    );

endmodule
