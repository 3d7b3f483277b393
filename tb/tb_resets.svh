// Reset tests: core reset alone, APB reset alone, both together

  localparam int FIRST_STATUS = 0;
  localparam int FIRST_ROW_READ = 1;
  localparam int FIRST_CONTEXT_WRITE = 2;
  localparam int FIRST_STAGE_WRITE = 3;
  localparam int FIRST_TABLE_WRITE = 4;

  localparam int CUT_CONTEXT_READ = 0;
  localparam int CUT_ROW_WRITE = 1;
  localparam int CUT_ROW_READ = 2;

  // the access made in the first APB cycle after a reset, checked later
  int first_kind = -1;
  int first_cluster;
  int first_word;
  logic [31:0] first_value;
  bit first_err;
  int first_class;

  function automatic real last_core_edge();
    return core_edge_time.size() == 0 ? -1.0e6 : core_edge_time[core_edge_time.size() - 1];
  endfunction

  // As in apb_idle, the inputs change a little after an edge, never on it.
  task automatic wait_core_calm();
    bit waited;
    waited = 1'b0;
    while (!rst_n || !apb_rst_n || $realtime - last_core_edge() < 60.0 || apb_logic_resetting($realtime)) begin
      @(posedge apb_clk);
      waited = 1'b1;
    end
    if (waited)
      #(APB_SKEW_NS);
    apb_edge_mark = $realtime;
  endtask

  task automatic init_free_rows(input int count);
    if (free_rows < count)
      stop_fail($sformatf("case %s leaves only %0d flow-state rows unused; the test needs %0d", case_name, free_rows, count));
    for (int c = 0; c < 4; c++)
      for (int i = 0; i < count; i++)
        write_row(c, free_row_m[i], free_row_r[i], row_pattern(c, free_row_m[i], free_row_r[i], 0));
  endtask

  task automatic first_access(input int kind);
    logic [31:0] rdata;
    int half;
    int m;
    int row;
    first_kind = kind;
    first_cluster = $urandom_range(0, 3);
    m = free_row_m[0];
    row = free_row_r[0];
    if (kind == FIRST_ROW_READ && !fs_row_known[first_cluster][m][row])
      first_kind = FIRST_STATUS;
    case (first_kind)
      FIRST_STATUS: begin
        apb_xfer(1'b0, 16'h0100, '0, rdata, first_err, first_class);
        if (first_class != CLS_ABORT && !first_err && rdata[0])
          report_error("STATUS.ready read as set in the first cycle after a core reset");
      end
      FIRST_ROW_READ: begin
        half = $urandom_range(0, 1);
        first_word = flow_word(m, row, half);
        apb_xfer(1'b0, cluster_address(first_cluster, first_word), '0, rdata, first_err, first_class);
        if (first_class != CLS_ABORT && !first_err && rdata != fs_row_shadow[first_cluster][m][row][32*(first_word % 2) +: 32])
          report_error($sformatf("flow-state read in the first cycle after a reset returned %h, row holds %h",
                                 rdata, fs_row_shadow[first_cluster][m][row]));
      end
      FIRST_CONTEXT_WRITE: begin
        first_word = 193 + 2 * $urandom_range(0, cgra_pkg::N_CPE - 1);
        first_value = 32'($urandom_range(1, 65535));
        apb_xfer(1'b1, cluster_address(first_cluster, first_word), first_value, rdata, first_err, first_class);
      end
      FIRST_STAGE_WRITE: begin
        first_value = 32'($urandom_range(1, 63));
        apb_xfer(1'b1, 16'h0104, first_value, rdata, first_err, first_class);
      end
      default: begin
        first_word = unused_entry($urandom_range(0, 2047));
        first_value = $urandom | 32'h0000_0100;
        apb_xfer(1'b1, table_address(first_word), first_value, rdata, first_err, first_class);
      end
    endcase
    if (first_class == CLS_ABORT)
      first_kind = -1;
  endtask

  // A write that completed normally took effect and one with pslverr did not.
  task automatic verify_first_access();
    logic [31:0] data;
    wait_core_calm();
    case (first_kind)
      FIRST_CONTEXT_WRITE:
        apb_check(cluster_address(first_cluster, first_word), first_err ? 32'h0 : first_value, 32'hFFFF_FFFF,
                  first_err ? "context write refused after a reset" : "context write accepted after a reset");
      FIRST_STAGE_WRITE:
        apb_check(16'h0104, first_err ? 32'h0 : first_value, 32'h7F,
                  first_err ? "FT_STAGE write refused after a reset" : "FT_STAGE write accepted after a reset");
      FIRST_TABLE_WRITE: begin
        wait_sweep();
        apb_read(table_address(first_word), data);
        if (!first_err && data != first_value)
          report_error($sformatf("flow-table write accepted after a reset, entry %0d reads %h, written %h", first_word, data, first_value));
        if (first_err && data == first_value)
          report_error($sformatf("flow-table write refused with pslverr after a reset, yet entry %0d holds it", first_word));
      end
      default: ;
    endcase
    apb_check(16'h0004, scratch_shadow, 32'hFFFF_FFFF, "SCRATCH after a reset");
    first_kind = -1;
  endtask

  task automatic core_pulse(input real low_ns);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
  endtask

  // an ingress beat and an APB access in the first cycle after the reset ends
  task automatic after_core_release(input bit traffic, input int kind);
    if (traffic) begin
      expect_mode = EXPECT_PASS;
      start_ingress(0, in_count, ING_SPREAD);
    end
    if (!apb_busy)
      first_access(kind);
    else
      first_kind = -1;
  endtask

  task automatic settle_row(input int cluster, input int m, input int row, input logic [63:0] old_value,
                            input logic [63:0] new_value, input bit allow_unstaged, input string what);
    logic [63:0] value;
    read_row(cluster, m, row, value);
    if (value != old_value && value != new_value && !(allow_unstaged && value == {new_value[63:32], 32'h0}))
      report_error($sformatf("%s: flow-state row %0d of memory PE %0d in cluster %0d reads %h, expected old %h or new %h",
                             what, row, m, cluster, value, old_value, new_value));
    fs_row_shadow[cluster][m][row] = value;
    fs_row_known[cluster][m][row] = 1'b1;
  endtask

  task automatic stop_pass_traffic();
    ingress_stop = 1'b1;
    wait_sweep();
    wait_egress_done(20 * in_count + 20000, "pass-through traffic");
    check_tile_counters();
  endtask

  // a core reset at a given point of a core-side transfer
  task automatic core_reset_in_transfer(input int kind, input int k, input real offset_ns, input bit traffic, input int next_kind);
    logic [31:0] rdata;
    bit err;
    int cls;
    int started;
    int cluster;
    int pick;
    int m;
    int row;
    logic [63:0] old_value;
    logic [63:0] new_value;
    cluster = $urandom_range(0, 3);
    pick = $urandom_range(0, 1);
    m = free_row_m[pick];
    row = free_row_r[pick];
    old_value = fs_row_shadow[cluster][m][row];
    new_value = row_pattern(cluster, m, row, k + 1);
    if (kind == CUT_ROW_WRITE)
      apb_write(cluster_address(cluster, flow_word(m, row, 0)), new_value[31:0]);
    started = apb_started;
    fork
      begin
        if (kind == CUT_ROW_WRITE)
          apb_xfer(1'b1, cluster_address(cluster, flow_word(m, row, 1)), new_value[63:32], rdata, err, cls);
        else
          apb_xfer(1'b0, cluster_address(cluster, 64 + 2 * $urandom_range(0, cgra_pkg::N_CPE - 1)), '0, rdata, err, cls);
      end
      begin
        wait (apb_started != started);
        repeat (k) @(posedge apb_clk);
        #(offset_ns);
        core_pulse(CORE_RESET_MIN_NS);
        after_core_release(traffic, next_kind);
      end
    join
    verify_first_access();
    if (kind == CUT_ROW_WRITE)
      settle_row(cluster, m, row, old_value, new_value, 1'b1, "row write cut by a core reset");
  endtask

  // a long core reset in mid-traffic, with accesses while the APB domain sees it
  task automatic long_core_reset();
    logic [31:0] rdata;
    bit err;
    int cls;
    int cluster;
    int m;
    int row;
    logic [63:0] old_value;
    logic [15:0] address [8];
    bit write [8];
    logic [31:0] value;
    cluster = $urandom_range(0, 3);
    m = free_row_m[1];
    row = free_row_r[1];
    old_value = fs_row_shadow[cluster][m][row];
    address[0] = cluster_address(cluster, 64 + 3);
    address[1] = cluster_address(cluster, flow_word(m, row, 0));
    address[2] = cluster_address(cluster, flow_word(m, row, 1));
    address[3] = 16'h0100;
    address[4] = 16'h0104;
    address[5] = table_address(7);
    address[6] = broadcast_address(137);
    address[7] = 16'h0110;
    write = '{1'b0, 1'b1, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0};

    #(APB_PERIOD_NS * $urandom_range(1, 99) / 100.0);
    rst_n = 1'b0;
    apb_idle(6);
    foreach (address[i]) begin
      apb_xfer(write[i], address[i], ~old_value[31:0], rdata, err, cls);
      if (cls != CLS_RESET)
        report_error($sformatf("access to %h during a core reset was classed %0d", address[i], cls));
    end
    value = $urandom;
    apb_check(16'h0000, ID_VALUE, 32'hFFFF_FFFF, "ID during a core reset");
    apb_write(16'h0004, value);
    apb_check(16'h0004, value, 32'hFFFF_FFFF, "SCRATCH during a core reset");
    rst_n = 1'b1;
    after_core_release(1'b1, $urandom_range(FIRST_STATUS, FIRST_STAGE_WRITE));
    verify_first_access();
    settle_row(cluster, m, row, old_value, old_value, 1'b0, "row written during a core reset");
    apb_check(16'h0004, value, 32'hFFFF_FFFF, "SCRATCH after a core reset");
  endtask

  // Minimum core resets stepped over a flow-state read with no traffic. The
  // row is kept through the reset and holds non-zero halves, so a read that
  // completes without pslverr must return them.
  localparam int ROW_READ_CUTS = 32;
  localparam real ROW_READ_STEP_NS = 2.5;

  task automatic core_reset_in_row_read();
    logic [31:0] rdata;
    bit err;
    int cls;
    int started;
    int cluster;
    int m;
    int row;
    int half;
    int refused;
    real offset;
    logic [63:0] value;
    cluster = seed % 4;
    m = free_row_m[0];
    row = free_row_r[0];
    value = {32'h1234_5678 ^ 32'(seed), 32'hAAAA_5555};
    wait_core_calm();
    write_row(cluster, m, row, value);
    apb_check(cluster_address(cluster, flow_word(m, row, 0)), value[31:0], 32'hFFFF_FFFF, "flow-state half 0 before the cut reads");
    $display("BENCH core_reset: a normal row read completes after %0d APB cycles", last_edges);

    refused = 0;
    for (int i = 0; i < ROW_READ_CUTS; i++) begin
      half = i % 2;
      offset = ROW_READ_STEP_NS * i + $urandom_range(0, 24) / 10.0;
      wait_core_calm();
      started = apb_started;
      fork
        apb_xfer(1'b0, cluster_address(cluster, flow_word(m, row, half)), '0, rdata, err, cls);
        begin
          wait (apb_started != started);
          #(offset);
          core_pulse(CORE_RESET_MIN_NS);
        end
      join
      if (err)
        refused++;
      else if (rdata != value[32*half +: 32])
        report_limited("row_read_cut", $sformatf("flow-state read of %h with rst_n falling %0.2f ns after its setup completed without pslverr and read %h; the row holds %h",
                                                 cluster_address(cluster, flow_word(m, row, half)), offset, rdata, value[32*half +: 32]));
    end
    $display("BENCH core_reset: %0d core resets across a flow-state read, %0d of them ended with pslverr", ROW_READ_CUTS, refused);

    wait_core_calm();
    apb_check(cluster_address(cluster, flow_word(m, row, 0)), value[31:0], 32'hFFFF_FFFF, "flow-state half 0 after core resets");
    apb_check(cluster_address(cluster, flow_word(m, row, 1)), value[63:32], 32'hFFFF_FFFF, "flow-state half 1 after core resets");
  endtask

  task automatic test_core_reset();
    int kinds [2];
    int edges;
    int count;
    real offset;
    bit traffic_wait;
    load_case("reset");
    time_limit_ns = 220000.0 + 400.0 * cfg_count + 40.0 * in_count + 400.0 * rd_count;
    sink_percent = 85;
    sink_mode = SINK_RANDOM;

    // the core runs from its power-up state while only the APB domain is reset
    #(APB_RESET_MIN_NS + 3.0);
    apb_rst_n = 1'b1;
    apb_idle(4);
    repeat ($urandom_range(4, 90)) @(posedge clk);
    #(period_ns * $urandom_range(1, 9) / 10.0);
    core_pulse(CORE_RESET_MIN_NS);
    after_core_release(1'b1, $urandom_range(FIRST_STATUS, FIRST_STAGE_WRITE));
    verify_first_access();
    wait_sweep();
    init_free_rows(2);
    apb_write(16'h0004, $urandom);

    // long reset in mid-traffic
    repeat ($urandom_range(150, 700)) @(posedge clk);
    long_core_reset();

    // a minimum reset in each cycle of a transfer, and at clk steps in its first two cycles
    kinds = '{CUT_CONTEXT_READ, CUT_ROW_WRITE};
    count = 0;
    foreach (kinds[n]) begin
      wait_core_calm();
      if (kinds[n] == CUT_ROW_WRITE)
        write_row(0, free_row_m[0], free_row_r[0], row_pattern(0, free_row_m[0], free_row_r[0], 9));
      else
        apb_check(cluster_address(1, 64), 32'h0, 32'hFFFF_FFFF, "context register after a core reset");
      edges = last_edges;
      $display("BENCH core_reset: a normal %s completes after %0d APB cycles",
               kinds[n] == CUT_ROW_WRITE ? "row write" : "context read", edges);
      for (int k = 0; k <= edges + 3; k++)
        for (int step = 0; step < ((k <= 1) ? 8 : 1); step++) begin
          offset = (k <= 1) ? (step * 1.25 + $urandom_range(0, 100) / 100.0) : (0.3 + $urandom_range(0, 94) / 10.0);
          traffic_wait = count % 8 == 7;
          if (traffic_wait) begin
            wait_sweep();
            repeat ($urandom_range(50, 400)) @(posedge clk);
          end
          wait_core_calm();
          core_reset_in_transfer(kinds[n], k, offset, 1'b1,
                                 traffic_wait ? FIRST_TABLE_WRITE : $urandom_range(FIRST_STATUS, FIRST_STAGE_WRITE));
          count++;
        end
    end
    $display("BENCH core_reset: %0d resets cut a transfer", count);

    // the pass-through traffic drains, then a last reset and the case
    stop_pass_traffic();
    core_reset_in_row_read();
    #(APB_PERIOD_NS * $urandom_range(1, 99) / 100.0);
    core_pulse(CORE_RESET_MIN_NS);
    after_core_release(1'b0, $urandom_range(FIRST_STATUS, FIRST_ROW_READ));
    verify_first_access();
    configure_case();
    ingress_sent = 0;
    sink_percent = 90;
    run_case(ING_LIGHT, SINK_RANDOM, 100 * in_count + 20000);
    finish_case();
  endtask

  // APB reset during a pending flow-state read or write, under traffic
  task automatic apb_reset_in_transfer(input int kind, input int k, input real offset_ns, input int rows, input int next);
    logic [31:0] rdata;
    bit err;
    int cls;
    int started;
    int cluster;
    int pick;
    int m;
    int row;
    int other;
    int half;
    bit early;
    logic [63:0] old_value;
    logic [63:0] new_value;
    logic [15:0] next_address;
    logic [31:0] next_value;
    logic [31:0] next_mask;
    cluster = $urandom_range(0, 3);
    pick = $urandom_range(0, rows - 1);
    m = free_row_m[pick];
    row = free_row_r[pick];
    half = $urandom_range(0, 1);
    old_value = fs_row_shadow[cluster][m][row];
    new_value = row_pattern(cluster, m, row, k + 3);
    early = $urandom_range(0, 4) == 0;

    // the register read after the release holds other data than the pending access
    other = (pick + 1) % rows;
    next_mask = 32'hFFFF_FFFF;
    case (next)
      0: begin
        next_address = cluster_address((cluster + 1) % 4, flow_word(free_row_m[other], free_row_r[other], 1 - half));
        next_value = fs_row_shadow[(cluster + 1) % 4][free_row_m[other]][free_row_r[other]][32*(1 - half) +: 32];
      end
      1: begin
        next_address = 16'h0004;
        next_value = 32'h0;
      end
      2: begin
        next_address = 16'h0104;
        next_value = 32'(ft_stage_shadow);
        next_mask = 32'h7F;
      end
      default: begin
        next_address = cluster_address(cluster, flow_word(free_row_m[other], free_row_r[other], half));
        next_value = fs_row_shadow[cluster][free_row_m[other]][free_row_r[other]][32*half +: 32];
      end
    endcase

    if (kind == CUT_ROW_WRITE)
      apb_write(cluster_address(cluster, flow_word(m, row, 0)), new_value[31:0]);
    started = apb_started;
    fork
      begin
        if (kind == CUT_ROW_WRITE) begin
          apb_xfer(1'b1, cluster_address(cluster, flow_word(m, row, 1)), new_value[63:32], rdata, err, cls);
        end else begin
          apb_xfer(1'b0, cluster_address(cluster, flow_word(m, row, half)), '0, rdata, err, cls);
          if (cls == CLS_NORMAL && rdata != old_value[32*half +: 32])
            report_error($sformatf("flow-state read returned %h, row holds %h", rdata, old_value));
        end
      end
      begin
        wait (apb_started != started);
        repeat (k) @(posedge apb_clk);
        #(offset_ns);
        apb_rst_n = 1'b0;
        if (early) begin
          // the next access starts while the reset is still low and must wait for its end
          #(APB_RESET_MIN_NS - 8.0);
          fork
            begin
              #(8.0);
              apb_rst_n = 1'b1;
            end
          join_none
        end else begin
          #(APB_RESET_MIN_NS);
          apb_rst_n = 1'b1;
        end
      end
    join
    apb_check(next_address, next_value, next_mask, "first read after an APB reset");
    if (kind == CUT_ROW_WRITE)
      settle_row(cluster, m, row, old_value, new_value, 1'b0, "row write withdrawn by an APB reset");
    apb_write(16'h0004, $urandom);
  endtask

  // The read set up on the first apb_clk edge after an APB reset falls must
  // wait for the APB logic to leave reset and return its own register.
  task automatic read_after_fall(input logic [15:0] address, input logic [31:0] expected, input string key, input string cut);
    logic [31:0] rdata;
    bit err;
    int cls;
    int started;
    bit setup_low;
    started = apb_started;
    fork
      apb_xfer(1'b0, address, '0, rdata, err, cls);
      begin
        wait (apb_started != started);
        setup_low = !apb_rst_n;
      end
    join
    if (!setup_low)
      report_error("the read meant for the APB reset was set up after apb_rst_n rose");
    if (since_apb_rise < 3)
      report_limited({key, "_early"}, $sformatf("read of %h set up during the APB reset completed %0d apb_clk edges after apb_rst_n rose, while the APB logic is still in reset (prdata %h pslverr %b)",
                                               address, since_apb_rise, rdata, err));
    if (err || rdata != expected)
      report_limited({key, "_data"}, $sformatf("read of %h set up during the APB reset returned %h with pslverr %b; the register holds %h (%s)",
                                              address, rdata, err, expected, cut));
    wait_core_calm();
  endtask

  // The APB reset falls while a flow-state write of half 1 is in flight, and
  // the next read is set up on the first apb_clk edge after the fall.
  task automatic read_set_up_in_reset(input int index, input int k, input real offset_ns);
    logic [31:0] rdata;
    bit err;
    int cls;
    int started;
    int cluster;
    int m;
    int row;
    int target;
    logic [63:0] value;
    logic [15:0] address;
    logic [31:0] expected;
    cluster = index % 4;
    m = 2;
    row = 40 + index % 8;
    value = row_pattern(cluster, m, row, index);
    target = (index + 1 + k) % 4;
    if (index % 5 == 4) begin
      address = 16'h0000;
      expected = ID_VALUE;
    end else begin
      address = cluster_address(target, 222);
      expected = ctx_shadow[target][222];
    end

    apb_write(cluster_address(cluster, flow_word(m, row, 0)), value[31:0]);
    started = apb_started;
    fork
      apb_xfer(1'b1, cluster_address(cluster, flow_word(m, row, 1)), value[63:32], rdata, err, cls);
      begin
        wait (apb_started != started);
        repeat (k) @(posedge apb_clk);
        #(offset_ns);
        apb_rst_n = 1'b0;
        fork
          begin
            #(APB_RESET_MIN_NS);
            apb_rst_n = 1'b1;
          end
        join_none
      end
    join
    fs_row_known[cluster][m][row] = 1'b0;

    // a cut write ends its own transfer on the first edge after the fall, so the read starts there
    read_after_fall(address, expected, "reset_read", $sformatf("write cut %0d cycles + %0.1f ns after its setup", k, offset_ns));
  endtask

  // The APB reset falls in the access phase of a one-wait-state read of ID,
  // SCRATCH, an unmapped address or BROADCAST. The read after the fall is of a
  // slot-control register or of SCRATCH, which the reset clears, so it never
  // holds what the cut read would have returned.
  task automatic read_after_local_cut(input int index, input int k, input real offset_ns);
    logic [31:0] rdata;
    bit err;
    int cls;
    int started;
    int target;
    logic [15:0] cut_address;
    logic [15:0] address;
    logic [31:0] expected;
    case ((index + index / 2) % 4)
      0: cut_address = 16'h0000;
      1: cut_address = 16'h0004;
      2: cut_address = 16'(32'hE000 + 4 * index);
      default: cut_address = broadcast_address(index);
    endcase
    target = index % 4;
    if (index % 5 == 2) begin
      address = 16'h0004;
      expected = 32'h0;
    end else begin
      address = cluster_address(target, 222);
      expected = ctx_shadow[target][222];
    end

    apb_write(16'h0004, $urandom | 32'h8000_0000);
    started = apb_started;
    fork
      apb_xfer(1'b0, cut_address, '0, rdata, err, cls);
      begin
        wait (apb_started != started);
        repeat (k) @(posedge apb_clk);
        #(offset_ns);
        apb_rst_n = 1'b0;
        fork
          begin
            #(APB_RESET_MIN_NS);
            apb_rst_n = 1'b1;
          end
        join_none
      end
    join
    if (cls != CLS_ABORT)
      report_error($sformatf("read of %h completed before the APB reset meant to cut it", cut_address));

    read_after_fall(address, expected, "local_cut",
                    $sformatf("read of %h cut %0d cycles + %0.1f ns after its setup", cut_address, k, offset_ns));
  endtask

  // Without traffic a flow-state write is served at once, so the falls step
  // across its whole wait for the acknowledge: 2 to 6 cycles after the setup
  // and six offsets within each cycle.
  localparam int RESET_READS = 30;
  localparam int LOCAL_CUTS = 10;

  task automatic reads_set_up_in_reset();
    for (int c = 0; c < 4; c++)
      apb_write(cluster_address(c, 222), 32'h0000_0101 + 32'(c * 70));
    for (int i = 0; i < RESET_READS; i++)
      read_set_up_in_reset(i, 2 + i % 5, 0.25 + 1.5 * (i / 5) + $urandom_range(0, 14) / 10.0);
    $display("BENCH apb_reset: %0d reads set up during an APB reset that cut a flow-state write", RESET_READS);

    // The slave takes an APB-domain access on the edge that ends the setup
    // phase and answers on the next one, so falls one cycle after the setup
    // find it waiting for penable and falls two cycles after find pready high.
    // Offsets start after the skew, because the master raises penable one skew
    // after the edge.
    for (int i = 0; i < LOCAL_CUTS; i++)
      read_after_local_cut(i, 1 + i % 2, 1.25 + 2.0 * (i / 2) + $urandom_range(0, 6) / 10.0);
    $display("BENCH apb_reset: %0d reads set up during an APB reset that cut an APB-domain read", LOCAL_CUTS);
  endtask

  task automatic test_apb_reset();
    int edges;
    int kind;
    int k;
    int passes;
    int count;
    load_case("workload");
    time_limit_ns = 110000.0 + 400.0 * cfg_count + 40.0 * in_count + 400.0 * rd_count;
    bring_up(25.0, 40.0);
    configure_case();
    init_free_rows(3);
    apb_write(16'h0004, $urandom);

    ingress_sent = 0;
    expect_mode = EXPECT_CASE;
    for (int i = 0; i < out_count; i++)
      expect_q.push_back(out_mem[i]);
    sink_mode = SINK_ALWAYS;
    start_ingress(0, in_count, ING_HALF);

    // how long a flow-state read waits under this traffic
    edges = 0;
    for (int i = 0; i < 4; i++) begin
      apb_check(cluster_address(i, flow_word(free_row_m[i % 3], free_row_r[i % 3], 1)),
                fs_row_shadow[i][free_row_m[i % 3]][free_row_r[i % 3]][63:32], 32'hFFFF_FFFF, "flow-state read under traffic");
      if (last_edges > edges)
        edges = last_edges;
    end
    $display("BENCH apb_reset: a flow-state read under traffic completes after up to %0d APB cycles", edges);

    kind = CUT_ROW_READ;
    k = 0;
    passes = 0;
    count = 0;
    while (passes < 1 || !(ingress_done && expect_q.size() == 0)) begin
      apb_reset_in_transfer(kind, k, 0.3 + $urandom_range(0, 94) / 10.0, 3, count % 5);
      count++;
      k++;
      if (k > edges + 2) begin
        k = 0;
        if (kind == CUT_ROW_WRITE)
          passes++;
        kind = (kind == CUT_ROW_READ) ? CUT_ROW_WRITE : CUT_ROW_READ;
      end
      if (passes >= 3)
        break;
    end
    $display("BENCH apb_reset: %0d APB resets during transfers", count);
    wait_egress_done(40 * in_count + 20000, "case workload under APB resets");
    if (ingress_sent != in_count)
      report_error($sformatf("%0d of %0d input beats were taken", ingress_sent, in_count));
    finish_case();

    reads_set_up_in_reset();
  endtask

  // both resets together
  task automatic both_pulse(input int order);
    case (order)
      0: begin
        rst_n = 1'b0;
        apb_rst_n = 1'b0;
        #(APB_RESET_MIN_NS);
        apb_rst_n = 1'b1;
        #(CORE_RESET_MIN_NS - APB_RESET_MIN_NS);
        rst_n = 1'b1;
      end
      1: begin
        rst_n = 1'b0;
        #(CORE_RESET_MIN_NS - APB_RESET_MIN_NS);
        apb_rst_n = 1'b0;
        #(APB_RESET_MIN_NS);
        rst_n = 1'b1;
        apb_rst_n = 1'b1;
      end
      default: begin
        rst_n = 1'b0;
        #(15.0);
        apb_rst_n = 1'b0;
        #(CORE_RESET_MIN_NS - 15.0);
        rst_n = 1'b1;
        #(APB_RESET_MIN_NS - (CORE_RESET_MIN_NS - 15.0));
        apb_rst_n = 1'b1;
      end
    endcase
  endtask

  // An access that starts after both resets have ended behaves normally.
  task automatic after_both_release(input int kind);
    apb_expect_normal = 1'b1;
    first_access(kind);
    apb_expect_normal = 1'b0;
    if (first_kind >= 0 && first_err)
      report_error($sformatf("first access after both resets (kind %0d) completed with pslverr", kind));
  endtask

  task automatic test_both_reset();
    int kind;
    int started;
    logic [31:0] rdata;
    bit err;
    int cls;
    load_case("reset");
    time_limit_ns = 150000.0 + 400.0 * cfg_count + 40.0 * in_count + 400.0 * rd_count;

    // both from the power-up state at their minimum lengths, the APB reset released first
    both_pulse(0);
    after_both_release(FIRST_CONTEXT_WRITE);
    verify_first_access();
    wait_sweep();
    init_free_rows(2);

    for (int round = 0; round < 6; round++) begin
      wait_sweep();
      expect_mode = EXPECT_PASS;
      start_ingress(0, in_count, ING_LIGHT);
      sink_percent = 85;
      sink_mode = SINK_RANDOM;
      repeat ($urandom_range(100, 500)) @(posedge clk);
      wait_core_calm();
      started = apb_started;
      fork
        begin
          if (round % 2 == 0)
            apb_xfer(1'b0, cluster_address(round % 4, flow_word(free_row_m[0], free_row_r[0], 0)), '0, rdata, err, cls);
          else
            apb_xfer(1'b0, cluster_address(round % 4, 128 + round), '0, rdata, err, cls);
        end
        begin
          wait (apb_started != started);
          repeat ($urandom_range(0, 6)) @(posedge apb_clk);
          #(0.3 + $urandom_range(0, 94) / 10.0);
          both_pulse(round % 3);
        end
      join
      kind = (round == 5) ? FIRST_TABLE_WRITE : round % 4;
      after_both_release(kind);
      verify_first_access();
      apb_check(16'h0004, 32'h0, 32'hFFFF_FFFF, "SCRATCH after both resets");
      apb_write(16'h0004, $urandom);
    end

    stop_pass_traffic();
    #(APB_PERIOD_NS * $urandom_range(1, 99) / 100.0);
    both_pulse($urandom_range(0, 2));
    after_both_release(FIRST_ROW_READ);
    verify_first_access();
    configure_case();
    ingress_sent = 0;
    sink_percent = 90;
    run_case(ING_LIGHT, SINK_RANDOM, 100 * in_count + 20000);
    finish_case();
  endtask
