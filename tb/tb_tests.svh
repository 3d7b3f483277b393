// Test sequences, one per +test= name

  real time_limit_ns = 100000.0;

  initial begin
    forever begin
      #1000.0;
      if ($realtime > time_limit_ns)
        stop_fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
    end
  end

  // clears what a random start leaves in the bench's own state
  function automatic void init_bench_state();
    ft_stage_shadow = '0;
    ft_read_hi_shadow = '0;
    ft_read_hi_known = 1'b0;
    for (int i = 0; i < 2048; i++) begin
      ft_entry_known[i] = 1'b0;
      ft_entry_shadow[i] = '0;
    end
    for (int c = 0; c < 4; c++) begin
      fs_staging[c] = '0;
      for (int w = 0; w < 256; w++)
        ctx_shadow[c][w] = '0;
      for (int m = 0; m < 4; m++)
        for (int r = 0; r < 128; r++) begin
          fs_row_known[c][m][r] = 1'b0;
          fs_row_shadow[c][m][r] = '0;
        end
    end
    for (int p = 0; p < 4; p++)
      drop_cover[p] = 0;
    tready_low_cycles = 0;
    clear_stream_state();
  endfunction

  // both resets are low from time zero
  task automatic bring_up(input real apb_low_ns, input real core_low_ns);
    fork
      begin
        #(apb_low_ns);
        apb_rst_n = 1'b1;
      end
      begin
        #(core_low_ns);
        rst_n = 1'b1;
      end
    join
    apb_idle(6);
  endtask

  task automatic configure_case();
    apply_config();
    wait_sweep();
    apb_check(16'h0100, 32'h1, 32'h1, "STATUS.ready after the sweep");
  endtask

  task automatic run_case(input int ingress_mode, input int sink, input longint limit);
    expect_mode = EXPECT_CASE;
    for (int i = 0; i < out_count; i++)
      expect_q.push_back(out_mem[i]);
    sink_mode = sink;
    start_ingress(0, in_count, ingress_mode);
    wait_egress_done(limit, {"case ", case_name});
    if (ingress_sent != in_count)
      report_error($sformatf("%0d of %0d input beats were taken", ingress_sent, in_count));
  endtask

  task automatic finish_case();
    check_reads();
    check_tile_counters();
  endtask

  task automatic clear_cluster_status();
    for (int c = 0; c < 4; c++) begin
      apb_write(cluster_address(c, 'h100), 32'h1);
      apb_check(cluster_address(c, 'h100), 32'h0, 32'h1, "cluster STATUS after write 1 to clear");
    end
  endtask

  function automatic real cycles_per_header();
    if (headers_out < 2)
      return 0.0;
    return real'(last_last_cycle - first_last_cycle) / real'(headers_out - 1);
  endfunction

  // workload: line rate in, always ready out
  task automatic test_workload();
    real figure;
    load_case("workload");
    time_limit_ns = 60000.0 + 400.0 * cfg_count + 20.0 * in_count + 400.0 * rd_count;
    bring_up(25.0, 40.0);
    configure_case();
    ingress_sent = 0;
    run_case(ING_ALWAYS, SINK_ALWAYS, 40 * in_count + 20000);
    if (headers_out < 1000)
      report_error($sformatf("the workload sent %0d headers; it needs 1,000 or more", headers_out));
    figure = cycles_per_header();
    $display("BENCH workload: %0d headers, s_axis_tready low for %0d cycles", headers_out, tready_low_cycles);
    $display("FIGURE cycles_per_header %0.2f", figure);
    if (figure > 4.004 || headers_out < 2)
      report_error($sformatf("the workload ran at %0.2f cycles per header; line rate is 4.00", figure));
    finish_case();
    clear_cluster_status();
  endtask

  // stalls: egress TREADY patterns and ingress gaps
  bit schedule_on = 1'b0;
  bit hold_filled = 1'b0;

  task automatic hold_sink(input int length);
    sink_mode = SINK_HOLD;
    for (int i = 0; i < length; i++) begin
      @(posedge clk);
      if (!s_axis_tready && !sweep_busy)
        hold_filled = 1'b1;
    end
  endtask

  task automatic stall_schedule();
    longint total;
    total = out_count / 4;
    sink_mode = SINK_DROPS;
    wait_headers_out(total / 5, 200000);
    hold_sink(900);
    sink_mode = SINK_DROPS;
    wait_headers_out(2 * total / 5, 200000);
    sink_mode = SINK_WAIT;
    wait_headers_out(3 * total / 5, 200000);
    hold_sink(600);
    sink_percent = 50;
    sink_mode = SINK_RANDOM;
    wait_headers_out(4 * total / 5, 200000);
    sink_mode = SINK_DROPS;
  endtask

  // well-formed pass-through headers
  task automatic make_pass_headers(input int count);
    for (int i = 0; i < 4 * count; i++)
      in_mem[i] = {3'b000, i % 4 == 3, 8'($urandom), {8{$urandom}}};
  endtask

  task automatic start_pass_headers(input int count);
    make_pass_headers(count);
    expect_mode = EXPECT_PASS;
    start_ingress(0, 4 * count, ING_ALWAYS);
  endtask

  // egress rate from a marked header to the last one
  longint mark_headers = 0;
  longint mark_cycle = 0;

  function automatic void mark_egress();
    mark_headers = headers_out;
    mark_cycle = last_last_cycle;
  endfunction

  function automatic real rate_since_mark();
    if (headers_out <= mark_headers)
      return 0.0;
    return real'(last_last_cycle - mark_cycle) / real'(headers_out - mark_headers);
  endfunction

  task automatic wait_buffer_full();
    while (!ingress_done && (s_axis_tready || headers_started < BUFFER_HEADERS))
      @(posedge clk);
  endtask

  localparam int REFILL_HEADERS = 320;
  localparam int SETTLE_HEADERS = 64;
  localparam int SLOT_HEADERS = 320;
  localparam int MIN_TAIL = 100;

  // The source never pauses and the egress is held from the start until well
  // after s_axis_tready has fallen. The tile must be back at line rate once
  // SETTLE_HEADERS have left after the egress opens.
  task automatic refill_rate();
    int hold;
    real figure;
    sink_mode = SINK_HOLD;
    wait_core_calm();
    core_pulse(CORE_RESET_MIN_NS);
    wait_sweep();

    start_pass_headers(REFILL_HEADERS);
    wait_buffer_full();
    hold = $urandom_range(500, 1000);
    repeat (hold) @(posedge clk);
    sink_mode = SINK_ALWAYS;
    wait_headers_out(SETTLE_HEADERS, 40000);
    mark_egress();
    wait_egress_done(12 * 4 * REFILL_HEADERS + 20000, "pass-through headers after an egress hold");

    figure = rate_since_mark();
    $display("BENCH stalls: egress held %0d cycles after s_axis_tready fell, then %0.3f cycles per header over %0d headers",
             hold, figure, headers_out - mark_headers);
    if (headers_out - mark_headers < MIN_TAIL)
      report_error($sformatf("only %0d headers left after the egress hold settled; the rate needs %0d",
                             headers_out - mark_headers, MIN_TAIL));
    else if (figure > 4.004)
      report_error($sformatf("after a full header buffer and an egress hold of %0d cycles the tile stays at %0.3f cycles per header with the egress open; line rate is 4.00",
                             hold, figure));
    check_tile_counters();
  endtask

  // Context 0 at slot length L, a source that never pauses and an egress that
  // is always ready. The clusters set the pace, one header every L/4 cycles.
  // The rate is taken over a multiple of four headers from just after the
  // header buffer has filled, so that every cluster runs the same number of slots.
  task automatic slot_rate(input int length);
    real figure;
    longint start;
    apb_write(broadcast_address(30), 32'(length - 1));
    sink_mode = SINK_ALWAYS;
    start_pass_headers(SLOT_HEADERS);
    wait_buffer_full();
    start = 4 * ((headers_out + 3) / 4) + 16;
    wait_headers_out(start, 40000);
    mark_egress();
    wait_egress_done(12 * 4 * SLOT_HEADERS + 20000, $sformatf("pass-through headers at L = %0d", length));

    figure = rate_since_mark();
    $display("BENCH stalls: context 0 at L = %0d, %0.3f cycles per header over %0d headers",
             length, figure, headers_out - mark_headers);
    if (headers_out - mark_headers < MIN_TAIL)
      report_error($sformatf("only %0d headers left at L = %0d after the header buffer filled; the rate needs %0d",
                             headers_out - mark_headers, length, MIN_TAIL));
    else if (figure > length / 4.0 + 0.004)
      report_error($sformatf("at L = %0d with a source that never pauses the tile runs at %0.3f cycles per header; the clusters allow %0.2f",
                             length, figure, length / 4.0));
  endtask

  task automatic test_stalls();
    load_case("stalls");
    time_limit_ns = 100000.0 + 400.0 * cfg_count + 60.0 * in_count + 400.0 * rd_count;
    bring_up(25.0, 40.0);
    configure_case();
    ingress_sent = 0;
    fork
      stall_schedule();
    join_none
    run_case(ING_STALLS, SINK_DROPS, 200 * in_count + 20000);
    for (int p = 0; p < 4; p++)
      if (drop_cover[p] == 0)
        report_error($sformatf("no one-cycle TREADY drop came before beat %0d", p));
    if (!hold_filled)
      report_error("no long TREADY hold filled the tile up to s_axis_tready low");
    $display("BENCH stalls: one-cycle drops before beats 0..3: %0d %0d %0d %0d, s_axis_tready low for %0d cycles, up to %0d headers inside",
             drop_cover[0], drop_cover[1], drop_cover[2], drop_cover[3], tready_low_cycles, occupancy_peak);
    finish_case();

    // pass-through rates after a core reset: a full buffer, then long slots
    refill_rate();
    if (seed % 2 == 1) begin
      slot_rate(24);
      slot_rate(20);
    end else begin
      slot_rate(21);
      slot_rate(26);
    end
    check_tile_counters();
  endtask

  // malformed headers and misses
  task automatic test_malformed();
    load_case("malformed");
    time_limit_ns = 60000.0 + 400.0 * cfg_count + 40.0 * in_count + 400.0 * rd_count;
    bring_up(25.0, 40.0);
    configure_case();
    ingress_sent = 0;
    sink_percent = 85;
    run_case(ING_LIGHT, SINK_RANDOM, 100 * in_count + 20000);
    $display("BENCH malformed: %0d headers framed, %0d malformed, %0d misses", frames, malformed_count, miss_count);
    finish_case();
    clear_cluster_status();
  endtask

  // budget: flow-state rows 120 to 127 over APB while the case runs at line rate
  bit budget_on = 1'b0;
  bit budget_running = 1'b0;
  int budget_accesses = 0;

  task automatic budget_traffic();
    int cluster;
    int m;
    int row;
    int half;
    logic [63:0] value;
    budget_running = 1'b1;
    while (budget_on) begin
      cluster = $urandom_range(0, 3);
      m = $urandom_range(0, 3);
      row = $urandom_range(120, 127);
      if (fs_row_known[cluster][m][row] && $urandom_range(0, 1) == 1) begin
        half = $urandom_range(0, 1);
        apb_check(cluster_address(cluster, flow_word(m, row, half)), fs_row_shadow[cluster][m][row][32*half +: 32],
                  32'hFFFF_FFFF, "flow-state row during traffic");
        budget_accesses++;
      end else begin
        value = row_pattern(cluster, m, row, budget_accesses);
        write_row(cluster, m, row, value);
        budget_accesses += 2;
      end
    end
    budget_running = 1'b0;
  endtask

  task automatic test_budget();
    real figure;
    load_case("budget");
    time_limit_ns = 60000.0 + 400.0 * cfg_count + 20.0 * in_count + 400.0 * rd_count;
    bring_up(25.0, 40.0);
    configure_case();
    ingress_sent = 0;
    budget_on = 1'b1;
    budget_accesses = 0;
    fork
      budget_traffic();
    join_none
    run_case(ING_ALWAYS, SINK_ALWAYS, 40 * in_count + 20000);
    budget_on = 1'b0;
    while (budget_running)
      @(posedge apb_clk);
    apb_idle(1);
    figure = cycles_per_header();
    $display("BENCH budget: %0d headers, %0d flow-state accesses during traffic", headers_out, budget_accesses);
    $display("FIGURE budget_cycles_per_header %0.2f", figure);
    if (figure > 4.004 || headers_out < 2)
      report_error($sformatf("budget case ran at %0.2f cycles per header; it must stay at 4.00", figure));
    if (budget_accesses < 16)
      report_error($sformatf("only %0d flow-state accesses came during traffic", budget_accesses));
    finish_case();
    for (int c = 0; c < 4; c++)
      for (int m = 0; m < 4; m++)
        for (int row = 120; row < 128; row++)
          if (fs_row_known[c][m][row] && (row + m + c) % 5 == 0)
            for (int half = 0; half < 2; half++)
              apb_check(cluster_address(c, flow_word(m, row, half)), fs_row_shadow[c][m][row][32*half +: 32],
                        32'hFFFF_FFFF, "flow-state row after traffic");
    clear_cluster_status();
  endtask

  `include "tb_regs.svh"
  `include "tb_resets.svh"
