// ============================================================================
// wb_record.sv
// Record queues, round-robin merge and record FIFO
// ============================================================================

module wb_record (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // Slice records
    input  logic [3:0]   slice_rec_valid,
    input  logic [247:0] slice_rec_data,
    output logic [3:0]   slice_rec_credit,

    // Record port
    output logic         rec_valid,
    input  logic         rec_ready,
    output logic [wb_pkg::RECORD_BITS-1:0] rec_data
);

    localparam int ENTRIES     = wb_pkg::REC_CREDITS;
    localparam int INDEX_BITS  = $clog2(ENTRIES);
    localparam int COUNT_BITS  = $clog2(ENTRIES + 1);
    localparam int SLICE_BITS  = wb_pkg::SLICE_RECORD_BITS;
    localparam logic [7:0] FIFO_WORDS = 8'd128;

    // ------------------------------------------------------------------------
    // Per-slice record queues
    // ------------------------------------------------------------------------

    logic [3:0][INDEX_BITS-1:0]             write_index;
    logic [3:0][INDEX_BITS-1:0]             read_index;
    logic [3:0][COUNT_BITS-1:0]             count;
    logic [3:0][ENTRIES-1:0][SLICE_BITS-1:0] entry;
    logic [3:0]                             waiting;
    logic [3:0]                             take;

    for (genvar slice = 0; slice < 4; slice++) begin : g_slice
        for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
            logic                  entry_clk;
            logic                  entry_enable;
            logic [SLICE_BITS-1:0] entry_bits;

            assign entry_enable        = slice_rec_valid[slice] & (write_index[slice] == INDEX_BITS'(index));
            assign entry[slice][index] = entry_bits;

            wb_clock_gate u_gate_entry (
                .clk         (clk),
                .rst_n       (rst_n),
                .enable      (entry_enable),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always_ff @(posedge entry_clk) begin
                entry_bits <= slice_rec_data[SLICE_BITS * slice +: SLICE_BITS];
            end
        end

        assign waiting[slice] = (count[slice] != '0);
    end

    // Queue pointers
    logic queue_clk;
    logic queue_enable;

    assign queue_enable = (|slice_rec_valid) | (|take);

    wb_clock_gate u_gate_queue (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (queue_enable),
        .test_enable (scan_en),
        .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
        if (!rst_n) begin
            write_index <= '0;
            read_index  <= '0;
            count       <= '0;
        end else begin
            for (int slice = 0; slice < 4; slice++) begin
                write_index[slice] <= write_index[slice] + INDEX_BITS'(slice_rec_valid[slice]);
                read_index[slice]  <= read_index[slice] + INDEX_BITS'(take[slice]);
                count[slice]       <= count[slice] + COUNT_BITS'(slice_rec_valid[slice]) - COUNT_BITS'(take[slice]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Round-robin merge
    // ------------------------------------------------------------------------

    logic [1:0]  turn;
    logic [1:0]  pick;
    logic        merge;
    logic        merge_valid;
    logic [63:0] merge_data;
    logic [63:0] merge_next;
    logic [7:0]  fifo_write;
    logic [7:0]  fifo_read;
    logic [7:0]  fifo_used;

    always_comb begin
        pick = turn;
        for (int step = 3; step >= 0; step--) begin
            if (waiting[2'(turn + 2'(step))]) begin
                pick = 2'(turn + 2'(step));
            end
        end
    end

    assign fifo_used = fifo_write - fifo_read + {7'd0, merge_valid};
    assign merge     = (|waiting) & (fifo_used < FIFO_WORDS);

    always_comb begin
        for (int slice = 0; slice < 4; slice++) begin
            take[slice] = merge & (pick == 2'(slice));
        end
    end

    // The port record carries the slice number at bits 47:46
    assign merge_next = {entry[pick][read_index[pick]][SLICE_BITS-1:46], pick, entry[pick][read_index[pick]][45:0]};

    // Merge control and credits
    logic merge_clk;
    logic merge_enable;

    assign merge_enable = merge | merge_valid;

    wb_clock_gate u_gate_merge (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (merge_enable),
        .test_enable (scan_en),
        .gated_clk   (merge_clk)
    );

    always_ff @(posedge merge_clk) begin
        if (!rst_n) begin
            merge_valid      <= 1'b0;
            turn             <= 2'd0;
            slice_rec_credit <= 4'b0000;
        end else begin
            merge_valid      <= merge;
            slice_rec_credit <= take;
            if (merge) begin
                turn <= pick + 2'd1;
            end
        end
    end

    // Merge data
    logic merge_data_clk;

    wb_clock_gate u_gate_merge_data (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (merge),
        .test_enable (scan_en),
        .gated_clk   (merge_data_clk)
    );

    always_ff @(posedge merge_data_clk) begin
        merge_data <= merge_next;
    end

    // ------------------------------------------------------------------------
    // Record FIFO
    // ------------------------------------------------------------------------

    logic        port_room;
    logic        fifo_take;
    logic [63:0] fifo_out;
    logic        port_empty;

    assign fifo_take = (fifo_write != fifo_read) & port_room;

    wb_regfile_128x64 u_fifo (
        .clk           (clk),
        .write         (merge_valid),
        .write_address (fifo_write[6:0]),
        .write_data    (merge_data),
        .read          (fifo_take),
        .read_address  (fifo_read[6:0]),
        .read_data     (fifo_out)
    );

    // FIFO pointers
    logic pointer_clk;
    logic pointer_enable;

    assign pointer_enable = merge_valid | fifo_take;

    wb_clock_gate u_gate_pointer (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (pointer_enable),
        .test_enable (scan_en),
        .gated_clk   (pointer_clk)
    );

    always_ff @(posedge pointer_clk) begin
        if (!rst_n) begin
            fifo_write <= 8'd0;
            fifo_read  <= 8'd0;
        end else begin
            fifo_write <= fifo_write + {7'd0, merge_valid};
            fifo_read  <= fifo_read + {7'd0, fifo_take};
        end
    end

    // Macro output register
    logic        macro_valid;
    logic        held_valid;
    logic [63:0] held_data;
    logic        held_valid_clk;
    logic        held_valid_enable;
    logic        held_data_clk;

    assign held_valid_enable = fifo_take | macro_valid | held_valid;

    wb_clock_gate u_gate_held_valid (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (held_valid_enable),
        .test_enable (scan_en),
        .gated_clk   (held_valid_clk)
    );

    always_ff @(posedge held_valid_clk) begin
        if (!rst_n) begin
            macro_valid <= 1'b0;
            held_valid  <= 1'b0;
        end else begin
            macro_valid <= fifo_take;
            held_valid  <= macro_valid;
        end
    end

    wb_clock_gate u_gate_held_data (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (macro_valid),
        .test_enable (scan_en),
        .gated_clk   (held_data_clk)
    );

    always_ff @(posedge held_data_clk) begin
        held_data <= fifo_out;
    end

    // Record port
    logic port_valid;

    wb_port_queue #(
        .WIDTH (64)
    ) u_port (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .issue     (fifo_take),
        .room      (port_room),
        .push      (held_valid),
        .push_data (held_data),
        .out_valid (port_valid),
        .out_ready (rec_ready),
        .out_data  (rec_data),
        .empty     (port_empty)
    );

    assign rec_valid = port_valid & rst_n;

endmodule
