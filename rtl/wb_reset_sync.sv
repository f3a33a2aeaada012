// ============================================================================
// wb_reset_sync.sv
// Reset synchronizer, asynchronous assertion, synchronous release
// ============================================================================

module wb_reset_sync (
    input  logic clk,
    input  logic rst_n_async,
    output logic rst_n
);

    logic meta;

    always_ff @(posedge clk or negedge rst_n_async) begin
        if (!rst_n_async) begin
            meta  <= 1'b0;
            rst_n <= 1'b0;
        end else begin
            meta  <= 1'b1;
            rst_n <= meta;
        end
    end

endmodule
