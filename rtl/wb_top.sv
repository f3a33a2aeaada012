// ============================================================================
// wb_top.sv
// Write buffer top with four slices
// ============================================================================

module wb_top (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         st_valid,
    output logic         st_ready,
    input  logic [45:0]  st_addr,
    input  logic [511:0] st_data,
    output logic         dr_valid,
    input  logic         dr_ready,
    output logic [511:0] dr_data,
    output logic         dr_last,
    output logic         dr_hot,
    output logic         dr_live,
    output logic         rec_valid,
    input  logic         rec_ready,
    output logic [63:0]  rec_data,
    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic         ring_in_valid,
    output logic         ring_in_ready,
    input  logic [7:0]   ring_in_data,
    output logic         ring_out_valid,
    input  logic         ring_out_ready,
    output logic [7:0]   ring_out_data,
    input  logic         scan_en,
    input  logic [39:0]  scan_in,
    output logic [39:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic       core_reset_n;
    logic       ring_reset_n;
    logic [3:0] slice_rst_n;

    wb_reset_sync u_core_reset (
        .clk         (core_clk),
        .rst_n_async (core_rst_n),
        .rst_n       (core_reset_n)
    );

    wb_reset_sync u_ring_reset (
        .clk         (ring_clk),
        .rst_n_async (ring_rst_n),
        .rst_n       (ring_reset_n)
    );

    // One reset flop per slice, placed at its pins
    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            slice_rst_n <= 4'b0000;
        end else begin
            slice_rst_n <= 4'b1111;
        end
    end

    // ------------------------------------------------------------------------
    // Slice buses
    // ------------------------------------------------------------------------

    logic [3:0]    spine_valid;
    logic [45:0]   spine_addr;
    logic [511:0]  spine_data;
    logic [3:0]    slice_credit;

    logic [3:0]    slice_read;
    logic [7:0]    slice_slot;
    logic [3:0]    slice_rsp_valid;
    logic [2047:0] slice_rsp_data;
    logic [3:0]    slice_rsp_live;

    logic [3:0]    slice_rec_valid;
    logic [247:0]  slice_rec_data;
    logic [3:0]    slice_rec_credit;

    logic [1:0]    pu_close;
    logic [7:0]    slice_done;
    logic [7:0]    slice_stall;
    logic [7:0]    slice_setfull;
    logic [7:0]    slice_used;
    logic [7:0]    slice_quiet;
    logic [3:0]    slice_ready;

    logic [15:0]   cfg_threshold;
    logic [31:0]   cfg_sweep_interval;
    logic [63:0]   stat_appends;
    logic [63:0]   stat_rewrites;
    logic [63:0]   stat_setfull;

    // ------------------------------------------------------------------------
    // Top units
    // ------------------------------------------------------------------------

    logic        accept;
    logic        credits_home;
    logic        ready;
    logic        flush_start;
    logic        flush_busy;
    logic        flush_done;
    logic [15:0] idle_timeout;
    logic        head_startable;
    logic        head_stream;
    logic        head_parity;
    logic        drain_start;
    logic        drain_idle;
    logic        pu_delivered;
    logic        pu_delivered_hot;

    wb_ingress u_ingress (
        .clk          (core_clk),
        .rst_n        (core_reset_n),
        .scan_en      (scan_en),
        .st_valid     (st_valid),
        .st_ready     (st_ready),
        .st_addr      (st_addr),
        .st_data      (st_data),
        .slice_credit (slice_credit),
        .slices_ready (ready),
        .flush_hold   (flush_busy | flush_start),
        .spine_valid  (spine_valid),
        .spine_addr   (spine_addr),
        .spine_data   (spine_data),
        .accept       (accept),
        .credits_home (credits_home)
    );

    wb_pu_ctrl u_pu_ctrl (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .scan_en        (scan_en),
        .slice_done     (slice_done),
        .slice_stall    (slice_stall),
        .slice_setfull  (slice_setfull),
        .slice_used     (slice_used),
        .slice_quiet    (slice_quiet),
        .slice_ready    (slice_ready),
        .accept         (accept),
        .credits_home   (credits_home),
        .drain_start    (drain_start),
        .drain_idle     (drain_idle),
        .idle_timeout   (idle_timeout),
        .flush_start    (flush_start),
        .pu_close       (pu_close),
        .head_startable (head_startable),
        .head_stream    (head_stream),
        .head_parity    (head_parity),
        .ready          (ready),
        .flush_busy     (flush_busy),
        .flush_done     (flush_done)
    );

    wb_drain u_drain (
        .clk              (core_clk),
        .rst_n            (core_reset_n),
        .scan_en          (scan_en),
        .head_startable   (head_startable),
        .head_stream      (head_stream),
        .head_parity      (head_parity),
        .drain_start      (drain_start),
        .drain_idle       (drain_idle),
        .slice_read       (slice_read),
        .slice_slot       (slice_slot),
        .slice_rsp_valid  (slice_rsp_valid),
        .slice_rsp_data   (slice_rsp_data),
        .slice_rsp_live   (slice_rsp_live),
        .dr_valid         (dr_valid),
        .dr_ready         (dr_ready),
        .dr_data          (dr_data),
        .dr_last          (dr_last),
        .dr_hot           (dr_hot),
        .dr_live          (dr_live),
        .pu_delivered     (pu_delivered),
        .pu_delivered_hot (pu_delivered_hot)
    );

    wb_record u_record (
        .clk              (core_clk),
        .rst_n            (core_reset_n),
        .scan_en          (scan_en),
        .slice_rec_valid  (slice_rec_valid),
        .slice_rec_data   (slice_rec_data),
        .slice_rec_credit (slice_rec_credit),
        .rec_valid        (rec_valid),
        .rec_ready        (rec_ready),
        .rec_data         (rec_data)
    );

    // ------------------------------------------------------------------------
    // Configuration ring and registers
    // ------------------------------------------------------------------------

    logic [4:0]  cmd_pending;
    logic [4:0]  cmd_execute;
    logic [4:0]  cmd_write;
    logic [39:0] cmd_address;
    logic [79:0] cmd_data;
    logic [79:0] rsp_data;
    logic [4:0]  rsp_error;

    wb_ring u_ring (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_reset_n),
        .core_clk       (core_clk),
        .core_rst_n     (core_reset_n),
        .scan_en        (scan_en),
        .ring_in_valid  (ring_in_valid),
        .ring_in_ready  (ring_in_ready),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_ready (ring_out_ready),
        .ring_out_data  (ring_out_data),
        .cmd_pending    (cmd_pending),
        .cmd_execute    (cmd_execute),
        .cmd_write      (cmd_write),
        .cmd_address    (cmd_address),
        .cmd_data       (cmd_data),
        .rsp_data       (rsp_data),
        .rsp_error      (rsp_error)
    );

    wb_regs u_regs (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .scan_en            (scan_en),
        .cmd_pending        (cmd_pending),
        .cmd_execute        (cmd_execute),
        .cmd_write          (cmd_write),
        .cmd_address        (cmd_address),
        .cmd_data           (cmd_data),
        .rsp_data           (rsp_data),
        .rsp_error          (rsp_error),
        .flush_done         (flush_done),
        .flush_busy         (flush_busy),
        .ready              (ready),
        .pu_delivered       (pu_delivered),
        .pu_delivered_hot   (pu_delivered_hot),
        .flush_start        (flush_start),
        .idle_timeout       (idle_timeout),
        .cfg_threshold      (cfg_threshold),
        .cfg_sweep_interval (cfg_sweep_interval),
        .stat_appends       (stat_appends),
        .stat_rewrites      (stat_rewrites),
        .stat_setfull       (stat_setfull)
    );

    // ------------------------------------------------------------------------
    // Slices
    // ------------------------------------------------------------------------

    wb_slice u_slice0 (
        .core_clk           (core_clk),
        .core_rst_n         (slice_rst_n[0]),
        .st_valid           (spine_valid[0]),
        .st_addr            (spine_addr),
        .st_data            (spine_data),
        .st_credit          (slice_credit[0]),
        .dr_rd_valid        (slice_read[0]),
        .dr_rd_slot         (slice_slot),
        .dr_rsp_valid       (slice_rsp_valid[0]),
        .dr_rsp_data        (slice_rsp_data[512 * 0 +: 512]),
        .dr_rsp_live        (slice_rsp_live[0]),
        .rec_valid          (slice_rec_valid[0]),
        .rec_data           (slice_rec_data[62 * 0 +: 62]),
        .rec_credit         (slice_rec_credit[0]),
        .pu_close           (pu_close),
        .pu_done            (slice_done[2 * 0 +: 2]),
        .pu_stall           (slice_stall[2 * 0 +: 2]),
        .pu_setfull         (slice_setfull[2 * 0 +: 2]),
        .pu_used            (slice_used[2 * 0 +: 2]),
        .pu_quiet           (slice_quiet[2 * 0 +: 2]),
        .pu_ready           (slice_ready[0]),
        .cfg_threshold      (cfg_threshold[4 * 0 +: 4]),
        .cfg_sweep_interval (cfg_sweep_interval[8 * 0 +: 8]),
        .stat_appends       (stat_appends[16 * 0 +: 16]),
        .stat_rewrites      (stat_rewrites[16 * 0 +: 16]),
        .stat_setfull       (stat_setfull[16 * 0 +: 16]),
        .scan_en            (scan_en),
        .scan_in            (scan_in[8 +: 8]),
        .scan_out           (scan_out[8 +: 8])
    );

    wb_slice u_slice1 (
        .core_clk           (core_clk),
        .core_rst_n         (slice_rst_n[1]),
        .st_valid           (spine_valid[1]),
        .st_addr            (spine_addr),
        .st_data            (spine_data),
        .st_credit          (slice_credit[1]),
        .dr_rd_valid        (slice_read[1]),
        .dr_rd_slot         (slice_slot),
        .dr_rsp_valid       (slice_rsp_valid[1]),
        .dr_rsp_data        (slice_rsp_data[512 * 1 +: 512]),
        .dr_rsp_live        (slice_rsp_live[1]),
        .rec_valid          (slice_rec_valid[1]),
        .rec_data           (slice_rec_data[62 * 1 +: 62]),
        .rec_credit         (slice_rec_credit[1]),
        .pu_close           (pu_close),
        .pu_done            (slice_done[2 * 1 +: 2]),
        .pu_stall           (slice_stall[2 * 1 +: 2]),
        .pu_setfull         (slice_setfull[2 * 1 +: 2]),
        .pu_used            (slice_used[2 * 1 +: 2]),
        .pu_quiet           (slice_quiet[2 * 1 +: 2]),
        .pu_ready           (slice_ready[1]),
        .cfg_threshold      (cfg_threshold[4 * 1 +: 4]),
        .cfg_sweep_interval (cfg_sweep_interval[8 * 1 +: 8]),
        .stat_appends       (stat_appends[16 * 1 +: 16]),
        .stat_rewrites      (stat_rewrites[16 * 1 +: 16]),
        .stat_setfull       (stat_setfull[16 * 1 +: 16]),
        .scan_en            (scan_en),
        .scan_in            (scan_in[16 +: 8]),
        .scan_out           (scan_out[16 +: 8])
    );

    wb_slice u_slice2 (
        .core_clk           (core_clk),
        .core_rst_n         (slice_rst_n[2]),
        .st_valid           (spine_valid[2]),
        .st_addr            (spine_addr),
        .st_data            (spine_data),
        .st_credit          (slice_credit[2]),
        .dr_rd_valid        (slice_read[2]),
        .dr_rd_slot         (slice_slot),
        .dr_rsp_valid       (slice_rsp_valid[2]),
        .dr_rsp_data        (slice_rsp_data[512 * 2 +: 512]),
        .dr_rsp_live        (slice_rsp_live[2]),
        .rec_valid          (slice_rec_valid[2]),
        .rec_data           (slice_rec_data[62 * 2 +: 62]),
        .rec_credit         (slice_rec_credit[2]),
        .pu_close           (pu_close),
        .pu_done            (slice_done[2 * 2 +: 2]),
        .pu_stall           (slice_stall[2 * 2 +: 2]),
        .pu_setfull         (slice_setfull[2 * 2 +: 2]),
        .pu_used            (slice_used[2 * 2 +: 2]),
        .pu_quiet           (slice_quiet[2 * 2 +: 2]),
        .pu_ready           (slice_ready[2]),
        .cfg_threshold      (cfg_threshold[4 * 2 +: 4]),
        .cfg_sweep_interval (cfg_sweep_interval[8 * 2 +: 8]),
        .stat_appends       (stat_appends[16 * 2 +: 16]),
        .stat_rewrites      (stat_rewrites[16 * 2 +: 16]),
        .stat_setfull       (stat_setfull[16 * 2 +: 16]),
        .scan_en            (scan_en),
        .scan_in            (scan_in[24 +: 8]),
        .scan_out           (scan_out[24 +: 8])
    );

    wb_slice u_slice3 (
        .core_clk           (core_clk),
        .core_rst_n         (slice_rst_n[3]),
        .st_valid           (spine_valid[3]),
        .st_addr            (spine_addr),
        .st_data            (spine_data),
        .st_credit          (slice_credit[3]),
        .dr_rd_valid        (slice_read[3]),
        .dr_rd_slot         (slice_slot),
        .dr_rsp_valid       (slice_rsp_valid[3]),
        .dr_rsp_data        (slice_rsp_data[512 * 3 +: 512]),
        .dr_rsp_live        (slice_rsp_live[3]),
        .rec_valid          (slice_rec_valid[3]),
        .rec_data           (slice_rec_data[62 * 3 +: 62]),
        .rec_credit         (slice_rec_credit[3]),
        .pu_close           (pu_close),
        .pu_done            (slice_done[2 * 3 +: 2]),
        .pu_stall           (slice_stall[2 * 3 +: 2]),
        .pu_setfull         (slice_setfull[2 * 3 +: 2]),
        .pu_used            (slice_used[2 * 3 +: 2]),
        .pu_quiet           (slice_quiet[2 * 3 +: 2]),
        .pu_ready           (slice_ready[3]),
        .cfg_threshold      (cfg_threshold[4 * 3 +: 4]),
        .cfg_sweep_interval (cfg_sweep_interval[8 * 3 +: 8]),
        .stat_appends       (stat_appends[16 * 3 +: 16]),
        .stat_rewrites      (stat_rewrites[16 * 3 +: 16]),
        .stat_setfull       (stat_setfull[16 * 3 +: 16]),
        .scan_en            (scan_en),
        .scan_in            (scan_in[32 +: 8]),
        .scan_out           (scan_out[32 +: 8])
    );

    // Top scan chains are stitched after synthesis
    assign scan_out[7:0] = 8'h00;

endmodule
