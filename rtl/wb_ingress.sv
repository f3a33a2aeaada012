// ============================================================================
// wb_ingress.sv
// Store input, slice credits and spine register
// ============================================================================

module wb_ingress (
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic                          scan_en,

    // Store port
    input  logic                          st_valid,
    output logic                          st_ready,
    input  logic [wb_pkg::ADDR_BITS-1:0]  st_addr,
    input  logic [wb_pkg::LINE_BITS-1:0]  st_data,

    // Slice side
    input  logic [3:0]                    slice_credit,
    input  logic                          slices_ready,
    input  logic                          flush_hold,
    output logic [3:0]                    spine_valid,
    output logic [wb_pkg::ADDR_BITS-1:0]  spine_addr,
    output logic [wb_pkg::LINE_BITS-1:0]  spine_data,

    // Status
    output logic                          accept,
    output logic                          credits_home
);

    localparam int CREDIT_BITS = $clog2(wb_pkg::SKID_DEPTH + 1);
    localparam logic [CREDIT_BITS-1:0] FULL_CREDITS = CREDIT_BITS'(wb_pkg::SKID_DEPTH);

    logic                             ready_q;
    logic [3:0][CREDIT_BITS-1:0]      credits;
    logic [3:0][CREDIT_BITS-1:0]      credits_next;
    logic [3:0]                       returned;
    logic [3:0]                       take;
    logic [3:0]                       has_credit;
    logic [3:0]                       home;
    logic                             ready_next;

    logic [3:0]                       input_valid;
    logic [wb_pkg::ADDR_BITS-1:0]     input_addr;
    logic [wb_pkg::LINE_BITS-1:0]     input_data;

    // Acceptance and slice decode
    assign st_ready = ready_q & rst_n;
    assign accept   = st_valid & st_ready;

    always_comb begin
        for (int slice = 0; slice < 4; slice++) begin
            take[slice]         = accept & (st_addr[1:0] == 2'(slice));
            credits_next[slice] = credits[slice] - CREDIT_BITS'(take[slice]) + CREDIT_BITS'(returned[slice]);
            has_credit[slice]   = (credits_next[slice] != '0);
            home[slice]         = (credits[slice] == FULL_CREDITS);
        end
    end

    assign ready_next   = (&has_credit) & slices_ready & ~flush_hold;
    assign credits_home = &home;

    // Returned credits
    logic return_clk;
    logic return_enable;

    assign return_enable = (|slice_credit) | (|returned);

    wb_clock_gate u_gate_return (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (return_enable),
        .test_enable (scan_en),
        .gated_clk   (return_clk)
    );

    always_ff @(posedge return_clk) begin
        if (!rst_n) begin
            returned <= 4'b0000;
        end else begin
            returned <= slice_credit;
        end
    end

    // Credit counters and ready
    logic credit_clk;
    logic credit_enable;

    assign credit_enable = (|take) | (|returned) | (ready_next ^ ready_q);

    wb_clock_gate u_gate_credit (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (credit_enable),
        .test_enable (scan_en),
        .gated_clk   (credit_clk)
    );

    always_ff @(posedge credit_clk) begin
        if (!rst_n) begin
            credits <= {4{FULL_CREDITS}};
            ready_q <= 1'b0;
        end else begin
            credits <= credits_next;
            ready_q <= ready_next;
        end
    end

    // Input register valid
    logic input_valid_clk;
    logic input_valid_enable;

    assign input_valid_enable = accept | (|input_valid);

    wb_clock_gate u_gate_input_valid (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (input_valid_enable),
        .test_enable (scan_en),
        .gated_clk   (input_valid_clk)
    );

    always_ff @(posedge input_valid_clk) begin
        if (!rst_n) begin
            input_valid <= 4'b0000;
        end else begin
            input_valid <= take;
        end
    end

    // Input register data
    logic input_data_clk;

    wb_clock_gate u_gate_input_data (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (input_data_clk)
    );

    always_ff @(posedge input_data_clk) begin
        input_addr <= st_addr;
        input_data <= st_data;
    end

    // Spine register valid
    logic spine_valid_clk;
    logic spine_valid_enable;

    assign spine_valid_enable = (|input_valid) | (|spine_valid);

    wb_clock_gate u_gate_spine_valid (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (spine_valid_enable),
        .test_enable (scan_en),
        .gated_clk   (spine_valid_clk)
    );

    always_ff @(posedge spine_valid_clk) begin
        if (!rst_n) begin
            spine_valid <= 4'b0000;
        end else begin
            spine_valid <= input_valid;
        end
    end

    // Spine register data
    logic spine_data_clk;
    logic spine_data_enable;

    assign spine_data_enable = |input_valid;

    wb_clock_gate u_gate_spine_data (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (spine_data_enable),
        .test_enable (scan_en),
        .gated_clk   (spine_data_clk)
    );

    always_ff @(posedge spine_data_clk) begin
        spine_addr <= input_addr;
        spine_data <= input_data;
    end

endmodule
