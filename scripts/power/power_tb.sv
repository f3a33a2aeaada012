// ============================================================================
// power_tb.sv
// Activity windows of the write buffer testbench
// ============================================================================

`timescale 1ns/1ps

module power_tb;

  wb_tb bench ();

  // ==========================================================================
  // Options
  // ==========================================================================

  string  window;
  string  stop;
  string  dump_file;
  string  summary_file;
  longint length;
  longint settle;
  bit     options_read;

  initial begin
    window = "full";
    stop = "end";
    dump_file = "window.saif";
    summary_file = "window.txt";
    length = 2048;
    settle = 64;
    void'($value$plusargs("power_window=%s", window));
    void'($value$plusargs("power_stop=%s", stop));
    void'($value$plusargs("power_dump=%s", dump_file));
    void'($value$plusargs("power_summary=%s", summary_file));
    void'($value$plusargs("power_cycles=%d", length));
    void'($value$plusargs("power_settle=%d", settle));
    if (window != "full" && window != "idle")
      $fatal(1, "power_tb: +power_window must be full or idle, not %s", window);
    if (stop != "start" && stop != "end")
      $fatal(1, "power_tb: +power_stop must be start or end, not %s", stop);
    options_read = 1;
  end

  // The SAIF writer counts from time 0 whenever the dump starts, and takes
  // every net as 0 before it. The dump therefore starts at time 0, and a
  // window is the difference of a run stopped at its end and one stopped at
  // its start.
  initial begin
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
  end

  // ==========================================================================
  // Port traffic
  // ==========================================================================

  longint quiet;
  bit     traffic_seen;
  bit     opened;
  longint start_cycle;
  realtime start_time;
  realtime end_time;
  bit     ending;
  event   window_end;
  longint stores;
  longint lines;
  longint records;
  longint busy_cycles;

  initial begin
    quiet = 0;
    traffic_seen = 0;
    opened = 0;
    ending = 0;
    start_cycle = -1;
    stores = 0;
    lines = 0;
    records = 0;
    busy_cycles = 0;
  end

  // Sampled at the falling edge, where the testbench drives and samples
  always @(negedge bench.core_clk) begin
    if (bench.st_valid || bench.dr_valid || bench.rec_valid) begin
      quiet = 0;
      if (bench.core_rst_n)
        traffic_seen = 1;
    end else begin
      quiet++;
    end

    if (opened) begin
      stores += bench.st_valid && bench.st_ready;
      lines += bench.dr_valid && bench.dr_ready;
      records += bench.rec_valid && bench.rec_ready;
      busy_cycles += bench.st_valid || bench.dr_valid || bench.rec_valid;
      if (bench.cyc - start_cycle >= length && !ending)
        -> window_end;
    end else if (options_read && window_opens()) begin
      opened = 1;
      start_cycle = bench.cyc;
      start_time = $realtime + bench.period_ns / 4.0;
      if (stop == "start")
        -> window_end;
    end
  end

  // Both runs stop a quarter period after the falling edge, where no net
  // changes, so that their counts split cleanly at the window's start.
  initial begin
    @(window_end);
    ending = 1;
    #(bench.period_ns / 4.0);
    end_time = $realtime;
    $finish;
  end

  // The full window starts with the testbench's steady-state window. The
  // idle one starts once the ports have been quiet for the settle time
  // after the first traffic, so that the reset and table clear are left out.
  function automatic bit window_opens();
    if (window == "full")
      return bench.win_lo != wb_model_pkg::FOREVER && bench.cyc + 1 >= bench.win_lo;
    return traffic_seen && quiet >= settle;
  endfunction

  // ==========================================================================
  // Summary
  // ==========================================================================

  final begin
    int handle;
    handle = $fopen(summary_file, "w");
    $fdisplay(handle, "window       %s", window);
    $fdisplay(handle, "test         %s", bench.test_name);
    $fdisplay(handle, "seed         %0d", bench.seed);
    $fdisplay(handle, "period_ns    %0.3f", bench.period_ns);
    $fdisplay(handle, "start_cycle  %0d", start_cycle);
    $fdisplay(handle, "cycles       %0d", stop == "end" && opened ? bench.cyc - start_cycle : 0);
    $fdisplay(handle, "start_ns     %0.3f", start_time);
    $fdisplay(handle, "end_ns       %0.3f", ending ? end_time : $realtime);
    $fdisplay(handle, "stores       %0d", stores);
    $fdisplay(handle, "lines        %0d", lines);
    $fdisplay(handle, "records      %0d", records);
    $fdisplay(handle, "busy_cycles  %0d", busy_cycles);
    $fdisplay(handle, "stop         %s", stop);
    $fdisplay(handle, "complete     %0d", ending);
    $fclose(handle);
    $display("POWER window %s cycles %0d from cycle %0d, stores %0d lines %0d records %0d",
             window, opened ? bench.cyc - start_cycle : 0, start_cycle, stores, lines, records);
  end

endmodule
