// ============================================================================
// wb_banks.sv
// Eight data banks, drain reads and append writes
// ============================================================================

module wb_banks (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         dr_rd_valid,
    input  logic [7:0]   dr_rd_slot,
    input  logic         write_pending,
    input  logic [7:0]   write_slot,
    input  logic [511:0] write_data,
    input  logic         read_live,
    output logic         read_valid,
    output logic [7:0]   read_slot,
    output logic         bank_write,
    output logic         st_credit,
    output logic         dr_rsp_valid,
    output logic [511:0] dr_rsp_data,
    output logic         dr_rsp_live
);

    // ------------------------------------------------------------------------
    // Drain request register
    // ------------------------------------------------------------------------
    logic clk_request;

    wb_clock_gate u_gate_request (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (dr_rd_valid),
        .test_enable (scan_en),
        .gated_clk   (clk_request)
    );

    always_ff @(posedge clk_request) begin
        read_slot <= dr_rd_slot;
    end

    // ------------------------------------------------------------------------
    // Bank port, drain read first
    // ------------------------------------------------------------------------
    logic [511:0] read_data;

    assign bank_write = write_pending & ~read_valid;

    for (genvar b = 0; b < 8; b++) begin : g_bank
        wb_sram_256x64 u_bank (
            .clk        (clk),
            .enable     (read_valid | write_pending),
            .write      (bank_write),
            .address    (read_valid ? read_slot : write_slot),
            .write_data (write_data[64*b +: 64]),
            .read_data  (read_data[64*b +: 64])
        );
    end

    // ------------------------------------------------------------------------
    // Response
    // ------------------------------------------------------------------------
    logic response;
    logic live;
    logic clk_response;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid   <= 1'b0;
            response     <= 1'b0;
            live         <= 1'b0;
            dr_rsp_valid <= 1'b0;
            dr_rsp_live  <= 1'b0;
            st_credit    <= 1'b0;
        end else begin
            read_valid   <= dr_rd_valid;
            response     <= read_valid;
            live         <= read_valid & read_live;
            dr_rsp_valid <= response;
            dr_rsp_live  <= live;
            st_credit    <= bank_write;
        end
    end

    wb_clock_gate u_gate_response (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (response),
        .test_enable (scan_en),
        .gated_clk   (clk_response)
    );

    always_ff @(posedge clk_response) begin
        dr_rsp_data <= read_data;
    end

endmodule
