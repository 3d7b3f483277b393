// Register map checks of the regs test

  function automatic int unused_entry(input int from);
    for (int i = 0; i < 2048; i++)
      if (!ft_entry_by_case[(from + i) % 2048])
        return (from + i) % 2048;
    return -1;
  endfunction

  function automatic logic [15:0] table_address(input int index);
    return 16'(32'h2000 + 4 * index);
  endfunction

  task automatic check_read_only(input logic [15:0] address, input string what);
    logic [31:0] original;
    apb_read(address, original);
    apb_write(address, ~original);
    apb_check(address, original, 32'hFFFF_FFFF, {what, " after a write"});
  endtask

  task automatic check_apb_domain();
    apb_check(16'h0003, ID_VALUE, 32'hFFFF_FFFF, "ID with address bits 1:0 set");
    apb_write(16'h0000, 32'h0);
    apb_check(16'h0000, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    apb_write(16'h0004, 32'hFFFF_FFFF);
    apb_check(16'h0004, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "SCRATCH");
    apb_write(16'h0006, 32'h0);
    apb_check(16'h0005, 32'h0, 32'hFFFF_FFFF, "SCRATCH");
    apb_write(16'h0004, 32'hA5C3_0F69);
    apb_check(16'h0004, 32'hA5C3_0F69, 32'hFFFF_FFFF, "SCRATCH");
  endtask

  task automatic check_unmapped();
    logic [15:0] unmapped [12];
    logic [15:0] broadcast [3];
    unmapped = '{16'h0008, 16'h00FC, 16'h010C, 16'h0120, 16'h01FC, 16'h0200, 16'h1000, 16'h1FFC,
                 16'hE000, 16'hE404, 16'hF000, 16'hFFFC};
    broadcast[0] = 16'hC000;
    broadcast[1] = 16'(32'hC000 + 4 * $urandom_range(1, 2046));
    broadcast[2] = 16'hDFFC;
    apb_write(16'h0104, 32'h0000_0011);
    foreach (unmapped[i]) begin
      apb_expect_error(1'b0, unmapped[i]);
      apb_expect_error(1'b1, unmapped[i]);
    end
    foreach (broadcast[i])
      apb_expect_error(1'b0, broadcast[i]);
    apb_check(16'h0004, scratch_shadow, 32'hFFFF_FFFF, "SCRATCH after writes to unmapped addresses");
    apb_check(16'h0104, 32'h0000_0011, 32'h7F, "FT_STAGE after writes to unmapped addresses");
  endtask

  task automatic check_flow_table();
    int first;
    int second;
    int never;
    logic [31:0] value;
    logic [31:0] one;
    logic [31:0] two;
    one = $urandom;
    two = $urandom;
    first = unused_entry($urandom_range(0, 2047));
    second = unused_entry(first + 1 + $urandom_range(0, 100));
    never = unused_entry(second + 1 + $urandom_range(0, 100));
    if (first < 0 || second < 0 || never < 0 || second == first || never == first || never == second) begin
      report_error("no unused flow-table entries for the register checks");
      return;
    end

    apb_write(16'h0104, 32'hFFFF_FFFF);
    apb_check(16'h0104, 32'h7F, 32'h7F, "FT_STAGE");

    // the staged bits keep the entries invalid
    apb_write(16'h0104, 32'h0000_0035);
    apb_write(table_address(first), one);
    apb_write(16'h0104, 32'h0000_002A);
    apb_write(table_address(second), two);
    apb_check(table_address(first), one, 32'hFFFF_FFFF, "flow-table entry bits 31:0");
    apb_check(16'h0108, 32'h35, 32'h7F, "FT_READ_HI after a read");
    apb_check(table_address(second), two, 32'hFFFF_FFFF, "flow-table entry bits 31:0");
    apb_check(16'h0108, 32'h2A, 32'h7F, "FT_READ_HI after a read");
    apb_check(16'h0104, 32'h2A, 32'h7F, "FT_STAGE after table writes");

    for (int i = 0; i < 2048; i++)
      if (ft_entry_by_case[i] && ft_entry_known[i]) begin
        apb_check(table_address(i), ft_entry_shadow[i][31:0], 32'hFFFF_FFFF, "flow-table entry of the case");
        apb_check(16'h0108, 32'(ft_entry_shadow[i][38:32]), 32'h7F, "FT_READ_HI of an entry of the case");
        break;
      end
    apb_read(table_address(never), value);
    apb_check(16'h0108, 32'h0, 32'h40, "valid bit of a swept entry");
    check_read_only(16'h0108, "FT_READ_HI");
  endtask

  task automatic check_cluster_registers();
    int cluster;
    int other;
    int words [9];
    int context_words [7];
    int compute_words [6];
    cluster = seed % 4;
    other = (cluster + 1) % 4;

    // read-back of the case's configuration in one cluster
    for (int w = 0; w < 256; w++)
      if (ctx_by_case[w])
        apb_check(cluster_address(cluster, w), ctx_shadow[cluster][w], 32'hFFFF_FFFF, "context register of the case");

    // every word of context 3 after a broadcast of all ones
    for (int w = 192; w < 256; w++)
      apb_write(broadcast_address(w), 32'hFFFF_FFFF);
    for (int c = 0; c < 4; c++)
      for (int w = 192; w < 256; w++)
        apb_check(cluster_address(c, w), context_mask(w), 32'hFFFF_FFFF, "context word after all ones");

    // implemented bits of every register kind, in context 3
    context_words = '{216, 217, 218, 219, 220, 221, 222};
    foreach (context_words[i]) begin
      apb_write(cluster_address(other, context_words[i]), 32'hFFFF_FFFF);
      apb_check(cluster_address(other, context_words[i]), context_mask(context_words[i]), 32'hFFFF_FFFF, "implemented bits");
    end

    // first and last compute PE, then the first and the last word without one
    compute_words = '{192, 193, 190 + 2 * cgra_pkg::N_CPE, 191 + 2 * cgra_pkg::N_CPE, 192 + 2 * cgra_pkg::N_CPE, 215};
    foreach (compute_words[i]) begin
      apb_write(cluster_address(other, compute_words[i]), 32'hFFFF_FFFF);
      apb_check(cluster_address(other, compute_words[i]), context_mask(compute_words[i]), 32'hFFFF_FFFF,
                "compute PE register bits");
    end

    // words with no register
    words = '{223, 224, 240, 255, 'h101, 'h180, 'h200, 'h3FE, 'h3FF};
    foreach (words[i]) begin
      apb_write(cluster_address(other, words[i]), 32'hFFFF_FFFF);
      apb_check(cluster_address(other, words[i]), 32'h0, 32'hFFFF_FFFF, "word with no register");
    end

    // broadcast, then one value per cluster
    apb_write(broadcast_address(135), 32'hFFFF_1234);
    for (int c = 0; c < 4; c++)
      apb_check(cluster_address(c, 135), 32'h0000_1234, 32'hFFFF_FFFF, "context register after a broadcast");
    for (int c = 0; c < 4; c++)
      apb_write(cluster_address(c, 135), 32'h0000_0100 + c);
    for (int c = 0; c < 4; c++)
      apb_check(cluster_address(c, 135), 32'h0000_0100 + c, 32'hFFFF_FFFF, "context register written per cluster");

    // flow-state rows through a cluster window and through BROADCAST
    if (free_rows >= 2) begin
      write_row(other, free_row_m[0], free_row_r[0], 64'h0123_4567_89AB_CDEF);
      apb_check(cluster_address(other, flow_word(free_row_m[0], free_row_r[0], 0)), 32'h89AB_CDEF, 32'hFFFF_FFFF, "flow-state half 0");
      apb_check(cluster_address(other, flow_word(free_row_m[0], free_row_r[0], 1)), 32'h0123_4567, 32'hFFFF_FFFF, "flow-state half 1");
      apb_write(broadcast_address(flow_word(free_row_m[1], free_row_r[1], 0)), 32'h5555_AAAA);
      apb_write(broadcast_address(flow_word(free_row_m[1], free_row_r[1], 1)), 32'h3C3C_C3C3);
      for (int c = 0; c < 4; c++) begin
        apb_check(cluster_address(c, flow_word(free_row_m[1], free_row_r[1], 0)), 32'h5555_AAAA, 32'hFFFF_FFFF, "broadcast flow-state half 0");
        apb_check(cluster_address(c, flow_word(free_row_m[1], free_row_r[1], 1)), 32'h3C3C_C3C3, 32'hFFFF_FFFF, "broadcast flow-state half 1");
      end
    end else begin
      report_error("no free flow-state rows for the register checks");
    end

    // sticky error clears on a write of 1
    for (int c = 0; c < 4; c++) begin
      apb_write(cluster_address(c, 'h100), 32'h1);
      apb_check(cluster_address(c, 'h100), 32'h0, 32'hFFFF_FFFF, "cluster STATUS after write 1 to clear");
    end
  endtask

  task automatic test_regs();
    logic [31:0] value;
    load_case("regs");
    time_limit_ns = 80000.0 + 400.0 * cfg_count + 40.0 * in_count + 400.0 * rd_count;
    bring_up(25.0, 40.0);

    // values from reset, read during the sweep
    apb_check(16'h0000, ID_VALUE, 32'hFFFF_FFFF, "ID");
    apb_check(16'h0004, 32'h0, 32'hFFFF_FFFF, "SCRATCH after reset");
    apb_read(16'h0100, value);
    if (value[0] && cycle < rise_cycle + SWEEP_CYCLES - 100)
      report_error("STATUS.ready set during the sweep");
    apb_check(16'h0104, 32'h0, 32'h7F, "FT_STAGE after reset");
    check_tile_counters();

    // a cluster register is served during the sweep
    apb_write(cluster_address(2, 69), 32'h0000_BEEF);
    apb_check(cluster_address(2, 69), 32'h0000_BEEF, 32'hFFFF_FFFF, "context register written during the sweep");
    apb_write(cluster_address(2, 69), 32'h0);
    if (!sweep_busy)
      report_error("the sweep ended before the reads made during it");

    configure_case();
    ingress_sent = 0;
    sink_percent = 90;
    run_case(ING_LIGHT, SINK_RANDOM, 100 * in_count + 20000);
    finish_case();

    check_apb_domain();
    check_read_only(16'h0100, "STATUS");
    check_read_only(16'h0110, "PKT_IN");
    check_read_only(16'h0114, "PKT_OUT");
    check_read_only(16'h0118, "MALFORMED");
    check_read_only(16'h011C, "MISSES");
    check_unmapped();
    check_flow_table();
    check_cluster_registers();
    check_tile_counters();
  endtask
