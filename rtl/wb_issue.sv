// ============================================================================
// wb_issue.sv
// Issue slot, read and write phase, sweep slot, retry
// ============================================================================

module wb_issue #(
    parameter int DEPTH = wb_pkg::SKID_DEPTH
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     scan_en,
    input  logic [7:0]               cfg_sweep_interval,
    input  logic                     ready,
    input  logic                     skid_ready,
    input  logic [$clog2(DEPTH)-1:0] skid_entry,
    input  logic [45:0]              skid_addr,
    input  logic [5:0]               skid_set,
    input  logic [11:0]              skid_heat,
    input  logic                     fail,
    output logic                     issue_store,
    output logic                     issue_sweep,
    output logic [5:0]               read_set,
    output logic [7:0]               read_heat_row,
    output logic                     op_issued,
    output logic                     op_deciding,
    output logic                     op_sweep,
    output logic [$clog2(DEPTH)-1:0] op_entry,
    output logic [45:0]              op_addr,
    output logic [5:0]               op_set,
    output logic [7:0]               op_heat_row,
    output logic [3:0]               op_heat_column
);

    // ------------------------------------------------------------------------
    // Phase, set in the cycle that ends on a read edge
    // ------------------------------------------------------------------------
    logic read_cycle;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_cycle <= 1'b0;
        end else begin
            read_cycle <= ~read_cycle;
        end
    end

    // ------------------------------------------------------------------------
    // Sweep interval register
    // ------------------------------------------------------------------------
    logic [7:0] interval;
    logic       clk_interval;

    wb_clock_gate u_gate_interval (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (cfg_sweep_interval != interval),
        .test_enable (scan_en),
        .gated_clk   (clk_interval)
    );

    always_ff @(posedge clk_interval) begin
        if (!rst_n) begin
            interval <= 8'd16;
        end else begin
            interval <= cfg_sweep_interval;
        end
    end

    // ------------------------------------------------------------------------
    // Sweep slot count and row
    // ------------------------------------------------------------------------
    logic [7:0] sweep_count;
    logic [7:0] sweep_row;
    logic       sweep_due;
    logic       clk_sweep_count;
    logic       clk_sweep_row;

    // An interval of 1 would starve every store, so it counts as 2. Compared
    // with >= so that a smaller interval written mid-count takes effect at once.
    logic [7:0] sweep_last;

    assign sweep_last = (interval == 8'd1) ? 8'd1 : interval - 8'd1;
    assign sweep_due  = (interval != 8'd0) & (sweep_count >= sweep_last);

    wb_clock_gate u_gate_sweep_count (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (ready & read_cycle & (interval != 8'd0)),
        .test_enable (scan_en),
        .gated_clk   (clk_sweep_count)
    );

    always_ff @(posedge clk_sweep_count) begin
        if (!rst_n) begin
            sweep_count <= '0;
        end else begin
            sweep_count <= sweep_due ? 8'd0 : sweep_count + 8'd1;
        end
    end

    wb_clock_gate u_gate_sweep_row (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (issue_sweep),
        .test_enable (scan_en),
        .gated_clk   (clk_sweep_row)
    );

    always_ff @(posedge clk_sweep_row) begin
        if (!rst_n) begin
            sweep_row <= '0;
        end else begin
            sweep_row <= sweep_row + 8'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Issue choice
    // ------------------------------------------------------------------------
    assign issue_sweep   = ready & read_cycle & sweep_due;
    assign issue_store   = ready & read_cycle & ~sweep_due & skid_ready;
    assign read_set      = skid_set;
    assign read_heat_row = sweep_due ? sweep_row : skid_heat[11:4];

    // ------------------------------------------------------------------------
    // Issued operation
    // ------------------------------------------------------------------------
    logic clk_op;

    wb_clock_gate u_gate_op (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (issue_store | issue_sweep),
        .test_enable (scan_en),
        .gated_clk   (clk_op)
    );

    always_ff @(posedge clk_op) begin
        if (!rst_n) begin
            op_sweep <= 1'b0;
        end else begin
            op_sweep <= sweep_due;
        end
    end

    always_ff @(posedge clk_op) begin
        op_entry       <= skid_entry;
        op_addr        <= skid_addr;
        op_set         <= skid_set;
        op_heat_row    <= read_heat_row;
        op_heat_column <= skid_heat[3:0];
    end

    // A store issued on the edge where the store ahead of it fails is dropped
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            op_issued   <= 1'b0;
            op_deciding <= 1'b0;
        end else begin
            op_issued   <= (issue_store & ~fail) | issue_sweep;
            op_deciding <= op_issued;
        end
    end

endmodule
