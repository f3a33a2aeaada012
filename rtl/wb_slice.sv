// ============================================================================
// wb_slice.sv
// One slice of the write buffer
// ============================================================================

module wb_slice #(
    parameter int SKID_DEPTH = wb_pkg::SKID_DEPTH
) (
    input  logic                                  core_clk,
    input  logic                                  core_rst_n,
    input  logic                                  st_valid,
    input  logic [wb_pkg::ADDR_BITS-1:0]          st_addr,
    input  logic [wb_pkg::LINE_BITS-1:0]          st_data,
    output logic                                  st_credit,
    input  logic                                  dr_rd_valid,
    input  logic [wb_pkg::SLOT_BITS-1:0]          dr_rd_slot,
    output logic                                  dr_rsp_valid,
    output logic [wb_pkg::LINE_BITS-1:0]          dr_rsp_data,
    output logic                                  dr_rsp_live,
    output logic                                  rec_valid,
    output logic [wb_pkg::SLICE_RECORD_BITS-1:0]  rec_data,
    input  logic                                  rec_credit,
    input  logic [1:0]                            pu_close,
    output logic [1:0]                            pu_done,
    output logic [1:0]                            pu_stall,
    output logic [1:0]                            pu_setfull,
    output logic [1:0]                            pu_used,
    output logic [1:0]                            pu_quiet,
    output logic                                  pu_ready,
    input  logic [3:0]                            cfg_threshold,
    input  logic [7:0]                            cfg_sweep_interval,
    output logic [15:0]                           stat_appends,
    output logic [15:0]                           stat_rewrites,
    output logic [15:0]                           stat_setfull,
    input  logic                                  scan_en,
    input  logic [7:0]                            scan_in,
    output logic [7:0]                            scan_out
);

    localparam int ENTRY_BITS = $clog2(SKID_DEPTH);

    // ------------------------------------------------------------------------
    // Reset register
    // ------------------------------------------------------------------------
    logic rst_n;

    always_ff @(posedge core_clk) begin
        rst_n <= core_rst_n;
    end

    // Chains are stitched after synthesis
    assign scan_out = '0;

    // ------------------------------------------------------------------------
    // Nets between units
    // ------------------------------------------------------------------------
    logic                  issue_ready;
    logic [ENTRY_BITS-1:0] issue_entry;
    logic [45:0]           issue_addr;
    logic [5:0]            issue_set;
    logic [11:0]           issue_heat;
    logic                  bank_pending;
    logic [7:0]            bank_slot;
    logic [511:0]          bank_data;
    logic [3:0]            pending_quarters;

    logic                  issue_store;
    logic                  issue_sweep;
    logic [5:0]            read_set;
    logic [7:0]            read_heat_row;
    logic                  op_issued;
    logic                  op_deciding;
    logic                  op_sweep;
    logic [ENTRY_BITS-1:0] op_entry;
    logic [45:0]           op_addr;
    logic [5:0]            op_set;
    logic [7:0]            op_heat_row;
    logic [3:0]            op_heat_column;

    logic                  hot;
    logic                  hit;
    logic                  way_found;
    logic [7:0]            hit_slot;
    logic                  hit_generation;
    logic [3:0]            watch_valid;
    logic [7:0]            watch_quarter;
    logic [3:0]            watch_generation;

    logic                  store_deciding;
    logic                  allocate;
    logic                  fail;
    logic [7:0]            slot;
    logic                  generation;
    logic [3:0]            quarter_generation;
    logic [27:0]           quarter_drained;
    logic                  update_store;
    logic                  update_sweep;
    logic                  free;
    logic [1:0]            free_quarter;
    logic                  free_generation;
    logic                  watch;
    logic [5:0]            watch_set;

    logic                  superseded;
    logic                  read_live;
    logic                  read_valid;
    logic [7:0]            read_slot;
    logic                  bank_write;

    // ------------------------------------------------------------------------
    // Units
    // ------------------------------------------------------------------------
    wb_skid #(
        .DEPTH (SKID_DEPTH)
    ) u_skid (
        .clk              (core_clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .st_valid         (st_valid),
        .st_addr          (st_addr),
        .st_data          (st_data),
        .issue            (issue_store),
        .retry            (fail),
        .allocate         (allocate),
        .op_entry         (op_entry),
        .allocate_slot    (slot),
        .bank_write       (bank_write),
        .issue_ready      (issue_ready),
        .issue_entry      (issue_entry),
        .issue_addr       (issue_addr),
        .issue_set        (issue_set),
        .issue_heat       (issue_heat),
        .bank_pending     (bank_pending),
        .bank_slot        (bank_slot),
        .bank_data        (bank_data),
        .pending_quarters (pending_quarters)
    );

    wb_issue #(
        .DEPTH (SKID_DEPTH)
    ) u_issue (
        .clk                (core_clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .cfg_sweep_interval (cfg_sweep_interval),
        .ready              (pu_ready),
        .skid_ready         (issue_ready),
        .skid_entry         (issue_entry),
        .skid_addr          (issue_addr),
        .skid_set           (issue_set),
        .skid_heat          (issue_heat),
        .fail               (fail),
        .issue_store        (issue_store),
        .issue_sweep        (issue_sweep),
        .read_set           (read_set),
        .read_heat_row      (read_heat_row),
        .op_issued          (op_issued),
        .op_deciding        (op_deciding),
        .op_sweep           (op_sweep),
        .op_entry           (op_entry),
        .op_addr            (op_addr),
        .op_set             (op_set),
        .op_heat_row        (op_heat_row),
        .op_heat_column     (op_heat_column)
    );

    wb_heat u_heat (
        .clk            (core_clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .cfg_threshold  (cfg_threshold),
        .read           (issue_store | issue_sweep),
        .read_row       (read_heat_row),
        .op_issued      (op_issued),
        .op_deciding    (op_deciding),
        .op_sweep       (op_sweep),
        .op_heat_row    (op_heat_row),
        .op_heat_column (op_heat_column),
        .update_write   (update_store | update_sweep),
        .ready          (pu_ready),
        .hot            (hot)
    );

    wb_index u_index (
        .clk                (core_clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .read               (issue_store),
        .read_set           (read_set),
        .op_issued          (op_issued),
        .op_deciding        (op_deciding),
        .op_sweep           (op_sweep),
        .op_addr            (op_addr),
        .op_set             (op_set),
        .slot               (slot),
        .generation         (generation),
        .update_write       (update_store),
        .free               (free),
        .free_quarter       (free_quarter),
        .free_generation    (free_generation),
        .quarter_generation (quarter_generation),
        .quarter_drained    (quarter_drained),
        .watch              (watch),
        .watch_set          (watch_set),
        .hit                (hit),
        .way_found          (way_found),
        .hit_slot           (hit_slot),
        .hit_generation     (hit_generation),
        .watch_valid        (watch_valid),
        .watch_quarter      (watch_quarter),
        .watch_generation   (watch_generation)
    );

    wb_alloc u_alloc (
        .clk                (core_clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .pu_close           (pu_close),
        .rec_credit         (rec_credit),
        .op_deciding        (op_deciding),
        .op_sweep           (op_sweep),
        .op_addr            (op_addr),
        .op_set             (op_set),
        .hit                (hit),
        .way_found          (way_found),
        .hot                (hot),
        .superseded         (superseded),
        .read_valid         (read_valid),
        .read_slot          (read_slot),
        .watch_valid        (watch_valid),
        .watch_quarter      (watch_quarter),
        .watch_generation   (watch_generation),
        .pending_quarters   (pending_quarters),
        .store_deciding     (store_deciding),
        .allocate           (allocate),
        .fail               (fail),
        .slot               (slot),
        .generation         (generation),
        .quarter_generation (quarter_generation),
        .quarter_drained    (quarter_drained),
        .update_store       (update_store),
        .update_sweep       (update_sweep),
        .free               (free),
        .free_quarter       (free_quarter),
        .free_generation    (free_generation),
        .watch              (watch),
        .watch_set          (watch_set),
        .rec_valid          (rec_valid),
        .rec_data           (rec_data),
        .pu_done            (pu_done),
        .pu_stall           (pu_stall),
        .pu_setfull         (pu_setfull),
        .pu_used            (pu_used),
        .pu_quiet           (pu_quiet),
        .stat_appends       (stat_appends),
        .stat_rewrites      (stat_rewrites),
        .stat_setfull       (stat_setfull)
    );

    wb_slots u_slots (
        .clk            (core_clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .store_deciding (store_deciding),
        .hit            (hit),
        .hit_slot       (hit_slot),
        .hit_generation (hit_generation),
        .slot           (slot),
        .generation     (generation),
        .update_write   (update_store),
        .read_valid     (read_valid),
        .read_slot      (read_slot),
        .superseded     (superseded),
        .read_live      (read_live)
    );

    wb_banks u_banks (
        .clk           (core_clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .dr_rd_valid   (dr_rd_valid),
        .dr_rd_slot    (dr_rd_slot),
        .write_pending (bank_pending),
        .write_slot    (bank_slot),
        .write_data    (bank_data),
        .read_live     (read_live),
        .read_valid    (read_valid),
        .read_slot     (read_slot),
        .bank_write    (bank_write),
        .st_credit     (st_credit),
        .dr_rsp_valid  (dr_rsp_valid),
        .dr_rsp_data   (dr_rsp_data),
        .dr_rsp_live   (dr_rsp_live)
    );

endmodule
