// ============================================================================
// wb_slots.sv
// Slot valid and generation flops, supersede and live bits
// ============================================================================

module wb_slots (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,
    input  logic       store_deciding,
    input  logic       hit,
    input  logic [7:0] hit_slot,
    input  logic       hit_generation,
    input  logic [7:0] slot,
    input  logic       generation,
    input  logic       update_write,
    input  logic       read_valid,
    input  logic [7:0] read_slot,
    output logic       superseded,
    output logic       read_live
);

    // ------------------------------------------------------------------------
    // Decided store
    // ------------------------------------------------------------------------
    logic       earlier_hit;
    logic [7:0] earlier_slot;
    logic       earlier_generation;
    logic [7:0] new_slot;
    logic       new_generation;
    logic       clk_pending;

    wb_clock_gate u_gate_pending (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (store_deciding),
        .test_enable (scan_en),
        .gated_clk   (clk_pending)
    );

    always_ff @(posedge clk_pending) begin
        if (!rst_n) begin
            earlier_hit <= 1'b0;
        end else begin
            earlier_hit <= hit;
        end
    end

    always_ff @(posedge clk_pending) begin
        earlier_slot       <= hit_slot;
        earlier_generation <= hit_generation;
        new_slot           <= slot;
        new_generation     <= generation;
    end

    // ------------------------------------------------------------------------
    // Supersede check
    // ------------------------------------------------------------------------
    logic [255:0] slot_valid;
    logic [255:0] slot_generation;

    // A drain read of the same slot on this edge returns the copy as live, so the store does not mark it
    assign superseded = update_write & earlier_hit & slot_valid[earlier_slot]
                      & (slot_generation[earlier_slot] == earlier_generation)
                      & ~(read_valid & (read_slot == earlier_slot));

    assign read_live = slot_valid[read_slot];

    // ------------------------------------------------------------------------
    // Slot flops, sixteen slots per gate
    // ------------------------------------------------------------------------
    for (genvar g = 0; g < 16; g++) begin : g_group
        logic        set_group;
        logic        supersede_group;
        logic        read_group;
        logic [15:0] set_bits;
        logic [15:0] clear_bits;
        logic [15:0] valid;
        logic [15:0] generation_bits;
        logic        clk_group;

        assign set_group       = update_write & (new_slot[7:4] == 4'(g));
        assign supersede_group = superseded & (earlier_slot[7:4] == 4'(g));
        assign read_group      = read_valid & (read_slot[7:4] == 4'(g));

        assign set_bits   = set_group ? (16'd1 << new_slot[3:0]) : 16'd0;
        assign clear_bits = (supersede_group ? (16'd1 << earlier_slot[3:0]) : 16'd0)
                          | (read_group ? (16'd1 << read_slot[3:0]) : 16'd0);

        wb_clock_gate u_gate_group (
            .clk         (clk),
            .rst_n       (rst_n),
            .enable      (set_group | supersede_group | read_group),
            .test_enable (scan_en),
            .gated_clk   (clk_group)
        );

        always_ff @(posedge clk_group) begin
            if (!rst_n) begin
                valid <= '0;
            end else begin
                valid <= set_bits | (valid & ~clear_bits);
            end
        end

        always_ff @(posedge clk_group) begin
            generation_bits <= (set_bits & {16{new_generation}}) | (generation_bits & ~set_bits);
        end

        assign slot_valid[16*g +: 16]      = valid;
        assign slot_generation[16*g +: 16] = generation_bits;
    end

endmodule
