// ============================================================================
// wb_drain.sv
// Drain reads, staging banks and drain port
// ============================================================================

module wb_drain (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,

    // Closed PU at the head of the queue
    input  logic          head_startable,
    input  logic          head_stream,
    input  logic          head_parity,
    output logic          drain_start,
    output logic          drain_idle,

    // Slice reads
    output logic [3:0]    slice_read,
    output logic [wb_pkg::SLOT_BITS-1:0] slice_slot,
    input  logic [3:0]    slice_rsp_valid,
    input  logic [2047:0] slice_rsp_data,
    input  logic [3:0]    slice_rsp_live,

    // Drain port
    output logic          dr_valid,
    input  logic          dr_ready,
    output logic [511:0]  dr_data,
    output logic          dr_last,
    output logic          dr_hot,
    output logic          dr_live,

    // Delivered PU
    output logic          pu_delivered,
    output logic          pu_delivered_hot
);

    // Edges from a slice request to the staging write of its line
    localparam int          FILL_LATENCY = 5;
    localparam logic [7:0]  LAST_LINE    = 8'(wb_pkg::PU_LINES - 1);
    localparam logic [7:0]  START_LINE   = 8'(wb_pkg::PU_LINES - FILL_LATENCY);
    localparam int          LINE_BITS    = $clog2(wb_pkg::QUARTER_LINES);

    // ------------------------------------------------------------------------
    // Fill side
    // ------------------------------------------------------------------------

    logic       fill_active;
    logic       fill_bank;
    logic [7:0] fill_line;
    logic       fill_stream;
    logic       fill_parity;

    logic [1:0] bank_full;
    logic [1:0] bank_hot;
    logic       read_bank;
    logic [7:0] read_line;
    logic       read_issue;
    logic       step_valid;
    logic       step_bank;

    logic [7:0] next_line;
    logic       next_stream;
    logic       next_parity;
    logic       old_ahead;
    logic       old_clear;
    logic       fill_issue;
    logic       fill_end;

    // A bank is refilled while its last lines are still read out. A line is
    // requested only after the read of the line it replaces has issued, and
    // only while that read-out keeps moving, because staging writes cannot
    // wait and win the macro port.
    assign next_line   = fill_active ? fill_line : 8'd0;
    assign next_stream = fill_active ? fill_stream : head_stream;
    assign next_parity = fill_active ? fill_parity : head_parity;
    assign old_ahead   = (read_bank == fill_bank) & step_valid & (step_bank == fill_bank)
                       & (read_line > next_line) & (fill_active | (read_line >= START_LINE));
    assign old_clear   = ~bank_full[fill_bank] | old_ahead;
    assign drain_start = ~fill_active & head_startable & old_clear;
    assign fill_issue  = drain_start | (fill_active & old_clear);
    assign fill_end    = fill_issue & (next_line == LAST_LINE);

    // Fill state
    logic fill_clk;

    wb_clock_gate u_gate_fill (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (fill_issue),
        .test_enable (scan_en),
        .gated_clk   (fill_clk)
    );

    always_ff @(posedge fill_clk) begin
        if (!rst_n) begin
            fill_active <= 1'b0;
            fill_bank   <= 1'b0;
            fill_line   <= 8'd0;
            fill_stream <= 1'b0;
            fill_parity <= 1'b0;
        end else begin
            fill_active <= ~fill_end;
            fill_bank   <= fill_bank ^ fill_end;
            fill_line   <= next_line + 8'd1;
            fill_stream <= next_stream;
            fill_parity <= next_parity;
        end
    end

    // Slice request register
    logic [3:0] request_valid;
    logic       request_bank;
    logic [7:0] request_line;
    logic       request_valid_clk;
    logic       request_valid_enable;
    logic       request_data_clk;
    logic [3:0] request_select;

    always_comb begin
        for (int slice = 0; slice < 4; slice++) begin
            request_select[slice] = fill_issue & (next_line[1:0] == 2'(slice));
        end
    end

    assign request_valid_enable = fill_issue | (|request_valid);

    wb_clock_gate u_gate_request_valid (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (request_valid_enable),
        .test_enable (scan_en),
        .gated_clk   (request_valid_clk)
    );

    always_ff @(posedge request_valid_clk) begin
        if (!rst_n) begin
            request_valid <= 4'b0000;
        end else begin
            request_valid <= request_select;
        end
    end

    wb_clock_gate u_gate_request_data (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (fill_issue),
        .test_enable (scan_en),
        .gated_clk   (request_data_clk)
    );

    always_ff @(posedge request_data_clk) begin
        slice_slot   <= {next_stream, next_parity, next_line[2 +: LINE_BITS]};
        request_bank <= fill_bank;
    end

    assign slice_read   = request_valid;
    assign request_line = {slice_slot[LINE_BITS-1:0], request_valid[3] | request_valid[2], request_valid[3] | request_valid[1]};

    // Request tracking while the slices read
    logic [2:0]      track_valid;
    logic [2:0]      track_bank;
    logic [2:0]      track_hot;
    logic [2:0][7:0] track_line;
    logic            track_clk;
    logic            track_enable;

    assign track_enable = (|request_valid) | (|track_valid);

    wb_clock_gate u_gate_track (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (track_enable),
        .test_enable (scan_en),
        .gated_clk   (track_clk)
    );

    always_ff @(posedge track_clk) begin
        if (!rst_n) begin
            track_valid <= 3'b000;
        end else begin
            track_valid <= {track_valid[1:0], |request_valid};
        end
    end

    always_ff @(posedge track_clk) begin
        track_bank <= {track_bank[1:0], request_bank};
        track_hot  <= {track_hot[1:0], slice_slot[7]};
        track_line <= {track_line[1:0], request_line};
    end

    // Return capture, one slice answers per cycle
    logic         capture_valid;
    logic         capture_bank;
    logic         capture_hot;
    logic [7:0]   capture_line;
    logic         capture_live;
    logic [511:0] capture_data;
    logic [511:0] return_data;
    logic         return_live;
    logic         capture_valid_clk;
    logic         capture_valid_enable;
    logic         capture_data_clk;

    always_comb begin
        return_data = '0;
        for (int slice = 0; slice < 4; slice++) begin
            return_data = return_data | ({512{slice_rsp_valid[slice]}} & slice_rsp_data[512 * slice +: 512]);
        end
    end

    assign return_live          = |(slice_rsp_valid & slice_rsp_live);
    assign capture_valid_enable = track_valid[2] | capture_valid;

    wb_clock_gate u_gate_capture_valid (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (capture_valid_enable),
        .test_enable (scan_en),
        .gated_clk   (capture_valid_clk)
    );

    always_ff @(posedge capture_valid_clk) begin
        if (!rst_n) begin
            capture_valid <= 1'b0;
        end else begin
            capture_valid <= track_valid[2];
        end
    end

    wb_clock_gate u_gate_capture_data (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (track_valid[2]),
        .test_enable (scan_en),
        .gated_clk   (capture_data_clk)
    );

    always_ff @(posedge capture_data_clk) begin
        capture_bank <= track_bank[2];
        capture_hot  <= track_hot[2];
        capture_line <= track_line[2];
        capture_live <= return_live;
        capture_data <= return_data;
    end

    // ------------------------------------------------------------------------
    // Staging banks
    // ------------------------------------------------------------------------

    logic [1:0]            bank_write;
    logic [1:0]            bank_read;
    logic [1:0]            bank_filled;
    logic [1:0]            bank_emptied;
    logic [1:0][511:0]     stage_out;
    logic [1:0][255:0]     live;

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        logic [7:0] address;
        logic       live_clk;

        assign bank_write[bank]   = capture_valid & (capture_bank == bank[0]);
        assign bank_read[bank]    = read_issue & (read_bank == bank[0]);
        assign bank_filled[bank]  = bank_write[bank] & (capture_line == LAST_LINE);
        assign bank_emptied[bank] = bank_read[bank] & (read_line == LAST_LINE);
        assign address            = bank_write[bank] ? capture_line : read_line;

        logic [255:0] live_bits;

        assign live[bank] = live_bits;

        for (genvar part = 0; part < 4; part++) begin : g_part
            wb_sram_256x128 u_stage (
                .clk        (clk),
                .enable     (bank_write[bank] | bank_read[bank]),
                .write      (bank_write[bank]),
                .address    (address),
                .write_data (capture_data[128 * part +: 128]),
                .read_data  (stage_out[bank][128 * part +: 128])
            );
        end

        // Live bits
        wb_clock_gate u_gate_live (
            .clk         (clk),
            .rst_n       (rst_n),
            .enable      (bank_write[bank]),
            .test_enable (scan_en),
            .gated_clk   (live_clk)
        );

        always_ff @(posedge live_clk) begin
            live_bits[capture_line] <= capture_live;
        end
    end

    // Bank state
    logic bank_clk;
    logic bank_enable;

    assign bank_enable = (|bank_filled) | (|bank_emptied);

    wb_clock_gate u_gate_bank (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (bank_enable),
        .test_enable (scan_en),
        .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
        if (!rst_n) begin
            bank_full <= 2'b00;
            bank_hot  <= 2'b00;
        end else begin
            for (int bank = 0; bank < 2; bank++) begin
                if (bank_filled[bank]) begin
                    bank_full[bank] <= 1'b1;
                    bank_hot[bank]  <= capture_hot;
                end else if (bank_emptied[bank]) begin
                    bank_full[bank] <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    logic queue_room;
    logic queue_empty;
    logic read_conflict;

    // A staging write takes the port, the read goes one cycle later
    assign read_conflict = capture_valid & (capture_bank == read_bank);
    assign read_issue    = bank_full[read_bank] & queue_room & ~read_conflict;

    // Read pointer
    logic read_clk;

    wb_clock_gate u_gate_read (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (read_issue),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        if (!rst_n) begin
            read_bank <= 1'b0;
            read_line <= 8'd0;
        end else begin
            read_bank <= read_bank ^ (read_line == LAST_LINE);
            read_line <= read_line + 8'd1;
        end
    end

    // Read sideband, first stage at the macro output
    logic step_last;
    logic step_live;
    logic step_hot;
    logic step_valid_clk;
    logic step_valid_enable;
    logic step_data_clk;

    logic held_valid;
    logic held_bank;
    logic held_last;
    logic held_live;
    logic held_hot;

    assign step_valid_enable = read_issue | step_valid | held_valid;

    wb_clock_gate u_gate_step_valid (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (step_valid_enable),
        .test_enable (scan_en),
        .gated_clk   (step_valid_clk)
    );

    always_ff @(posedge step_valid_clk) begin
        if (!rst_n) begin
            step_valid <= 1'b0;
            held_valid <= 1'b0;
        end else begin
            step_valid <= read_issue;
            held_valid <= step_valid;
        end
    end

    wb_clock_gate u_gate_step_data (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (read_issue),
        .test_enable (scan_en),
        .gated_clk   (step_data_clk)
    );

    always_ff @(posedge step_data_clk) begin
        step_bank <= read_bank;
        step_last <= (read_line == LAST_LINE);
        step_live <= live[read_bank][read_line];
        step_hot  <= bank_hot[read_bank];
    end

    // Macro outputs registered per bank, then sideband of that stage
    logic [1:0][511:0] held_data;
    logic              held_side_clk;

    for (genvar bank = 0; bank < 2; bank++) begin : g_held
        logic held_data_clk;
        logic held_data_enable;

        assign held_data_enable = step_valid & (step_bank == bank[0]);

        wb_clock_gate u_gate_held_data (
            .clk         (clk),
            .rst_n       (rst_n),
            .enable      (held_data_enable),
            .test_enable (scan_en),
            .gated_clk   (held_data_clk)
        );

        logic [511:0] held_bits;

        assign held_data[bank] = held_bits;

        always_ff @(posedge held_data_clk) begin
            held_bits <= stage_out[bank];
        end
    end

    wb_clock_gate u_gate_held_side (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (step_valid),
        .test_enable (scan_en),
        .gated_clk   (held_side_clk)
    );

    always_ff @(posedge held_side_clk) begin
        held_bank <= step_bank;
        held_last <= step_last;
        held_live <= step_live;
        held_hot  <= step_hot;
    end

    // ------------------------------------------------------------------------
    // Drain port
    // ------------------------------------------------------------------------

    logic         port_valid;
    logic [514:0] port_data;

    wb_port_queue #(
        .WIDTH (515)
    ) u_port (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .issue     (read_issue),
        .room      (queue_room),
        .push      (held_valid),
        .push_data ({held_hot, held_last, held_live, held_data[held_bank]}),
        .out_valid (port_valid),
        .out_ready (dr_ready),
        .out_data  (port_data),
        .empty     (queue_empty)
    );

    // Sideband bits read 0 without a line, so none is unknown after reset
    assign dr_valid = port_valid & rst_n;
    assign dr_hot   = port_data[514] & dr_valid;
    assign dr_last  = port_data[513] & dr_valid;
    assign dr_live  = port_data[512] & dr_valid;
    assign dr_data  = port_data[511:0];

    assign pu_delivered     = dr_valid & dr_ready & dr_last;
    // The statistics read the hot bit only with pu_delivered, which implies
    // dr_valid. Taking it before the port's gate leaves dr_hot's gate with the
    // pin as its only load; shared, the gate was placed 216 um from the pin.
    assign pu_delivered_hot = port_data[514];

    assign drain_idle = ~fill_active & ~(|request_valid) & ~(|track_valid) & ~capture_valid
                      & ~(|bank_full) & queue_empty;

endmodule
