// ============================================================================
// wb_index.sv
// Index table, way metadata and set forwarding
// ============================================================================

module wb_index (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        read,
    input  logic [5:0]  read_set,
    input  logic        op_issued,
    input  logic        op_deciding,
    input  logic        op_sweep,
    input  logic [45:0] op_addr,
    input  logic [5:0]  op_set,
    input  logic [7:0]  slot,
    input  logic        generation,
    input  logic        update_write,
    input  logic        free,
    input  logic [1:0]  free_quarter,
    input  logic        free_generation,
    input  logic [3:0]  quarter_generation,
    input  logic [27:0] quarter_drained,
    input  logic        watch,
    input  logic [5:0]  watch_set,
    output logic        hit,
    output logic        way_found,
    output logic [7:0]  hit_slot,
    output logic        hit_generation,
    output logic [3:0]  watch_valid,
    output logic [7:0]  watch_quarter,
    output logic [3:0]  watch_generation
);

    // ------------------------------------------------------------------------
    // Update register
    // ------------------------------------------------------------------------
    logic [255:0] update_row;
    logic [5:0]   update_set;
    logic [1:0]   update_way;
    logic [1:0]   update_quarter;
    logic         update_generation;

    // ------------------------------------------------------------------------
    // Table
    // ------------------------------------------------------------------------
    logic [255:0] read_data;

    wb_sram_64x256 u_table (
        .clk        (clk),
        .enable     (read | update_write),
        .write      (update_write),
        .address    (update_write ? update_set : read_set),
        .write_data (update_row),
        .read_data  (read_data)
    );

    // ------------------------------------------------------------------------
    // Way metadata
    // ------------------------------------------------------------------------
    logic [63:0][3:0] set_valid;
    logic [63:0][7:0] set_quarter;
    logic [63:0][3:0] set_generation;

    for (genvar s = 0; s < 64; s++) begin : g_set
        logic       write_set;
        logic [3:0] write_way;
        logic [7:0] write_pair;
        logic [3:0] free_match;
        logic [3:0] valid;
        logic [7:0] quarter;
        logic [3:0] generation_bits;
        logic       clk_set;

        assign write_set = update_write & (update_set == 6'(s));

        for (genvar w = 0; w < 4; w++) begin : g_way
            assign write_way[w]         = write_set & (update_way == 2'(w));
            assign write_pair[2*w +: 2] = {2{write_way[w]}};
            assign free_match[w]        = free & valid[w] & (quarter[2*w +: 2] == free_quarter)
                                        & (generation_bits[w] == free_generation);
        end

        wb_clock_gate u_gate_set (
            .clk         (clk),
            .rst_n       (rst_n),
            .enable      (write_set | (|free_match)),
            .test_enable (scan_en),
            .gated_clk   (clk_set)
        );

        // A write of a way wins over a free of the same way
        always_ff @(posedge clk_set) begin
            if (!rst_n) begin
                valid <= '0;
            end else begin
                valid <= write_way | (valid & ~free_match);
            end
        end

        always_ff @(posedge clk_set) begin
            quarter         <= ({4{update_quarter}} & write_pair) | (quarter & ~write_pair);
            generation_bits <= ({4{update_generation}} & write_way) | (generation_bits & ~write_way);
        end

        assign set_valid[s]      = valid;
        assign set_quarter[s]    = quarter;
        assign set_generation[s] = generation_bits;
    end

    // ------------------------------------------------------------------------
    // Ways of the set a waiting store needs
    // ------------------------------------------------------------------------
    logic       store_deciding;
    logic [5:0] sample_set;
    logic       clk_watch;

    // Loaded with the set of every decided store, then every cycle while it waits
    assign store_deciding = op_deciding & ~op_sweep;
    assign sample_set     = store_deciding ? op_set : watch_set;

    wb_clock_gate u_gate_watch (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (store_deciding | watch),
        .test_enable (scan_en),
        .gated_clk   (clk_watch)
    );

    logic [3:0] watch_used;

    always_ff @(posedge clk_watch) begin
        if (!rst_n) begin
            watch_used <= '0;
        end else begin
            watch_used <= set_valid[sample_set];
        end
    end

    always_ff @(posedge clk_watch) begin
        watch_quarter    <= set_quarter[sample_set];
        watch_generation <= set_generation[sample_set];
    end

    // ------------------------------------------------------------------------
    // Read stage: raw row, forwarding and way sample
    // ------------------------------------------------------------------------
    logic       forward_now;
    logic [3:0] equal_now;
    logic [3:0] sample_valid;
    logic [7:0] sample_quarter;
    logic [3:0] sample_generation;
    logic [3:0] sample_open;
    logic [1:0] free_pick;

    assign forward_now = update_write & (update_set == op_set);

    // The operation ahead writes its way on this edge, so it is taken from
    // the update register. The ways are written out with constant selects,
    // since Yosys read a variable part-select here from a negative index.
    always_comb begin
        sample_valid      = set_valid[op_set];
        sample_quarter    = set_quarter[op_set];
        sample_generation = set_generation[op_set];
        for (int w = 0; w < 4; w++) begin
            if (forward_now && (update_way == 2'(w))) begin
                sample_valid[w]           = 1'b1;
                sample_quarter[2*w +: 2]  = update_quarter;
                sample_generation[w]      = update_generation;
            end
        end
    end

    // A way of a quarter left behind is free once the drain has read its line,
    // well before line 63 of that quarter frees all of its ways
    for (genvar w = 0; w < 4; w++) begin : g_open
        logic [1:0] quarter;
        logic [5:0] line;
        logic       drained;

        assign quarter = sample_quarter[2*w +: 2];
        assign line    = forward_now ? update_row[64*w+46 +: 6] : read_data[64*w+46 +: 6];
        assign drained = (sample_generation[w] != quarter_generation[quarter])
                       & ({1'b0, line} < quarter_drained[7*quarter +: 7]);

        assign sample_open[w] = ~sample_valid[w] | drained;
    end

    always_comb begin
        free_pick = 2'd0;
        for (int w = 3; w >= 0; w--) begin
            if (sample_open[w]) begin
                free_pick = 2'(w);
            end
        end
    end

    for (genvar w = 0; w < 4; w++) begin : g_equal
        assign equal_now[w] = (update_row[64*w +: 46] == op_addr);
    end

    logic [255:0] row;
    logic         forward;
    logic [3:0]   forward_equal;
    logic [3:0]   way_valid;
    logic [3:0]   way_open;
    logic [3:0]   way_generation;
    logic [1:0]   free_way;
    logic         clk_read;

    wb_clock_gate u_gate_read (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (op_issued & ~op_sweep),
        .test_enable (scan_en),
        .gated_clk   (clk_read)
    );

    always_ff @(posedge clk_read) begin
        row            <= read_data;
        forward_equal  <= equal_now;
        way_generation <= sample_generation;
        free_way       <= free_pick;
    end

    always_ff @(posedge clk_read) begin
        if (!rst_n) begin
            forward   <= 1'b0;
            way_valid <= '0;
            way_open  <= '0;
        end else begin
            forward   <= forward_now;
            way_valid <= sample_valid;
            way_open  <= sample_open;
        end
    end

    // ------------------------------------------------------------------------
    // Decision: hit, way choice and new row
    // ------------------------------------------------------------------------
    logic [255:0] base;
    logic [3:0]   equal;
    logic [3:0]   hits;
    logic [1:0]   hit_way;
    logic [1:0]   way;
    logic [255:0] new_row;

    assign base = forward ? update_row : row;

    for (genvar w = 0; w < 4; w++) begin : g_hit
        assign equal[w] = forward ? forward_equal[w] : (row[64*w +: 46] == op_addr);
    end

    assign hits      = equal & way_valid;
    assign hit       = |hits;
    assign way_found = hit | (|way_open);

    always_comb begin
        hit_way = 2'd0;
        for (int w = 3; w >= 0; w--) begin
            if (hits[w]) begin
                hit_way = 2'(w);
            end
        end
    end

    assign way            = hit ? hit_way : free_way;
    assign hit_slot       = base[{hit_way, 6'd46} +: 8];
    assign hit_generation = way_generation[hit_way];

    // A way holds its tag in bits 45:0 and its slot in bits 53:46
    always_comb begin
        new_row = base;
        for (int w = 0; w < 4; w++) begin
            if (way == 2'(w)) begin
                new_row[64*w +: 64] = {10'd0, slot, op_addr};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Update register load
    // ------------------------------------------------------------------------
    logic clk_update;

    wb_clock_gate u_gate_update (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (store_deciding),
        .test_enable (scan_en),
        .gated_clk   (clk_update)
    );

    logic [3:0][5:0] watch_line;

    always_ff @(posedge clk_update) begin
        update_row        <= new_row;
        update_set        <= op_set;
        update_way        <= way;
        update_quarter    <= slot[7:6];
        update_generation <= generation;
    end

    // Lines of the decided set, for the watch while the store waits on it
    always_ff @(posedge clk_update) begin
        for (int w = 0; w < 4; w++) begin
            watch_line[w] <= base[64*w+46 +: 6];
        end
    end

    // ------------------------------------------------------------------------
    // Ways of the watched set still holding an undrained line
    // ------------------------------------------------------------------------
    // No other store decides while one waits, so the lines stay those of its set
    for (genvar w = 0; w < 4; w++) begin : g_watch
        logic [1:0] quarter;
        logic       drained;

        assign quarter        = watch_quarter[2*w +: 2];
        assign drained        = (watch_generation[w] != quarter_generation[quarter])
                              & ({1'b0, watch_line[w]} < quarter_drained[7*quarter +: 7]);
        assign watch_valid[w] = watch_used[w] & ~drained;
    end

endmodule
