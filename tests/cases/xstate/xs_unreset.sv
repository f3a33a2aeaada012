// ============================================================================
// xs_unreset.sv
// Record valid flag that reset leaves unknown
// ============================================================================

module xs_unreset (
    input  logic clk,
    input  logic rst_n,
    input  logic push,
    input  logic pop,
    output logic ready,
    output logic valid
);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ready <= 1'b0;
        end else begin
            ready <= 1'b1;
        end
    end

    // The valid flag is missing from the reset branch
    always_ff @(posedge clk) begin
        if (push) begin
            valid <= 1'b1;
        end else if (pop) begin
            valid <= 1'b0;
        end
    end

endmodule
