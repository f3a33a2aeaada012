// ============================================================================
// wb_tb.sv
// Self-checking top-level testbench of the write buffer
// ============================================================================

`timescale 1ns/1ps

module wb_tb;

  import wb_model_pkg::*;

  // ==========================================================================
  // Run options
  // ==========================================================================

  string  test_name;
  string  then_name;
  int     seed;
  int     then_seed;
  real    period_ns;
  real    ring_period_ns;
  real    ring_phase_ns;
  longint max_cycles;
  bit     limit_given;
  int     window_len;
  int     warm_len;
  bit     options_ready;
  bit     bench_done;

  // ==========================================================================
  // Design ports
  // ==========================================================================

  logic         core_clk;
  logic         core_rst_n;
  logic         st_valid;
  logic         st_ready;
  logic [45:0]  st_addr;
  logic [511:0] st_data;
  logic         dr_valid;
  logic         dr_ready;
  logic [511:0] dr_data;
  logic         dr_last;
  logic         dr_hot;
  logic         dr_live;
  logic         rec_valid;
  logic         rec_ready;
  logic [63:0]  rec_data;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_in_valid;
  logic         ring_in_ready;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_ready;
  logic [7:0]   ring_out_data;
  logic         scan_en;
  logic [39:0]  scan_in;
  logic [39:0]  scan_out;

  wb_top dut (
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

  wb_scoreboard model;

  // ==========================================================================
  // Core domain state
  // ==========================================================================

  longint cyc;
  event   core_tick;
  bit     core_rst_req;
  bit     core_in_reset;
  bit     core_reset_seen;
  longint core_release_t;
  longint ready_seen_t;
  bit     first_ready_offered;

  // store source
  logic [45:0] st_q[$];
  int          gen_mode;
  int          offer_pct;
  bit          hold_in_reset;
  bit          st_taken;
  longint      st_total;
  longint      last_acc_t;
  int          last_store_id;

  // flash and FTL readiness
  int dr_pct;
  int dr_burst;
  int dr_run;
  bit dr_level;
  int rec_pct;
  int rec_burst;
  int rec_run;
  bit rec_level;

  // scan shift with the functional clocks
  bit           shift_mode;

  // output stability
  bit           dr_wait;
  logic [514:0] dr_prev;
  bit           rec_wait;
  logic [63:0]  rec_prev;

  // steady-state window
  longint win_lo;
  longint win_hi;
  longint win_st;
  longint win_dr;
  bit     win_ready_check;
  longint dr_total;
  longint dr_dead;
  longint rec_total;

  // ==========================================================================
  // Ring domain state
  // ==========================================================================

  longint      rcyc;
  event        ring_tick;
  bit          ring_rst_req;
  bit          ring_in_reset;
  bit          ring_reset_seen;
  bit          ring_first_offer;
  int          ring_out_pct;
  int          ring_gap_pct;

  int          rnext;
  int          rtx_ids[$];
  int          rtx_cur;
  int          rtx_byte;
  bit          rtx_taken;
  int          rin_flight[$];
  logic [31:0] rframe[int];
  logic [31:0] rresp[int];
  int          rstate[int];
  longint      rsent[int];
  longint      rdone[int];
  int          rx_count;
  logic [31:0] rx_frame;
  bit          rout_wait;
  logic [7:0]  rout_prev;

  localparam int R_QUEUED = 0;
  localparam int R_SENDING = 1;
  localparam int R_INSIDE = 2;
  localparam int R_ANSWERED = 3;
  localparam int R_LOST = 4;

  // register shadows and writes in flight
  int shadow[int][$];
  int cfg_flight_id[$];
  int cfg_flight_key[$];
  int cfg_flight_val[$];
  int flush_state;

  // ==========================================================================
  // Options and power-on
  // ==========================================================================

  initial begin
    test_name = "workload";
    then_name = "";
    seed = 1;
    period_ns = 1.25;
    ring_period_ns = 10.0;
    ring_phase_ns = 3.1;
    max_cycles = 0;
    window_len = 11264;
    warm_len = 1536;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("then=%s", then_name));
    then_seed = seed;
    void'($value$plusargs("then_seed=%d", then_seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("window=%d", window_len));
    void'($value$plusargs("warm=%d", warm_len));
    void'($urandom(seed));
    bench_done = 0;

    core_clk = 1'b0;
    ring_clk = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_rst_req = 1'b1;
    ring_rst_req = 1'b1;
    st_valid = 1'b0;
    st_addr = '0;
    st_data = '0;
    dr_ready = 1'b0;
    rec_ready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_out_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    cyc = 0;
    core_in_reset = 0;
    core_reset_seen = 0;
    core_release_t = 0;
    ready_seen_t = -1;
    first_ready_offered = 0;
    st_taken = 0;
    last_acc_t = 0;
    dr_wait = 0;
    dr_prev = '0;
    rec_wait = 0;
    rec_prev = '0;

    rcyc = 0;
    ring_in_reset = 0;
    ring_reset_seen = 0;
    ring_first_offer = 0;
    rnext = 0;
    rtx_cur = -1;
    rtx_byte = 0;
    rtx_taken = 0;
    rx_count = 0;
    rx_frame = '0;
    rout_wait = 0;
    rout_prev = '0;

    stimulus_defaults();
    shadow_defaults();
    model = new();
    limit_given = max_cycles != 0;
    if (!limit_given)
      max_cycles = default_limit(test_name);
    $display("INFO test %s seed %0d period %0.3f ns cycle limit %0d", test_name, seed, period_ns, max_cycles);
    options_ready = 1;
  end

  // Stimulus, statistics and generator state that a test may leave changed
  function automatic void stimulus_defaults();
    st_q.delete();
    gen_mode = 0;
    offer_pct = 100;
    hold_in_reset = 1;
    st_total = 0;
    last_store_id = -1;
    dr_pct = 100;
    dr_burst = 0;
    dr_run = 0;
    dr_level = 1;
    rec_pct = 100;
    rec_burst = 0;
    rec_run = 0;
    rec_level = 1;
    shift_mode = 0;
    win_lo = FOREVER;
    win_hi = FOREVER;
    win_st = 0;
    win_dr = 0;
    win_ready_check = 0;
    dr_total = 0;
    dr_dead = 0;
    rec_total = 0;
    ring_out_pct = 100;
    ring_gap_pct = 0;
    flush_state = 0;
    gen_init();
  endfunction

  function automatic longint default_limit(string name);
    case (name)
      "workload":    return longint'(window_len + warm_len) + 12000;
      "random":      return longint'(window_len + warm_len) + 12000;
      "flush":       return 60000;
      "rewrite":     return 100000;
      "two_streams": return two_streams_limit();
      default:       return 40000;
    endcase
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // A passing run ends by stopping the clocks, so that the simulation runs
  // out of events and BENCH PASS stays the last line printed.
  initial begin
    wait (options_ready);
    while (!bench_done) begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    wait (options_ready);
    #(ring_phase_ns);
    while (!bench_done) begin
      #(ring_period_ns / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // ==========================================================================
  // Failure
  // ==========================================================================

  function automatic void fail(string msg);
    model.now = cyc;
    model.fail(msg);
  endfunction

  function automatic void note(string msg);
    $display("INFO cycle %0d: %s", cyc, msg);
  endfunction

  // ==========================================================================
  // Core domain: drive and sample on the falling edge
  // ==========================================================================

  // Outputs are registers, so they are sampled in the step that drives the
  // inputs. Only a reset being asserted changes them without an edge, and
  // that cycle waits for them to settle.
  initial begin
    logic rst_before;
    wait (options_ready);
    forever begin
      @(posedge core_clk);
      cyc = cyc + 1;
      @(negedge core_clk);
      rst_before = core_rst_n;
      core_drive();
      if (core_rst_n !== rst_before)
        #(period_ns * 0.4);
      core_sample();
      -> core_tick;
    end
  end

  function automatic logic [511:0] random_line();
    logic [511:0] d;
    for (int i = 0; i < 16; i++)
      d[32 * i +: 32] = $urandom;
    return d;
  endfunction

  function automatic bit store_available();
    return st_q.size() != 0 || gen_mode != 0;
  endfunction

  function automatic void core_drive();
    core_rst_n = !core_rst_req;
    if (st_taken) begin
      st_valid = 1'b0;
      st_taken = 0;
    end
    if ((core_rst_req && !hold_in_reset) || shift_mode)
      st_valid = 1'b0;
    if (!st_valid && !shift_mode && store_available() && ($urandom % 100) < offer_pct) begin
      if (st_q.size() != 0)
        st_addr = st_q.pop_front();
      else
        st_addr = gen_next();
      st_data = random_line();
      st_valid = 1'b1;
    end

    // flash back end
    if (dr_pct >= 100) begin
      dr_ready = 1'b1;
    end else if (dr_pct <= 0) begin
      dr_ready = 1'b0;
    end else if (dr_burst <= 1) begin
      dr_ready = ($urandom % 100) < dr_pct;
    end else begin
      if (dr_run == 0) begin
        dr_level = ($urandom % 100) < dr_pct;
        dr_run = 1 + $urandom % dr_burst;
      end
      dr_run--;
      dr_ready = dr_level;
    end

    // FTL
    if (rec_pct >= 100) begin
      rec_ready = 1'b1;
    end else if (rec_pct <= 0) begin
      rec_ready = 1'b0;
    end else if (rec_burst <= 1) begin
      rec_ready = ($urandom % 100) < rec_pct;
    end else begin
      if (rec_run == 0) begin
        rec_level = ($urandom % 100) < rec_pct;
        rec_run = 1 + $urandom % rec_burst;
      end
      rec_run--;
      rec_ready = rec_level;
    end

    if (shift_mode) begin
      dr_ready = 1'b0;
      rec_ready = 1'b0;
      scan_in = {$urandom, 8'($urandom)};
    end
  endfunction

  function automatic void core_sample();
    longint t;
    bit st_fire;
    bit dr_fire;
    bit rec_fire;
    t = cyc + 1;
    model.now = t;
    if (cyc > max_cycles)
      fail($sformatf("watchdog: run of test %s passed %0d core cycles", test_name, max_cycles));

    if (core_reset_seen && core_rst_n === 1'b1 && $isunknown({st_ready, dr_valid, rec_valid}))
      fail("unknown value on st_ready, dr_valid or rec_valid after reset");

    // core reset
    if (core_rst_n !== 1'b1) begin
      if (st_ready !== 1'b0 || dr_valid !== 1'b0 || rec_valid !== 1'b0)
        fail($sformatf("port active during core reset: st_ready %b dr_valid %b rec_valid %b",
                       st_ready, dr_valid, rec_valid));
      if (!core_in_reset) begin
        core_in_reset = 1;
        core_reset_seen = 1;
        on_core_reset(t);
      end
      dr_wait = 0;
      rec_wait = 0;
      model.tick(t);
      return;
    end
    if (shift_mode) begin
      dr_wait = 0;
      rec_wait = 0;
      model.tick(t);
      return;
    end
    if (core_in_reset) begin
      core_in_reset = 0;
      core_release_t = t;
      ready_seen_t = -1;
    end
    if (st_ready && t < core_release_t + 256)
      fail($sformatf("st_ready rose %0d cycles after core reset, during the heat table clear", t - core_release_t));
    if (st_ready && ready_seen_t < 0) begin
      ready_seen_t = t;
      first_ready_offered = st_valid;
    end

    // steady-state window
    if (t >= win_lo && t < win_hi && win_ready_check) begin
      if (!st_ready)
        fail($sformatf("st_ready fell in the steady-state window (cycle %0d of %0d), %0d lines drained in it, %0d cold and %0d hot PUs delivered",
                       t - win_lo, win_hi - win_lo, win_dr, model.pu_count[0], model.pu_count[1]));
    end

    // sources never change a pending transfer
    if (dr_wait && (dr_valid !== 1'b1 || {dr_data, dr_last, dr_hot, dr_live} !== dr_prev))
      fail("drain port dropped or changed a line while dr_ready was 0");
    if (rec_wait && (rec_valid !== 1'b1 || rec_data !== rec_prev))
      fail("record port dropped or changed a record while rec_ready was 0");

    st_fire = st_valid && st_ready;
    dr_fire = dr_valid && dr_ready;
    rec_fire = rec_valid && rec_ready;

    if (st_fire) begin
      last_store_id = model.store(t, st_addr, st_data);
      st_taken = 1;
      st_total++;
      last_acc_t = t;
    end
    if (rec_fire) begin
      model.record(t, rec_data);
      rec_total++;
    end
    if (dr_fire) begin
      model.line(t, dr_data, dr_last, dr_hot, dr_live);
      dr_total++;
      if (!dr_live)
        dr_dead++;
    end
    if (t >= win_lo && t < win_hi) begin
      win_st += st_fire;
      win_dr += dr_fire;
    end

    dr_wait = dr_valid && !dr_ready;
    dr_prev = {dr_data, dr_last, dr_hot, dr_live};
    rec_wait = rec_valid && !rec_ready;
    rec_prev = rec_data;
    model.tick(t);
  endfunction

  function automatic void on_core_reset(longint t);
    int key;
    model.core_reset(t);
    flush_state = 0;
    shadow_defaults();
    for (int i = 0; i < cfg_flight_id.size(); i++) begin
      key = cfg_flight_key[i];
      shadow_add(key, cfg_flight_val[i]);
      model.cfg_sent(key / 256, key % 256, cfg_flight_val[i], t);
    end
  endfunction

  // ==========================================================================
  // Ring domain: drive and sample on the falling edge
  // ==========================================================================

  initial begin
    logic rst_before;
    wait (options_ready);
    forever begin
      @(posedge ring_clk);
      rcyc = rcyc + 1;
      @(negedge ring_clk);
      rst_before = ring_rst_n;
      ring_drive();
      if (ring_rst_n !== rst_before)
        #(ring_period_ns * 0.4);
      ring_sample();
      -> ring_tick;
    end
  end

  function automatic void ring_drive();
    bit was_reset;
    was_reset = !ring_rst_n;
    ring_rst_n = !ring_rst_req;
    if (rtx_taken) begin
      ring_in_valid = 1'b0;
      rtx_taken = 0;
    end
    if (ring_rst_req) begin
      ring_in_valid = 1'b0;
    end else if (!ring_in_valid) begin
      if (rtx_cur < 0 && rtx_ids.size() != 0 && (was_reset || ($urandom % 100) >= ring_gap_pct)) begin
        rtx_cur = rtx_ids.pop_front();
        rtx_byte = 0;
        rstate[rtx_cur] = R_SENDING;
      end
      if (rtx_cur >= 0 && (rtx_byte == 0 || was_reset || ($urandom % 100) >= ring_gap_pct)) begin
        ring_in_data = rframe[rtx_cur][8 * rtx_byte +: 8];
        ring_in_valid = 1'b1;
      end
    end
    if (was_reset && !ring_rst_req)
      ring_first_offer = ring_in_valid;
    ring_out_ready = (ring_rst_req || shift_mode) ? 1'b0 : (($urandom % 100) < ring_out_pct);
  endfunction

  function automatic void ring_sample();
    int id;
    if (ring_reset_seen && ring_rst_n === 1'b1 && $isunknown({ring_in_ready, ring_out_valid}))
      fail("unknown value on ring_in_ready or ring_out_valid after reset");
    if (ring_rst_n !== 1'b1) begin
      if (ring_in_ready !== 1'b0 || ring_out_valid !== 1'b0)
        fail($sformatf("ring port active during ring reset: ring_in_ready %b ring_out_valid %b",
                       ring_in_ready, ring_out_valid));
      if (!ring_in_reset) begin
        ring_in_reset = 1;
        ring_reset_seen = 1;
        ring_lose_all();
      end
      rout_wait = 0;
      return;
    end
    ring_in_reset = 0;
    if (shift_mode) begin
      rout_wait = 0;
      return;
    end

    if (rout_wait && (ring_out_valid !== 1'b1 || ring_out_data !== rout_prev))
      fail("ring output dropped or changed a byte while ring_out_ready was 0");

    if (ring_in_valid && ring_in_ready) begin
      if (rtx_byte == 0)
        rsent[rtx_cur] = cyc;
      rtx_byte++;
      rtx_taken = 1;
      if (rtx_byte == 4) begin
        rstate[rtx_cur] = R_INSIDE;
        rin_flight.push_back(rtx_cur);
        rtx_cur = -1;
      end
    end

    if (ring_out_valid && ring_out_ready) begin
      rx_frame[8 * rx_count +: 8] = ring_out_data;
      rx_count++;
      if (rx_count == 4) begin
        rx_count = 0;
        if (rin_flight.size() == 0) begin
          fail($sformatf("frame %h left the ring with no frame inside it", rx_frame));
        end else begin
          id = rin_flight.pop_front();
          rresp[id] = rx_frame;
          rdone[id] = cyc;
          rstate[id] = R_ANSWERED;
        end
      end
    end
    rout_wait = ring_out_valid && !ring_out_ready;
    rout_prev = ring_out_data;
  endfunction

  function automatic void ring_lose_all();
    if (rtx_cur >= 0) begin
      rstate[rtx_cur] = R_LOST;
      rtx_cur = -1;
    end
    rtx_byte = 0;
    while (rin_flight.size() != 0)
      rstate[rin_flight.pop_front()] = R_LOST;
    rx_count = 0;
  endfunction

  // ==========================================================================
  // Waiting
  // ==========================================================================

  task automatic core_wait(int n);
    repeat (n) @(core_tick);
  endtask

  task automatic ring_wait(int n);
    repeat (n) @(ring_tick);
  endtask

  task automatic wait_st_ready(int limit);
    longint stop;
    stop = cyc + limit;
    while (!(core_rst_n === 1'b1 && st_ready === 1'b1)) begin
      @(core_tick);
      if (cyc > stop)
        fail($sformatf("st_ready did not rise within %0d cycles", limit));
    end
  endtask

  task automatic wait_source_empty(int limit);
    longint stop;
    stop = cyc + limit;
    while (st_q.size() != 0 || st_valid) begin
      @(core_tick);
      if (cyc > stop)
        fail($sformatf("%0d queued stores not accepted within %0d cycles", st_q.size() + st_valid, limit));
    end
  endtask

  task automatic wait_records(int limit);
    longint stop;
    stop = cyc + limit;
    while (model.outstanding_records() != 0) begin
      @(core_tick);
      if (cyc > stop)
        fail($sformatf("%0d accepted stores still have no record after %0d cycles",
                       model.outstanding_records(), limit));
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset(int len);
    @(core_tick);
    core_rst_req = 1;
    core_wait(len);
    core_rst_req = 0;
  endtask

  task automatic ring_reset(int len);
    @(ring_tick);
    ring_rst_req = 1;
    ring_wait(len);
    ring_rst_req = 0;
  endtask

  task automatic startup(int core_len, int ring_len);
    fork
      begin
        core_wait(core_len);
        core_rst_req = 0;
      end
      begin
        ring_wait(ring_len);
        ring_rst_req = 0;
      end
    join
    wait_st_ready(400);
  endtask

  // The store offered through the reset is taken in the first cycle in
  // which st_ready is 1, since valid and ready are then both 1.
  task automatic check_first_store(string where);
    wait_st_ready(400);
    if (!first_ready_offered)
      fail($sformatf("no store was offered in the first st_ready cycle after %s", where));
  endtask

  task automatic check_first_frame(string where);
    @(ring_tick);
    if (!ring_first_offer)
      fail($sformatf("no frame was offered in the first ring cycle after %s", where));
  endtask

  // ==========================================================================
  // Ring frames and registers
  // ==========================================================================

  function automatic logic [31:0] cmd_frame(bit wr, int node, int addr, int data);
    logic [31:0] f;
    f[7] = 1'b0;
    f[6] = wr;
    f[5:3] = node[2:0];
    f[2:0] = 3'b000;
    f[15:8] = addr[7:0];
    f[31:16] = data[15:0];
    return f;
  endfunction

  function automatic int ring_issue(logic [31:0] frame);
    int id;
    id = rnext++;
    rframe[id] = frame;
    rstate[id] = R_QUEUED;
    rsent[id] = cyc;
    rdone[id] = 0;
    rtx_ids.push_back(id);
    return id;
  endfunction

  task automatic ring_await(int id);
    longint stop;
    stop = cyc + 40000;
    while (rstate[id] != R_ANSWERED && rstate[id] != R_LOST) begin
      @(ring_tick);
      if (cyc > stop)
        fail($sformatf("no response on the ring for frame %h", rframe[id]));
    end
  endtask

  function automatic bit reg_exists(int node, int addr);
    if (node == 0)
      return addr <= 5;
    return addr <= 4;
  endfunction

  function automatic bit reg_is_cfg(int node, int addr);
    if (node == 0)
      return addr == 3;
    return addr == 0 || addr == 1;
  endfunction

  function automatic int reg_mask(int node, int addr);
    if (node == 0)
      return 16'hffff;
    if (addr == 0)
      return 16'h000f;
    return 16'h00ff;
  endfunction

  function automatic void shadow_defaults();
    shadow.delete();
    shadow[0 * 256 + 3].push_back(16'h1000);
    for (int n = 1; n <= 4; n++) begin
      shadow[n * 256 + 0].push_back(3);
      shadow[n * 256 + 1].push_back(16);
    end
  endfunction

  function automatic void shadow_add(int key, int value);
    foreach (shadow[key][i])
      if (shadow[key][i] == value)
        return;
    shadow[key].push_back(value);
  endfunction

  function automatic void shadow_set(int key, int value);
    shadow[key].delete();
    shadow[key].push_back(value);
    for (int i = 0; i < cfg_flight_id.size(); i++)
      if (cfg_flight_key[i] == key)
        shadow_add(key, cfg_flight_val[i]);
  endfunction

  function automatic bit shadow_has(int key, int value);
    foreach (shadow[key][i])
      if (shadow[key][i] == value)
        return 1;
    return 0;
  endfunction

  function automatic string shadow_text(int key);
    string s;
    s = "";
    foreach (shadow[key][i])
      s = {s, $sformatf(" %h", shadow[key][i])};
    return s;
  endfunction

  function automatic void flight_remove(int id);
    for (int i = 0; i < cfg_flight_id.size(); i++)
      if (cfg_flight_id[i] == id) begin
        cfg_flight_id.delete(i);
        cfg_flight_key.delete(i);
        cfg_flight_val.delete(i);
        return;
      end
  endfunction

  // ==========================================================================
  // Register service
  // ==========================================================================

  // Module tasks are inlined at every call, so register accesses are carried
  // out by this one process. Callers queue a group of accesses, which is sent
  // back to back on the ring and then completed in order.
  int     req_wr[$];
  int     req_node[$];
  int     req_addr[$];
  int     req_wdata[$];
  int     req_check[$];
  int     req_group[$];
  int     req_tag[$];
  int     req_next;
  int     group_next;
  int     rsp_data[int];
  bit     rsp_lost[int];
  longint rsp_sent[int];
  longint rsp_done[int];

  // one entry per access of the group in progress
  int     acc_id[$];
  int     acc_wr[$];
  int     acc_node[$];
  int     acc_addr[$];
  int     acc_value[$];
  int     acc_check[$];
  int     acc_resets[$];
  bit     acc_ready[$];
  int     acc_lo[$];
  longint acc_sent[$];
  int     acc_prior[int][$];

  function automatic void access_start(int wr, int node, int addr, int wdata, int check);
    int key;
    int value;
    int x;
    int lo;
    int slot;
    key = node * 256 + addr;
    value = wdata & reg_mask(node, addr);
    slot = acc_id.size();
    x = node - 1;
    lo = 0;
    if (node == 0 && (addr == 4 || addr == 5))
      lo = model.pu_count[addr - 4];
    if (node >= 1 && addr == 2)
      lo = model.rec_count[x];
    if (node >= 1 && addr == 3)
      lo = model.sup_count[x];
    acc_prior[slot].delete();
    if (shadow.exists(key))
      acc_prior[slot] = shadow[key];
    acc_lo.push_back(lo);
    acc_ready.push_back(ready_seen_t >= 0 && !core_in_reset && !core_rst_req);
    acc_resets.push_back(model.resets);
    acc_wr.push_back(wr);
    acc_node.push_back(node);
    acc_addr.push_back(addr);
    acc_value.push_back(value);
    acc_check.push_back(check);
    acc_sent.push_back(cyc);
    acc_id.push_back(ring_issue(cmd_frame(wr[0], node, addr, wdata)));
    if (wr && reg_exists(node, addr) && reg_is_cfg(node, addr)) begin
      cfg_flight_id.push_back(acc_id[slot]);
      cfg_flight_key.push_back(key);
      cfg_flight_val.push_back(value);
      shadow_add(key, value);
      model.cfg_sent(node, addr, value, cyc);
    end
    if (wr && node == 0 && addr == 1 && (wdata & 1)) begin
      model.flush_started(cyc);
      flush_state = 1;
    end
  endfunction

  // Checks the response of one access. Format and status are checked for
  // every access, read data only for accesses marked for checking.
  function automatic void access_finish(int slot, output int data, output bit lost, output longint t_done);
    int id;
    int wr;
    int node;
    int addr;
    int key;
    int x;
    int hi;
    logic [31:0] r;
    id = acc_id[slot];
    wr = acc_wr[slot];
    node = acc_node[slot];
    addr = acc_addr[slot];
    key = node * 256 + addr;
    x = node - 1;
    t_done = cyc;
    lost = rstate[id] == R_LOST;
    data = 0;
    if (wr && reg_exists(node, addr) && reg_is_cfg(node, addr)) begin
      flight_remove(id);
      if (!lost && model.resets == acc_resets[slot]) begin
        shadow_set(key, acc_value[slot]);
        model.cfg_done(node, addr, acc_value[slot], cyc, acc_sent[slot]);
      end
    end
    if (lost) begin
      if (acc_check[slot])
        fail($sformatf("read of node %0d register %h lost without a ring reset", node, addr));
      return;
    end
    r = rresp[id];
    if (r[7] !== 1'b1 || r[6] !== wr[0] || r[5:3] !== node[2:0] || r[15:8] !== addr[7:0])
      fail($sformatf("response %h to command %h has wrong header", r, rframe[id]));
    if (reg_exists(node, addr)) begin
      if (r[2:0] !== 3'd0)
        fail($sformatf("response %h to command %h: status %0d for an existing register", r, rframe[id], r[2:0]));
    end else begin
      if (r[2:0] !== 3'd1 || r[31:16] !== 16'h0)
        fail($sformatf("response %h to command %h: unknown register must return 0 with status 1", r, rframe[id]));
    end
    data = int'(r[31:16]);
    if (!acc_check[slot] || wr || !reg_exists(node, addr))
      return;

    // configuration registers
    if (reg_is_cfg(node, addr)) begin
      if (model.resets != acc_resets[slot])
        foreach (acc_prior[slot][i])
          shadow_add(key, acc_prior[slot][i]);
      if (!shadow_has(key, data))
        fail($sformatf("node %0d register %h reads %h, expected one of%s", node, addr, data, shadow_text(key)));
      shadow_set(key, data);
      model.cfg_known(node, addr, data, acc_sent[slot], t_done);
      return;
    end

    if (node == 0 && addr == 0) begin
      if (data != 16'h5742)
        fail($sformatf("ID reads %h", data));
      return;
    end
    if (model.resets != acc_resets[slot] || core_rst_req || core_in_reset)
      return;

    if (node == 0 && addr == 2) begin
      if (data[15:3] != 0)
        fail($sformatf("STATUS reads %h, unused bits set", data));
      if (acc_ready[slot] && !data[2])
        fail("STATUS.ready is 0 after st_ready was seen");
      if (t_done < core_release_t + 256 && data[2])
        fail($sformatf("STATUS.ready is 1 only %0d cycles after core reset", t_done - core_release_t));
      if (flush_state == 0 && data[1:0] != 0)
        fail($sformatf("STATUS reads %h with no flush since reset", data));
      if (flush_state == 2 && data[1:0] != 2'b01)
        fail($sformatf("STATUS reads %h after a finished flush", data));
      return;
    end
    if (node == 0 && (addr == 4 || addr == 5)) begin
      hi = model.pu_count[addr - 4];
      if (!in_range(data, acc_lo[slot], hi))
        fail($sformatf("%s reads %0d, expected %0d to %0d", addr == 4 ? "PU_COLD" : "PU_HOT", data, acc_lo[slot], hi));
      return;
    end
    if (node >= 1 && addr == 2) begin
      hi = model.acc_count[x];
      if (!in_range(data, acc_lo[slot], hi))
        fail($sformatf("APPENDS of slice %0d reads %0d, expected %0d to %0d", x, data, acc_lo[slot], hi));
    end
    if (node >= 1 && addr == 3) begin
      hi = model.sup_count[x] + model.acc_count[x] - model.rec_count[x];
      if (!in_range(data, acc_lo[slot], hi))
        fail($sformatf("REWRITES of slice %0d reads %0d, expected %0d to %0d", x, data, acc_lo[slot], hi));
    end
    if (node >= 1 && addr == 4) begin
      if (!model.setfull_ever[x] && data != 0)
        fail($sformatf("SET_FULL of slice %0d reads %0d, but no index set can have been full", x, data));
    end
  endfunction

  initial begin
    int group;
    int tags[$];
    int data;
    bit lost;
    longint t_done;
    req_next = 0;
    group_next = 0;
    wait (options_ready);
    forever begin
      while (req_tag.size() == 0)
        @(ring_tick);
      group = req_group[0];
      tags.delete();
      acc_id.delete();
      acc_wr.delete();
      acc_node.delete();
      acc_addr.delete();
      acc_value.delete();
      acc_check.delete();
      acc_resets.delete();
      acc_ready.delete();
      acc_lo.delete();
      acc_sent.delete();
      while (req_tag.size() != 0 && req_group[0] == group) begin
        tags.push_back(req_tag.pop_front());
        void'(req_group.pop_front());
        access_start(req_wr.pop_front(), req_node.pop_front(), req_addr.pop_front(),
                     req_wdata.pop_front(), req_check.pop_front());
      end
      foreach (tags[i]) begin
        ring_await(acc_id[i]);
        access_finish(i, data, lost, t_done);
        rsp_data[tags[i]] = data;
        rsp_lost[tags[i]] = lost;
        rsp_sent[tags[i]] = acc_sent[i];
        rsp_done[tags[i]] = t_done;
      end
    end
  end

  function automatic int reg_queue(int group, int wr, int node, int addr, int wdata, int check);
    int tag;
    tag = req_next++;
    req_wr.push_back(wr);
    req_node.push_back(node);
    req_addr.push_back(addr);
    req_wdata.push_back(wdata);
    req_check.push_back(check);
    req_group.push_back(group);
    req_tag.push_back(tag);
    return tag;
  endfunction

  function automatic int new_group();
    return group_next++;
  endfunction

  task automatic reg_await(input int tag, output int data, output bit lost,
                           output longint t_sent, output longint t_done);
    while (!rsp_data.exists(tag))
      @(ring_tick);
    data = rsp_data[tag];
    lost = rsp_lost[tag];
    t_sent = rsp_sent[tag];
    t_done = rsp_done[tag];
    rsp_data.delete(tag);
    rsp_lost.delete(tag);
    rsp_sent.delete(tag);
    rsp_done.delete(tag);
  endtask

  // Waits for every access of a group and drops the results.
  task automatic reg_await_all(int first_tag, int last_tag);
    int data;
    bit lost;
    longint t_sent;
    longint t_done;
    for (int tag = first_tag; tag <= last_tag; tag++)
      reg_await(tag, data, lost, t_sent, t_done);
  endtask

  task automatic reg_access(input bit wr, input int node, input int addr, input int wdata,
                            output int rdata, output bit lost,
                            output longint t_sent, output longint t_done);
    int tag;
    tag = reg_queue(new_group(), wr, node, addr, wdata, 0);
    reg_await(tag, rdata, lost, t_sent, t_done);
  endtask

  task automatic reg_read(input int node, input int addr, output int data);
    int tag;
    bit lost;
    longint t_sent;
    longint t_done;
    tag = reg_queue(new_group(), 0, node, addr, 0, 1);
    reg_await(tag, data, lost, t_sent, t_done);
  endtask

  task automatic reg_write(int node, int addr, int data);
    int tag;
    bit lost;
    longint t_sent;
    longint t_done;
    int rdata;
    tag = reg_queue(new_group(), 1, node, addr, data, 0);
    reg_await(tag, rdata, lost, t_sent, t_done);
    if (lost)
      fail($sformatf("write to node %0d register %h lost without a ring reset", node, addr));
  endtask

  function automatic bit in_range(int value, int lo, int hi);
    return ((value - lo) & 16'hffff) <= ((hi - lo) & 16'hffff) && hi >= lo;
  endfunction

  // Status and counters for the end of a run. The short list leaves out
  // REWRITES and SET_FULL.
  task automatic read_counters(bit all);
    int group;
    int first;
    int last;
    group = new_group();
    first = reg_queue(group, 0, 0, 2, 0, 1);
    for (int a = 2; a <= (all ? 4 : 2); a++)
      for (int n = 1; n <= 4; n++)
        last = reg_queue(group, 0, n, a, 0, 1);
    last = reg_queue(group, 0, 0, 4, 0, 1);
    last = reg_queue(group, 0, 0, 5, 0, 1);
    reg_await_all(first, last);
  endtask

  // One register of every slice node, written in one group
  task automatic slice_config(int addr, int v0, int v1, int v2, int v3);
    int group;
    int first;
    int last;
    group = new_group();
    first = reg_queue(group, 1, 1, addr, v0, 0);
    last = reg_queue(group, 1, 2, addr, v1, 0);
    last = reg_queue(group, 1, 3, addr, v2, 0);
    last = reg_queue(group, 1, 4, addr, v3, 0);
    reg_await_all(first, last);
  endtask

  // Waits until n PUs of the stream have left the drain port since reset
  task automatic wait_drained(int stream, int n, int limit, string what);
    longint stop;
    stop = cyc + limit;
    while (model.pu_count[stream] < n) begin
      @(core_tick);
      if (cyc > stop)
        fail($sformatf("%s: %0d of %0d PUs of stream %0d drained after %0d cycles",
                       what, model.pu_count[stream], n, stream, limit));
    end
  endtask

  // Waits until the first line of PU n of the stream has left the drain port
  task automatic wait_read_out(int stream, int n, int limit);
    longint stop;
    stop = cyc + limit;
    while (!model.pu_first.exists(model.pu_key(stream, n))) begin
      @(core_tick);
      if (cyc > stop)
        fail($sformatf("read-out of PU %0d of stream %0d not started after %0d cycles", n, stream, limit));
    end
  endtask

  // ==========================================================================
  // Flush
  // ==========================================================================

  // Polls STATUS until flush_done and returns the cycle of that response.
  // Reads are sent 64 cycles apart, two at most in flight, so the flush is
  // seen soon after it ends. A read answered after the first done one must
  // also read done.
  task automatic flush_wait(output longint t_flush_done, input int limit);
    int polls[$];
    int id;
    longint stop;
    longint last_poll;
    bit done;
    logic [31:0] r;
    stop = cyc + limit;
    done = 0;
    last_poll = -1000;
    t_flush_done = 0;
    while (!done || polls.size() != 0) begin
      @(core_tick);
      if (!done && cyc - last_poll >= 64 && polls.size() < 2) begin
        polls.push_back(ring_issue(cmd_frame(0, 0, 2, 0)));
        last_poll = cyc;
      end
      while (polls.size() != 0 && rstate[polls[0]] >= R_ANSWERED) begin
        id = polls.pop_front();
        r = rresp[id];
        if (rstate[id] == R_LOST)
          fail("STATUS read lost");
        if (r[15:0] !== {8'h02, 8'b1_0_000_000})
          fail($sformatf("STATUS read answered %h", r));
        if (r[16]) begin
          if (r[17])
            fail($sformatf("STATUS reads %h, flush_done with flush busy", r[31:16]));
          if (!r[18])
            fail($sformatf("STATUS reads %h after a flush, ready is 0", r[31:16]));
          if (!done)
            t_flush_done = rdone[id];
          done = 1;
        end else if (done) begin
          fail($sformatf("STATUS.flush_done fell back to 0 after the flush (%h)", r[31:16]));
        end
      end
      if (cyc > stop)
        fail($sformatf("flush not done after %0d cycles", limit));
    end
    model.flush_finished(t_flush_done);
    flush_state = 2;
  endtask

  task automatic flush_all(output longint t_flush_done);
    reg_write(0, 1, 1);
    flush_wait(t_flush_done, 20000);
    wait_records(4000);
    model.check_all_left(t_flush_done);
  endtask

  // ==========================================================================
  // End of a run
  // ==========================================================================

  task automatic end_test(bit all_counters);
    longint t_done;
    note("end of run, flushing");
    gen_mode = 0;
    st_q.delete();
    wait_source_empty(20000);
    dr_pct = 100;
    rec_pct = 100;
    flush_all(t_done);
    model.final_check();
    read_counters(all_counters);
    $display("INFO stores %0d records %0d lines %0d matched %0d padding %0d discarded by reset %0d",
             st_total, rec_total, dr_total, model.matched, model.padding_lines, model.discarded);
    $display("INFO PUs cold %0d hot %0d, checks: live1 %0d live0 %0d sup1 %0d hot forced %0d cold forced %0d",
             model.pu_count[0], model.pu_count[1], model.live1_checks, model.live0_checks,
             model.sup1_checks, model.hot_forced, model.cold_forced);
    $display("INFO cycles %0d", cyc);
    if (model.failed)
      $finish;
    if (then_name != "") begin
      $display("INFO test %s passed", test_name);
      return;
    end
    $display("BENCH PASS");
    bench_done = 1;
  endtask

  // A second test of the run starts from both resets, with the stimulus at
  // its defaults and a new scoreboard. The scoreboard is replaced before the
  // core reset is seen, so that its reset takes the time of this one.
  task automatic next_test();
    test_name = then_name;
    then_name = "";
    stimulus_defaults();
    model = new();
    core_rst_req = 1;
    ring_rst_req = 1;
    while (!(core_in_reset && ring_in_reset))
      @(core_tick);
    void'($urandom(then_seed));
    if (!limit_given)
      max_cycles = cyc + default_limit(test_name);
    $display("INFO cycle %0d: test %s seed %0d cycle limit %0d", cyc, test_name, then_seed, max_cycles);
  endtask

  // ==========================================================================
  // Address generators
  // ==========================================================================

  localparam int GEN_OFF = 0;
  localparam int GEN_BALANCED = 1;
  localparam int GEN_RANDOM = 2;

  longint      cold_group;
  longint      hot_group[$];
  logic [11:0] hot_heat[$];
  logic [5:0]  hot_set[$];
  int          hot_every;
  int          hot_turn;
  int          block_pos;
  longint      block_count;
  longint      cur_group;
  longint      cold_hist[$];
  int          rewrite_pct;
  int          rewrite_min;
  int          rewrite_max;
  logic [45:0] rand_hot[$];
  int          rand_hot_pct;
  longint      rand_base;

  function automatic void gen_init();
    hot_group.delete();
    hot_heat.delete();
    hot_set.delete();
    cold_hist.delete();
    rand_hot.delete();
    cold_group = 0;
    hot_every = 0;
    hot_turn = 0;
    block_pos = 0;
    block_count = 0;
    cur_group = 0;
    rewrite_pct = 0;
    rewrite_min = 64;
    rewrite_max = 200;
    rand_hot_pct = 0;
    rand_base = 0;
  endfunction

  // Cold groups skip the heat counters and index sets of the hot groups.
  // A cold line keeps its way until the drain has read it, so lines of the
  // open PU and of closed PUs not yet read can hold four ways of one set,
  // and a hot line on top of them would fill the set.
  function automatic bit clashes_with_hot(logic [45:0] line);
    foreach (hot_heat[i])
      if (hot_heat[i] == heat_hash(line) || hot_set[i] == set_hash(line))
        return 1;
    return 0;
  endfunction

  // Cold groups carry a random byte in line bits 45:38, cancelled in the
  // hashes by the same byte in bits 33:26, so the set and heat order of
  // consecutive groups is kept while the high address bits toggle.
  function automatic longint next_cold_group();
    longint g;
    longint r;
    g = cold_group;
    while (clashes_with_hot({g[43:0], 2'b00}))
      g++;
    cold_group = g + 1;
    r = longint'($urandom % 256);
    return g ^ (r << 36) ^ (r << 24);
  endfunction

  // Hot groups get distinct set and heat hashes.
  function automatic void pick_hot_groups(int n, longint base);
    longint k;
    hot_group.delete();
    hot_heat.delete();
    hot_set.delete();
    k = base;
    while (hot_group.size() < n) begin
      if (!clashes_with_hot({k[43:0], 2'b00})) begin
        hot_group.push_back(k);
        hot_heat.push_back(heat_hash({k[43:0], 2'b00}));
        hot_set.push_back(set_hash({k[43:0], 2'b00}));
      end
      k += 1 + $urandom % 61;
    end
  endfunction

  function automatic logic [45:0] gen_next();
    logic [45:0] a;
    int age;
    if (gen_mode == GEN_RANDOM) begin
      if (rand_hot.size() != 0 && ($urandom % 100) < rand_hot_pct)
        return rand_hot[$urandom % rand_hot.size()];
      a = 46'(rand_base) + 46'($urandom % 65536);
      return a;
    end
    if (block_pos == 0) begin
      if (hot_every > 0 && hot_group.size() != 0 && (block_count % hot_every) == hot_every - 1) begin
        cur_group = hot_group[hot_turn % hot_group.size()];
        hot_turn++;
      end else if (rewrite_pct > 0 && cold_hist.size() > rewrite_max && ($urandom % 100) < rewrite_pct) begin
        age = rewrite_min + $urandom % (rewrite_max - rewrite_min + 1);
        cur_group = cold_hist[cold_hist.size() - age];
      end else begin
        cur_group = next_cold_group();
        cold_hist.push_back(cur_group);
        if (cold_hist.size() > 1024)
          void'(cold_hist.pop_front());
      end
    end
    a = {cur_group[43:0], block_pos[1:0]};
    block_pos = (block_pos + 1) % 4;
    if (block_pos == 0)
      block_count++;
    return a;
  endfunction

  function automatic void push_group(longint g);
    for (int i = 0; i < 4; i++)
      st_q.push_back({g[43:0], 2'(i)});
  endfunction

  function automatic void push_cold_groups(int n);
    for (int i = 0; i < n; i++)
      push_group(next_cold_group());
  endfunction

  function automatic logic [45:0] random_address(int slice);
    return {14'($urandom), 30'($urandom), 2'(slice)};
  endfunction

  // A random line of the slice with the given set hash
  function automatic logic [45:0] line_in_set(int slice, logic [5:0] set);
    logic [45:0] a;
    a = random_address(slice);
    a[7:2] = a[7:2] ^ set_hash(a) ^ set;
    return a;
  endfunction

  // A random line of the slice with the given heat hash. Its set hash is
  // heat[5:0] ^ heat[11:6], so the 16 counters of a row name 16 sets.
  function automatic logic [45:0] line_in_heat(int slice, logic [11:0] heat);
    logic [45:0] a;
    a = random_address(slice);
    a[13:2] = a[13:2] ^ heat_hash(a) ^ heat;
    return a;
  endfunction

  function automatic longint group_of(logic [45:0] line);
    return longint'(line[45:2]);
  endfunction

  // ==========================================================================
  // Figures
  // ==========================================================================

  task automatic measure_window(int warm, int len, int min_cold_pus);
    int cold_before;
    wait_st_ready(400);
    win_lo = cyc + warm;
    win_hi = win_lo + len;
    while (cyc + 1 < win_lo)
      @(core_tick);
    cold_before = model.pu_count[0];
    while (cyc + 1 < win_hi)
      @(core_tick);
    $display("FIGURE store_per_kcycle %0d", (win_st * 1000) / len);
    $display("FIGURE drain_per_kcycle %0d", (win_dr * 1000) / len);
    $display("FIGURE cycles %0d", len);
    $display("INFO window %0d..%0d: %0d stores, %0d lines, %0d cold PUs, %0d hot PUs delivered in all",
             win_lo, win_hi, win_st, win_dr, model.pu_count[0] - cold_before, model.pu_count[1]);
    if (model.pu_count[0] - cold_before < min_cold_pus)
      fail($sformatf("window covered only %0d cold PUs", model.pu_count[0] - cold_before));
    win_lo = FOREVER;
    win_hi = FOREVER;
  endtask

  // ==========================================================================
  // Test: balanced workload
  // ==========================================================================

  task automatic test_workload();
    startup(16, 4);
    cold_group = 64'h0010_0000 + ($urandom % 1024) * 4096;
    pick_hot_groups(4, 64'h0400_0000 + $urandom % 65536);
    hot_every = 4;
    gen_mode = GEN_BALANCED;
    win_ready_check = 1;
    measure_window(warm_len, window_len, 32);
    if (model.live0_checks == 0)
      fail("no dr_live 0 check could run in the workload");
    end_test(1);
  endtask

  // ==========================================================================
  // Test: random lines and hot/cold mix
  // ==========================================================================

  task automatic test_random();
    startup(16, 4);
    rand_base = 64'h0200_0000 + ($urandom % 256) * 65536;
    for (int i = 0; i < 24; i++)
      rand_hot.push_back(46'(64'h0800_0000 + $urandom % 1048576));
    rand_hot_pct = 30;
    gen_mode = GEN_RANDOM;
    measure_window(512, window_len, 0);
    end_test(0);
  endtask

  // ==========================================================================
  // Test: one index set, one heat row, one slice, sweep halving
  // ==========================================================================

  task automatic test_one_slice();
    logic [45:0] set_lines[4];
    logic [45:0] heat_lines[4];
    logic [45:0] row_lines[8];
    logic [45:0] a;
    logic [45:0] b;
    logic [45:0] c;
    logic [45:0] line_x;
    logic [45:0] line_y;
    longint t_hot;
    longint bound;
    int count[int];
    int id_x;
    int id_y;
    bit ok;
    int data;

    startup(16, 4);
    heat_row();

    // lines of slice 1 with chosen set and heat relations
    do begin
      a = {12'h0, 14'($urandom), 18'($urandom), 2'b01};
      b = {12'h1, 14'($urandom), 18'($urandom), 2'b01};
      c = {12'h2, 14'($urandom), 18'($urandom), 2'b01};
      for (int i = 0; i < 4; i++) begin
        set_lines[i] = a ^ (46'(i) << 8) ^ (46'(i) << 14);
        heat_lines[i] = b ^ (46'(i) << 2) ^ (46'(i) << 14);
        row_lines[i] = c ^ (46'(i) << 2);
        row_lines[i + 4] = c ^ (46'(i + 1) << 10);
      end
      count.delete();
      for (int i = 0; i < 4; i++) begin
        count[set_hash(set_lines[i])] = count.exists(set_hash(set_lines[i])) ? count[set_hash(set_lines[i])] + 1 : 1;
        count[set_hash(heat_lines[i])] = count.exists(set_hash(heat_lines[i])) ? count[set_hash(heat_lines[i])] + 1 : 1;
      end
      for (int i = 0; i < 8; i++)
        count[set_hash(row_lines[i])] = count.exists(set_hash(row_lines[i])) ? count[set_hash(row_lines[i])] + 1 : 1;
      ok = 1;
      foreach (count[k])
        if (count[k] > 4)
          ok = 0;
    end while (!ok);

    // back to back to one index set, hits and misses mixed
    for (int r = 0; r < 6; r++)
      for (int i = 0; i < 4; i++) begin
        st_q.push_back(set_lines[i]);
        if (i == r % 4)
          st_q.push_back(set_lines[i]);
      end

    // back to back to one heat counter, then to one heat row
    for (int r = 0; r < 5; r++)
      for (int i = 0; i < 4; i++)
        st_q.push_back(heat_lines[i]);
    for (int r = 0; r < 6; r++)
      for (int i = 0; i < 8; i++)
        st_q.push_back(row_lines[i]);
    wait_source_empty(4000);
    wait_records(2000);

    // sweep halving at a short interval
    reg_write(2, 1, 2);
    reg_read(2, 1, data);
    line_x = {12'h3, 32'($urandom), 2'b01};
    do
      line_y = {12'h4, 32'($urandom), 2'b01};
    while (heat_hash(line_y) == heat_hash(line_x));
    for (int i = 0; i < 16; i++) begin
      st_q.push_back(line_y);
      st_q.push_back(line_x);
    end
    wait_source_empty(2000);
    wait_records(2000);
    if (!model.st[last_store_id].hot)
      fail("line stored 16 times in a row did not go hot");
    t_hot = model.st[last_store_id].rec_time;

    // one halving at most before this store, so the line is still hot
    core_wait(150);
    st_q.push_back(line_y);
    wait_source_empty(1000);
    id_y = last_store_id;
    sweep_rows_heat();

    // three halvings at least before this store, so the line is cold again
    bound = t_hot + 3 * (512 * 2 + 64);
    while (cyc < bound) begin
      core_wait(97);
      a = {12'h5, 32'($urandom), 2'b01};
      if (heat_hash(a) != heat_hash(line_x) && heat_hash(a) != heat_hash(line_y) && !sweep_heat_used[heat_hash(a)])
        st_q.push_back(a);
    end
    st_q.push_back(line_x);
    wait_source_empty(1000);
    id_x = last_store_id;
    wait_records(2000);
    if (!model.st[id_y].hot)
      fail("hot line went cold after at most one sweep halving");
    if (model.st[id_x].hot)
      fail($sformatf("line still hot %0d cycles after it was last stored, SWEEP_INTERVAL 2 gives three halvings by %0d",
                     model.st[id_x].acc - t_hot, bound - t_hot));
    sweep_rows_check();
    end_test(0);
  endtask

  // With the sweep off every counter is exact, so the model checks each
  // stream choice exactly. All 16 counters of one row are raised in random
  // order, which writes every neighbour of a counter many times.
  task automatic heat_row();
    logic [7:0] row;
    longint     groups[16];
    int         turns[$];
    int         j;
    int         t;
    int         thr[4];
    int         group;
    int         first;
    int         last;
    foreach (thr[x])
      thr[x] = 1 + $urandom % 6;
    group = new_group();
    first = reg_queue(group, 1, 1, 1, 0, 0);
    for (int n = 2; n <= 4; n++)
      last = reg_queue(group, 1, n, 1, 0, 0);
    for (int n = 1; n <= 4; n++)
      last = reg_queue(group, 1, n, 0, thr[n - 1], 0);
    reg_await_all(first, last);
    row = $urandom;
    for (int c = 0; c < 16; c++) begin
      groups[c] = group_of(line_in_heat(0, {row, 4'(c)}));
      for (int k = 0; k < 9; k++)
        turns.push_back(c);
    end
    for (int i = turns.size() - 1; i > 0; i--) begin
      j = $urandom % (i + 1);
      t = turns[i];
      turns[i] = turns[j];
      turns[j] = t;
    end
    foreach (turns[i])
      push_group(groups[turns[i]]);
    wait_source_empty(2000);
    wait_records(1000);
    for (int k = 0; k < 16; k++)
      for (int x = 0; x < 4; x++) begin
        j = model.last_of_line[{groups[k][43:0], 2'(x)}];
        if (!model.st[j].hot)
          fail($sformatf("counter %0d of heat row %0d in slice %0d raised 9 times with the sweep off, last store cold with threshold %0d",
                         k, row, x, thr[x]));
      end
    // sweep every 4 cycles from here on, 1 acting as 2
    group = new_group();
    first = reg_queue(group, 1, 1, 1, 1, 0);
    last = reg_queue(group, 1, 2, 1, 2, 0);
    last = reg_queue(group, 1, 3, 1, 2, 0);
    last = reg_queue(group, 1, 4, 1, 1, 0);
    for (int n = 1; n <= 4; n++)
      last = reg_queue(group, 1, n, 0, 3, 0);
    reg_await_all(first, last);
  endtask

  // Four stores raise one counter in each of 64 rows that no store has
  // touched since reset, and a fifth store after two full sweeps must find
  // it halved twice (at most 1, then 2, not above HEAT_THRESHOLD 3). With
  // SWEEP_INTERVAL 2 a row is halved once every 1024 cycles.
  longint sweep_groups[64];
  bit     sweep_heat_used[4096];
  longint sweep_heated_t;

  task automatic sweep_rows_heat();
    int         in_set[64];
    bit         row_used[256];
    bit         fresh;
    logic [7:0] row;
    logic [3:0] col;
    foreach (in_set[i])
      in_set[i] = 0;
    for (int i = 0; i < 64; i++) begin
      do begin
        row = $urandom;
        col = $urandom;
        fresh = !row_used[row] && in_set[{row[1:0], col} ^ row[7:2]] < 2;
        for (int x = 0; x < 4; x++)
          if (model.cells.exists(x * 4096 + int'({row, col})))
            fresh = 0;
      end while (!fresh);
      row_used[row] = 1;
      in_set[{row[1:0], col} ^ row[7:2]]++;
      sweep_heat_used[{row, col}] = 1;
      sweep_groups[i] = group_of(line_in_heat(0, {row, col}));
    end
    for (int r = 0; r < 4; r++)
      for (int i = 0; i < 64; i++)
        push_group(sweep_groups[i]);
    wait_source_empty(2000);
    wait_records(1000);
    sweep_heated_t = cyc;
  endtask

  task automatic sweep_rows_check();
    int id;
    while (cyc < sweep_heated_t + 2 * (1024 + 64))
      @(core_tick);
    for (int i = 0; i < 64; i++)
      push_group(sweep_groups[i]);
    wait_source_empty(2000);
    wait_records(1000);
    for (int i = 0; i < 64; i++)
      for (int x = 0; x < 4; x++) begin
        id = model.last_of_line[{sweep_groups[i][43:0], 2'(x)}];
        if (model.st[id].hot)
          fail($sformatf("line %h went hot after two full sweeps, heat row %0d of slice %0d was not halved twice",
                         model.st[id].addr, heat_hash(model.st[id].addr) >> 4, x));
      end
  endtask

  // ==========================================================================
  // Test: full index set, back-pressure and recovery
  // ==========================================================================

  task automatic test_full_set();
    logic [45:0] base;
    logic [45:0] same[6];
    int data;
    int waiting;

    startup(16, 4);
    cold_group = 64'h0030_0000 + ($urandom % 256) * 4096;
    set_full_count();
    slot_release_count();
    flush_behind_full_set(3);
    flush_behind_full_set($urandom % 3);

    // six lines of one set in slice 0, with the drain running
    base = {12'h7, 32'($urandom), 2'b00};
    for (int i = 0; i < 6; i++)
      same[i] = base ^ (46'(i + 1) << 8) ^ (46'(i + 1) << 14);
    for (int i = 0; i < 6; i++)
      st_q.push_back(same[i]);
    wait_source_empty(4000);
    wait_records(4000);
    reg_read(1, 4, data);
    if (data == 0)
      fail("SET_FULL of slice 0 is 0 after a store missed in a full set");

    // three full PUs with the flash stopped fill both staging banks
    dr_pct = 0;
    push_cold_groups(3 * 64);
    wait_source_empty(3000);
    core_wait(300);

    // five lines of one set while the open PU can neither close nor drain
    base = {12'h9, 32'($urandom), 2'b00};
    for (int i = 0; i < 6; i++) begin
      st_q.push_back(base ^ (46'(i + 1) << 8) ^ (46'(i + 1) << 14));
      for (int j = 1; j < 4; j++)
        st_q.push_back({next_cold_group()[43:0], 2'(j)});
    end
    push_cold_groups(8);
    core_wait(400);
    if (st_ready)
      fail("st_ready still 1 with a store waiting on a full index set and the drain stopped");
    waiting = model.pend_rec[0].size();
    if (waiting == 0)
      fail("fifth line of a full index set was appended while no way could be freed");

    // recovery
    dr_pct = 100;
    wait_source_empty(8000);
    wait_records(8000);
    reg_read(1, 4, data);
    if (data == 0)
      fail("SET_FULL of slice 0 is 0 after a store waited on a full set");

    end_test(1);
  endtask

  // With the flash stopped, PUs p and p+1 fill both staging banks. Every
  // slice then takes four lines of one set, at lines 0 to 3 of its quarter
  // of PU p+2, and a fifth line of that set, which waits. Close rule 3
  // closes PU p+2 at once, but its read can only refill the bank of PU p,
  // and the flash is held SET_FULL_HOLD cycles more. SET_FULL, 0 since the
  // reset, must count nearly every cycle of the wait, with the first cycles
  // after the acceptance and the record path left as margin.
  //
  // The bank of PU p is refilled once its read-out reaches line 251, and
  // the port's two registers and two prefetch entries hold at most four of
  // those lines, so no line of PU p+2 is read from a slice before line 247
  // of PU p has left the port. Offset x (line 0 of slice x) is read x
  // cycles after offset 0, and the record of the fifth line follows its
  // append, so the record must come more than x cycles after line 240 of
  // PU p. The read of offset x comes within x cycles of line 251, and the
  // fifth line must then retry within two issue slots, be decided and
  // cross the record path, which SET_FULL_APPEND covers.
  localparam int SET_FULL_MARGIN   = 24;
  localparam int SET_FULL_HOLD     = 200;
  localparam int SET_FULL_EARLIEST = 240;
  localparam int SET_FULL_REFILL   = 251;
  localparam int SET_FULL_APPEND   = 24;

  // Cycle in which the line at an offset of a PU left the drain port
  function automatic longint left_at(bit hot, int pu, int offset);
    foreach (model.st[id])
      if (model.st[id].delivered && model.st[id].hot == hot && model.st[id].pu == pu
          && 4 * model.st[id].q + int'(model.st[id].addr[1:0]) == offset)
        return model.st[id].dr_time;
    fail($sformatf("no line at offset %0d of PU %0d of stream %0d has left the drain port", offset, pu, hot));
    return 0;
  endfunction

  task automatic set_full_count();
    logic [5:0]  set;
    longint      groups[5];
    int          setfull[4];
    int          id;
    int          tags[4];
    int          group;
    int          first;
    longint      wait_len;
    longint      t_out;
    longint      t_early;
    longint      t_refill;
    longint      earliest;
    longint      latest;
    bit          lost;
    longint      t_sent;
    longint      t_done;

    first = model.pu_count[0];
    dr_pct = 0;
    push_cold_groups(2 * 64);
    wait_source_empty(2000);
    core_wait(400);

    set = $urandom;
    for (int i = 0; i < 5; i++)
      groups[i] = group_of(line_in_set(0, set));
    for (int i = 0; i < 5; i++)
      push_group(groups[i]);
    wait_source_empty(1000);
    core_wait(SET_FULL_HOLD);
    dr_pct = 100;
    wait_records(2000);

    group = new_group();
    for (int x = 0; x < 4; x++)
      tags[x] = reg_queue(group, 0, x + 1, 4, 0, 1);
    for (int x = 0; x < 4; x++)
      reg_await(tags[x], setfull[x], lost, t_sent, t_done);
    t_out = model.pu_first[model.pu_key(0, first)];
    t_early = left_at(0, first, SET_FULL_EARLIEST);
    t_refill = left_at(0, first, SET_FULL_REFILL);
    for (int x = 0; x < 4; x++) begin
      id = model.last_of_line[{groups[4][43:0], 2'(x)}];
      wait_len = model.st[id].rec_time - model.st[id].acc;
      earliest = t_early + x;
      latest = t_refill + x + SET_FULL_APPEND;
      $display("INFO slice %0d: fifth line of set %0d waited %0d cycles, record %0d cycles after line 0 of PU %0d left, SET_FULL reads %0d",
               x, set, wait_len, model.st[id].rec_time - t_out, first, setfull[x]);
      if (model.st[id].rec_time <= earliest)
        fail($sformatf("fifth line of a full set in slice %0d has its record at cycle %0d, before the drain could read a line of its set (cycle %0d)",
                       x, model.st[id].rec_time, earliest));
      if (model.st[id].rec_time > latest)
        fail($sformatf("fifth line of a full set in slice %0d has its record at cycle %0d, but the drain read the first line of its set by cycle %0d",
                       x, model.st[id].rec_time, latest - SET_FULL_APPEND));
      if (setfull[x] < wait_len - SET_FULL_MARGIN || setfull[x] > wait_len)
        fail($sformatf("SET_FULL of slice %0d reads %0d after a store waited %0d cycles on a full set",
                       x, setfull[x], wait_len));
    end
  endtask

  // With the flash stopped, PUs p and p+1 fill both staging banks, p+2
  // waits in the closed queue and p+3 can neither close nor be drained.
  // Every slice then runs ahead into p+4, in the half whose earlier contents
  // (p+2) the drain has not read, so each store waits for its slot. Once
  // the flash runs, p+2 refills the bank of p, and the store that takes
  // line c of slice x in p+4 must follow the read of line c of p+2, offset
  // 4c + x, with the bounds of set_full_count.
  task automatic slot_release_count();
    int     first;
    int     id0;
    int     c;
    int     x;
    longint t_done;
    longint t_early;
    longint t_refill;
    longint lag;
    longint lag_max;

    flush_all(t_done);
    first = model.pu_count[0];
    dr_pct = 0;
    push_cold_groups(4 * 64);
    wait_source_empty(3000);
    id0 = model.next_id;
    push_cold_groups(64);
    core_wait(SET_FULL_HOLD);
    if (model.next_id == id0 || model.outstanding_records() != model.next_id - id0)
      fail($sformatf("%0d of %0d stores accepted for PU %0d were appended before the drain read a line of PU %0d",
                     model.next_id - id0 - model.outstanding_records(), model.next_id - id0, first + 4, first + 2));
    dr_pct = 100;
    wait_source_empty(3000);
    wait_records(2000);

    t_early = left_at(0, first, SET_FULL_EARLIEST);
    t_refill = left_at(0, first, SET_FULL_REFILL);
    lag_max = 0;
    for (int id = id0; id < id0 + 256; id++) begin
      x = int'(model.st[id].addr[1:0]);
      c = model.st[id].q;
      if (model.st[id].pu != first + 4)
        fail($sformatf("store %0d of slice %0d went to PU %0d, expected %0d", id - id0, x, model.st[id].pu, first + 4));
      if (model.st[id].rec_time <= t_early + 4 * c + x)
        fail($sformatf("line %0d of slice %0d in PU %0d has its record at cycle %0d, before the drain could read line %0d of PU %0d (cycle %0d)",
                       c, x, first + 4, model.st[id].rec_time, c, first + 2, t_early + 4 * c + x));
      lag = model.st[id].rec_time - (t_refill + 4 * c + x);
      if (lag > lag_max)
        lag_max = lag;
      if (lag > SET_FULL_APPEND)
        fail($sformatf("line %0d of slice %0d in PU %0d has its record at cycle %0d, but the drain read line %0d of PU %0d by cycle %0d",
                       c, x, first + 4, model.st[id].rec_time, c, first + 2, t_refill + 4 * c + x));
    end
    note($sformatf("stores into released slots recorded at most %0d cycles after line 251 + 4c + x", lag_max));
  endtask

  // One slice holds four stores behind a fifth line of a full set while the
  // other slices are idle. A flush started then must wait for all four to
  // be appended, and drain them, before it reports done. The four lines of
  // the set take lines 60 to 63 of a new quarter, so that the drain reads
  // the first of them some 240 cycles after the close and the stores still
  // wait when the flush starts.
  task automatic flush_behind_full_set(int x);
    logic [5:0] set;
    longint t_done;
    flush_all(t_done);
    set = $urandom;
    for (int i = 0; i < 60; i++)
      st_q.push_back(line_in_set(x, set + 6'(1 + i)));
    for (int i = 0; i < 5; i++)
      st_q.push_back(line_in_set(x, set));
    for (int i = 1; i < 4; i++)
      st_q.push_back(line_in_set(x, set + 6'(i)));
    wait_source_empty(1000);
    core_wait(32);
    if (model.pend_rec[x].size() != 4)
      fail($sformatf("%0d stores of slice %0d wait behind a full set, expected 4", model.pend_rec[x].size(), x));
    reg_write(0, 1, 1);
    flush_wait(t_done, 4000);
    wait_records(1000);
    model.check_all_left(t_done);
  endtask

  // ==========================================================================
  // Test: flush at every offset after a rule-1 close
  // ==========================================================================

  task automatic test_flush();
    int first;
    int count;
    int lead;
    int shift;
    int trials;
    int covered[int];
    int k_offset;
    int delay;
    int target;
    int offset;
    longint base;
    longint t_fill;
    longint t_fall;
    longint t_issue;
    longint t_done;

    first = 1;
    count = 14;
    lead = 29;
    void'($value$plusargs("flush_lead=%d", lead));
    void'($value$plusargs("flush_first=%d", first));
    void'($value$plusargs("flush_count=%d", count));
    startup(16, 4);
    cold_group = 64'h0050_0000 + ($urandom % 256) * 4096;
    k_offset = 29;
    trials = 0;

    while (covered.size() < count) begin
      // next offset to cover
      target = first;
      while (covered.exists(target))
        target++;
      delay = k_offset - target;
      if (delay < 0) begin
        lead++;
        k_offset += 8;
        delay += 8;
      end

      // ring-aligned start, a flush at a fixed ring time, and 256 stores
      // started a chosen number of core cycles after the start
      @(ring_tick);
      base = st_total;
      t_fill = -1;
      t_fall = -1;
      t_issue = -1;
      fork
        begin
          ring_wait(lead);
          t_issue = cyc;
          reg_write(0, 1, 1);
        end
        begin
          core_wait(delay);
          push_cold_groups(64);
          while (t_fall < 0) begin
            @(core_tick);
            if (t_fill < 0 && st_total == base + 256)
              t_fill = last_acc_t;
            if (t_issue >= 0 && !st_ready)
              t_fall = cyc + 1;
          end
        end
      join
      flush_wait(t_done, 8000);
      wait_records(4000);
      if (t_fill < 0)
        fail($sformatf("flush started before the PU was filled (delay %0d)", delay));
      model.check_all_left(t_done);

      offset = int'(t_fall - t_fill);

      // the lead is shortened when the flush comes later than needed
      k_offset = offset + delay;
      shift = (k_offset - (first + count + 8)) / 8;
      if (shift > 0) begin
        lead -= shift;
        k_offset -= 8 * shift;
      end
      if (offset >= first && offset < first + count)
        covered[offset] = 1;
      $display("INFO flush trial %0d: delay %0d, flush %0d cycles after the PU was filled", trials, delay, offset);
      trials++;
      if (trials > count + 8)
        fail($sformatf("flush offsets covered: %0d of %0d after %0d trials", covered.size(), count, trials));
    end
    end_test(0);
  endtask

  // ==========================================================================
  // Test: flash and FTL back-pressure
  // ==========================================================================

  task automatic test_backpressure();
    int stores;
    stores = 2000;
    void'($value$plusargs("stores=%d", stores));
    startup(16, 4);
    cold_group = 64'h0060_0000 + ($urandom % 256) * 4096;
    pick_hot_groups(4, 64'h0600_0000 + $urandom % 65536);
    hot_every = 3;
    dr_pct = 60;
    dr_burst = 40;
    rec_pct = 50;
    rec_burst = 120;
    offer_pct = 90;
    gen_mode = GEN_BALANCED;
    while (st_total < stores / 2)
      core_wait(64);
    rand_base = 64'h0270_0000;
    rand_hot.delete();
    for (int i = 0; i < 16; i++)
      rand_hot.push_back({hot_group[i % 4][43:0], 2'(i / 4)});
    rand_hot_pct = 25;
    gen_mode = GEN_RANDOM;
    while (st_total < stores)
      core_wait(64);
    end_test(1);
  endtask

  // ==========================================================================
  // Test: core reset
  // ==========================================================================

  task automatic set_config(int thr, int sweep, int idle);
    int group;
    int first;
    int last;
    group = new_group();
    first = reg_queue(group, 1, 0, 3, idle, 0);
    for (int n = 1; n <= 4; n++)
      last = reg_queue(group, 1, n, 0, thr, 0);
    for (int n = 1; n <= 4; n++)
      last = reg_queue(group, 1, n, 1, sweep, 0);
    reg_await_all(first, last);
  endtask

  // Reads the configuration registers, which after a core reset with no
  // write in flight can only hold their defaults.
  task automatic check_defaults();
    int group;
    int first;
    int last;
    if (cfg_flight_id.size() != 0)
      fail("defaults checked with a configuration write in flight");
    for (int key = 0; key < 5 * 256; key++)
      if (shadow.exists(key) && shadow[key].size() != 1)
        fail("defaults checked with an unresolved register");
    group = new_group();
    first = reg_queue(group, 0, 0, 0, 0, 1);
    last = reg_queue(group, 0, 0, 2, 0, 1);
    for (int n = 1; n <= 4; n++)
      last = reg_queue(group, 0, n, 0, 0, 1);
    last = reg_queue(group, 0, 0, 3, 0, 1);
    for (int n = 1; n <= 4; n++)
      last = reg_queue(group, 0, n, 1, 0, 1);
    reg_await_all(first, last);
  endtask

  // A command crosses into the core domain while the core reset is asserted
  // at a swept offset. The response must arrive and hold a valid value.
  task automatic crossing_trial(int node, int addr, bit wr, int value, int offset);
    int tag;
    int data;
    bit lost;
    longint t_sent;
    longint t_done;
    fork
      begin
        tag = reg_queue(new_group(), wr, node, addr, value, 1);
        reg_await(tag, data, lost, t_sent, t_done);
        if (lost)
          fail($sformatf("command to node %0d lost in a core reset", node));
      end
      begin
        core_wait(offset);
        core_reset(16);
      end
    join
    $display("INFO core reset %0d cycles after a command to node %0d: answered after %0d cycles",
             offset, node, t_done - t_sent);
    if (wr)
      reg_read(node, addr, data);
  endtask

  // A core reset after a finished flush clears STATUS.flush_done, and one
  // in the middle of a flush ends it.
  task automatic flush_resets();
    longint t_done;
    int data;
    flush_all(t_done);
    core_reset(16);
    wait_st_ready(400);
    reg_read(0, 2, data);

    gen_mode = GEN_BALANCED;
    core_wait(300);
    reg_write(0, 1, 1);
    core_wait(20 + $urandom % 100);
    if (st_ready)
      fail("st_ready is 1 during a flush that still has PUs to drain");
    core_reset(16);
    check_first_store("a core reset in a flush");
    reg_read(0, 2, data);
    note("core reset: flush resets done");
  endtask

  task automatic test_core_reset();
    int first;
    int last;
    int step;
    int n;
    first = 38;
    last = 54;
    step = 1;
    void'($value$plusargs("xfirst=%d", first));
    void'($value$plusargs("xlast=%d", last));
    void'($value$plusargs("xstep=%d", step));
    startup(16, 4);
    cold_group = 64'h0070_0000 + ($urandom % 256) * 4096;
    pick_hot_groups(4, 64'h0700_0000 + $urandom % 65536);
    hot_every = 4;
    flush_resets();

    // resets in mid-traffic, each followed by a store in the first cycle
    for (int r = 0; r < 2; r++) begin
      set_config(5, 20 + r, 16'h0800);
      gen_mode = GEN_BALANCED;
      core_wait(150 + $urandom % 150);
      core_reset(16 + r * ($urandom % 40));
      fork
        check_first_store($sformatf("core reset %0d", r));
        begin
          int data;
          reg_read(0, 2, data);
        end
      join
      check_defaults();
    end

    note("core reset: crossing sweep");

    // The reset is swept over the cycles in which a command to node 0
    // crosses into the core, the window found by the answer being delayed.
    n = 0;
    for (int offset = first; offset <= last; offset += step) begin
      if (n % 4 == 3)
        crossing_trial(0, 3, 1, 16'h0c00 + n, offset);
      else
        crossing_trial(0, 0, 0, 0, offset);
      n++;
    end
    crossing_trial(1, 0, 1, 9, 76);
    crossing_trial(3, 2, 0, 0, 136);
    check_first_store("the crossing sweep");
    end_test(0);
  endtask

  // ==========================================================================
  // Test: ring reset
  // ==========================================================================

  // A write is sent to node 2 and the ring reset is asserted a swept number
  // of ring cycles later. The first frame after the reset reads another
  // register of the node and must get its own response, not a stale one.
  task automatic ring_reset_trial(int offset, int value);
    int probe;
    int readback;
    int data;
    int key;
    bit lost;
    longint t_sent;
    longint t_done;
    key = 2 * 256 + 1;
    fork
      reg_access(1, 2, 1, value, data, lost, t_sent, t_done);
      begin
        ring_wait(offset);
        @(ring_tick);
        ring_rst_req = 1;
        ring_wait(4);
        probe = ring_issue(cmd_frame(0, 2, 0, 0));
        readback = ring_issue(cmd_frame(0, 2, 1, 0));
        ring_rst_req = 0;
        check_first_frame($sformatf("ring reset at offset %0d", offset));
      end
    join
    ring_await(probe);
    ring_await(readback);
    if (rstate[probe] != R_ANSWERED || rstate[readback] != R_ANSWERED)
      fail($sformatf("frame sent after ring reset at offset %0d lost", offset));
    if (rresp[probe] !== {16'h6, 8'h0, 8'b1_0_010_000})
      fail($sformatf("read of HEAT_THRESHOLD after ring reset at offset %0d returns %h", offset, rresp[probe]));
    if (rresp[readback][15:0] !== {8'h1, 8'b1_0_010_000})
      fail($sformatf("read of SWEEP_INTERVAL after ring reset at offset %0d returns %h", offset, rresp[readback]));
    data = int'(rresp[readback][31:16]);
    if (!shadow_has(key, data))
      fail($sformatf("SWEEP_INTERVAL reads %h after a ring reset, expected one of%s", data, shadow_text(key)));
    shadow_set(key, data);
    if (lost)
      $display("INFO ring reset at offset %0d: write lost, SWEEP_INTERVAL reads %0d", offset, data);
  endtask

  task automatic test_ring_reset();
    int first;
    int last;
    int offsets[$];
    int data;
    first = 10;
    last = 18;
    void'($value$plusargs("rfirst=%d", first));
    void'($value$plusargs("rlast=%d", last));
    offsets.push_back(4);
    for (int offset = first; offset <= last; offset++)
      offsets.push_back(offset);
    offsets.push_back(26);
    startup(16, 4);
    cold_group = 64'h0080_0000 + ($urandom % 256) * 4096;
    reg_write(2, 0, 6);
    reg_write(1, 0, 5);
    reg_write(0, 3, 16'h0900);
    gen_mode = GEN_BALANCED;
    foreach (offsets[i])
      ring_reset_trial(offsets[i], 40 + offsets[i]);

    // the core kept its configuration
    reg_read(1, 0, data);
    reg_read(0, 3, data);
    end_test(0);
  endtask

  // ==========================================================================
  // Test: both resets, random start
  // ==========================================================================

  task automatic test_both_resets();
    int probe;
    startup(16, 4);
    check_defaults();
    cold_group = 64'h0090_0000 + ($urandom % 256) * 4096;
    pick_hot_groups(4, 64'h0900_0000 + $urandom % 65536);
    hot_every = 4;
    gen_mode = GEN_BALANCED;

    for (int r = 0; r < 2; r++) begin
      set_config(4 + r, 12, 16'h0700);
      core_wait(150 + $urandom % 150);
      void'(ring_issue(cmd_frame(0, 1, 2, 0)));
      core_wait(r * 20);
      fork
        core_reset(16 + r * 8);
        begin
          @(ring_tick);
          ring_rst_req = 1;
          ring_wait(4 + r * 3);
          probe = ring_issue(cmd_frame(0, 0, 0, 0));
          ring_rst_req = 0;
          check_first_frame($sformatf("both resets %0d", r));
        end
      join
      check_first_store($sformatf("both resets %0d", r));
      ring_await(probe);
      if (rstate[probe] != R_ANSWERED || rresp[probe] !== {16'h5742, 8'h0, 8'b1_0_000_000})
        fail($sformatf("ID read after both resets returns %h", rresp[probe]));
      check_defaults();
    end
    shift_then_resets(64);
    end_test(0);
  endtask

  // Shift mode on the functional clocks. In the RTL scan_en only opens every
  // clock gate, so each register loads whatever its input holds and the
  // state becomes arbitrary. Both resets must bring back the defaults and
  // normal work. The ring must hold no frame when the shift starts,
  // because the bench cannot account for a frame that the shift cuts.
  task automatic shift_then_resets(int len);
    int probe;
    set_config(6, 10, 16'h0600);
    core_wait(100 + $urandom % 100);
    while (rtx_cur >= 0 || rtx_ids.size() != 0 || rin_flight.size() != 0)
      @(ring_tick);
    shift_mode = 1;
    scan_en = 1'b1;
    core_wait(len);
    scan_en = 1'b0;
    scan_in = '0;
    core_rst_req = 1;
    ring_rst_req = 1;
    while (core_rst_n !== 1'b0 || ring_rst_n !== 1'b0)
      @(core_tick);
    shift_mode = 0;
    fork
      begin
        core_wait(16);
        core_rst_req = 0;
      end
      begin
        ring_wait(4);
        probe = ring_issue(cmd_frame(0, 0, 0, 0));
        ring_rst_req = 0;
        check_first_frame("scan shift");
      end
    join
    check_first_store("scan shift");
    ring_await(probe);
    if (rstate[probe] != R_ANSWERED || rresp[probe] !== {16'h5742, 8'h0, 8'b1_0_000_000})
      fail($sformatf("ID read after scan shift and resets returns %h", rresp[probe]));
    check_defaults();
    note("scan shift: resets brought the block back");
  endtask

  // ==========================================================================
  // Test: configuration ring
  // ==========================================================================

  task automatic pass_through(logic [31:0] frame);
    int id;
    id = ring_issue(frame);
    ring_await(id);
    if (rstate[id] != R_ANSWERED || rresp[id] !== frame)
      fail($sformatf("frame %h left the ring as %h", frame, rresp[id]));
  endtask

  task automatic test_ring();
    int group;
    int first;
    int last;
    int unknown[$];
    int frames[$];
    logic [31:0] sent[$];
    int id0;
    int id1;
    int data;
    startup(16, 4);

    // defaults and every readable register
    check_defaults();
    group = new_group();
    first = reg_queue(group, 0, 0, 1, 0, 1);

    // read-write registers, written and read back
    last = reg_queue(group, 1, 0, 3, 16'ha5c3, 0);
    last = reg_queue(group, 0, 0, 3, 0, 1);
    last = reg_queue(group, 1, 0, 3, 16'h5a3c, 0);
    last = reg_queue(group, 0, 0, 3, 0, 1);
    last = reg_queue(group, 0, 0, 3, 0, 1);
    last = reg_queue(group, 1, 0, 3, 16'h1000, 0);
    for (int node = 1; node <= 4; node++)
      last = reg_queue(group, 1, node, 0, (node % 2) ? 16'hfff7 : 16'h5a38, 0);
    for (int node = 1; node <= 4; node++)
      last = reg_queue(group, 0, node, 0, 0, 1);
    for (int node = 1; node <= 4; node++)
      last = reg_queue(group, 1, node, 1, (node % 2) ? 16'ha5c3 : 16'h5a3c, 0);
    for (int node = 1; node <= 4; node++)
      last = reg_queue(group, 0, node, 1, 0, 1);
    for (int node = 1; node <= 4; node++)
      last = reg_queue(group, 1, node, 0, 3, 0);
    for (int node = 1; node <= 4; node++)
      last = reg_queue(group, 1, node, 1, 16, 0);

    // read-only registers ignore writes
    last = reg_queue(group, 1, 0, 0, 16'h1234, 0);
    last = reg_queue(group, 1, 0, 2, 16'hffff, 0);
    last = reg_queue(group, 1, 0, 4, 16'h00ff, 0);
    last = reg_queue(group, 1, 0, 5, 16'h00ff, 0);
    for (int a = 2; a <= 4; a++)
      for (int node = 1; node <= 4; node++)
        last = reg_queue(group, 1, node, a, 16'h5555, 0);

    // unknown addresses
    unknown.push_back(6);
    unknown.push_back(8'hff);
    unknown.push_back(7 + $urandom % 240);
    foreach (unknown[i])
      for (int node = 0; node <= 4; node++) begin
        if (i == 0 || node % 2 == i % 2)
          last = reg_queue(group, 0, node, (i == 0 && node != 0) ? 5 : unknown[i], 0, 1);
        if (i == 0 || node % 2 != i % 2)
          last = reg_queue(group, 1, (node + 2) % 5, (i == 0 && node != 3) ? 5 : unknown[i], 16'hbeef, 0);
      end
    last = reg_queue(group, 0, 0, 0, 0, 1);
    last = reg_queue(group, 0, 0, 2, 0, 1);
    last = reg_queue(group, 0, 0, 4, 0, 1);
    last = reg_queue(group, 0, 0, 5, 0, 1);
    reg_await_all(first, last);

    note("ring: registers done");

    // frames that no node takes leave unchanged, with gaps on the input and
    // back-pressure on the output
    ring_out_pct = 70;
    ring_gap_pct = 30;
    for (int node = 5; node <= 7; node++) begin
      sent.push_back(cmd_frame(0, node, $urandom % 256, 0));
      sent.push_back(cmd_frame(1, node, $urandom % 6, $urandom));
    end
    sent.push_back({16'h1234, 8'h02, 8'b1_0_001_000});
    sent.push_back({16'h4321, 8'h03, 8'b1_0_000_000});
    sent.push_back({16'h0000, 8'h07, 8'b1_1_011_001});
    foreach (sent[i])
      frames.push_back(ring_issue(sent[i]));
    foreach (frames[i]) begin
      ring_await(frames[i]);
      if (rstate[frames[i]] != R_ANSWERED || rresp[frames[i]] !== sent[i])
        fail($sformatf("frame %h left the ring as %h", sent[i], rresp[frames[i]]));
    end

    note("ring: frames for nodes above 4 done");
    ring_out_pct = 100;
    ring_gap_pct = 0;

    // two commands for one node while the core is in reset
    gen_mode = GEN_BALANCED;
    cold_group = 64'h00a0_0000;
    core_wait(200);
    fork
      core_reset(400);
      begin
        core_wait(8);
        id0 = ring_issue(cmd_frame(1, 1, 0, 7));
        id1 = ring_issue(cmd_frame(1, 1, 1, 33));
      end
    join
    ring_await(id0);
    ring_await(id1);
    if (rstate[id0] != R_ANSWERED || rresp[id0][15:0] !== {8'h0, 8'b1_1_001_000})
      fail($sformatf("first write during core reset answered %h", rresp[id0]));
    if (rstate[id1] != R_ANSWERED || rresp[id1][15:0] !== {8'h1, 8'b1_1_001_000})
      fail($sformatf("second write during core reset answered %h", rresp[id1]));
    if (rdone[id0] < core_release_t || rdone[id1] < core_release_t)
      fail("command waiting for the core was answered during core reset");
    shadow_set(1 * 256 + 0, 7);
    shadow_set(1 * 256 + 1, 33);
    model.cfg_known(1, 0, 7, rsent[id0], rdone[id0]);
    model.cfg_sent(1, 1, 33, rsent[id1]);
    group = new_group();
    first = reg_queue(group, 0, 1, 0, 0, 1);
    last = reg_queue(group, 0, 1, 1, 0, 1);
    reg_await_all(first, last);
    check_first_store("core reset with ring commands waiting");
    core_wait(100);
    end_test(1);
  endtask

  // ==========================================================================
  // Test: rewrites and dr_live
  // ==========================================================================

  task automatic test_rewrite();
    longint g;
    int first_ids[4];
    int second_ids[4];
    longint t_done;
    int stores;
    stores = 2000;
    void'($value$plusargs("stores=%d", stores));
    startup(16, 4);
    cold_group = 64'h00b0_0000 + ($urandom % 256) * 4096;
    rewrites_on_held_records();

    // one group stored twice while its PU is open
    push_cold_groups(4);
    g = next_cold_group();
    push_group(g);
    push_group(g);
    push_cold_groups(4);
    wait_source_empty(500);
    wait_records(500);
    for (int i = 0; i < 4; i++) begin
      first_ids[i] = model.last_of_line[{g[43:0], 2'(i)}];
      first_ids[i] = model.st[first_ids[i]].prev;
      second_ids[i] = model.last_of_line[{g[43:0], 2'(i)}];
    end

    // old groups stored again while their slots are drained and refilled
    pick_hot_groups(4, 64'h0b00_0000 + $urandom % 65536);
    hot_every = 6;
    rewrite_pct = 30;
    rewrite_min = 40;
    rewrite_max = 220;
    gen_mode = GEN_BALANCED;
    while (st_total < stores)
      core_wait(64);
    gen_mode = GEN_OFF;
    wait_source_empty(2000);
    flush_all(t_done);
    for (int i = 0; i < 4; i++) begin
      if (!model.st[first_ids[i]].delivered || !model.st[second_ids[i]].delivered)
        fail("line stored twice did not drain");
      if (model.st[first_ids[i]].live)
        fail($sformatf("first copy of line %h drained with dr_live 1", model.st[first_ids[i]].addr));
      if (!model.st[second_ids[i]].live)
        fail($sformatf("second copy of line %h drained with dr_live 0", model.st[second_ids[i]].addr));
      if (!model.st[second_ids[i]].sup)
        fail($sformatf("second store of line %h has no superseded bit", model.st[second_ids[i]].addr));
    end
    if (model.live0_checks == 0 || model.sup1_checks == 0)
      fail("rewrite checks could not run");

    probe_rounds(0, 4);
    third_way_rounds();
    set_ways_rounds();
    last_way_rounds(0);
    last_way_rounds(1);
    end_test(1);
  endtask

  // Sets are visited in steps of one PU each, and a step ends when the
  // first line of its PU leaves the port, by which time the drain has read
  // the whole PU. A set started in step k gets four new lines in steps k+4,
  // k+8, k+10 and k+14, which fill all of its ways. Steps k+4 and k+8 fill
  // the same half with the same generation, as do k+10 and k+14, and the
  // set is left alone in between, so each of those visits finds the ways
  // of the one before it free only if the drain freed every one of them.
  // In the cold pass the set starts with a single line stored last in its
  // step, before an idle close, so that the slice decides nothing else
  // until the drain has read line 63 of its quarter. The hot pass has no
  // such line and visits its sets four steps earlier. The cold pass starts
  // one set a step, the hot pass four, and the slices run the same sets,
  // so every set of every slice is covered. No set holds more than four
  // lines, so SET_FULL must not move.
  task automatic last_way_rounds(bit hot);
    logic [5:0] sets[64];
    logic [5:0] t;
    int         visits[$];
    int         quad_id[$];
    int         quad_step[$];
    int         starts;
    int         steps;
    int         queued;
    int         first;
    int         j;
    int         n;
    int         id;
    int         setfull_start[4];
    int         setfull_end[4];
    int         tags[4];
    int         group;
    bit         lost;
    longint     t_sent;
    longint     t_done;

    if (hot)
      visits = '{0, 4, 6, 10};
    else
      visits = '{4, 8, 10, 14};
    starts = hot ? 4 : 1;
    steps = 64 / starts + visits[3];
    slice_config(0, hot ? 0 : 15, hot ? 0 : 15, hot ? 0 : 15, hot ? 0 : 15);
    foreach (sets[i])
      sets[i] = 6'(i);
    for (int i = 63; i > 0; i--) begin
      j = $urandom % (i + 1);
      t = sets[i];
      sets[i] = sets[j];
      sets[j] = t;
    end
    flush_all(t_done);
    for (int x = 0; x < 4; x++)
      model.setfull_seen[x] = 0;
    group = new_group();
    for (int x = 0; x < 4; x++)
      tags[x] = reg_queue(group, 0, x + 1, 4, 0, 0);
    for (int x = 0; x < 4; x++)
      reg_await(tags[x], setfull_start[x], lost, t_sent, t_done);

    reg_write(0, 3, 16);
    first = model.pu_count[hot];
    for (int k = 0; k < steps; k++) begin
      queued = 0;
      foreach (visits[v])
        for (int r = 0; r < starts; r++) begin
          n = (k - visits[v]) * starts + r;
          if (k >= visits[v] && n < 64)
            for (int i = 0; i < 4; i++) begin
              quad_id.push_back(model.next_id + 4 * queued);
              quad_step.push_back(k);
              push_group(group_of(line_in_set(0, sets[n])));
              queued++;
            end
        end
      if (!hot && k < 64)
        push_group(group_of(line_in_set(0, sets[k])));
      wait_source_empty(1000);
      wait_read_out(hot, first + k, 2000);
    end
    wait_records(1000);
    reg_write(0, 3, 16'h1000);

    // lines of a step share its PU
    foreach (quad_id[i])
      for (int x = 0; x < 4; x++) begin
        id = quad_id[i] + x;
        if (model.st[id].pu != first + quad_step[i] || model.st[id].hot != hot)
          fail($sformatf("line %h of set %0d in slice %0d, stored when the set's earlier lines had all been read, went to PU %0d of stream %0d, expected PU %0d of stream %0d",
                         model.st[id].addr, set_hash(model.st[id].addr), x, model.st[id].pu, model.st[id].hot,
                         first + quad_step[i], hot));
      end

    group = new_group();
    for (int x = 0; x < 4; x++)
      tags[x] = reg_queue(group, 0, x + 1, 4, 0, 0);
    for (int x = 0; x < 4; x++)
      reg_await(tags[x], setfull_end[x], lost, t_sent, t_done);
    for (int x = 0; x < 4; x++) begin
      if (model.setfull_seen[x])
        fail($sformatf("a set of slice %0d may have been full in the last-way rounds of stream %0d, SET_FULL cannot be checked", x, hot));
      if (setfull_end[x] != setfull_start[x])
        fail($sformatf("SET_FULL of slice %0d rose from %0d to %0d in the last-way rounds of stream %0d, while no set held more than four lines",
                       x, setfull_start[x], setfull_end[x], hot));
    end
  endtask

  // Every slice takes four new lines in each of eight sets, which fill the
  // four ways, and stores them again while their PU is open. In the cold
  // pass the drain of the previous PU is let finish between the first 24
  // lines and their rewrites, so that freeing the other half's ways must
  // leave these. The hot pass does not wait, to save run time, and finds
  // any way that a cold drain failed to free. The last two sets are stored
  // after the rewrites, so that first copies also take slots 48 to 55.
  // Eight rounds cover all 64 sets, once per stream, and no set is ever
  // full, so SET_FULL must not move.
  task automatic set_ways_rounds();
    logic [5:0] sets[64];
    logic [5:0] t;
    longint     groups[8][4];
    longint     order[$];
    longint     g;
    int         first;
    int         j;
    int         sup_before;
    int         setfull_start[4];
    int         setfull_end[4];
    int         tags[4];
    int         group;
    bit         lost;
    longint     t_sent;
    longint     t_done;

    for (int x = 0; x < 4; x++)
      model.setfull_seen[x] = 0;
    group = new_group();
    for (int x = 0; x < 4; x++)
      tags[x] = reg_queue(group, 0, x + 1, 4, 0, 0);
    for (int x = 0; x < 4; x++)
      reg_await(tags[x], setfull_start[x], lost, t_sent, t_done);

    for (int hot = 0; hot < 2; hot++) begin
      slice_config(0, hot ? 0 : 15, hot ? 0 : 15, hot ? 0 : 15, hot ? 0 : 15);
      foreach (sets[i])
        sets[i] = 6'(i);
      for (int i = 63; i > 0; i--) begin
        j = $urandom % (i + 1);
        t = sets[i];
        sets[i] = sets[j];
        sets[j] = t;
      end
      first = model.pu_count[hot];
      sup_before = model.sup1_checks;

      for (int r = 0; r < 8; r++) begin
        for (int k = 0; k < 8; k++)
          for (int w = 0; w < 4; w++)
            groups[k][w] = group_of(line_in_set(0, sets[8 * r + k]));

        // first 24 lines, then the previous PU's drain
        for (int k = 0; k < 6; k++)
          for (int w = 0; w < 4; w++)
            push_group(groups[k][w]);
        if (r > 0 && !hot) begin
          wait_source_empty(2000);
          wait_read_out(hot, first + r - 1, 3000);
        end
        order.delete();
        for (int k = 0; k < 6; k++)
          for (int w = 0; w < 4; w++)
            order.push_back(groups[k][w]);
        for (int i = order.size() - 1; i > 0; i--) begin
          j = $urandom % (i + 1);
          g = order[i];
          order[i] = order[j];
          order[j] = g;
        end
        foreach (order[i])
          push_group(order[i]);

        // slots 48 to 63
        for (int k = 6; k < 8; k++)
          for (int w = 0; w < 4; w++)
            push_group(groups[k][w]);
        for (int k = 7; k >= 6; k--) begin
          order.delete();
          for (int w = 0; w < 4; w++)
            order.push_back(groups[k][w]);
          for (int i = 3; i > 0; i--) begin
            j = $urandom % (i + 1);
            g = order[i];
            order[i] = order[j];
            order[j] = g;
          end
          foreach (order[i])
            push_group(order[i]);
        end
      end
      wait_drained(hot, first + 8, 4000, "four-way round");
      wait_records(1000);
      model.run_deferred();
      if (model.sup1_checks - sup_before < 600)
        fail($sformatf("four-way rounds of stream %0d ran only %0d superseded-bit checks",
                       hot, model.sup1_checks - sup_before));
    end

    group = new_group();
    for (int x = 0; x < 4; x++)
      tags[x] = reg_queue(group, 0, x + 1, 4, 0, 0);
    for (int x = 0; x < 4; x++)
      reg_await(tags[x], setfull_end[x], lost, t_sent, t_done);
    for (int x = 0; x < 4; x++) begin
      if (model.setfull_seen[x])
        fail($sformatf("a set of slice %0d may have been full in the four-way rounds, SET_FULL cannot be checked", x));
      if (setfull_end[x] != setfull_start[x])
        fail($sformatf("SET_FULL of slice %0d rose from %0d to %0d while no set held more than four lines",
                       x, setfull_start[x], setfull_end[x]));
    end
  endtask

  // Two blocker lines per set fill an even cold PU, so that the probes of
  // the next, odd PU take the third way of their sets. The blockers are
  // freed while the probes wait, and the generations of the two PUs are
  // equal, so a free that ignored the quarter would take the probes' ways.
  // Two rounds cover all 64 sets.
  task automatic third_way_rounds();
    longint probe[32];
    longint g;
    int     first;
    int     j;
    int     sup_before;
    first = model.pu_count[0];
    if (first % 2 == 1) begin
      for (int i = 0; i < 64; i++)
        push_group(group_of(line_in_set(0, 6'(i))));
      first++;
    end
    sup_before = model.sup1_checks;
    for (int r = 0; r < 2; r++) begin
      for (int i = 0; i < 32; i++) begin
        push_group(group_of(line_in_set(0, 6'(2 * i + r))));
        push_group(group_of(line_in_set(0, 6'(2 * i + r))));
      end
      for (int i = 0; i < 32; i++) begin
        probe[i] = group_of(line_in_set(0, 6'(2 * i + r)));
        push_group(probe[i]);
      end
      wait_read_out(0, first + 2 * r, 3000);
      for (int i = 31; i > 0; i--) begin
        j = $urandom % (i + 1);
        g = probe[i];
        probe[i] = probe[j];
        probe[j] = g;
      end
      for (int i = 0; i < 32; i++)
        push_group(probe[i]);
    end
    wait_drained(0, first + 4, 3000, "third-way round");
    wait_records(1000);
    model.run_deferred();
    if (model.sup1_checks - sup_before < 200)
      fail($sformatf("third-way rounds ran only %0d superseded-bit checks", model.sup1_checks - sup_before));
  endtask

  // Four lines of one set in every slice are stored again and again while
  // the record port is held, so stores wait on record space in a set whose
  // four ways are all in use. No set is ever full, so SET_FULL stays 0.
  task automatic rewrites_on_held_records();
    longint groups[4];
    logic [45:0] a;
    int group;
    int last;
    a = line_in_set(0, 6'($urandom));
    for (int k = 0; k < 4; k++)
      groups[k] = group_of(a ^ (46'(k + 1) << 8) ^ (46'(k + 1) << 14));
    rec_pct = 0;
    for (int r = 0; r < 11; r++)
      for (int k = 0; k < 4; k++)
        push_group(groups[k]);
    core_wait(250);
    if (st_ready || st_q.size() == 0)
      fail("the held record port did not stop the store port");
    rec_pct = 100;
    wait_source_empty(1000);
    wait_records(1000);
    group = new_group();
    for (int n = 1; n <= 4; n++) begin
      if (model.setfull_ever[n - 1])
        fail($sformatf("slice %0d may have had a full set, SET_FULL cannot be checked", n - 1));
      last = reg_queue(group, 0, n, 4, 0, 1);
    end
    reg_await_all(last - 3, last);
  endtask

  // Probe lines fill the first half of each quarter of a PU, the slice reads
  // of the stream's previous PU are let finish, and the probes are stored
  // again in random order while their PU is still open. Every second store
  // must supersede its earlier copy, whatever quarter the drain has just
  // freed. The read-out of a PU starts only once the staging bank holds all
  // of it, so its first line at the port shows that its ways are free.
  // Rounds take the two halves of the sets in the order A A B B, so both
  // generation parities meet each set.
  task automatic probe_rounds(bit hot, int rounds);
    logic [5:0]  sets[64];
    logic [5:0]  t;
    longint      probe[32];
    longint      g;
    int          first;
    int          half;
    int          j;
    int          sup_before;
    int          live_before;

    slice_config(0, hot ? 0 : 15, hot ? 0 : 15, hot ? 0 : 15, hot ? 0 : 15);
    foreach (sets[i])
      sets[i] = 6'(i);
    for (int i = 63; i > 0; i--) begin
      j = $urandom % (i + 1);
      t = sets[i];
      sets[i] = sets[j];
      sets[j] = t;
    end

    // one PU ahead of the rounds, one line per set in each slice
    first = model.pu_count[hot];
    for (int i = 0; i < 64; i++)
      push_group(group_of(line_in_set(0, 6'(i))));
    sup_before = model.sup1_checks;
    live_before = model.live0_checks;

    for (int r = 0; r < rounds; r++) begin
      half = (rounds >= 4) ? (r / 2) % 2 : r % 2;
      for (int i = 0; i < 32; i++) begin
        probe[i] = group_of(line_in_set(0, sets[32 * half + i]));
        push_group(probe[i]);
      end
      wait_read_out(hot, first + r, 3000);
      for (int i = 31; i > 0; i--) begin
        j = $urandom % (i + 1);
        g = probe[i];
        probe[i] = probe[j];
        probe[j] = g;
      end
      for (int i = 0; i < 32; i++)
        push_group(probe[i]);
    end
    wait_drained(hot, first + rounds + 1, 3000, "probe round");
    wait_records(1000);
    model.run_deferred();
    if (model.sup1_checks - sup_before < rounds * 100 || model.live0_checks - live_before < rounds * 100)
      fail($sformatf("probe rounds of stream %0d ran only %0d superseded-bit and %0d dr_live checks",
                     hot, model.sup1_checks - sup_before, model.live0_checks - live_before));
  endtask

  // ==========================================================================
  // Test: close rules 3 and 4
  // ==========================================================================

  logic [5:0] close_set;

  task automatic test_close();
    startup(16, 4);
    close_set = $urandom;
    reg_write(0, 3, 0);
    ahead_set_full(0, 0);
    ahead_set_full(1, 32);
    idle_close();
    idle_close_ahead();
    setfull_tie_trials();
    idle_spaced_stores();
    end_test(0);
  endtask

  // Stores accepted exactly IDLE_TIMEOUT cycles apart never leave
  // IDLE_TIMEOUT cycles without a store, so rule 4 must not close their PU
  // and all of them share it. A store queued after the tick of cycle c is
  // offered in cycle c + 1 and accepted at the edge that ends it, so it is
  // queued two cycles ahead.
  localparam int IDLE_SPACING = 40;

  task automatic idle_spaced_stores();
    int     ids[$];
    longint t_next;
    longint t_done;
    flush_all(t_done);
    slice_config(0, 15, 15, 15, 15);
    reg_write(0, 3, IDLE_SPACING);
    t_next = cyc + 4;
    for (int k = 0; k < 12; k++) begin
      while (cyc < t_next - 2)
        @(core_tick);
      st_q.push_back(line_in_set(k % 4, 6'($urandom)));
      wait_source_empty(100);
      if (last_acc_t != t_next)
        fail($sformatf("spaced store accepted at cycle %0d, expected %0d", last_acc_t, t_next));
      ids.push_back(last_store_id);
      t_next = last_acc_t + IDLE_SPACING;
    end
    wait_records(1000);
    foreach (ids[i])
      if (model.st[ids[i]].pu != model.st[ids[0]].pu)
        fail($sformatf("IDLE_TIMEOUT %0d closed a PU between stores accepted %0d cycles apart: store %0d went to PU %0d, store 0 to PU %0d",
                       IDLE_SPACING, IDLE_SPACING, i, model.st[ids[i]].pu, model.st[ids[0]].pu));
  endtask

  // Slice 0 fills its quarter of the stream's open PU and runs ahead, and
  // then misses in a set whose four ways all lie in that full quarter. The
  // other slices hold nothing and IDLE_TIMEOUT is 0, so only the full-set
  // rule can close the PU and free a way for the waiting store. The hot
  // run takes sets 32 away from the cold one, because three cold lines are
  // still open when it starts.
  task automatic ahead_set_full(bit hot, int set_offset);
    logic [5:0] set;
    int         first;
    int         place[4];
    int         k;
    slice_config(0, hot ? 0 : 15, hot ? 0 : 15, hot ? 0 : 15, hot ? 0 : 15);
    first = model.pu_count[hot];
    set = 6'(close_set + set_offset);
    for (int i = 0; i < 4; i++)
      place[i] = 16 * i + $urandom % 16;
    k = 0;
    for (int i = 0; i < 64; i++) begin
      if (k < 4 && place[k] == i) begin
        st_q.push_back(line_in_set(0, set));
        k++;
      end else begin
        st_q.push_back(line_in_set(0, set + 6'(1 + i % 63)));
      end
    end
    st_q.push_back(line_in_set(0, set + 6'(1)));
    st_q.push_back(line_in_set(0, set + 6'(2)));
    st_q.push_back(line_in_set(0, set));
    wait_source_empty(2000);
    wait_records(3000);
    wait_drained(hot, first + 1, 2000, "full set behind a slice that runs ahead");
    if (model.st[last_store_id].pu != first + 1 || model.st[last_store_id].q != 2)
      fail($sformatf("store behind the full set appended at line %0d of PU %0d, expected line 2 of PU %0d",
                     model.st[last_store_id].q, model.st[last_store_id].pu, first + 1));
  endtask

  // The full-set runs leave three lines open in each stream, and the store
  // port has been idle for longer than the time-out once it is set. Each
  // stream's open PU must then be closed exactly once.
  task automatic idle_close();
    int drained_before[2];
    drained_before[0] = model.pu_count[0];
    drained_before[1] = model.pu_count[1];
    reg_write(0, 3, 300);
    wait_drained(0, drained_before[0] + 1, 1600, "idle close of the cold stream");
    wait_drained(1, drained_before[1] + 1, 1600, "idle close of the hot stream");
    wait_records(1000);
    model.check_all_left(cyc);
    core_wait(400);
    if (model.pu_count[0] != drained_before[0] + 1 || model.pu_count[1] != drained_before[1] + 1)
      fail($sformatf("idle period closed %0d cold and %0d hot PUs, expected one each",
                     model.pu_count[0] - drained_before[0], model.pu_count[1] - drained_before[1]));
  endtask

  // Slice 0 runs ahead with two lines in its next quarter. The time-out,
  // counted from the last store, closes the open PU, whose quarter of
  // slice 0 is full, and one period later the PU that holds the two lines.
  task automatic idle_close_ahead();
    int drained_before;
    slice_config(0, 15, 15, 15, 15);
    drained_before = model.pu_count[0];
    for (int i = 0; i < 66; i++)
      st_q.push_back(line_in_set(0, 6'(i)));
    wait_source_empty(1000);
    wait_drained(0, drained_before + 1, 1600, "idle close of a PU with a slice running ahead");

    // The two lines ahead open the next PU, which the following idle
    // period must close with no further store.
    wait_drained(0, drained_before + 2, 1600, "idle close of the PU begun by the slice running ahead");
    wait_records(1000);
    model.check_all_left(cyc);
  endtask

  // Close rule 3 with the four ways of a set split two and two between the
  // streams. The cold stream must close first on the tie, and the hot one
  // next, because the cold ways then lie in a closed quarter. Each slice
  // runs two trials alone, and their cold pairs cover all four ways. A line
  // goes hot when its heat counter was raised once before, with
  // HEAT_THRESHOLD 1 and the sweep off. The earlier phases leave counters
  // at 1 until the sweep reaches them, so every trial line takes a counter
  // that no store has touched since reset.
  task automatic setfull_tie_trials();
    logic [45:0] lines[8][5];
    logic [11:0] heat;
    logic [5:0]  sets[8];
    bit          used[64];
    bit          taken[4][4096];
    bit          hot_way[8][4];
    int          pair;
    int          cold_way;
    int          x;
    int          base;
    longint      stop;
    longint      t_done;

    set_config(1, 0, 0);
    pair = $urandom % 4;
    for (int k = 0; k < 8; k++) begin
      x = k / 2;
      do
        sets[k] = $urandom;
      while (k % 2 == 1 && sets[k] == sets[k - 1]);
      foreach (used[i])
        used[i] = 0;
      for (int w = 0; w < 5; w++) begin
        do begin
          heat[11:6] = $urandom;
          heat[5:0] = sets[k] ^ heat[11:6];
        end while (used[heat[11:6]] || taken[x][heat] || model.cells.exists(x * 4096 + int'(heat)));
        used[heat[11:6]] = 1;
        taken[x][heat] = 1;
        lines[k][w] = line_in_heat(x, heat);
      end
      cold_way = (pair + 2 * (k % 2)) % 4;
      for (int w = 0; w < 4; w++)
        hot_way[k][w] = !(w == cold_way || w == (cold_way + 1) % 4);
    end

    // raise the counters of the hot lines, then drain the raising lines
    for (int k = 0; k < 8; k++)
      for (int w = 0; w < 4; w++)
        if (hot_way[k][w])
          st_q.push_back(line_in_heat(k / 2, heat_hash(lines[k][w])));
    wait_source_empty(1000);
    flush_all(t_done);

    // The next trial starts once the read-out of this one's first PU has
    // begun, by which time both of its closes have been taken.
    base = model.pu_order.size();
    for (int k = 0; k < 8; k++) begin
      for (int w = 0; w < 5; w++)
        st_q.push_back(lines[k][w]);
      wait_source_empty(1000);
      stop = cyc + 3000;
      while (!(model.in_pu || model.pu_order.size() > base + 2 * k)) begin
        @(core_tick);
        if (cyc > stop)
          fail($sformatf("full set of trial %0d in slice %0d closed no PU", k, k / 2));
      end
      wait_records(1000);
      for (int w = 0; w < 4; w++)
        if (model.st[model.last_of_line[lines[k][w]]].hot != hot_way[k][w])
          fail($sformatf("way %0d of the full-set trial %0d went to stream %0d", w, k,
                         model.st[model.last_of_line[lines[k][w]]].hot));
    end
    stop = cyc + 3000;
    while (model.pu_order.size() < base + 16) begin
      @(core_tick);
      if (cyc > stop)
        fail($sformatf("%0d of 16 PUs of the full-set trials drained", model.pu_order.size() - base));
    end
    for (int k = 0; k < 8; k++)
      if (model.pu_order[base + 2 * k] != 0 || model.pu_order[base + 2 * k + 1] != 1)
        fail($sformatf("trial %0d in slice %0d, cold ways %0d and %0d of a full set: PUs of streams %0d then %0d closed, expected 0 then 1",
                       k, k / 2, (pair + 2 * (k % 2)) % 4, (pair + 2 * (k % 2) + 1) % 4,
                       model.pu_order[base + 2 * k], model.pu_order[base + 2 * k + 1]));
  endtask

  // ==========================================================================
  // Test: two balanced streams of consecutive lines
  // ==========================================================================

  // Lines H to H+4n-1 are stored once and flushed, which leaves each of
  // their heat counters at 1. With HEAT_THRESHOLD 1 and the sweep off they
  // are stored again, with a cold stream k groups further on at
  // C = H + 0x2000 + 4k, in this order for g = 0 to n-1:
  //
  //   C+4g, H+4g+1, C+4g+2, H+4g+3, H+4g, C+4g+1, H+4g+2, C+4g+3
  //
  // Every H line goes hot and every C line cold, and bits 13:2 of an H line
  // are below 2048 and those of a C line are not, so the streams share no
  // heat counter. The addresses are balanced, so the 8n stores must take 8n
  // cycles, no line may leave with dr_live 0 and SET_FULL must not move.
  //
  // The long trial takes 1,344 groups of a block of 2^14 lines. The set of
  // a line is bits 5:0 of its group XORed with bits 11:6, so the set order
  // of a hot PU changes with its PU number, and a set can first fill after
  // the PU in which bit 1, 2, 3 or 4 of that number rises, the higher bit
  // for the larger offset. The short trials take groups 896 to 1087, which
  // reach PU 16 after two PUs of their own. They share a reset and one
  // flushed single stream, eight at most, each in a block whose heat
  // counters no store has touched.
  //
  // Whether an offset stalls can also depend on the phase of the slices'
  // issue slots at which step 3 starts, so the long trial starts it on an
  // even cycle from the reset and the short trials on an odd one. The
  // trials go on after one fails, and the run fails at the end with the
  // counts of every failed trial.
  int    streams_offset;
  int    streams_groups;
  int    streams_first;
  int    streams_last;
  int    streams_short;
  int    streams_start;
  int    streams_long_phase;
  int    streams_short_phase;
  bit    streams_heat_used[4096];
  int    streams_setfull[4];
  int    streams_bad;
  int    streams_trials;
  string streams_failed;
  string streams_summary;
  int    streams_short_failed[$];

  function automatic void two_streams_options();
    streams_offset = 32;
    streams_groups = 1344;
    streams_first = 0;
    streams_last = 63;
    streams_short = 192;
    streams_start = 896;
    streams_long_phase = 0;
    streams_short_phase = 1;
    void'($value$plusargs("offset=%d", streams_offset));
    void'($value$plusargs("groups=%d", streams_groups));
    void'($value$plusargs("first_offset=%d", streams_first));
    void'($value$plusargs("last_offset=%d", streams_last));
    void'($value$plusargs("short_groups=%d", streams_short));
    void'($value$plusargs("start_group=%d", streams_start));
    void'($value$plusargs("long_phase=%d", streams_long_phase));
    void'($value$plusargs("short_phase=%d", streams_short_phase));
  endfunction

  // Watchdog, some 1.7 times the cycles of a run
  function automatic longint two_streams_limit();
    longint n;
    two_streams_options();
    n = 4000;
    if (streams_offset >= 0)
      n += 8000 + 24 * longint'(streams_groups);
    if (streams_short > 0 && streams_last >= streams_first)
      n += longint'(streams_last - streams_first + 1) * (1000 + 24 * longint'(streams_short));
    return n;
  endfunction

  // Waits until the n stores queued last are accepted. The source offers a
  // store in every cycle, so a cycle with st_ready 0 between the first
  // acceptance and the last is a stall. first counts the stores taken before
  // the first stall, -1 for none.
  task automatic count_stalls(input int n, input int limit, output int stalls,
                              output int first, output longint cycles);
    longint n0;
    longint t_first;
    longint stop;
    n0 = st_total;
    stop = cyc + limit;
    stalls = 0;
    first = -1;
    t_first = -1;
    while (st_total < n0 + n) begin
      @(core_tick);
      if (t_first < 0 && st_total > n0)
        t_first = last_acc_t;
      if (st_total > n0 && st_total < n0 + n && !st_ready) begin
        if (first < 0)
          first = int'(st_total - n0);
        stalls++;
      end
      if (cyc > stop)
        fail($sformatf("%0d of %0d stores accepted after %0d cycles, st_ready 0 in %0d of them",
                       st_total - n0, n, limit, stalls));
    end
    cycles = last_acc_t - t_first + 1;
  endtask

  // Once every store is appended none waits on a full set, so SET_FULL is
  // read in the flush's group while the flush drains.
  task automatic flush_read_setfull();
    int     group;
    int     tag;
    int     tags[4];
    int     data;
    bit     lost;
    longint t_sent;
    longint t_done;
    wait_records(4000);
    group = new_group();
    tag = reg_queue(group, 1, 0, 1, 1, 0);
    for (int x = 0; x < 4; x++)
      tags[x] = reg_queue(group, 0, x + 1, 4, 0, 0);
    reg_await(tag, data, lost, t_sent, t_done);
    if (lost)
      fail("flush write lost without a ring reset");
    flush_wait(t_done, 20000);
    wait_records(4000);
    model.check_all_left(t_done);
    for (int x = 0; x < 4; x++)
      reg_await(tags[x], streams_setfull[x], lost, t_sent, t_done);
  endtask

  // Core reset unless the block is fresh, then STATUS, the sweep off and
  // HEAT_THRESHOLD 1
  task automatic two_streams_setup(bit reset_first);
    int group;
    int first;
    int last;
    if (reset_first) begin
      core_reset(16);
      wait_st_ready(400);
    end
    foreach (streams_heat_used[i])
      streams_heat_used[i] = 0;
    group = new_group();
    first = reg_queue(group, 0, 0, 2, 0, 1);
    for (int x = 1; x <= 4; x++)
      last = reg_queue(group, 1, x, 1, 0, 0);
    for (int x = 1; x <= 4; x++)
      last = reg_queue(group, 1, x, 0, 1, 0);
    reg_await_all(first, last);
  endtask

  // Marks the heat counters of both streams when none is in use yet
  function automatic bit two_streams_heat_free(logic [45:0] h, logic [45:0] c, int n);
    for (int g = 0; g < n; g++)
      if (streams_heat_used[heat_hash(h + 46'(4 * g))] || streams_heat_used[heat_hash(c + 46'(4 * g))])
        return 0;
    for (int g = 0; g < n; g++) begin
      streams_heat_used[heat_hash(h + 46'(4 * g))] = 1;
      streams_heat_used[heat_hash(c + 46'(4 * g))] = 1;
    end
    return 1;
  endfunction

  // The hot stream of every trial once, then a flush
  task automatic two_streams_single(logic [45:0] hs[$], int n);
    int     stalls;
    int     first;
    longint cycles;
    wait_source_empty(100);
    foreach (hs[i])
      for (int g = 0; g < n; g++)
        push_group(group_of(hs[i]) + g);
    count_stalls(4 * n * hs.size(), 16 * n * hs.size() + 4000, stalls, first, cycles);
    flush_read_setfull();
    if (stalls != 0) begin
      $display("INFO single stream of %0d groups: st_ready 0 in %0d cycles  FAILED", n * hs.size(), stalls);
      streams_bad++;
      streams_failed = {streams_failed, $sformatf("; single stream of %0d groups: st_ready 0 in %0d cycles",
                                                  n * hs.size(), stalls)};
    end
  endtask

  // Both streams. With every PU full, rule 1 closes them all and no flush
  // is needed, but a PU that a full set closed early leaves one open.
  task automatic two_streams_trial(int k, logic [45:0] h, int n, bit long_trial, int phase);
    logic [45:0] c;
    longint      hg;
    longint      cg;
    longint      cycles;
    longint      stop;
    longint      t_done;
    longint      dead;
    bit          lost;
    longint      t_sent;
    int          pad;
    int          stalls;
    int          first;
    int          setfull[4];
    int          grow[4];
    int          tags[4];
    int          group;
    int          id0;
    int          id;
    bit          flushed;
    bit          bad;
    string       counts;

    c = h + 46'h2000 + 46'(4 * k);
    hg = group_of(h);
    cg = group_of(c);
    wait_source_empty(100);
    if ((cyc - core_release_t) % 2 != phase)
      core_wait(1);
    id0 = model.next_id;
    pad = model.padding_lines;
    dead = dr_dead;
    for (int g = 0; g < n; g++) begin
      st_q.push_back({cg[43:0] + 44'(g), 2'd0});
      st_q.push_back({hg[43:0] + 44'(g), 2'd1});
      st_q.push_back({cg[43:0] + 44'(g), 2'd2});
      st_q.push_back({hg[43:0] + 44'(g), 2'd3});
      st_q.push_back({hg[43:0] + 44'(g), 2'd0});
      st_q.push_back({cg[43:0] + 44'(g), 2'd1});
      st_q.push_back({hg[43:0] + 44'(g), 2'd2});
      st_q.push_back({cg[43:0] + 44'(g), 2'd3});
    end
    count_stalls(8 * n, 32 * n + 4000, stalls, first, cycles);

    // SET_FULL once every store is appended, the drain meanwhile
    wait_records(4000);
    group = new_group();
    for (int x = 0; x < 4; x++)
      tags[x] = reg_queue(group, 0, x + 1, 4, 0, 0);
    stop = cyc + 2000;
    id = id0;
    flushed = 0;
    while (id < model.next_id || model.in_pu) begin
      @(core_tick);
      while (id < model.next_id && model.st[id].delivered)
        id++;
      if (cyc > stop && !flushed) begin
        flush_all(t_done);
        flushed = 1;
      end
    end
    model.check_all_left(cyc + 1);
    for (int x = 0; x < 4; x++)
      reg_await(tags[x], setfull[x], lost, t_sent, t_done);
    model.final_check();
    pad = model.padding_lines - pad;
    dead = dr_dead - dead;

    // H lines hot, C lines cold
    for (int i = id0; i < id0 + 8 * n; i++)
      if (model.st[i].hot == model.st[i].addr[13])
        fail($sformatf("two streams: line %h of the %s stream went to stream %0d", model.st[i].addr,
                       model.st[i].addr[13] ? "cold" : "hot", model.st[i].hot));

    bad = stalls != 0 || dead != 0 || pad != 0;
    for (int x = 0; x < 4; x++) begin
      grow[x] = (setfull[x] - streams_setfull[x]) & 16'hffff;
      if (grow[x] != 0)
        bad = 1;
      streams_setfull[x] = setfull[x];
    end
    counts = $sformatf("%0d stores in %0d cycles, st_ready 0 in %0d", 8 * n, cycles, stalls);
    if (first >= 0)
      counts = {counts, $sformatf(" (first after store %0d, group %0d)", first, first / 8)};
    counts = {counts, $sformatf(", %0d lines with dr_live 0 (%0d padding), SET_FULL +%0d +%0d +%0d +%0d",
                                dead, pad, grow[0], grow[1], grow[2], grow[3])};
    if (flushed)
      counts = {counts, ", flushed"};
    $display("INFO two streams, %0d groups off, groups %0d to %0d of block %h: %s", k,
             h[12:2], h[12:2] + n - 1, h[45:14], bad ? {counts, "  FAILED"} : counts);
    streams_trials++;
    if (bad) begin
      streams_bad++;
      streams_failed = {streams_failed, $sformatf("; %0d groups off, %0d groups from %0d: %s", k, n, h[12:2], counts)};
      if (long_trial)
        streams_summary = $sformatf("long trial at %0d groups off", k);
      else
        streams_short_failed.push_back(k);
    end
  endtask

  function automatic string offset_ranges(int offsets[$]);
    string text;
    int    last;
    text = "";
    for (int i = 0; i < offsets.size(); i = last + 1) begin
      last = i;
      while (last + 1 < offsets.size() && offsets[last + 1] == offsets[last] + 1)
        last++;
      if (text != "")
        text = {text, ", "};
      if (last == i)
        text = {text, $sformatf("%0d", offsets[i])};
      else
        text = {text, $sformatf("%0d to %0d", offsets[i], offsets[last])};
    end
    return text;
  endfunction

  task automatic test_two_streams();
    logic [45:0] block;
    logic [45:0] h;
    logic [45:0] hs[$];
    int          ks[$];
    int          k;
    two_streams_options();
    if (streams_groups % 64 != 0 || streams_offset + streams_groups > 2048 || streams_short % 64 != 0
        || streams_start < 0 || streams_start + streams_last + streams_short > 2048)
      fail($sformatf("two streams: groups %0d and %0d must be multiples of 64, and start, offset and groups add up to 2048 at most",
                     streams_groups, streams_short));
    startup(16, 4);
    streams_bad = 0;
    streams_trials = 0;
    streams_failed = "";
    streams_summary = "";

    // long trial
    if (streams_offset >= 0 && streams_groups > 0) begin
      two_streams_setup(0);
      h = {14'($urandom), 18'($urandom), 14'b0};
      hs.push_back(h);
      two_streams_single(hs, streams_groups);
      two_streams_trial(streams_offset, h, streams_groups, 1, streams_long_phase);
    end

    // short trials, block bits 24:21 moving the heat hashes by 128
    k = streams_first;
    while (streams_short > 0 && k <= streams_last) begin
      two_streams_setup(streams_trials != 0);
      block = {14'($urandom), 18'($urandom), 14'b0};
      hs.delete();
      ks.delete();
      for (int j = 0; j < 16 && hs.size() < 8 && k <= streams_last; j++) begin
        h = (block ^ (46'(j) << 21)) + 46'(4 * streams_start);
        if (two_streams_heat_free(h, h + 46'h2000 + 46'(4 * k), streams_short)) begin
          hs.push_back(h);
          ks.push_back(k);
          k++;
        end
      end
      two_streams_single(hs, streams_short);
      foreach (hs[i])
        two_streams_trial(ks[i], hs[i], streams_short, 0, streams_short_phase);
    end

    if (streams_short_failed.size() != 0) begin
      if (streams_summary != "")
        streams_summary = {streams_summary, ", "};
      streams_summary = {streams_summary, "short trials at ", offset_ranges(streams_short_failed), " groups off"};
    end
    if (streams_bad != 0)
      fail($sformatf("two balanced streams stalled the store port, drained padding or grew SET_FULL in %0d of %0d trials (%s)%s",
                     streams_bad, streams_trials, streams_summary, streams_failed));
    end_test(1);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    wait (options_ready);
    forever begin
      case (test_name)
        "workload":     test_workload();
        "random":       test_random();
        "one_slice":    test_one_slice();
        "full_set":     test_full_set();
        "flush":        test_flush();
        "backpressure": test_backpressure();
        "core_reset":   test_core_reset();
        "ring_reset":   test_ring_reset();
        "both_resets":  test_both_resets();
        "ring":         test_ring();
        "rewrite":      test_rewrite();
        "close":        test_close();
        "two_streams":  test_two_streams();
        default: begin
          $display("BENCH FAIL unknown test %s", test_name);
          $finish;
        end
      endcase
      if (then_name == "")
        break;
      next_test();
    end
  end

endmodule
