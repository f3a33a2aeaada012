// ============================================================================
// wb_skid.sv
// Store entries of one slice, also the write-data store
// ============================================================================

module wb_skid #(
    parameter int DEPTH = wb_pkg::SKID_DEPTH
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     scan_en,
    input  logic                     st_valid,
    input  logic [45:0]              st_addr,
    input  logic [511:0]             st_data,
    input  logic                     issue,
    input  logic                     retry,
    input  logic                     allocate,
    input  logic [$clog2(DEPTH)-1:0] op_entry,
    input  logic [7:0]               allocate_slot,
    input  logic                     bank_write,
    output logic                     issue_ready,
    output logic [$clog2(DEPTH)-1:0] issue_entry,
    output logic [45:0]              issue_addr,
    output logic [5:0]               issue_set,
    output logic [11:0]              issue_heat,
    output logic                     bank_pending,
    output logic [7:0]               bank_slot,
    output logic [511:0]             bank_data,
    output logic [3:0]               pending_quarters
);

    localparam int ENTRY_BITS = $clog2(DEPTH);
    localparam logic [ENTRY_BITS-1:0] LAST = ENTRY_BITS'(DEPTH - 1);

    // ------------------------------------------------------------------------
    // Hashes of the incoming line
    // ------------------------------------------------------------------------
    logic [5:0]  set_hash;
    logic [11:0] heat_hash;

    assign set_hash  = st_addr[7:2] ^ st_addr[13:8] ^ st_addr[19:14] ^ st_addr[25:20]
                     ^ st_addr[31:26] ^ st_addr[37:32] ^ st_addr[43:38] ^ {4'b0, st_addr[45:44]};
    assign heat_hash = st_addr[13:2] ^ st_addr[25:14] ^ st_addr[37:26] ^ {4'b0, st_addr[45:38]};

    // ------------------------------------------------------------------------
    // Pointers
    // ------------------------------------------------------------------------
    logic [ENTRY_BITS-1:0] write_ptr;
    logic [ENTRY_BITS-1:0] issue_ptr;
    logic [ENTRY_BITS-1:0] bank_ptr;
    logic                  clk_write_ptr;
    logic                  clk_issue_ptr;
    logic                  clk_bank_ptr;

    wb_clock_gate u_gate_write_ptr (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (st_valid),
        .test_enable (scan_en),
        .gated_clk   (clk_write_ptr)
    );

    always_ff @(posedge clk_write_ptr) begin
        if (!rst_n) begin
            write_ptr <= '0;
        end else begin
            write_ptr <= (write_ptr == LAST) ? '0 : write_ptr + 1'b1;
        end
    end

    // A failed store rewinds the pointer to itself, dropping the store issued behind it
    wb_clock_gate u_gate_issue_ptr (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (issue | retry),
        .test_enable (scan_en),
        .gated_clk   (clk_issue_ptr)
    );

    always_ff @(posedge clk_issue_ptr) begin
        if (!rst_n) begin
            issue_ptr <= '0;
        end else if (retry) begin
            issue_ptr <= op_entry;
        end else begin
            issue_ptr <= (issue_ptr == LAST) ? '0 : issue_ptr + 1'b1;
        end
    end

    wb_clock_gate u_gate_bank_ptr (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (bank_write),
        .test_enable (scan_en),
        .gated_clk   (clk_bank_ptr)
    );

    always_ff @(posedge clk_bank_ptr) begin
        if (!rst_n) begin
            bank_ptr <= '0;
        end else begin
            bank_ptr <= (bank_ptr == LAST) ? '0 : bank_ptr + 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------
    logic [DEPTH-1:0][45:0]  entry_addr;
    logic [DEPTH-1:0][511:0] entry_data;
    logic [DEPTH-1:0][5:0]   entry_set;
    logic [DEPTH-1:0][11:0]  entry_heat;
    logic [DEPTH-1:0]        entry_waiting;
    logic [DEPTH-1:0]        entry_allocated;
    logic [DEPTH-1:0][7:0]   entry_slot;

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic        write_entry;
        logic        allocate_entry;
        logic        release_entry;
        logic        clk_data;
        logic        clk_state;
        logic        clk_slot;
        logic [45:0]  addr;
        logic [511:0] data;
        logic [5:0]   set;
        logic [11:0]  heat;
        logic         waiting;
        logic         allocated;
        logic [7:0]   slot;

        assign write_entry    = st_valid & (write_ptr == ENTRY_BITS'(i));
        assign allocate_entry = allocate & (op_entry == ENTRY_BITS'(i));
        assign release_entry  = bank_write & (bank_ptr == ENTRY_BITS'(i));

        // Line and hashes
        wb_clock_gate u_gate_data (
            .clk         (clk),
            .rst_n       (rst_n),
            .enable      (write_entry),
            .test_enable (scan_en),
            .gated_clk   (clk_data)
        );

        always_ff @(posedge clk_data) begin
            addr <= st_addr;
            data <= st_data;
            set  <= set_hash;
            heat <= heat_hash;
        end

        // Entry state, the three events never meet on one entry
        wb_clock_gate u_gate_state (
            .clk         (clk),
            .rst_n       (rst_n),
            .enable      (write_entry | allocate_entry | release_entry),
            .test_enable (scan_en),
            .gated_clk   (clk_state)
        );

        always_ff @(posedge clk_state) begin
            if (!rst_n) begin
                waiting   <= 1'b0;
                allocated <= 1'b0;
            end else begin
                waiting   <= write_entry;
                allocated <= allocate_entry;
            end
        end

        // Slot of the append
        wb_clock_gate u_gate_slot (
            .clk         (clk),
            .rst_n       (rst_n),
            .enable      (allocate_entry),
            .test_enable (scan_en),
            .gated_clk   (clk_slot)
        );

        always_ff @(posedge clk_slot) begin
            slot <= allocate_slot;
        end

        assign entry_addr[i]      = addr;
        assign entry_data[i]      = data;
        assign entry_set[i]       = set;
        assign entry_heat[i]      = heat;
        assign entry_waiting[i]   = waiting;
        assign entry_allocated[i] = allocated;
        assign entry_slot[i]      = slot;
    end

    // ------------------------------------------------------------------------
    // Issue head
    // ------------------------------------------------------------------------
    assign issue_ready = entry_waiting[issue_ptr];
    assign issue_entry = issue_ptr;
    assign issue_addr  = entry_addr[issue_ptr];
    assign issue_set   = entry_set[issue_ptr];
    assign issue_heat  = entry_heat[issue_ptr];

    // ------------------------------------------------------------------------
    // Bank write head
    // ------------------------------------------------------------------------
    assign bank_pending = entry_allocated[bank_ptr];
    assign bank_slot    = entry_slot[bank_ptr];
    assign bank_data    = entry_data[bank_ptr];

    // ------------------------------------------------------------------------
    // Quarters with an append waiting for its bank write
    // ------------------------------------------------------------------------
    logic [DEPTH-1:0][3:0] entry_quarter;

    for (genvar i = 0; i < DEPTH; i++) begin : g_pending
        assign entry_quarter[i] = entry_allocated[i] ? (4'd1 << entry_slot[i][7:6]) : 4'd0;
    end

    always_comb begin
        pending_quarters = '0;
        for (int i = 0; i < DEPTH; i++) begin
            pending_quarters = pending_quarters | entry_quarter[i];
        end
    end

endmodule
