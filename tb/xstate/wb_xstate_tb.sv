// ============================================================================
// wb_xstate_tb.sv
// Four-state reset testbench of the write buffer ports
// ============================================================================

`timescale 1ns/1ps

`ifndef XSTATE_DUT
`define XSTATE_DUT wb_top
`endif

module wb_xstate_tb;

  // ==========================================================================
  // Run options
  // ==========================================================================

  localparam real CORE_PERIOD = 1.25;
  localparam real RING_PERIOD = 10.0;

  int core_reset_cycles;
  int ring_reset_cycles;
  int sample_cycles;
  int store_count;
  int frame_count;

  // ==========================================================================
  // Design ports
  // ==========================================================================

  logic         core_clk;
  logic         core_rst_n;
  logic         st_valid;
  wire          st_ready;
  logic [45:0]  st_addr;
  logic [511:0] st_data;
  wire          dr_valid;
  logic         dr_ready;
  wire  [511:0] dr_data;
  wire          dr_last;
  wire          dr_hot;
  wire          dr_live;
  wire          rec_valid;
  logic         rec_ready;
  wire  [63:0]  rec_data;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_in_valid;
  wire          ring_in_ready;
  logic [7:0]   ring_in_data;
  wire          ring_out_valid;
  logic         ring_out_ready;
  wire  [7:0]   ring_out_data;
  logic         scan_en;
  logic [39:0]  scan_in;
  wire  [39:0]  scan_out;

  `XSTATE_DUT dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .st_valid       (st_valid),
    .st_ready       (st_ready),
    .st_addr        (st_addr),
    .st_data        (st_data),
    .dr_valid       (dr_valid),
    .dr_ready       (dr_ready),
    .dr_data        (dr_data),
    .dr_last        (dr_last),
    .dr_hot         (dr_hot),
    .dr_live        (dr_live),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks and idle inputs
  // ==========================================================================

  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  // The ring clock is offset so that its edges never meet core edges.
  initial begin
    ring_clk = 1'b0;
    #3.1;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    core_reset_cycles = 16;
    ring_reset_cycles = 4;
    sample_cycles = 600;
    store_count = 4;
    frame_count = 1;
    void'($value$plusargs("core_reset=%d", core_reset_cycles));
    void'($value$plusargs("ring_reset=%d", ring_reset_cycles));
    void'($value$plusargs("cycles=%d", sample_cycles));
    void'($value$plusargs("stores=%d", store_count));
    void'($value$plusargs("frames=%d", frame_count));

    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    st_valid = 1'b0;
    st_addr = '0;
    st_data = '0;
    dr_ready = 1'b1;
    rec_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_out_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  bit core_released;
  bit ring_released;

  initial begin
    core_released = 0;
    #0.1;
    repeat (core_reset_cycles) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_released = 1;
    $display("INFO core_rst_n released at %0.3f ns after %0d core cycles", $realtime, core_reset_cycles);
  end

  initial begin
    ring_released = 0;
    #0.1;
    repeat (ring_reset_cycles) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_released = 1;
    $display("INFO ring_rst_n released at %0.3f ns after %0d ring cycles", $realtime, ring_reset_cycles);
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Outputs in the order of the report
  localparam int N_CHECKED      = 12;
  localparam int ST_READY       = 0;
  localparam int DR_VALID       = 1;
  localparam int DR_LAST        = 2;
  localparam int DR_HOT         = 3;
  localparam int DR_LIVE        = 4;
  localparam int REC_VALID      = 5;
  localparam int SCAN_OUT       = 6;
  localparam int RING_IN_READY  = 7;
  localparam int RING_OUT_VALID = 8;
  localparam int DR_DATA        = 9;
  localparam int REC_DATA       = 10;
  localparam int RING_OUT_DATA  = 11;

  string names[N_CHECKED];
  int    first_x[N_CHECKED];
  int    x_samples[N_CHECKED];
  int    core_cycle;
  int    ring_cycle;
  int    x_count;

  initial begin
    names[ST_READY] = "st_ready";
    names[DR_VALID] = "dr_valid";
    names[DR_LAST] = "dr_last";
    names[DR_HOT] = "dr_hot";
    names[DR_LIVE] = "dr_live";
    names[REC_VALID] = "rec_valid";
    names[SCAN_OUT] = "scan_out";
    names[RING_IN_READY] = "ring_in_ready";
    names[RING_OUT_VALID] = "ring_out_valid";
    names[DR_DATA] = "dr_data";
    names[REC_DATA] = "rec_data";
    names[RING_OUT_DATA] = "ring_out_data";
    for (int i = 0; i < N_CHECKED; i++) begin
      first_x[i] = -1;
      x_samples[i] = 0;
    end
  end

  function automatic void flag(int index, int cycle, string value);
    x_count++;
    x_samples[index]++;
    if (first_x[index] < 0) begin
      first_x[index] = cycle;
      $display("XSTATE %s is %s at core cycle %0d after reset", names[index], value, cycle);
    end
  endfunction

  // Control outputs are checked in every cycle, data buses only with
  // their valid at 1.
  task automatic check_core(int cycle);
    if ($isunknown(st_ready))
      flag(ST_READY, cycle, $sformatf("%b", st_ready));
    if ($isunknown(dr_valid))
      flag(DR_VALID, cycle, $sformatf("%b", dr_valid));
    if ($isunknown(dr_last))
      flag(DR_LAST, cycle, $sformatf("%b", dr_last));
    if ($isunknown(dr_hot))
      flag(DR_HOT, cycle, $sformatf("%b", dr_hot));
    if ($isunknown(dr_live))
      flag(DR_LIVE, cycle, $sformatf("%b", dr_live));
    if ($isunknown(rec_valid))
      flag(REC_VALID, cycle, $sformatf("%b", rec_valid));
    if ($isunknown(scan_out))
      flag(SCAN_OUT, cycle, $sformatf("%b", scan_out));
    if (dr_valid === 1'b1 && $isunknown(dr_data))
      flag(DR_DATA, cycle, "unknown with dr_valid 1");
    if (rec_valid === 1'b1 && $isunknown(rec_data))
      flag(REC_DATA, cycle, $sformatf("%h with rec_valid 1", rec_data));
  endtask

  task automatic check_ring(int cycle);
    if ($isunknown(ring_in_ready))
      flag(RING_IN_READY, cycle, $sformatf("%b", ring_in_ready));
    if ($isunknown(ring_out_valid))
      flag(RING_OUT_VALID, cycle, $sformatf("%b", ring_out_valid));
    if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
      flag(RING_OUT_DATA, cycle, $sformatf("%b with ring_out_valid 1", ring_out_data));
  endtask

  // ==========================================================================
  // Sampling
  // ==========================================================================

  int   ready_cycle;
  int   stores_sent;
  int   records_seen;
  int   lines_seen;
  logic ready_before;

  initial begin
    core_cycle = 0;
    ready_cycle = -1;
    stores_sent = 0;
    records_seen = 0;
    lines_seen = 0;
    x_count = 0;
    ready_before = 1'b0;
    wait (core_released);
    while (core_cycle < sample_cycles) begin
      @(negedge core_clk);
      core_cycle++;

      // st_ready seen half a cycle before the edge decides the transfer
      if (st_valid && ready_before === 1'b1) begin
        st_valid = 1'b0;
        stores_sent++;
      end
      check_core(core_cycle);
      ready_before = st_ready;
      if (st_ready === 1'b1 && ready_cycle < 0)
        ready_cycle = core_cycle;
      if (rec_valid === 1'b1 && rec_ready)
        records_seen++;
      if (dr_valid === 1'b1 && dr_ready)
        lines_seen++;

      // a few stores, one to each slice
      if (!st_valid && ready_cycle >= 0 && stores_sent < store_count) begin
        st_addr = 46'h0012_3400 + 46'(stores_sent);
        st_data = {16{32'h5a5a_0000 + 32'(stores_sent)}};
        st_valid = 1'b1;
      end
    end
    st_valid = 1'b0;
    finish_run();
  end

  // ID reads on the ring, each answered by node 0 with 0x5742
  localparam logic [31:0] ID_READ     = 32'h0000_0000;
  localparam logic [31:0] ID_RESPONSE = 32'h5742_0080;

  int          frames_sent;
  int          frames_answered;
  int          bytes_sent;
  int          bytes_received;
  logic [31:0] response;
  logic        ring_ready_before;

  initial begin
    ring_cycle = 0;
    frames_sent = 0;
    frames_answered = 0;
    bytes_sent = 0;
    bytes_received = 0;
    response = '0;
    ring_ready_before = 1'b0;
    wait (ring_released);
    forever begin
      @(negedge ring_clk);
      ring_cycle++;

      if (ring_in_valid && ring_ready_before === 1'b1) begin
        ring_in_valid = 1'b0;
        bytes_sent++;
        if (bytes_sent % 4 == 0)
          frames_sent++;
      end
      if (ring_out_valid === 1'b1 && ring_out_ready) begin
        response[8 * (bytes_received % 4) +: 8] = ring_out_data;
        bytes_received++;
        if (bytes_received % 4 == 0) begin
          frames_answered++;
          $display("INFO ring response %h", response);
        end
      end
      check_ring(core_cycle);
      ring_ready_before = ring_in_ready;

      if (!ring_in_valid && frames_sent < frame_count) begin
        ring_in_data = ID_READ[8 * (bytes_sent % 4) +: 8];
        ring_in_valid = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  task automatic finish_run();
    $display("INFO sampled %0d core cycles and %0d ring cycles after the resets", core_cycle, ring_cycle);
    $display("INFO st_ready rose at core cycle %0d, %0d of %0d stores taken, %0d records, %0d lines drained",
             ready_cycle, stores_sent, store_count, records_seen, lines_seen);
    $display("INFO ring frames: %0d of %0d answered", frames_answered, frame_count);
    for (int i = 0; i < N_CHECKED; i++)
      if (first_x[i] >= 0)
        $display("INFO %s unknown in %0d samples, first at core cycle %0d", names[i], x_samples[i], first_x[i]);
    if (x_count != 0)
      $display("XSTATE RESULT FAIL %0d unknown samples", x_count);
    else if (ready_cycle < 0)
      $display("XSTATE RESULT FAIL st_ready never rose within %0d cycles", sample_cycles);
    else if (stores_sent != store_count)
      $display("XSTATE RESULT FAIL %0d of %0d stores taken", stores_sent, store_count);
    else if (ring_cycle == 0)
      $display("XSTATE RESULT FAIL no ring cycle sampled");
    else if (frames_answered != frame_count || (frame_count > 0 && response !== ID_RESPONSE))
      $display("XSTATE RESULT FAIL %0d of %0d ring frames answered, last response %h", frames_answered, frame_count, response);
    else
      $display("XSTATE RESULT PASS");
    $finish;
  endtask

endmodule
