// ============================================================================
// wb_port_queue.sv
// Port register with three prefetch entries
// ============================================================================

module wb_port_queue #(
    parameter int WIDTH = 64
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             issue,
    output logic             room,
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,

    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data,
    output logic             empty
);

    // A read issued at one edge is pushed two edges later. Four places (port
    // register, three entries) keep the port busy at full rate without
    // counting this cycle's pop, so out_ready never reaches the macro reads.
    localparam logic [2:0] PLACES = 3'd4;

    logic                  valid_q;
    logic [2:0]            held_valid;
    logic [2:0][WIDTH-1:0] held_data;
    logic [1:0]            head;
    logic [1:0]            tail;
    logic [1:0]            in_flight;

    logic                  pop;
    logic                  out_free;
    logic                  from_held;
    logic                  from_push;
    logic                  to_held;
    logic [2:0]            occupancy;
    logic                  control_enable;
    logic                  out_enable;
    logic [2:0]            held_enable;
    logic [1:0]            head_next;
    logic [1:0]            tail_next;

    // Moves
    assign pop       = valid_q & out_ready;
    assign out_free  = ~valid_q | pop;
    assign from_held = out_free & held_valid[head];
    assign from_push = out_free & ~held_valid[head] & push;
    assign to_held   = push & ~from_push;

    // Places taken, reads in flight included
    assign occupancy = {2'b00, valid_q} + {2'b00, held_valid[0]} + {2'b00, held_valid[1]} + {2'b00, held_valid[2]}
                     + {1'b0, in_flight};
    assign room      = occupancy < PLACES;

    assign head_next = (head == 2'd2) ? 2'd0 : head + 2'd1;
    assign tail_next = (tail == 2'd2) ? 2'd0 : tail + 2'd1;
    assign empty     = (occupancy == 3'd0);

    assign out_valid = valid_q;

    // Control
    logic control_clk;

    // pop needs valid_q, so valid_q stands in for it here and out_ready
    // reaches no clock-gate enable: an enable's setup is judged at the
    // gate's clock pin, which the tree puts well ahead of the registers.
    assign control_enable = issue | push | valid_q;

    wb_clock_gate u_gate_control (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (control_enable),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    always_ff @(posedge control_clk) begin
        if (!rst_n) begin
            valid_q    <= 1'b0;
            held_valid <= 3'b000;
            head       <= 2'd0;
            tail       <= 2'd0;
            in_flight  <= 2'd0;
        end else begin
            valid_q   <= from_held | from_push | (valid_q & ~pop);
            in_flight <= in_flight + {1'b0, issue} - {1'b0, push};
            if (from_held) begin
                held_valid[head] <= 1'b0;
                head             <= head_next;
            end
            if (to_held) begin
                held_valid[tail] <= 1'b1;
                tail             <= tail_next;
            end
        end
    end

    // Port data
    logic out_clk;

    // The gate opens whenever a line could move to the port; out_free then
    // selects the load at the registers, so out_ready stays off the enable.
    assign out_enable = held_valid[head] | push;

    wb_clock_gate u_gate_out (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (out_enable),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    // The source is chosen without out_ready, which reaches only the load
    // select (out_free) of the data bits.
    always_ff @(posedge out_clk) begin
        if (out_free) begin
            out_data <= held_valid[head] ? held_data[head] : push_data;
        end
    end

    // Entries
    for (genvar entry = 0; entry < 3; entry++) begin : g_entry
        logic held_clk;

        // The tail entry takes every push. When the push goes straight to
        // the port, no entry is held and the tail entry is free, so the
        // extra write is never read; the enable then needs no out_ready.
        assign held_enable[entry] = push & (tail == 2'(entry));

        wb_clock_gate u_gate_held (
            .clk         (clk),
            .rst_n       (rst_n),
            .enable      (held_enable[entry]),
            .test_enable (scan_en),
            .gated_clk   (held_clk)
        );

        logic [WIDTH-1:0] held_bits;

        assign held_data[entry] = held_bits;

        always_ff @(posedge held_clk) begin
            held_bits <= push_data;
        end
    end

endmodule
