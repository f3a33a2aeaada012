// ============================================================================
// wb_regs.sv
// Configuration and status registers, core domain
// ============================================================================

module wb_regs (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Ring commands, one lane per node
    input  logic [4:0]  cmd_pending,
    input  logic [4:0]  cmd_execute,
    input  logic [4:0]  cmd_write,
    input  logic [39:0] cmd_address,
    input  logic [79:0] cmd_data,
    output logic [79:0] rsp_data,
    output logic [4:0]  rsp_error,

    // Top status and events
    input  logic        flush_done,
    input  logic        flush_busy,
    input  logic        ready,
    input  logic        pu_delivered,
    input  logic        pu_delivered_hot,

    // Top configuration
    output logic        flush_start,
    output logic [15:0] idle_timeout,

    // Slice configuration and statistics
    output logic [15:0] cfg_threshold,
    output logic [31:0] cfg_sweep_interval,
    input  logic [63:0] stat_appends,
    input  logic [63:0] stat_rewrites,
    input  logic [63:0] stat_setfull
);

    localparam logic [15:0] BLOCK_ID         = 16'h5742;
    localparam logic [15:0] IDLE_DEFAULT     = 16'h1000;
    localparam logic [3:0]  THRESHOLD_RESET  = 4'd3;
    localparam logic [7:0]  SWEEP_RESET      = 8'd16;

    // Node 0 addresses
    localparam logic [7:0] ADDRESS_ID      = 8'h00;
    localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
    localparam logic [7:0] ADDRESS_STATUS  = 8'h02;
    localparam logic [7:0] ADDRESS_IDLE    = 8'h03;
    localparam logic [7:0] ADDRESS_PU_COLD = 8'h04;
    localparam logic [7:0] ADDRESS_PU_HOT  = 8'h05;

    // Slice node addresses
    localparam logic [7:0] ADDRESS_THRESHOLD = 8'h00;
    localparam logic [7:0] ADDRESS_SWEEP     = 8'h01;
    localparam logic [7:0] ADDRESS_APPENDS   = 8'h02;
    localparam logic [7:0] ADDRESS_REWRITES  = 8'h03;
    localparam logic [7:0] ADDRESS_SET_FULL  = 8'h04;

    // ------------------------------------------------------------------------
    // Node 0
    // ------------------------------------------------------------------------

    logic [7:0]  top_address;
    logic [15:0] top_data;
    logic        top_write;
    logic [15:0] top_read;
    logic        top_exists;
    logic [15:0] pu_cold;
    logic [15:0] pu_hot;

    assign top_address = cmd_address[7:0];
    assign top_data    = cmd_data[15:0];
    assign top_write   = cmd_execute[0] & cmd_write[0];
    assign flush_start = top_write & (top_address == ADDRESS_CONTROL) & top_data[0];

    always_comb begin
        top_exists = 1'b1;
        case (top_address)
            ADDRESS_ID:      top_read = BLOCK_ID;
            ADDRESS_STATUS:  top_read = {13'd0, ready, flush_busy, flush_done};
            ADDRESS_IDLE:    top_read = idle_timeout;
            ADDRESS_PU_COLD: top_read = pu_cold;
            ADDRESS_PU_HOT:  top_read = pu_hot;
            ADDRESS_CONTROL: top_read = 16'd0;
            default: begin
                top_read   = 16'd0;
                top_exists = 1'b0;
            end
        endcase
    end

    // Idle time-out
    logic idle_clk;
    logic idle_enable;

    assign idle_enable = top_write & (top_address == ADDRESS_IDLE);

    wb_clock_gate u_gate_idle (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (idle_enable),
        .test_enable (scan_en),
        .gated_clk   (idle_clk)
    );

    always_ff @(posedge idle_clk) begin
        if (!rst_n) begin
            idle_timeout <= IDLE_DEFAULT;
        end else begin
            idle_timeout <= top_data;
        end
    end

    // Delivered PU counters
    logic count_clk;

    wb_clock_gate u_gate_count (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (pu_delivered),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
        if (!rst_n) begin
            pu_cold <= 16'd0;
            pu_hot  <= 16'd0;
        end else if (pu_delivered_hot) begin
            pu_hot <= pu_hot + 16'd1;
        end else begin
            pu_cold <= pu_cold + 16'd1;
        end
    end

    // A write echoes its data, a missing register returns 0 and status 1
    assign rsp_data[15:0] = cmd_write[0] ? (top_exists ? top_data : 16'd0) : top_read;
    assign rsp_error[0]   = ~top_exists;

    // ------------------------------------------------------------------------
    // Slice nodes
    // ------------------------------------------------------------------------

    for (genvar slice = 0; slice < 4; slice++) begin : g_slice
        localparam int NODE = slice + 1;

        logic [7:0]  address;
        logic [15:0] data;
        logic        write;
        logic [15:0] read;
        logic        exists;
        logic [3:0]  threshold;
        logic [7:0]  sweep;
        logic [15:0] appends;
        logic [15:0] rewrites;
        logic [15:0] setfull;

        assign address = cmd_address[8 * NODE +: 8];
        assign data    = cmd_data[16 * NODE +: 16];
        assign write   = cmd_execute[NODE] & cmd_write[NODE];

        always_comb begin
            exists = 1'b1;
            case (address)
                ADDRESS_THRESHOLD: read = {12'd0, threshold};
                ADDRESS_SWEEP:     read = {8'd0, sweep};
                ADDRESS_APPENDS:   read = appends;
                ADDRESS_REWRITES:  read = rewrites;
                ADDRESS_SET_FULL:  read = setfull;
                default: begin
                    read   = 16'd0;
                    exists = 1'b0;
                end
            endcase
        end

        assign rsp_data[16 * NODE +: 16] = cmd_write[NODE] ? (exists ? data : 16'd0) : read;
        assign rsp_error[NODE]           = ~exists;

        // Heat threshold
        logic threshold_clk;
        logic threshold_enable;

        assign threshold_enable = write & (address == ADDRESS_THRESHOLD);

        wb_clock_gate u_gate_threshold (
            .clk         (clk),
            .rst_n       (rst_n),
            .enable      (threshold_enable),
            .test_enable (scan_en),
            .gated_clk   (threshold_clk)
        );

        always_ff @(posedge threshold_clk) begin
            if (!rst_n) begin
                threshold <= THRESHOLD_RESET;
            end else begin
                threshold <= data[3:0];
            end
        end

        // Sweep interval
        logic sweep_clk;
        logic sweep_enable;

        assign sweep_enable = write & (address == ADDRESS_SWEEP);

        wb_clock_gate u_gate_sweep (
            .clk         (clk),
            .rst_n       (rst_n),
            .enable      (sweep_enable),
            .test_enable (scan_en),
            .gated_clk   (sweep_clk)
        );

        always_ff @(posedge sweep_clk) begin
            if (!rst_n) begin
                sweep <= SWEEP_RESET;
            end else begin
                sweep <= data[7:0];
            end
        end

        assign cfg_threshold[4 * slice +: 4]      = threshold;
        assign cfg_sweep_interval[8 * slice +: 8] = sweep;

        // Statistics, sampled while a command for the node waits
        logic stat_clk;

        wb_clock_gate u_gate_stat (
            .clk         (clk),
            .rst_n       (rst_n),
            .enable      (cmd_pending[NODE]),
            .test_enable (scan_en),
            .gated_clk   (stat_clk)
        );

        always_ff @(posedge stat_clk) begin
            appends  <= stat_appends[16 * slice +: 16];
            rewrites <= stat_rewrites[16 * slice +: 16];
            setfull  <= stat_setfull[16 * slice +: 16];
        end
    end

endmodule
