// ============================================================================
// wb_port_queue.sv
// Two-register output port with two prefetch entries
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

    // A read issued at one edge is pushed two edges later. Four places (two
    // port registers, two entries) keep the port busy at full rate without
    // counting this cycle's pop, so out_ready never reaches the macro reads.
    localparam logic [2:0] PLACES = 3'd4;

    // out_ready arrives late in the cycle, so it moves only the read pointer
    // and the port registers' valid bits. A port register is loaded only
    // while it is empty by its registered valid bit, so no data register and
    // no clock-gate enable depends on out_ready.
    logic [1:0]            port_valid;
    logic [1:0][WIDTH-1:0] port_data;
    logic                  read_ptr;
    logic                  write_ptr;

    logic [1:0]            held_valid;
    logic [1:0][WIDTH-1:0] held_data;
    logic                  head;
    logic                  tail;
    logic [1:0]            in_flight;

    logic                  pop;
    logic                  load;
    logic                  from_held;
    logic                  from_push;
    logic                  to_held;
    logic [2:0]            occupancy;

    // Moves
    assign pop       = port_valid[read_ptr] & out_ready;
    assign load      = ~port_valid[write_ptr];
    assign from_held = load & held_valid[head];
    assign from_push = load & ~held_valid[head] & push;
    assign to_held   = push & ~from_push;

    // Places taken, reads in flight included
    assign occupancy = {2'b00, port_valid[0]} + {2'b00, port_valid[1]}
                     + {2'b00, held_valid[0]} + {2'b00, held_valid[1]}
                     + {1'b0, in_flight};
    assign room      = occupancy < PLACES;
    assign empty     = (occupancy == 3'd0);

    assign out_valid = port_valid[read_ptr];
    assign out_data  = port_data[read_ptr];

    // Control
    logic control_clk;
    logic control_enable;

    assign control_enable = issue | push | (|port_valid) | (|held_valid);

    wb_clock_gate u_gate_control (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (control_enable),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    always_ff @(posedge control_clk) begin
        if (!rst_n) begin
            port_valid <= 2'b00;
            read_ptr   <= 1'b0;
            write_ptr  <= 1'b0;
            held_valid <= 2'b00;
            head       <= 1'b0;
            tail       <= 1'b0;
            in_flight  <= 2'd0;
        end else begin
            in_flight <= in_flight + {1'b0, issue} - {1'b0, push};
            if (pop) begin
                port_valid[read_ptr] <= 1'b0;
                read_ptr             <= ~read_ptr;
            end
            if (from_held | from_push) begin
                port_valid[write_ptr] <= 1'b1;
                write_ptr             <= ~write_ptr;
            end
            if (from_held) begin
                held_valid[head] <= 1'b0;
                head             <= ~head;
            end
            if (to_held) begin
                held_valid[tail] <= 1'b1;
                tail             <= ~tail;
            end
        end
    end

    // Port registers
    for (genvar slot = 0; slot < 2; slot++) begin : g_port
        logic port_clk;
        logic port_enable;

        assign port_enable = (write_ptr == 1'(slot)) & load & (held_valid[head] | push);

        wb_clock_gate u_gate_port (
            .clk         (clk),
            .rst_n       (rst_n),
            .enable      (port_enable),
            .test_enable (scan_en),
            .gated_clk   (port_clk)
        );

        always_ff @(posedge port_clk) begin
            port_data[slot] <= held_valid[head] ? held_data[head] : push_data;
        end
    end

    // Entries
    for (genvar entry = 0; entry < 2; entry++) begin : g_entry
        logic held_clk;
        logic held_enable;

        // The tail entry takes every push. When the push goes straight to a
        // port register, no entry is held and the tail entry is free, so the
        // extra write is never read.
        assign held_enable = push & (tail == 1'(entry));

        wb_clock_gate u_gate_held (
            .clk         (clk),
            .rst_n       (rst_n),
            .enable      (held_enable),
            .test_enable (scan_en),
            .gated_clk   (held_clk)
        );

        always_ff @(posedge held_clk) begin
            held_data[entry] <= push_data;
        end
    end

endmodule
