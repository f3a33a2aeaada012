// ============================================================================
// wb_fill.sv
// Fill state and drained counters of one stream
// ============================================================================

module wb_fill (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,
    input  logic            allocate,
    input  logic            close,
    input  logic            drain,
    input  logic            drain_half,
    input  logic [5:0]      drain_line,
    output logic [7:0]      pu,
    output logic [6:0]      count,
    output logic            ahead,
    output logic [1:0]      generation,
    output logic [1:0][6:0] drained,
    output logic            available
);

    localparam logic [6:0] LINES = 7'(wb_pkg::QUARTER_LINES);

    typedef struct packed {
        logic       move;
        logic [6:0] count;
        logic       ahead;
        logic [1:0] leave;
    } step_t;

    // ------------------------------------------------------------------------
    // Next state with and without an append
    // ------------------------------------------------------------------------
    // Both outcomes are built from registers, so the late allocate only selects
    // between them. An append is applied ahead of a close on the same edge.
    logic [7:0] pu_plus;
    logic [6:0] count_plus;

    assign pu_plus    = pu + 8'd1;
    assign count_plus = count + 7'd1;

    function automatic step_t step(
        input logic       append,
        input logic       half,
        input logic [6:0] filled,
        input logic [6:0] filled_plus,
        input logic       was_ahead,
        input logic       closing
    );
        logic       move_append;
        logic [6:0] count_append;
        logic       ahead_append;
        logic       half_append;
        logic       move_close;
        logic       left_half;
        step_t      result;

        // The 64th slot moves the slice on to its next PU unless it is already one ahead
        move_append  = append & ~was_ahead & (filled == LINES - 7'd1);
        count_append = move_append ? 7'd0 : (append ? filled_plus : filled);
        ahead_append = was_ahead | move_append;
        half_append  = half ^ move_append;

        // A close that finds both quarters full moves straight on and stays one ahead
        move_close   = closing & (~ahead_append | count_append[6]);

        result.move  = move_append | move_close;
        result.count = move_close ? 7'd0 : count_append;
        result.ahead = closing ? (ahead_append & count_append[6]) : ahead_append;
        left_half    = move_close ? half_append : half;
        result.leave = {result.move & left_half, result.move & ~left_half};
        step = result;
    endfunction

    step_t idle_next;
    step_t append_next;
    step_t next;

    assign idle_next   = step(1'b0, pu[0], count, count_plus, ahead, close);
    assign append_next = step(1'b1, pu[0], count, count_plus, ahead, close);
    assign next        = allocate ? append_next : idle_next;

    // ------------------------------------------------------------------------
    // Halves left behind
    // ------------------------------------------------------------------------
    logic [1:0]      generation_next;
    logic [1:0][6:0] drained_next;

    for (genvar h = 0; h < 2; h++) begin : g_half
        assign generation_next[h] = generation[h] ^ next.leave[h];

        // Leaving a half restarts its count for the contents just left
        assign drained_next[h] = next.leave[h] ? 7'd0
                               : (drain & (drain_half == 1'(h))) ? {1'b0, drain_line} + 7'd1
                               : drained[h];
    end

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------
    logic clk_state;

    wb_clock_gate u_gate_state (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (allocate | close | drain),
        .test_enable (scan_en),
        .gated_clk   (clk_state)
    );

    always_ff @(posedge clk_state) begin
        if (!rst_n) begin
            pu         <= '0;
            count      <= '0;
            ahead      <= 1'b0;
            generation <= '0;
            drained    <= {LINES, LINES};
        end else begin
            pu         <= next.move ? pu_plus : pu;
            count      <= next.count;
            ahead      <= next.ahead;
            generation <= generation_next;
            drained    <= drained_next;
        end
    end

    // The slot at count is free once the drain has read that line of the earlier contents
    assign available = drained[pu[0]] > count;

endmodule
