// Core reset view, ingress driver and framing model, egress sink and checker

  localparam int SINK_OFF = 0;
  localparam int SINK_ALWAYS = 1;
  localparam int SINK_RANDOM = 2;
  localparam int SINK_DROPS = 3;
  localparam int SINK_HOLD = 4;
  localparam int SINK_WAIT = 5;

  localparam int ING_ALWAYS = 0;
  localparam int ING_LIGHT = 1;
  localparam int ING_HALF = 2;
  localparam int ING_STALLS = 3;
  localparam int ING_SPREAD = 4;

  localparam int EXPECT_CASE = 0;
  localparam int EXPECT_PASS = 1;

  int sink_mode = SINK_OFF;
  int sink_percent = 80;
  int expect_mode = EXPECT_CASE;

  // limited printing per check
  int printed [string];

  function automatic void report_limited(input string key, input string text);
    if (!printed.exists(key))
      printed[key] = 0;
    printed[key]++;
    if (printed[key] <= 3)
      report_error(text);
    else
      error_count++;
  endfunction

  // core reset view
  bit rst_sampled = 1'b1;
  int since_fall = 0;
  int since_rise = 0;
  longint rise_cycle = 0;
  bit core_armed = 1'b0;
  bit settling = 1'b0;
  bit sweep_busy = 1'b1;
  bit sweep_late = 1'b0;
  longint sweep_end_cycle = 0;
  int core_fall_count = 0;
  real core_edge_time [$];

  always @(negedge rst_n)
    core_fall_count++;

  always @(posedge rst_n or negedge rst_n)
    core_edge_time.push_back($realtime);

  // egress state
  logic [291:0] expect_q [$];
  logic [288:0] last_sent;
  logic [288:0] stall_pins;
  bit stall_prev;
  int stall_length;
  int egress_pos;
  logic [31:0] header_meta;
  longint headers_out;
  longint beats_out;
  longint miss_count;
  longint first_last_cycle;
  longint last_last_cycle;
  int drop_cover [0:3];
  longint tready_low_cycles;
  longint beats_checked = 0;
  longint occupancy_peak = 0;

  // framing model
  int frame_pos;
  bit frame_dropping;
  logic [255:0] frame_beat [0:3];
  longint headers_started;
  longint frames;
  longint malformed_count;
  longint pad_until;
  int room_run;

  // progress watchdog
  longint idle_cycles = 0;
  longint idle_limit = 40000;

  function automatic void clear_stream_state();
    expect_q.delete();
    last_sent = '0;
    stall_pins = '0;
    stall_prev = 1'b0;
    stall_length = 0;
    egress_pos = 0;
    header_meta = '0;
    headers_out = 0;
    beats_out = 0;
    miss_count = 0;
    first_last_cycle = 0;
    last_last_cycle = 0;
    frame_pos = 0;
    frame_dropping = 1'b0;
    headers_started = 0;
    frames = 0;
    malformed_count = 0;
    pad_until = 0;
    room_run = 0;
  endfunction

  function automatic void track_core_reset();
    if (!rst_n && rst_sampled) begin
      since_fall = 1;
      since_rise = 0;
      sweep_busy = 1'b1;
      sweep_late = 1'b0;
    end else if (since_fall > 0) begin
      since_fall++;
    end
    if (rst_n && !rst_sampled) begin
      since_rise = 1;
      rise_cycle = cycle;
    end else if (since_rise > 0) begin
      since_rise++;
    end
    rst_sampled = rst_n;
    settling = since_fall >= 1 && since_fall <= CORE_RESET_EFFECT;

    // the reset has reached every core register
    if (since_fall == CORE_RESET_EFFECT + 1) begin
      core_armed = 1'b1;
      clear_stream_state();
      shadow_core_reset();
    end

    // the sweep ends when s_axis_tready rises
    if (core_armed && sweep_busy && rst_n && since_rise > 0) begin
      if (s_axis_tready) begin
        if (since_rise < SWEEP_CYCLES)
          report_limited("sweep_short", $sformatf("s_axis_tready rose %0d cycles after rst_n rose; the sweep takes %0d",
                                                  since_rise, SWEEP_CYCLES));
        sweep_busy = 1'b0;
        sweep_end_cycle = cycle;
      end else if (since_rise > SWEEP_CYCLES + 40 && !sweep_late) begin
        sweep_late = 1'b1;
        report_limited("sweep_long", $sformatf("s_axis_tready still low %0d cycles after rst_n rose; the sweep takes %0d",
                                               since_rise, SWEEP_CYCLES));
      end
    end
  endfunction

  function automatic string beat_text(input logic [288:0] pins);
    return $sformatf("tlast %b tuser %h tdata %h", pins[288], pins[287:256], pins[255:0]);
  endfunction

  function automatic void report_beat_mismatch(input int header, input logic [288:0] expected, input logic [288:0] pins);
    string where;
    int shown;
    where = "";
    shown = 0;
    for (int q = 0; q < 16 && shown < 4; q++)
      if (pins[16*q +: 16] != expected[16*q +: 16]) begin
        where = {where, $sformatf(" halfword %0d %h/%h", q, pins[16*q +: 16], expected[16*q +: 16])};
        shown++;
      end
    report_limited("beat", $sformatf("egress header %0d beat %0d: tuser %h expected %h, tlast %b expected %b,%s%s",
                                     header, egress_pos, pins[287:256], expected[287:256], pins[288], expected[288],
                                     pins[255:0] == expected[255:0] ? " tdata equal" : " tdata got/expected:", where));
  endfunction

  function automatic void take_beat(input logic [288:0] pins);
    logic [291:0] expected;
    int header;
    header = int'(beats_out / 4);
    if (expect_q.size() == 0) begin
      report_limited("extra", $sformatf("egress beat %0d of header %0d was not expected: %s", egress_pos, header, beat_text(pins)));
    end else begin
      expected = expect_q.pop_front();
      beats_checked++;
      if (pins != expected[288:0])
        report_beat_mismatch(header, expected[288:0], pins);
    end
    if (pins[288] != (egress_pos == 3))
      report_limited("tlast", $sformatf("m_axis_tlast is %b on beat %0d of header %0d", pins[288], egress_pos, header));
    if (egress_pos == 0)
      header_meta = pins[287:256];
    else if (pins[287:256] != header_meta)
      report_limited("meta", $sformatf("m_axis_tuser changed within header %0d: %h on beat 0, %h on beat %0d",
                                       header, header_meta, pins[287:256], egress_pos));
    last_sent = pins;
    beats_out++;
    idle_cycles = 0;
    if (egress_pos == 3) begin
      headers_out++;
      if (pins[269])
        miss_count++;
      if (headers_out == 1)
        first_last_cycle = cycle;
      last_last_cycle = cycle;
    end
    egress_pos = (egress_pos + 1) % 4;
  endfunction

  function automatic void check_egress();
    logic [288:0] pins;
    bit transfer;
    pins = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
    transfer = m_axis_tvalid && m_axis_tready;

    // beats still leave while the reset travels down its pipeline
    if (settling) begin
      if (transfer)
        take_beat(pins);
      stall_prev = 1'b0;
      stall_length = 0;
      return;
    end

    if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid) || $isunknown(m_axis_tlast))
      report_limited("x_core", $sformatf("unknown control output: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b",
                                         s_axis_tready, m_axis_tvalid, m_axis_tlast));

    if (sweep_busy) begin
      if (s_axis_tready)
        report_limited("quiet_ready", "s_axis_tready high during the core reset or the flow-table sweep");
      if (m_axis_tvalid)
        report_limited("quiet_valid", "m_axis_tvalid high during the core reset or the flow-table sweep");
    end

    if (stall_prev) begin
      if (!m_axis_tvalid)
        report_limited("stall_valid", "m_axis_tvalid fell while its beat was stalled");
      else if (pins != stall_pins)
        report_limited("stall_data", $sformatf("egress beat changed while stalled: %s, was %s", beat_text(pins), beat_text(stall_pins)));
    end
    if (!m_axis_tvalid && pins != last_sent)
      report_limited("hold", $sformatf("egress outputs left the last beat sent while m_axis_tvalid was low: %s, last sent %s",
                                       beat_text(pins), beat_text(last_sent)));
    if (m_axis_tvalid && expect_q.size() == 0)
      report_limited("unexpected", $sformatf("m_axis_tvalid high with no beat expected: %s", beat_text(pins)));

    if (m_axis_tvalid && !m_axis_tready)
      stall_length++;
    if (transfer) begin
      if (stall_length == 1)
        drop_cover[egress_pos]++;
      stall_length = 0;
      take_beat(pins);
    end
    stall_prev = m_axis_tvalid && !m_axis_tready;
    stall_pins = pins;
  endfunction

  function automatic void finish_frame(input bit malformed);
    frames++;
    if (malformed)
      malformed_count++;
    // without configuration every header misses and passes unchanged
    if (expect_mode == EXPECT_PASS)
      for (int k = 0; k < 4; k++)
        expect_q.push_back({3'b000, k == 3, malformed ? 32'h0000_6000 : 32'h0000_2000, frame_beat[k]});
  endfunction

  function automatic void track_ingress();
    if (settling || !(s_axis_tvalid && s_axis_tready))
      return;
    idle_cycles = 0;
    if (frame_dropping) begin
      if (s_axis_tlast)
        frame_dropping = 1'b0;
      return;
    end
    if (frame_pos == 0) begin
      headers_started++;
      for (int k = 0; k < 4; k++)
        frame_beat[k] = '0;
    end
    frame_beat[frame_pos] = s_axis_tdata;
    if (s_axis_tlast && frame_pos < 3) begin
      // Back-to-back short headers add up their pad cycles, since framing
      // pads each one after the beats queued ahead of it.
      pad_until = ((pad_until > cycle + 3) ? pad_until : cycle + 3) + (3 - frame_pos);
      finish_frame(1'b1);
      frame_pos = 0;
    end else if (frame_pos == 3) begin
      finish_frame(!s_axis_tlast);
      frame_dropping = !s_axis_tlast;
      frame_pos = 0;
    end else begin
      frame_pos++;
    end
  endfunction

  // s_axis_tready against the headers inside the tile
  function automatic void check_ingress_ready();
    longint occupancy;
    bit padding;
    if (settling || sweep_busy || !rst_n || cycle <= sweep_end_cycle + 2) begin
      room_run = 0;
      return;
    end
    occupancy = headers_started - headers_out;
    padding = cycle <= pad_until;
    if (!s_axis_tready) begin
      tready_low_cycles++;
      if (!padding && occupancy < BUFFER_HEADERS - 2)
        report_limited("ready_low", $sformatf("s_axis_tready low with %0d headers in the tile; it falls at %0d waiting",
                                              occupancy, BUFFER_HEADERS));
    end
    if (occupancy <= BUFFER_HEADERS - 4 && !padding)
      room_run++;
    else
      room_run = 0;
    if (room_run > 4 && !s_axis_tready)
      report_limited("ready_room", $sformatf("s_axis_tready low for no reason, %0d headers in the tile", occupancy));
    if (occupancy > occupancy_peak)
      occupancy_peak = occupancy;
    if (occupancy > 56)
      report_limited("occupancy", $sformatf("%0d headers accepted and not sent; s_axis_tready must fall at %0d waiting",
                                            occupancy, BUFFER_HEADERS));
  endfunction

  function automatic logic next_ready();
    case (sink_mode)
      SINK_ALWAYS: return 1'b1;
      SINK_RANDOM: return $urandom_range(0, 99) < sink_percent;
      SINK_DROPS: return !m_axis_tready || !(m_axis_tvalid && $urandom_range(0, 3) == 0);
      SINK_HOLD: return 1'b0;
      SINK_WAIT: return m_axis_tvalid && !m_axis_tready;
      default: return 1'b0;
    endcase
  endfunction

  function automatic void progress_tick();
    if (sweep_busy || !rst_n)
      idle_cycles = 0;
    else
      idle_cycles++;
    if (idle_cycles > idle_limit)
      stop_fail($sformatf("watchdog: no stream or APB progress for %0d cycles", idle_cycles));
  endfunction

  always @(posedge clk) begin
    cycle++;
    track_core_reset();
    if (core_armed) begin
      check_egress();
      track_ingress();
      check_ingress_ready();
    end
    m_axis_tready <= next_ready();
    progress_tick();
  end

  // ingress driver
  bit ingress_done = 1'b1;
  bit ingress_stop = 1'b0;
  longint ingress_sent = 0;

  function automatic int ingress_gap(input int mode, input int pos, input int header);
    case (mode)
      ING_LIGHT: return ($urandom_range(0, 4) == 0) ? $urandom_range(1, 3) : 0;
      ING_HALF: return $urandom_range(0, 2);
      ING_STALLS: begin
        if (pos == 0 && $urandom_range(0, 9) == 0)
          return $urandom_range(5, 40);
        if (pos == 2 && header % 6 == 5)
          return 20;
        if (header % 3 == 1)
          return $urandom_range(0, 2);
        return 0;
      end
      ING_SPREAD: return (pos == 0) ? $urandom_range(0, 150) : 0;
      default: return 0;
    endcase
  endfunction

  task automatic drive_ingress(input int first, input int last, input int mode);
    int falls;
    int index;
    int pos;
    int header;
    int gap;
    bit aborted;
    bit accepted;
    falls = core_fall_count;
    index = first;
    pos = 0;
    header = 0;
    aborted = 1'b0;
    while (index < last && !aborted && !(ingress_stop && pos == 0)) begin
      gap = (index == first) ? 0 : ingress_gap(mode, pos, header);
      for (int g = 0; g < gap && !aborted; g++) begin
        s_axis_tvalid = 1'b0;
        s_axis_tdata = {8{$urandom}};
        s_axis_tuser = 8'($urandom);
        s_axis_tlast = 1'($urandom);
        @(posedge clk);
        aborted = core_fall_count != falls;
        #(CLK_SKEW_NS);
      end
      if (!aborted) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = in_mem[index][255:0];
        s_axis_tuser = in_mem[index][263:256];
        s_axis_tlast = in_mem[index][264];
        do begin
          @(posedge clk);
          aborted = core_fall_count != falls;
          accepted = s_axis_tready;
          #(CLK_SKEW_NS);
        end while (!aborted && !accepted);
      end
      if (!aborted) begin
        ingress_sent++;
        if (in_mem[index][264]) begin
          pos = 0;
          header++;
        end else begin
          pos++;
        end
        index++;
      end
    end
    s_axis_tvalid = 1'b0;
  endtask

  task automatic start_ingress(input int first, input int last, input int mode);
    ingress_done = 1'b0;
    ingress_stop = 1'b0;
    fork
      begin
        drive_ingress(first, last, mode);
        ingress_done = 1'b1;
      end
    join_none
  endtask

  task automatic wait_sweep();
    longint start;
    start = cycle;
    while (sweep_busy || !rst_n) begin
      @(posedge clk);
      if (cycle - start > SWEEP_CYCLES + 6000)
        stop_fail("the flow-table sweep did not end");
    end
  endtask

  task automatic wait_egress_done(input longint limit, input string what);
    longint start;
    start = cycle;
    while (!(ingress_done && expect_q.size() == 0)) begin
      @(posedge clk);
      if (cycle - start > limit)
        stop_fail($sformatf("%s did not finish in %0d cycles: %0d beats sent, %0d headers out, %0d beats still expected",
                            what, limit, ingress_sent, headers_out, expect_q.size()));
    end
    repeat (40) @(posedge clk);
  endtask

  task automatic wait_headers_out(input longint count, input longint limit);
    longint start;
    start = cycle;
    while (headers_out < count && cycle - start < limit)
      @(posedge clk);
  endtask
