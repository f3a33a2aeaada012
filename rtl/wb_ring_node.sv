// ============================================================================
// wb_ring_node.sv
// Ring node with its crossing into the core domain
// ============================================================================

module wb_ring_node #(
    parameter logic [2:0] NODE = 3'd0
) (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        scan_en,

    // Ring links
    input  logic        in_valid,
    output logic        in_ready,
    input  logic [7:0]  in_data,
    output logic        out_valid,
    input  logic        out_ready,
    output logic [7:0]  out_data,

    // Core side command
    output logic        cmd_pending,
    output logic        cmd_execute,
    output logic        cmd_write,
    output logic [7:0]  cmd_address,
    output logic [15:0] cmd_data,
    input  logic [15:0] rsp_data,
    input  logic        rsp_error
);

    localparam logic [1:0] RECEIVE = 2'd0;
    localparam logic [1:0] REQUEST = 2'd1;
    localparam logic [1:0] SEND    = 2'd2;

    // ------------------------------------------------------------------------
    // Ring side
    // ------------------------------------------------------------------------

    logic [31:0] frame;
    logic [1:0]  state;
    logic [1:0]  count;
    logic        in_ready_q;
    logic        out_valid_q;
    logic        request;
    logic        acknowledge_sync;

    logic        take_in;
    logic        take_out;
    logic        last_in;
    logic        last_out;
    logic        addressed;
    logic        raise;
    logic        respond;

    logic        acknowledge;
    logic [15:0] response_data;
    logic        response_error;

    assign take_in  = in_valid & in_ready_q;
    assign take_out = out_valid_q & out_ready;
    assign last_in  = take_in & (count == 2'd3);
    assign last_out = take_out & (count == 2'd3);

    // Byte 0 sits at bits 15:8 while byte 3 is taken
    assign addressed = ~frame[15] & (frame[13:11] == NODE);

    // A new request waits for the acknowledge of the last one to fall
    assign raise   = (state == REQUEST) & ~request & ~acknowledge_sync;
    assign respond = (state == REQUEST) & request & acknowledge_sync;

    assign in_ready  = in_ready_q;
    assign out_valid = out_valid_q;
    assign out_data  = frame[7:0];

    wb_sync u_acknowledge_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (acknowledge),
        .q     (acknowledge_sync)
    );

    // Ring control
    logic control_clk;
    logic control_enable;

    assign control_enable = take_in | take_out | raise | respond;

    wb_clock_gate u_gate_control (
        .clk         (ring_clk),
        .rst_n       (ring_rst_n),
        .enable      (control_enable),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    always_ff @(posedge control_clk) begin
        if (!ring_rst_n) begin
            state       <= RECEIVE;
            count       <= 2'd0;
            in_ready_q  <= 1'b1;
            out_valid_q <= 1'b0;
            request     <= 1'b0;
        end else begin
            if (take_in || take_out) begin
                count <= count + 2'd1;
            end
            if (last_in) begin
                state       <= addressed ? REQUEST : SEND;
                in_ready_q  <= 1'b0;
                out_valid_q <= ~addressed;
            end
            if (raise) begin
                request <= 1'b1;
            end
            if (respond) begin
                state       <= SEND;
                request     <= 1'b0;
                out_valid_q <= 1'b1;
            end
            if (last_out) begin
                state       <= RECEIVE;
                in_ready_q  <= 1'b1;
                out_valid_q <= 1'b0;
            end
        end
    end

    // Frame, shifted in and out a byte at a time
    logic frame_clk;
    logic frame_enable;

    assign frame_enable = take_in | take_out | respond;

    wb_clock_gate u_gate_frame (
        .clk         (ring_clk),
        .rst_n       (ring_rst_n),
        .enable      (frame_enable),
        .test_enable (scan_en),
        .gated_clk   (frame_clk)
    );

    always_ff @(posedge frame_clk) begin
        if (take_in) begin
            frame <= {in_data, frame[31:8]};
        end else if (respond) begin
            frame <= {response_data, frame[15:8], 1'b1, frame[6:3], 2'b00, response_error};
        end else begin
            frame <= {8'h00, frame[31:8]};
        end
    end

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------

    logic request_sync;
    logic request_seen;

    // The frame holds the command while the request is up
    assign cmd_write   = frame[6];
    assign cmd_address = frame[15:8];
    assign cmd_data    = frame[31:16];

    // Commands run one cycle after the request is seen, so that sampled
    // status registers are loaded first
    assign cmd_pending = request_sync & ~acknowledge;
    assign cmd_execute = cmd_pending & request_seen;

    wb_sync u_request_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (request),
        .q     (request_sync)
    );

    // Handshake
    logic handshake_clk;
    logic handshake_enable;

    assign handshake_enable = request_sync | request_seen | acknowledge;

    wb_clock_gate u_gate_handshake (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .enable      (handshake_enable),
        .test_enable (scan_en),
        .gated_clk   (handshake_clk)
    );

    always_ff @(posedge handshake_clk) begin
        if (!core_rst_n) begin
            request_seen <= 1'b0;
            acknowledge  <= 1'b0;
        end else begin
            request_seen <= request_sync;
            acknowledge  <= request_sync & (acknowledge | cmd_execute);
        end
    end

    // Response, held while the acknowledge is up
    logic response_clk;

    wb_clock_gate u_gate_response (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .enable      (cmd_execute),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    always_ff @(posedge response_clk) begin
        response_data  <= rsp_data;
        response_error <= rsp_error;
    end

endmodule
