// ============================================================================
// wb_alloc.sv
// Slot allocation, fill state, records and close flags
// ============================================================================

module wb_alloc (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [1:0]  pu_close,
    input  logic        rec_credit,
    input  logic        op_deciding,
    input  logic        op_sweep,
    input  logic [45:0] op_addr,
    input  logic [5:0]  op_set,
    input  logic        hit,
    input  logic        way_found,
    input  logic        hot,
    input  logic        superseded,
    input  logic        read_valid,
    input  logic [7:0]  read_slot,
    input  logic [3:0]  watch_valid,
    input  logic [7:0]  watch_quarter,
    input  logic [3:0]  watch_generation,
    input  logic [3:0]  pending_quarters,
    output logic        store_deciding,
    output logic        allocate,
    output logic        fail,
    output logic [7:0]  slot,
    output logic        generation,
    output logic [3:0]  quarter_generation,
    output logic [27:0] quarter_drained,
    output logic        update_store,
    output logic        update_sweep,
    output logic        free,
    output logic [1:0]  free_quarter,
    output logic        free_generation,
    output logic        watch,
    output logic [5:0]  watch_set,
    output logic        rec_valid,
    output logic [61:0] rec_data,
    output logic [1:0]  pu_done,
    output logic [1:0]  pu_stall,
    output logic [1:0]  pu_setfull,
    output logic [1:0]  pu_used,
    output logic [1:0]  pu_quiet,
    output logic [15:0] stat_appends,
    output logic [15:0] stat_rewrites,
    output logic [15:0] stat_setfull
);

    localparam int CREDIT_BITS = $clog2(wb_pkg::REC_CREDITS + 1);

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------
    logic [1:0] close;
    logic       credit_return;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            close         <= '0;
            credit_return <= 1'b0;
        end else begin
            close         <= pu_close;
            credit_return <= rec_credit;
        end
    end

    // ------------------------------------------------------------------------
    // Fill state per stream
    // ------------------------------------------------------------------------
    logic [1:0][7:0] fill_pu;
    logic [1:0][6:0] fill_count;
    logic [1:0]      fill_ahead;
    logic [1:0]      fill_half;
    logic [3:0]      fill_generation;
    logic [1:0]      fill_available;

    for (genvar s = 0; s < 2; s++) begin : g_stream
        wb_fill u_fill (
            .clk        (clk),
            .rst_n      (rst_n),
            .scan_en    (scan_en),
            .allocate   (allocate & (hot == 1'(s))),
            .close      (close[s]),
            .drain      (read_valid & (read_slot[7] == 1'(s))),
            .drain_half (read_slot[6]),
            .drain_line (read_slot[5:0]),
            .pu         (fill_pu[s]),
            .count      (fill_count[s]),
            .ahead      (fill_ahead[s]),
            .generation (fill_generation[2*s +: 2]),
            .drained    (quarter_drained[14*s +: 14]),
            .available  (fill_available[s])
        );

        assign fill_half[s] = fill_pu[s][0];
    end

    // ------------------------------------------------------------------------
    // Record credits
    // ------------------------------------------------------------------------
    logic [CREDIT_BITS-1:0] credits;
    logic [CREDIT_BITS-1:0] credits_after_return;
    logic [CREDIT_BITS-1:0] credits_after_append;
    logic                   clk_credits;

    assign credits_after_return = credits + CREDIT_BITS'(credit_return);
    assign credits_after_append = credits_after_return - CREDIT_BITS'(1);

    wb_clock_gate u_gate_credits (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (allocate | credit_return),
        .test_enable (scan_en),
        .gated_clk   (clk_credits)
    );

    always_ff @(posedge clk_credits) begin
        if (!rst_n) begin
            credits <= CREDIT_BITS'(wb_pkg::REC_CREDITS);
        end else begin
            credits <= allocate ? credits_after_append : credits_after_return;
        end
    end

    // ------------------------------------------------------------------------
    // Allocation
    // ------------------------------------------------------------------------
    logic [7:0] stream_pu;
    logic [6:0] stream_count;

    assign stream_pu      = hot ? fill_pu[1] : fill_pu[0];
    assign stream_count   = hot ? fill_count[1] : fill_count[0];
    assign store_deciding = op_deciding & ~op_sweep;
    assign allocate       = store_deciding & way_found & fill_available[hot] & (credits != '0);
    assign fail           = store_deciding & ~allocate;
    assign slot           = {hot, stream_pu[0], stream_count[5:0]};
    assign generation     = fill_generation[{hot, stream_pu[0]}];

    assign quarter_generation = fill_generation;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            update_store <= 1'b0;
            update_sweep <= 1'b0;
        end else begin
            update_store <= allocate;
            update_sweep <= op_deciding & op_sweep;
        end
    end

    // ------------------------------------------------------------------------
    // Way free after line 63 of a quarter is read
    // ------------------------------------------------------------------------
    assign free            = read_valid & (read_slot[5:0] == 6'd63);
    assign free_quarter    = read_slot[7:6];
    assign free_generation = ~fill_generation[read_slot[7:6]];

    // ------------------------------------------------------------------------
    // Waiting store
    // ------------------------------------------------------------------------
    logic waiting;
    logic waiting_stream;
    logic waiting_set_full;
    logic clk_wait;

    wb_clock_gate u_gate_wait (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (store_deciding),
        .test_enable (scan_en),
        .gated_clk   (clk_wait)
    );

    always_ff @(posedge clk_wait) begin
        if (!rst_n) begin
            waiting          <= 1'b0;
            waiting_stream   <= 1'b0;
            waiting_set_full <= 1'b0;
            watch_set        <= '0;
        end else begin
            waiting          <= fail;
            waiting_stream   <= hot;
            waiting_set_full <= ~way_found;
            watch_set        <= op_set;
        end
    end

    // ------------------------------------------------------------------------
    // Ways of the waiting set in quarters not yet closed
    // ------------------------------------------------------------------------
    logic       set_full_wait;
    logic [3:0] open_way;
    logic [2:0] cold_ways;
    logic [2:0] hot_ways;

    // The ways are sampled a cycle behind the set, so a freed way shows one cycle late
    assign watch         = waiting & waiting_set_full;
    assign set_full_wait = watch & (&watch_valid);

    // The filling half holds its own generation, a half left behind holds the
    // other one and stays open only while the slice is one PU ahead
    for (genvar w = 0; w < 4; w++) begin : g_way
        logic stream;
        logic half;
        logic filling;
        logic older;

        assign stream      = watch_quarter[2*w+1];
        assign half        = watch_quarter[2*w];
        assign filling     = (half == fill_half[stream]);
        assign older       = watch_generation[w] ^ fill_generation[{stream, half}];
        assign open_way[w] = watch_valid[w] & (filling ? ~older : (fill_ahead[stream] & older));
    end

    logic [3:0] open_hot;

    assign open_hot = open_way & {watch_quarter[7], watch_quarter[5], watch_quarter[3], watch_quarter[1]};

    always_comb begin
        cold_ways = '0;
        hot_ways  = '0;
        for (int w = 0; w < 4; w++) begin
            cold_ways = cold_ways + {2'b00, open_way[w] & ~open_hot[w]};
            hot_ways  = hot_ways + {2'b00, open_hot[w]};
        end
    end

    // ------------------------------------------------------------------------
    // Close flags
    // ------------------------------------------------------------------------
    logic [1:0] setfull_next;

    always_comb begin
        if (!set_full_wait | ((cold_ways == 3'd0) & (hot_ways == 3'd0))) begin
            setfull_next = 2'b00;
        end else if (cold_ways >= hot_ways) begin
            setfull_next = 2'b01;
        end else begin
            setfull_next = 2'b10;
        end
    end

    logic [1:0] stall_next;
    logic [1:0] used_next;
    logic [1:0] quiet_next;

    for (genvar s = 0; s < 2; s++) begin : g_flag
        assign stall_next[s] = waiting & (waiting_stream == 1'(s)) & fill_ahead[s] & fill_count[s][6];
        assign used_next[s]  = fill_ahead[s] | (fill_count[s] != 7'd0);
        assign quiet_next[s] = ~pending_quarters[{1'(s), ~fill_half[s]}];
    end

    assign pu_done = fill_ahead;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pu_stall   <= '0;
            pu_setfull <= '0;
            pu_used    <= '0;
            pu_quiet   <= 2'b11;
        end else begin
            pu_stall   <= stall_next;
            pu_setfull <= setfull_next;
            pu_used    <= used_next;
            pu_quiet   <= quiet_next;
        end
    end

    // ------------------------------------------------------------------------
    // Record, loaded with each decided store and sent with the supersede bit
    // ------------------------------------------------------------------------
    logic [60:0] record;
    logic        record_sup;
    logic        clk_record;
    logic        clk_record_sup;

    wb_clock_gate u_gate_record (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (store_deciding),
        .test_enable (scan_en),
        .gated_clk   (clk_record)
    );

    always_ff @(posedge clk_record) begin
        record <= {stream_pu, hot, stream_count[5:0], op_addr};
    end

    wb_clock_gate u_gate_record_sup (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (update_store),
        .test_enable (scan_en),
        .gated_clk   (clk_record_sup)
    );

    always_ff @(posedge clk_record_sup) begin
        record_sup <= superseded;
    end

    assign rec_data = {record_sup, record};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rec_valid <= 1'b0;
        end else begin
            rec_valid <= update_store;
        end
    end

    // ------------------------------------------------------------------------
    // Status counters
    // ------------------------------------------------------------------------
    logic clk_appends;
    logic clk_rewrites;
    logic clk_setfull;

    wb_clock_gate u_gate_appends (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (update_store),
        .test_enable (scan_en),
        .gated_clk   (clk_appends)
    );

    always_ff @(posedge clk_appends) begin
        if (!rst_n) begin
            stat_appends <= '0;
        end else begin
            stat_appends <= stat_appends + 16'd1;
        end
    end

    wb_clock_gate u_gate_rewrites (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (superseded),
        .test_enable (scan_en),
        .gated_clk   (clk_rewrites)
    );

    always_ff @(posedge clk_rewrites) begin
        if (!rst_n) begin
            stat_rewrites <= '0;
        end else begin
            stat_rewrites <= stat_rewrites + 16'd1;
        end
    end

    wb_clock_gate u_gate_setfull (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (set_full_wait),
        .test_enable (scan_en),
        .gated_clk   (clk_setfull)
    );

    always_ff @(posedge clk_setfull) begin
        if (!rst_n) begin
            stat_setfull <= '0;
        end else begin
            stat_setfull <= stat_setfull + 16'd1;
        end
    end

endmodule
