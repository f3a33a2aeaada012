// ============================================================================
// fakeram7_64x256.v
// Behavioural model of the 64x256 single-port SRAM
// ============================================================================

module fakeram7_64x256 (
    input  wire           clk,
    input  wire           ce_in,
    input  wire           we_in,
    input  wire [5:0] addr_in,
    input  wire [255:0] wd_in,
    output reg  [255:0] rd_out
);

    reg [255:0] mem [0:63];

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                mem[addr_in] <= wd_in;
            rd_out <= mem[addr_in];
        end
    end

endmodule
