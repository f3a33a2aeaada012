// ============================================================================
// xs_bad_top.sv
// Write buffer port wrapper around the unreset flag
// ============================================================================

module xs_bad_top (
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

    xs_unreset u_flag (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .push  (st_valid & st_ready & st_addr[45]),
        .pop   (rec_ready & rec_valid),
        .ready (st_ready),
        .valid (rec_valid)
    );

    always_ff @(posedge ring_clk) begin
        ring_in_ready <= ring_rst_n;
    end

    assign rec_data       = {18'd0, st_addr};
    assign dr_valid       = 1'b0;
    assign dr_data        = st_data;
    assign dr_last        = 1'b0;
    assign dr_hot         = 1'b0;
    assign dr_live        = 1'b0;
    assign ring_out_valid = 1'b0;
    assign ring_out_data  = ring_in_data;
    assign scan_out       = scan_in & {40{scan_en}};

endmodule
