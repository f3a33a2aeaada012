// ============================================================================
// wb_model.sv
// Reference model and scoreboard of the write buffer
// ============================================================================

package wb_model_pkg;

  localparam longint FOREVER  = 64'sh3fff_ffff_ffff_ffff;
  localparam longint LONG_AGO = -64'sh3fff_ffff_ffff_ffff;

  localparam int CHECK_LIVE0 = 0;
  localparam int CHECK_SUP1  = 1;

  // ==========================================================================
  // Hashes and record fields
  // ==========================================================================

  function automatic logic [5:0] set_hash(input logic [45:0] line);
    return line[7:2] ^ line[13:8] ^ line[19:14] ^ line[25:20] ^ line[31:26]
         ^ line[37:32] ^ line[43:38] ^ {4'b0, line[45:44]};
  endfunction

  function automatic logic [11:0] heat_hash(input logic [45:0] line);
    return line[13:2] ^ line[25:14] ^ line[37:26] ^ {4'b0, line[45:38]};
  endfunction

  function automatic logic [45:0] rec_line(input logic [63:0] rec);
    return rec[45:0];
  endfunction

  function automatic int rec_slice(input logic [63:0] rec);
    return int'(rec[47:46]);
  endfunction

  function automatic int rec_quarter_line(input logic [63:0] rec);
    return int'(rec[53:48]);
  endfunction

  function automatic bit rec_hot(input logic [63:0] rec);
    return rec[54];
  endfunction

  function automatic int rec_pu(input logic [63:0] rec);
    return int'(rec[62:55]);
  endfunction

  function automatic bit rec_sup(input logic [63:0] rec);
    return rec[63];
  endfunction

  // ==========================================================================
  // Sorted list of active cycle intervals
  // ==========================================================================

  class wb_intervals;
    longint lo[$];
    longint hi[$];

    function void clear();
      lo.delete();
      hi.delete();
    endfunction

    function void mark(longint t);
      int last;
      last = hi.size() - 1;
      if (last >= 0 && hi[last] >= t - 1) begin
        if (hi[last] < t)
          hi[last] = t;
      end else begin
        lo.push_back(t);
        hi.push_back(t);
      end
    endfunction

    function void open(longint t);
      lo.push_back(t);
      hi.push_back(FOREVER);
    endfunction

    function void close(longint t);
      int last;
      last = hi.size() - 1;
      if (last >= 0 && hi[last] == FOREVER)
        hi[last] = t;
    endfunction

    function bit overlaps(longint a, longint b);
      for (int i = lo.size() - 1; i >= 0; i--) begin
        if (lo[i] <= b && hi[i] >= a)
          return 1;
        if (hi[i] < a && hi[i] != FOREVER)
          return 0;
      end
      return 0;
    endfunction
  endclass

  // ==========================================================================
  // Heat counter state set
  // ==========================================================================

  // Each entry is one value the counter can hold, with the earliest time at
  // which the row can last have been halved on the way to it.
  class wb_heat_cell;
    int     value[$];
    longint halved[$];
    longint last_acc;

    function new();
      value.push_back(0);
      halved.push_back(LONG_AGO);
      last_acc = LONG_AGO;
    endfunction
  endclass

  // ==========================================================================
  // Scoreboard types
  // ==========================================================================

  typedef struct {
    longint       acc;
    logic [45:0]  addr;
    logic [511:0] data;
    int           prev;
    int           next;
    bit           recorded;
    longint       rec_time;
    bit           hot;
    int           pu;
    int           q;
    bit           sup;
    bit           delivered;
    longint       dr_time;
    bit           live;
  } store_t;

  typedef struct {
    logic [511:0] data;
    bit           live;
    longint       t;
  } line_t;

  typedef struct {
    int     kind;
    int     id;
    int     other;
    longint t_from;
    longint t_to;
  } deferred_t;

  typedef struct {
    int unrecorded;
    int copies[2];
  } use_t;

  typedef struct {
    longint t_sent;
    longint t_done;
    int     value;
    bit     certain;
  } cfg_entry_t;

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  class wb_scoreboard;

    bit     failed;
    longint now;

    // stores
    store_t st[int];
    int     next_id;
    int     pend_rec[4][$];
    int     last_of_line[longint];
    int     acc_count[4];
    int     rec_count[4];
    int     sup_count[4];
    int     accepted_total;
    longint last_acc_time;

    // record order per slice and stream
    bit     started[4][2];
    int     cur_pu[4][2];
    int     next_q[4][2];
    int     qcount[longint];
    longint qfill[longint];

    // drain port
    int     pu_count[2];
    bit     pu_order[$];      // stream of every drained PU, in drain order
    bit     in_pu;
    bit     cur_hot;
    int     cur_off;
    longint pu_first[longint];
    int     expect_at[longint];
    line_t  pend_line[longint];
    longint pend_keys[4][$];
    longint lines_total;

    // ways that may be in use, for the full-set close rule
    use_t   line_use[longint];
    int     set_use[256];
    int     set_stream[256][2];
    int     nfull[2];
    bit     setfull_ever[4];
    bit     setfull_seen[4];  // as setfull_ever, cleared by a test for one phase
    longint pu_lines[longint][$];

    // windows in which a close rule other than filling can fire
    wb_intervals setfull_iv[2];
    wb_intervals idle_iv;
    wb_intervals flush_iv;

    // configuration
    cfg_entry_t thr_hist[4][$];
    int         sweep_min[4];
    int         idle_min;

    // spans in which the sweep of a slice is known to be off
    longint     sweep_off_lo[4][$];
    longint     sweep_off_hi[4][$];
    longint     sweep_on_sent[4];

    // heat counters
    wb_heat_cell cells[int];

    // deferred checks
    deferred_t dq[$];

    // statistics
    int live0_checks;
    int live1_checks;
    int sup1_checks;
    int hot_forced;
    int cold_forced;
    int padding_lines;
    int matched;
    int discarded;
    int resets;

    function new();
      setfull_iv[0] = new();
      setfull_iv[1] = new();
      idle_iv = new();
      flush_iv = new();
      failed = 0;
      next_id = 0;
      live0_checks = 0;
      live1_checks = 0;
      sup1_checks = 0;
      hot_forced = 0;
      cold_forced = 0;
      padding_lines = 0;
      matched = 0;
      discarded = 0;
      resets = 0;
      lines_total = 0;
      reset_state(0);
    endfunction

    function void fail(string msg);
      if (!failed)
        $display("BENCH FAIL cycle %0d: %s", now, msg);
      failed = 1;
      $finish;
    endfunction

    // ------------------------------------------------------------------------
    // Keys
    // ------------------------------------------------------------------------

    function longint slot_key(int s, int pu, int off);
      return (longint'(s) << 40) | (longint'(pu) << 10) | longint'(off);
    endfunction

    function longint pu_key(int s, int pu);
      return (longint'(s) << 40) | longint'(pu);
    endfunction

    function longint quarter_key(int s, int pu, int x);
      return (longint'(s) << 40) | (longint'(pu) << 4) | longint'(x);
    endfunction

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    function void reset_state(longint t);
      cfg_entry_t dflt;
      foreach (pend_rec[x])
        pend_rec[x].delete();
      foreach (pend_keys[x])
        pend_keys[x].delete();
      st.delete();
      last_of_line.delete();
      qcount.delete();
      qfill.delete();
      pu_first.delete();
      expect_at.delete();
      pend_line.delete();
      line_use.delete();
      pu_lines.delete();
      cells.delete();
      dq.delete();
      for (int x = 0; x < 4; x++) begin
        acc_count[x] = 0;
        rec_count[x] = 0;
        sup_count[x] = 0;
        setfull_ever[x] = 0;
        setfull_seen[x] = 0;
        sweep_min[x] = 16;
        for (int s = 0; s < 2; s++) begin
          started[x][s] = 0;
          cur_pu[x][s] = 0;
          next_q[x][s] = 0;
        end
        thr_hist[x].delete();
        sweep_off_lo[x].delete();
        sweep_off_hi[x].delete();
        sweep_on_sent[x] = t;
        dflt.t_sent = LONG_AGO;
        dflt.t_done = LONG_AGO;
        dflt.value = 3;
        dflt.certain = 1;
        thr_hist[x].push_back(dflt);
      end
      for (int i = 0; i < 256; i++) begin
        set_use[i] = 0;
        set_stream[i][0] = 0;
        set_stream[i][1] = 0;
      end
      nfull[0] = 0;
      nfull[1] = 0;
      pu_count[0] = 0;
      pu_count[1] = 0;
      pu_order.delete();
      in_pu = 0;
      cur_hot = 0;
      cur_off = 0;
      accepted_total = 0;
      last_acc_time = t;
      idle_min = 16'h1000;
      flush_iv.close(t);
    endfunction

    function void core_reset(longint t);
      int lost;
      now = t;
      lost = 0;
      foreach (st[id])
        if (!(st[id].recorded && st[id].delivered))
          lost++;
      discarded += lost;
      resets++;
      reset_state(t);
    endfunction

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    function void cfg_sent(int node, int addr, int value, longint t);
      cfg_entry_t e;
      if (node >= 1 && node <= 4 && addr == 0) begin
        e.t_sent = t;
        e.t_done = FOREVER;
        e.value = value & 15;
        e.certain = 0;
        thr_hist[node - 1].push_back(e);
      end
      if (node >= 1 && node <= 4 && addr == 1 && (value & 255) != 0) begin
        if ((value & 255) < sweep_min[node - 1])
          sweep_min[node - 1] = value & 255;
        sweep_resume(node - 1, t);
      end
      if (node == 0 && addr == 3 && (value & 16'hffff) != 0)
        if ((value & 16'hffff) < idle_min)
          idle_min = value & 16'hffff;
    endfunction

    // t_sent is needed only for SWEEP_INTERVAL, whose off spans must not
    // start while a later write of another value may still be in flight
    function void cfg_done(int node, int addr, int value, longint t, longint t_sent = FOREVER);
      if (node >= 1 && node <= 4 && addr == 1 && (value & 255) == 0)
        if (sweep_on_sent[node - 1] < t_sent)
          sweep_pause(node - 1, t);
      if (node >= 1 && node <= 4 && addr == 0) begin
        for (int i = thr_hist[node - 1].size() - 1; i >= 0; i--)
          if (!thr_hist[node - 1][i].certain && thr_hist[node - 1][i].value == (value & 15)) begin
            thr_hist[node - 1][i].certain = 1;
            thr_hist[node - 1][i].t_done = t;
            break;
          end
      end
    endfunction

    function void cfg_known(int node, int addr, int value, longint t_sent, longint t_done);
      cfg_entry_t e;
      if (node >= 1 && node <= 4 && addr == 0) begin
        e.t_sent = t_sent;
        e.t_done = t_done;
        e.value = value & 15;
        e.certain = 1;
        thr_hist[node - 1].push_back(e);
      end
    endfunction

    function void sweep_pause(int x, longint t);
      int last;
      last = sweep_off_hi[x].size() - 1;
      if (last >= 0 && sweep_off_hi[x][last] == FOREVER)
        return;
      sweep_off_lo[x].push_back(t);
      sweep_off_hi[x].push_back(FOREVER);
    endfunction

    function void sweep_resume(int x, longint t);
      int last;
      sweep_on_sent[x] = t;
      last = sweep_off_hi[x].size() - 1;
      if (last >= 0 && sweep_off_hi[x][last] == FOREVER)
        sweep_off_hi[x][last] = t;
    endfunction

    // First time at or after t at which the sweep of slice x may run
    function longint sweep_free_at(int x, longint t);
      for (int i = 0; i < sweep_off_lo[x].size(); i++)
        if (t >= sweep_off_lo[x][i] && t < sweep_off_hi[x][i])
          t = sweep_off_hi[x][i];
      return t;
    endfunction

    function void thr_range(int x, longint a, longint b, output int lo, output int hi);
      longint finish;
      lo = 99;
      hi = -1;
      for (int i = 0; i < thr_hist[x].size(); i++) begin
        finish = FOREVER;
        for (int j = i + 1; j < thr_hist[x].size(); j++)
          if (thr_hist[x][j].certain) begin
            finish = thr_hist[x][j].t_done;
            break;
          end
        if (thr_hist[x][i].t_sent <= b && finish >= a) begin
          if (thr_hist[x][i].value < lo)
            lo = thr_hist[x][i].value;
          if (thr_hist[x][i].value > hi)
            hi = thr_hist[x][i].value;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Flush windows
    // ------------------------------------------------------------------------

    function void flush_started(longint t);
      flush_iv.open(t);
    endfunction

    function void flush_finished(longint t);
      flush_iv.close(t);
    endfunction

    // ------------------------------------------------------------------------
    // Ways that may be in use
    // ------------------------------------------------------------------------

    // A line holds a way while any copy of it may still be in the buffer.
    // A full set can close a PU of a stream only when the stream holds one
    // of the set's ways, so full sets are counted per stream.
    function void line_change(logic [45:0] line, int d_unrecorded, int d_cold, int d_hot);
      use_t u;
      bit used_before;
      bit used_after;
      bit cold_before;
      bit cold_after;
      bit hot_before;
      bit hot_after;
      bit full_before[2];
      bit full_after[2];
      int k;
      if (line_use.exists(line)) begin
        u = line_use[line];
      end else begin
        u.unrecorded = 0;
        u.copies[0] = 0;
        u.copies[1] = 0;
      end
      used_before = u.unrecorded + u.copies[0] + u.copies[1] > 0;
      cold_before = u.unrecorded + u.copies[0] > 0;
      hot_before = u.unrecorded + u.copies[1] > 0;
      u.unrecorded += d_unrecorded;
      u.copies[0] += d_cold;
      u.copies[1] += d_hot;
      used_after = u.unrecorded + u.copies[0] + u.copies[1] > 0;
      cold_after = u.unrecorded + u.copies[0] > 0;
      hot_after = u.unrecorded + u.copies[1] > 0;
      if (used_after)
        line_use[line] = u;
      else
        line_use.delete(line);

      k = int'(line[1:0]) * 64 + int'(set_hash(line));
      for (int s = 0; s < 2; s++)
        full_before[s] = set_use[k] >= 5 && set_stream[k][s] > 0;
      set_use[k] += int'(used_after) - int'(used_before);
      set_stream[k][0] += int'(cold_after) - int'(cold_before);
      set_stream[k][1] += int'(hot_after) - int'(hot_before);
      for (int s = 0; s < 2; s++) begin
        full_after[s] = set_use[k] >= 5 && set_stream[k][s] > 0;
        nfull[s] += int'(full_after[s]) - int'(full_before[s]);
      end
      if (set_use[k] >= 5) begin
        setfull_ever[line[1:0]] = 1;
        setfull_seen[line[1:0]] = 1;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Store port
    // ------------------------------------------------------------------------

    function int store(longint t, logic [45:0] addr, logic [511:0] data);
      store_t s;
      int id;
      int x;
      now = t;
      id = next_id++;
      x = int'(addr[1:0]);
      s.acc = t;
      s.addr = addr;
      s.data = data;
      s.prev = last_of_line.exists(addr) ? last_of_line[addr] : -1;
      s.next = -1;
      s.recorded = 0;
      s.rec_time = 0;
      s.hot = 0;
      s.pu = 0;
      s.q = 0;
      s.sup = 0;
      s.delivered = 0;
      s.dr_time = 0;
      s.live = 0;
      st[id] = s;
      if (s.prev >= 0)
        st[s.prev].next = id;
      last_of_line[addr] = id;
      pend_rec[x].push_back(id);
      acc_count[x]++;
      accepted_total++;
      last_acc_time = t;
      line_change(addr, 1, 0, 0);
      return id;
    endfunction

    // ------------------------------------------------------------------------
    // Record port
    // ------------------------------------------------------------------------

    function int full_pu(int s, int pu8);
      int d;
      d = (pu8 - pu_count[s]) & 255;
      if (d >= 192)
        d -= 256;
      return pu_count[s] + d;
    endfunction

    function void heat_update(int id, int x, bit hot);
      wb_heat_cell c;
      int key;
      int lo;
      int hi;
      int pmin;
      int nv[$];
      longint nh[$];
      int v;
      longint h;
      longint tau;
      bit hot_ok;
      bit cold_ok;
      int keep_v[$];
      longint keep_h[$];
      key = x * 4096 + int'(heat_hash(st[id].addr));
      if (!cells.exists(key))
        cells[key] = new();
      c = cells[key];
      thr_range(x, st[id].acc, st[id].rec_time, lo, hi);

      // Sweeps of one row are 256 sweep slots apart. A slot is counted as one
      // cycle rather than two, which allows more halvings than can happen.
      pmin = 256 * sweep_min[x];

      // successors with zero or more halvings
      for (int i = 0; i < c.value.size(); i++) begin
        v = c.value[i];
        h = c.halved[i];
        add_state(nv, nh, (v >= 15) ? 15 : v + 1, h);
        tau = sweep_free_at(x, (h + pmin > c.last_acc) ? h + pmin : c.last_acc);
        while (tau <= st[id].rec_time && v > 0) begin
          v = v >> 1;
          h = tau;
          add_state(nv, nh, (v >= 15) ? 15 : v + 1, h);
          tau = sweep_free_at(x, h + pmin);
        end
      end

      // stream choice against the threshold
      hot_ok = 0;
      cold_ok = 0;
      foreach (nv[i]) begin
        if (nv[i] > lo)
          hot_ok = 1;
        if (nv[i] <= hi)
          cold_ok = 1;
      end
      if (hot && !hot_ok)
        fail($sformatf("line %h went to the hot stream, heat counter at most %0d, threshold %0d",
                       st[id].addr, max_of(nv), lo));
      if (!hot && !cold_ok)
        fail($sformatf("line %h went to the cold stream, heat counter at least %0d, threshold %0d",
                       st[id].addr, min_of(nv), hi));
      if (hot && !cold_ok)
        hot_forced++;
      if (!hot && !hot_ok)
        cold_forced++;

      foreach (nv[i])
        if ((hot && nv[i] > lo) || (!hot && nv[i] <= hi)) begin
          keep_v.push_back(nv[i]);
          keep_h.push_back(nh[i]);
        end
      c.value = keep_v;
      c.halved = keep_h;
      c.last_acc = st[id].acc;
    endfunction

    function void add_state(ref int nv[$], ref longint nh[$], input int v, input longint h);
      foreach (nv[i])
        if (nv[i] == v) begin
          if (h < nh[i])
            nh[i] = h;
          return;
        end
      nv.push_back(v);
      nh.push_back(h);
    endfunction

    function int max_of(int values[$]);
      int m;
      m = -1;
      foreach (values[i])
        if (values[i] > m)
          m = values[i];
      return m;
    endfunction

    function int min_of(int values[$]);
      int m;
      m = 99;
      foreach (values[i])
        if (values[i] < m)
          m = values[i];
      return m;
    endfunction

    function void record(longint t, logic [63:0] rec);
      int x;
      int id;
      int p;
      int q;
      int pu;
      bit hot;
      bit sup;
      longint key;
      deferred_t d;
      now = t;
      x = rec_slice(rec);
      q = rec_quarter_line(rec);
      hot = rec_hot(rec);
      sup = rec_sup(rec);
      if (pend_rec[x].size() == 0) begin
        fail($sformatf("record %h of slice %0d with no store waiting for one", rec, x));
        return;
      end
      id = pend_rec[x].pop_front();
      if (rec_line(rec) != st[id].addr) begin
        fail($sformatf("record %h names line %h, next store of slice %0d is line %h",
                       rec, rec_line(rec), x, st[id].addr));
        return;
      end
      if (int'(st[id].addr[1:0]) != x)
        fail($sformatf("record %h has slice %0d for line %h", rec, x, st[id].addr));
      pu = full_pu(hot, rec_pu(rec));
      if (pu < 0)
        fail($sformatf("record %h names PU %0d before the first", rec, rec_pu(rec)));

      // line numbers of one quarter are handed out in order
      if (started[x][hot]) begin
        if (pu == cur_pu[x][hot]) begin
          if (q != next_q[x][hot])
            fail($sformatf("record %h: line %0d in quarter of PU %0d, expected %0d",
                           rec, q, pu, next_q[x][hot]));
        end else if (pu > cur_pu[x][hot]) begin
          if (q != 0)
            fail($sformatf("record %h: first line of PU %0d in slice %0d is %0d",
                           rec, pu, x, q));
        end else begin
          fail($sformatf("record %h: PU %0d after PU %0d in slice %0d",
                         rec, pu, cur_pu[x][hot], x));
        end
      end else if (q != 0) begin
        fail($sformatf("record %h: first line of slice %0d stream %0d is %0d", rec, x, hot, q));
      end
      started[x][hot] = 1;
      cur_pu[x][hot] = pu;
      next_q[x][hot] = q + 1;

      st[id].recorded = 1;
      st[id].rec_time = t;
      st[id].hot = hot;
      st[id].pu = pu;
      st[id].q = q;
      st[id].sup = sup;
      rec_count[x]++;
      if (sup)
        sup_count[x]++;

      // quarter fill times
      key = quarter_key(hot, pu, x);
      if (!qcount.exists(key))
        qcount[key] = 0;
      qcount[key]++;
      if (qcount[key] == 64)
        qfill[key] = st[id].acc;

      heat_update(id, x, hot);

      // superseded bit
      p = st[id].prev;
      if (sup) begin
        if (p < 0)
          fail($sformatf("record %h superseded with no earlier copy of the line", rec));
        if (p >= 0)
          if (st[p].delivered && st[p].dr_time <= st[id].acc)
            fail($sformatf("record %h superseded a copy that left the drain port at cycle %0d, store accepted at %0d",
                           rec, st[p].dr_time, st[id].acc));
      end
      if (p >= 0) begin
        d.kind = CHECK_SUP1;
        d.id = p;
        d.other = id;
        d.t_from = st[p].acc;
        d.t_to = t;
        dq.push_back(d);
      end

      // slot of the copy
      key = slot_key(hot, pu, 4 * q + x);
      if (expect_at.exists(key))
        fail($sformatf("record %h names a slot already named by line %h", rec, st[expect_at[key]].addr));
      if (pend_line.exists(key)) begin
        match(id, pend_line[key].data, pend_line[key].live, pend_line[key].t);
        pend_line.delete(key);
      end else begin
        expect_at[key] = id;
      end

      if (pu < pu_count[hot]) begin
        line_change(st[id].addr, -1, 0, 0);
      end else begin
        line_change(st[id].addr, -1, hot ? 0 : 1, hot ? 1 : 0);
        pu_lines[pu_key(hot, pu)].push_back(st[id].addr);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Drain port
    // ------------------------------------------------------------------------

    function void line(longint t, logic [511:0] data, bit last, bit hot, bit live);
      longint key;
      longint pk;
      line_t l;
      int off;
      int pu;
      now = t;
      lines_total++;
      if (!in_pu) begin
        in_pu = 1;
        cur_hot = hot;
        cur_off = 0;
        pu_first[pu_key(hot, pu_count[hot])] = t;
      end else if (hot != cur_hot) begin
        fail($sformatf("dr_hot changed at offset %0d of a PU", cur_off));
      end
      off = cur_off;
      pu = pu_count[cur_hot];
      if (last != (off == 255))
        fail($sformatf("dr_last is %0d at offset %0d of PU %0d of stream %0d", last, off, pu, cur_hot));
      key = slot_key(cur_hot, pu, off);
      if (expect_at.exists(key)) begin
        match(expect_at[key], data, live, t);
        expect_at.delete(key);
      end else begin
        l.data = data;
        l.live = live;
        l.t = t;
        pend_line[key] = l;
        pend_keys[off % 4].push_back(key);
      end
      cur_off++;
      if (last || cur_off == 256) begin
        in_pu = 0;
        pk = pu_key(cur_hot, pu);
        pu_count[cur_hot]++;
        pu_order.push_back(cur_hot);
        if (pu_lines.exists(pk)) begin
          foreach (pu_lines[pk][i])
            line_change(pu_lines[pk][i], 0, cur_hot ? 0 : -1, cur_hot ? -1 : 0);
          pu_lines.delete(pk);
        end
      end
    endfunction

    function void match(int id, logic [511:0] data, bit live, longint t);
      int n;
      bit newest;
      deferred_t d;
      if (data !== st[id].data)
        fail($sformatf("line %h (PU %0d stream %0d offset %0d) left the drain port with data ...%h, stored ...%h",
                       st[id].addr, st[id].pu, st[id].hot, 4 * st[id].q + int'(st[id].addr[1:0]),
                       data[31:0], st[id].data[31:0]));
      st[id].delivered = 1;
      st[id].dr_time = t;
      st[id].live = live;
      matched++;
      // reads of missing keys would create entries, so n is tested alone
      n = st[id].next;
      newest = 1;
      if (n >= 0)
        if (st[n].acc < t)
          newest = 0;
      if (newest) begin
        live1_checks++;
        if (!live)
          fail($sformatf("line %h left the drain port with dr_live 0 and no later store of it (PU %0d stream %0d offset %0d)",
                         st[id].addr, st[id].pu, st[id].hot, 4 * st[id].q + int'(st[id].addr[1:0])));
      end else begin
        d.kind = CHECK_LIVE0;
        d.id = id;
        d.other = n;
        d.t_from = st[id].acc;
        d.t_to = st[n].acc;
        dq.push_back(d);
        if (st[n].recorded && st[n].sup && !(t > st[n].acc))
          fail($sformatf("record of line %h superseded a copy that left at cycle %0d", st[id].addr, t));
      end
    endfunction

    // ------------------------------------------------------------------------
    // Close rules
    // ------------------------------------------------------------------------

    // Returns 1 when any close rule may have closed PU pu of stream s at or
    // before t_to. The copy that makes the query was appended after t_from.
    function bit possibly_closed(int s, int pu, longint t_from, longint t_to);
      longint k;
      bit all_full;
      k = pu_key(s, pu);
      if (pu_first.exists(k) && pu_first[k] <= t_to)
        return 1;
      all_full = 1;
      for (int x = 0; x < 4; x++) begin
        k = quarter_key(s, pu, x);
        if (!(qfill.exists(k) && qfill[k] <= t_to))
          all_full = 0;
      end
      if (all_full)
        return 1;
      for (int x = 0; x < 4; x++) begin
        k = quarter_key(s, pu + 1, x);
        if (qfill.exists(k) && qfill[k] <= t_to)
          return 1;
      end
      // 32 cycles cover the time from a close condition to the close itself
      if (setfull_iv[s].overlaps(t_from - 32, t_to))
        return 1;
      if (flush_iv.overlaps(t_from - 32, t_to))
        return 1;
      if (idle_iv.overlaps(t_from, t_to))
        return 1;
      return 0;
    endfunction

    function bit records_cover(longint t);
      for (int x = 0; x < 4; x++)
        if (pend_rec[x].size() != 0)
          if (st[pend_rec[x][0]].acc <= t)
            return 0;
      return 1;
    endfunction

    function void run_deferred();
      deferred_t keep[$];
      deferred_t d;
      int k;
      int o;
      while (dq.size() != 0) begin
        d = dq.pop_front();
        if (!records_cover(d.t_to)) begin
          keep.push_back(d);
          continue;
        end
        k = d.id;
        o = d.other;
        if (d.kind == CHECK_LIVE0) begin
          if (!possibly_closed(st[k].hot, st[k].pu, d.t_from, d.t_to)) begin
            live0_checks++;
            if (st[k].live)
              fail($sformatf("line %h left with dr_live 1 although it was stored again at cycle %0d while its PU %0d (stream %0d) was open",
                             st[k].addr, d.t_to, st[k].pu, st[k].hot));
          end
        end else begin
          if (!possibly_closed(st[k].hot, st[k].pu, d.t_from, d.t_to)) begin
            sup1_checks++;
            if (!st[o].sup)
              fail($sformatf("store of line %h accepted at cycle %0d has no superseded bit although the earlier copy was in open PU %0d (stream %0d)",
                             st[o].addr, st[o].acc, st[k].pu, st[k].hot));
          end
        end
      end
      dq = keep;
    endfunction

    // ------------------------------------------------------------------------
    // Padding
    // ------------------------------------------------------------------------

    function bit never_named(longint key);
      int s;
      int pu;
      int off;
      int x;
      int q;
      s = int'(key >> 40);
      pu = int'((key >> 10) & 64'h3fff_ffff);
      off = int'(key & 1023);
      x = off % 4;
      q = off / 4;
      if (pend_rec[x].size() == 0)
        return 1;
      if (started[x][s] && (cur_pu[x][s] > pu || (cur_pu[x][s] == pu && next_q[x][s] > q)))
        return 1;
      return 0;
    endfunction

    function void resolve_padding();
      longint key;
      for (int x = 0; x < 4; x++)
        while (pend_keys[x].size() != 0) begin
          key = pend_keys[x][0];
          if (!pend_line.exists(key)) begin
            void'(pend_keys[x].pop_front());
            continue;
          end
          if (!never_named(key))
            break;
          if (pend_line[key].live)
            fail($sformatf("padding line at offset %0d of PU %0d of stream %0d left with dr_live 1",
                           int'(key & 1023), int'((key >> 10) & 64'h3fff_ffff), int'(key >> 40)));
          padding_lines++;
          pend_line.delete(key);
          void'(pend_keys[x].pop_front());
        end
    endfunction

    // ------------------------------------------------------------------------
    // Per cycle
    // ------------------------------------------------------------------------

    function void tick(longint t);
      now = t;
      for (int s = 0; s < 2; s++)
        if (nfull[s] > 0)
          setfull_iv[s].mark(t);
      // 16 cycles of margin on the idle count of the design
      if (idle_min > 0 && t - last_acc_time >= longint'(idle_min) - 16)
        idle_iv.mark(t);
      if (dq.size() != 0 && (t % 8 == 0))
        run_deferred();
      resolve_padding();
    endfunction

    // ------------------------------------------------------------------------
    // Queries
    // ------------------------------------------------------------------------

    function int outstanding_records();
      int n;
      n = 0;
      for (int x = 0; x < 4; x++)
        n += pend_rec[x].size();
      return n;
    endfunction

    function int undelivered();
      int n;
      n = 0;
      foreach (st[id])
        if (!st[id].delivered)
          n++;
      return n;
    endfunction

    // Every store accepted so far must have left the drain port by cycle t.
    function void check_all_left(longint t);
      foreach (st[id]) begin
        if (!st[id].recorded)
          fail($sformatf("store of line %h accepted at cycle %0d has no record", st[id].addr, st[id].acc));
        else if (!st[id].delivered)
          fail($sformatf("line %h accepted at cycle %0d into PU %0d of stream %0d has not left the drain port by cycle %0d, %0d cold and %0d hot PUs drained",
                         st[id].addr, st[id].acc, st[id].pu, st[id].hot, t, pu_count[0], pu_count[1]));
        else if (st[id].dr_time > t)
          fail($sformatf("line %h left the drain port at cycle %0d, after flush_done at %0d",
                         st[id].addr, st[id].dr_time, t));
      end
    endfunction

    function void final_check();
      resolve_padding();
      run_deferred();
      if (outstanding_records() != 0)
        fail($sformatf("%0d accepted stores have no record", outstanding_records()));
      if (dq.size() != 0)
        fail($sformatf("%0d checks could not be evaluated", dq.size()));
      if (expect_at.size() != 0)
        foreach (expect_at[key]) begin
          fail($sformatf("line %h named by a record never left the drain port", st[expect_at[key]].addr));
          break;
        end
      if (pend_line.size() != 0)
        fail($sformatf("%0d drained lines were neither named nor padding", pend_line.size()));
      if (in_pu)
        fail($sformatf("drain port stopped at offset %0d of a PU", cur_off));
      check_pus_named();
    endfunction

    // No close rule closes an empty PU, so every PU drained since the last
    // core reset holds at least one line named by a record.
    function void check_pus_named();
      bit named;
      for (int s = 0; s < 2; s++)
        for (int pu = 0; pu < pu_count[s]; pu++) begin
          named = 0;
          for (int x = 0; x < 4; x++)
            if (qcount.exists(quarter_key(s, pu, x)))
              named = 1;
          if (!named)
            fail($sformatf("PU %0d of stream %0d left the drain port with no line named by a record", pu, s));
        end
    endfunction

  endclass

endpackage
