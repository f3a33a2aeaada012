// ============================================================================
// wb_pu_ctrl.sv
// PU close rules, closed-PU queue and flush
// ============================================================================

module wb_pu_ctrl (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Slice flags, bits 2s+1:2s for slice s as {hot, cold}
    input  logic [7:0]  slice_done,
    input  logic [7:0]  slice_stall,
    input  logic [7:0]  slice_setfull,
    input  logic [7:0]  slice_used,
    input  logic [7:0]  slice_quiet,
    input  logic [3:0]  slice_ready,

    // Store and drain events
    input  logic        accept,
    input  logic        credits_home,
    input  logic        drain_start,
    input  logic        drain_idle,

    // Configuration
    input  logic [15:0] idle_timeout,
    input  logic        flush_start,

    // Close pulses to the slices
    output logic [1:0]  pu_close,

    // Closed PU at the head of the queue
    output logic        head_startable,
    output logic        head_stream,
    output logic        head_parity,

    // Status
    output logic        ready,
    output logic        flush_busy,
    output logic        flush_done
);

    localparam logic [2:0] SETTLE = 3'(wb_pkg::CLOSE_SETTLE);

    localparam logic [1:0] FLUSH_IDLE    = 2'd0;
    localparam logic [1:0] FLUSH_CREDITS = 2'd1;
    localparam logic [1:0] FLUSH_CLOSE   = 2'd2;
    localparam logic [1:0] FLUSH_DRAIN   = 2'd3;

    // ------------------------------------------------------------------------
    // Registered slice flags
    // ------------------------------------------------------------------------

    logic [7:0] done_q;
    logic [7:0] stall_q;
    logic [7:0] setfull_q;
    logic [7:0] used_q;
    logic [7:0] quiet_q;
    logic [3:0] ready_q;

    // These flags are sampled on every edge, so they have no clock gate
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            done_q    <= 8'h00;
            stall_q   <= 8'h00;
            setfull_q <= 8'h00;
            used_q    <= 8'h00;
            quiet_q   <= 8'h00;
            ready_q   <= 4'h0;
        end else begin
            done_q    <= slice_done;
            stall_q   <= slice_stall;
            setfull_q <= slice_setfull;
            used_q    <= slice_used;
            quiet_q   <= slice_quiet;
            ready_q   <= slice_ready;
        end
    end

    assign ready = &ready_q;

    // ------------------------------------------------------------------------
    // Close rules
    // ------------------------------------------------------------------------

    logic [1:0]      all_done;
    logic [1:0]      any_stall;
    logic [1:0]      any_setfull;
    logic [1:0]      any_used;
    logic [1:0]      all_quiet;
    logic [1:0][2:0] settle;
    logic [1:0]      settled;
    logic [1:0]      pending;
    logic [1:0]      parity;
    logic [1:0]      idle_taken;
    logic [1:0]      want;
    logic [1:0]      close;
    logic [15:0]     idle_count;
    logic            idle_expired;
    logic            flush_closing;
    logic [1:0]      flush_state;

    always_comb begin
        for (int stream = 0; stream < 2; stream++) begin
            all_done[stream]    = done_q[stream] & done_q[2 + stream] & done_q[4 + stream] & done_q[6 + stream];
            any_stall[stream]   = stall_q[stream] | stall_q[2 + stream] | stall_q[4 + stream] | stall_q[6 + stream];
            any_setfull[stream] = setfull_q[stream] | setfull_q[2 + stream] | setfull_q[4 + stream] | setfull_q[6 + stream];
            any_used[stream]    = used_q[stream] | used_q[2 + stream] | used_q[4 + stream] | used_q[6 + stream];
            all_quiet[stream]   = quiet_q[stream] & quiet_q[2 + stream] & quiet_q[4 + stream] & quiet_q[6 + stream];
            settled[stream]     = (settle[stream] == 3'd0);
            want[stream]        = all_done[stream] | any_stall[stream] | any_setfull[stream]
                                | ((flush_closing | (idle_expired & ~idle_taken[stream])) & any_used[stream]);
        end
    end

    // A close waits until the drain of the stream's previous PU has started
    localparam int COLD = int'(wb_pkg::COLD);
    localparam int HOT  = int'(wb_pkg::HOT);

    assign close[COLD] = want[COLD] & settled[COLD] & ~pending[COLD];
    assign close[HOT]  = want[HOT] & settled[HOT] & ~pending[HOT] & ~close[COLD];

    // Close pulse register
    logic close_clk;
    logic close_enable;

    assign close_enable = (|close) | (|pu_close);

    wb_clock_gate u_gate_close (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (close_enable),
        .test_enable (scan_en),
        .gated_clk   (close_clk)
    );

    always_ff @(posedge close_clk) begin
        if (!rst_n) begin
            pu_close <= 2'b00;
        end else begin
            pu_close <= close;
        end
    end

    // Stream state
    logic stream_clk;
    logic stream_enable;

    assign stream_enable = (|close) | drain_start | ~settled[0] | ~settled[1];

    wb_clock_gate u_gate_stream (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (stream_enable),
        .test_enable (scan_en),
        .gated_clk   (stream_clk)
    );

    always_ff @(posedge stream_clk) begin
        if (!rst_n) begin
            settle  <= '0;
            pending <= 2'b00;
            parity  <= 2'b00;
        end else begin
            for (int stream = 0; stream < 2; stream++) begin
                if (close[stream]) begin
                    settle[stream]  <= SETTLE;
                    pending[stream] <= 1'b1;
                    parity[stream]  <= ~parity[stream];
                end else begin
                    if (!settled[stream]) begin
                        settle[stream] <= settle[stream] - 3'd1;
                    end
                    if (drain_start && head_stream == stream[0]) begin
                        pending[stream] <= 1'b0;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Idle time-out
    // ------------------------------------------------------------------------

    logic idle_clk;
    logic idle_enable;
    logic idle_saturated;
    logic idle_restart;

    // Once every used stream has had its idle close and the flags have
    // settled, a new idle period starts. A PU that a slice running ahead
    // had already begun is then closed one period later instead of waiting
    // for the next store.
    assign idle_saturated = &idle_count;
    assign idle_expired   = (idle_timeout != 16'd0) & (idle_count >= idle_timeout);
    assign idle_restart   = idle_expired & (|idle_taken) & (&settled) & ~(|(any_used & ~idle_taken));
    assign idle_enable    = accept | ~idle_saturated | (|close) | idle_restart;

    wb_clock_gate u_gate_idle (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (idle_enable),
        .test_enable (scan_en),
        .gated_clk   (idle_clk)
    );

    always_ff @(posedge idle_clk) begin
        if (!rst_n) begin
            idle_count <= 16'd0;
            idle_taken <= 2'b00;
        end else if (accept | idle_restart) begin
            idle_count <= 16'd0;
            idle_taken <= 2'b00;
        end else begin
            if (!idle_saturated) begin
                idle_count <= idle_count + 16'd1;
            end
            idle_taken <= idle_taken | (close & {2{idle_expired}});
        end
    end

    // ------------------------------------------------------------------------
    // Closed PU queue
    // ------------------------------------------------------------------------

    logic [1:0] queue_valid;
    logic [1:0] queue_stream;
    logic [1:0] queue_parity;
    logic       push;
    logic       push_stream;

    assign push           = |close;
    assign push_stream    = close[HOT];
    assign head_stream    = queue_stream[0];
    assign head_parity    = queue_parity[0];
    assign head_startable = queue_valid[0] & settled[head_stream] & all_quiet[head_stream];

    // At most one closed PU per stream waits, so two entries are enough
    logic queue_clk;
    logic queue_enable;

    assign queue_enable = push | drain_start;

    wb_clock_gate u_gate_queue (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (queue_enable),
        .test_enable (scan_en),
        .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
        if (!rst_n) begin
            queue_valid  <= 2'b00;
            queue_stream <= 2'b00;
            queue_parity <= 2'b00;
        end else if (drain_start) begin
            queue_valid[0]  <= queue_valid[1] | push;
            queue_stream[0] <= queue_valid[1] ? queue_stream[1] : push_stream;
            queue_parity[0] <= queue_valid[1] ? queue_parity[1] : parity[push_stream];
            queue_valid[1]  <= queue_valid[1] & push;
            queue_stream[1] <= push_stream;
            queue_parity[1] <= parity[push_stream];
        end else if (queue_valid[0]) begin
            queue_valid[1]  <= 1'b1;
            queue_stream[1] <= push_stream;
            queue_parity[1] <= parity[push_stream];
        end else begin
            queue_valid[0]  <= 1'b1;
            queue_stream[0] <= push_stream;
            queue_parity[0] <= parity[push_stream];
        end
    end

    // ------------------------------------------------------------------------
    // Flush
    // ------------------------------------------------------------------------

    logic flush_clk;
    logic flush_enable;
    logic closes_done;
    logic drain_done;

    assign flush_busy    = (flush_state != FLUSH_IDLE);
    assign flush_closing = (flush_state == FLUSH_CLOSE);
    assign closes_done   = ~(|any_used) & settled[0] & settled[1] & ~(|close);
    assign drain_done    = ~queue_valid[0] & drain_idle;
    assign flush_enable  = flush_start | flush_busy;

    wb_clock_gate u_gate_flush (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (flush_enable),
        .test_enable (scan_en),
        .gated_clk   (flush_clk)
    );

    always_ff @(posedge flush_clk) begin
        if (!rst_n) begin
            flush_state <= FLUSH_IDLE;
            flush_done  <= 1'b0;
        end else begin
            case (flush_state)
                FLUSH_IDLE: begin
                    if (flush_start) begin
                        flush_state <= FLUSH_CREDITS;
                        flush_done  <= 1'b0;
                    end
                end
                FLUSH_CREDITS: begin
                    if (credits_home) begin
                        flush_state <= FLUSH_CLOSE;
                    end
                end
                FLUSH_CLOSE: begin
                    if (closes_done) begin
                        flush_state <= FLUSH_DRAIN;
                    end
                end
                default: begin
                    if (drain_done) begin
                        flush_state <= FLUSH_IDLE;
                        flush_done  <= 1'b1;
                    end
                end
            endcase
        end
    end

endmodule
