// ============================================================================
// wb_heat.sv
// Heat table, clear, row forwarding and sweep halving
// ============================================================================

module wb_heat (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,
    input  logic [3:0] cfg_threshold,
    input  logic       read,
    input  logic [7:0] read_row,
    input  logic       op_issued,
    input  logic       op_deciding,
    input  logic       op_sweep,
    input  logic [7:0] op_heat_row,
    input  logic [3:0] op_heat_column,
    input  logic       update_write,
    output logic       ready,
    output logic       hot
);

    // ------------------------------------------------------------------------
    // Threshold register
    // ------------------------------------------------------------------------
    logic [3:0] threshold;
    logic       clk_threshold;

    wb_clock_gate u_gate_threshold (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (cfg_threshold != threshold),
        .test_enable (scan_en),
        .gated_clk   (clk_threshold)
    );

    always_ff @(posedge clk_threshold) begin
        if (!rst_n) begin
            threshold <= 4'd3;
        end else begin
            threshold <= cfg_threshold;
        end
    end

    // ------------------------------------------------------------------------
    // Clear after reset
    // ------------------------------------------------------------------------
    logic [7:0] clear_row;
    logic       clk_clear;

    wb_clock_gate u_gate_clear (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (~ready),
        .test_enable (scan_en),
        .gated_clk   (clk_clear)
    );

    always_ff @(posedge clk_clear) begin
        if (!rst_n) begin
            clear_row <= '0;
            ready     <= 1'b0;
        end else begin
            clear_row <= clear_row + 8'd1;
            ready     <= (clear_row == 8'd255);
        end
    end

    // ------------------------------------------------------------------------
    // Table
    // ------------------------------------------------------------------------
    logic [7:0]  update_address;
    logic [63:0] update_heat;
    logic [63:0] read_data;
    logic [7:0]  address;

    always_comb begin
        if (!ready) begin
            address = clear_row;
        end else if (update_write) begin
            address = update_address;
        end else begin
            address = read_row;
        end
    end

    wb_sram_256x64 u_table (
        .clk        (clk),
        .enable     (~ready | read | update_write),
        .write      (~ready | update_write),
        .address    (address),
        .write_data (ready ? update_heat : 64'd0),
        .read_data  (read_data)
    );

    // ------------------------------------------------------------------------
    // Read data and forwarding from the operation ahead
    // ------------------------------------------------------------------------
    logic [63:0] row;
    logic        forward;
    logic [3:0]  forward_counter;
    logic        clk_read;

    wb_clock_gate u_gate_read (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (op_issued),
        .test_enable (scan_en),
        .gated_clk   (clk_read)
    );

    always_ff @(posedge clk_read) begin
        row <= read_data;
    end

    always_ff @(posedge clk_read) begin
        if (!rst_n) begin
            forward <= 1'b0;
        end else begin
            forward <= update_write & (update_address == op_heat_row);
        end
    end

    always_ff @(posedge clk_read) begin
        forward_counter <= update_heat[{op_heat_column, 2'b00} +: 4];
    end

    // ------------------------------------------------------------------------
    // Increment, stream choice and halving
    // ------------------------------------------------------------------------
    logic [63:0] base;
    logic [3:0]  counter;
    logic [3:0]  counter_next;
    logic [63:0] store_row;
    logic [63:0] sweep_row;

    assign base    = forward ? update_heat : row;
    assign counter = forward ? forward_counter : row[{op_heat_column, 2'b00} +: 4];

    // The old counter is compared to keep the increment off this path. A counter
    // that reaches the threshold exceeds it once incremented, unless both are 15.
    assign hot          = (counter >= threshold) & (threshold != 4'd15);
    assign counter_next = (counter == 4'd15) ? counter : counter + 4'd1;

    for (genvar c = 0; c < 16; c++) begin : g_store
        assign store_row[4*c +: 4] = (op_heat_column == c) ? counter_next : base[4*c +: 4];
    end

    for (genvar c = 0; c < 16; c++) begin : g_halve
        assign sweep_row[4*c +: 4] = {1'b0, base[4*c+1 +: 3]};
    end

    // ------------------------------------------------------------------------
    // Update register
    // ------------------------------------------------------------------------
    logic clk_update;

    wb_clock_gate u_gate_update (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (op_deciding),
        .test_enable (scan_en),
        .gated_clk   (clk_update)
    );

    always_ff @(posedge clk_update) begin
        update_address <= op_heat_row;
        update_heat    <= op_sweep ? sweep_row : store_row;
    end

endmodule
