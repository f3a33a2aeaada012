// ============================================================================
// wb_ring.sv
// Five-node configuration ring
// ============================================================================

module wb_ring (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        scan_en,

    // Ring port
    input  logic        ring_in_valid,
    output logic        ring_in_ready,
    input  logic [7:0]  ring_in_data,
    output logic        ring_out_valid,
    input  logic        ring_out_ready,
    output logic [7:0]  ring_out_data,

    // Commands in the core domain, one lane per node
    output logic [4:0]  cmd_pending,
    output logic [4:0]  cmd_execute,
    output logic [4:0]  cmd_write,
    output logic [39:0] cmd_address,
    output logic [79:0] cmd_data,
    input  logic [79:0] rsp_data,
    input  logic [4:0]  rsp_error
);

    logic [5:0]      link_valid;
    logic [5:0]      link_ready;
    logic [5:0][7:0] link_data;

    assign link_valid[0]  = ring_in_valid;
    assign link_data[0]   = ring_in_data;
    assign ring_in_ready  = link_ready[0] & ring_rst_n;
    assign ring_out_valid = link_valid[5] & ring_rst_n;
    assign ring_out_data  = link_data[5];
    assign link_ready[5]  = ring_out_ready;

    for (genvar node = 0; node < 5; node++) begin : g_node
        wb_ring_node #(
            .NODE (3'(node))
        ) u_node (
            .ring_clk    (ring_clk),
            .ring_rst_n  (ring_rst_n),
            .core_clk    (core_clk),
            .core_rst_n  (core_rst_n),
            .scan_en     (scan_en),
            .in_valid    (link_valid[node]),
            .in_ready    (link_ready[node]),
            .in_data     (link_data[node]),
            .out_valid   (link_valid[node + 1]),
            .out_ready   (link_ready[node + 1]),
            .out_data    (link_data[node + 1]),
            .cmd_pending (cmd_pending[node]),
            .cmd_execute (cmd_execute[node]),
            .cmd_write   (cmd_write[node]),
            .cmd_address (cmd_address[8 * node +: 8]),
            .cmd_data    (cmd_data[16 * node +: 16]),
            .rsp_data    (rsp_data[16 * node +: 16]),
            .rsp_error   (rsp_error[node])
        );
    end

endmodule
