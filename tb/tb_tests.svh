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

  task automatic test_stalls();
    load_case("stalls");
    time_limit_ns = 60000.0 + 400.0 * cfg_count + 60.0 * in_count + 400.0 * rd_count;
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
