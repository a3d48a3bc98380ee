// ----------------------------------------------------------------------
// anise_evc_tb.sv
// Self-checking top-level testbench of anise_evc
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module anise_evc_tb;

  import evc_pkg::*;
  import evc_model_pkg::*;
  import evc_tb_pkg::*;

  // Must equal the default TABLE_DEPTH of the top
  localparam int MODEL_DEPTH = 8;

  // A word written into an empty event queue is presented by the fifth
  // clk_evt edge after the write and taken at the sixth
  localparam real CROSSING_EVT_PERIODS = 6.0;

  // A hit offered across a core reset is taken at this clk_core edge after
  // the pin rises
  localparam int READY_TAKE_EDGE = 268;

  // Edges of the two clocks closer than this may resolve one edge later
  localparam real CLOSE_EDGE_NS = 1.0;

  // ------------------------------ clocks --------------------------------

  real   core_period_ns = 7.5;
  real   evt_period_ns  = 10.0;
  string period_text;

  logic clk_core   = 1'b0;
  logic clk_evt    = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_evt_n  = 1'b0;

  initial begin
    if ($value$plusargs("period_ns=%s", period_text)) core_period_ns = period_text.atoreal();
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #1.3;
    forever #(evt_period_ns / 2.0) clk_evt = ~clk_evt;
  end

  // ---------------------------- design ----------------------------------

  logic [31:0] hit_data  [LANES];
  logic        hit_valid [LANES];
  wire         hit_ready [LANES];
  wire  [31:0] evt_data  [LANES];
  wire         evt_valid [LANES];
  logic        evt_ready [LANES];
  wire  [7:0]  scan_out;

  anise_evc dut (
    .clk_core   (clk_core),
    .clk_evt    (clk_evt),
    .rst_core_n (rst_core_n),
    .rst_evt_n  (rst_evt_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out),
    .hit0_data  (hit_data[0]),
    .hit1_data  (hit_data[1]),
    .hit2_data  (hit_data[2]),
    .hit3_data  (hit_data[3]),
    .hit0_valid (hit_valid[0]),
    .hit1_valid (hit_valid[1]),
    .hit2_valid (hit_valid[2]),
    .hit3_valid (hit_valid[3]),
    .hit0_ready (hit_ready[0]),
    .hit1_ready (hit_ready[1]),
    .hit2_ready (hit_ready[2]),
    .hit3_ready (hit_ready[3]),
    .evt0_data  (evt_data[0]),
    .evt1_data  (evt_data[1]),
    .evt2_data  (evt_data[2]),
    .evt3_data  (evt_data[3]),
    .evt0_valid (evt_valid[0]),
    .evt1_valid (evt_valid[1]),
    .evt2_valid (evt_valid[2]),
    .evt3_valid (evt_valid[3]),
    .evt0_ready (evt_ready[0]),
    .evt1_ready (evt_ready[1]),
    .evt2_ready (evt_ready[2]),
    .evt3_ready (evt_ready[3])
  );

  // ---------------------------- bench state -----------------------------

  evc_model model;
  prng      ready_random;
  string    test_name;
  int       seed;
  int       error_total;
  bit       monitor_on;

  logic [31:0] hit_queue [LANES][$];
  longint      accepted  [LANES];
  longint      accept_log [LANES][$];
  bit          log_accepts;

  longint core_cycle;
  int     core_low_edges;
  int     core_release_edges;
  int     ready_percent;
  int     ready_edge [LANES];

  // receive side
  realtime last_ready_low_ns [LANES];
  realtime last_rx_ns        [LANES];
  realtime last_reply_ns;
  realtime window_until_ns;
  realtime evt_reset_ns;
  bit      skip_used [LANES];
  bit      reply_skip_used;
  bit      headerless_allowed;
  int      lost_events;
  int      lost_replies;
  int      discarded_words;
  logic [31:0] received [LANES][$];
  longint      evt_edges;
  realtime     evt_edge_ns;
  realtime     first_rx_ns [LANES];
  int          clear_replies;

  // counts read during traffic, checked at the next drain
  int          late_class[$];
  int          late_bin[$];
  longint      late_value[$];

  bit          reply_open;
  logic [31:0] reply_header;
  int          reply_need;
  int          reply_words;
  logic [15:0] reply_upper;
  longint      reply_values[$];
  int          replies_checked;

  // latency
  bit      latency_off;
  realtime rx_history [LANES][$];
  int  latency_checked;
  int  latency_uncontended;
  real latency_worst;
  real latency_log_cycles [LANES][$];
  int  latency_log_ahead  [LANES][$];

  // --------------------------- outstanding ------------------------------

  function automatic int pending_events(int lane);
    lane_state state = model.lanes[lane];
    int        count = 0;
    for (int index = 0; index < state.events.size(); index++) begin
      if (state.events[index].epoch == model.epoch) count++;
    end
    return count;
  endfunction

  function automatic int pending_replies();
    int count = 0;
    for (int index = 0; index < model.replies.size(); index++) begin
      if (model.replies[index].epoch == model.epoch) count++;
    end
    return count;
  endfunction

  // ------------------------------ failures ------------------------------

  function automatic void fail(string message);
    error_total++;
    $display("BENCH FAIL %0t ns: %s", $realtime, message);
  endfunction

  function automatic void finish_run();
    for (int lane = 0; lane < LANES; lane++) begin
      int missing = pending_events(lane);
      if (missing > 0) fail($sformatf("lane %0d: %0d expected events never arrived", lane, missing));
    end
    if (pending_replies() > 0) fail($sformatf("%0d expected replies never arrived", pending_replies()));
    while (model.faults.size() > 0) fail(model.faults.pop_front());

    $display("latency: %0d clusters checked, %0d uncontended, worst %.1f core cycles at the port",
             latency_checked, latency_uncontended, latency_worst);
    $display("replies checked %0d, events lost to resets %0d, replies lost %0d, data words discarded %0d",
             replies_checked, lost_events, lost_replies, discarded_words);
    if (error_total > 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, error_total);
      $error("%s failed with %0d errors", test_name, error_total);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  // ----------------------------- hit drivers ----------------------------

  always @(posedge clk_core) begin
    bit sweep_expected;

    core_cycle++;
    if (!rst_core_n) begin
      core_low_edges++;
      core_release_edges = 0;
    end else begin
      core_low_edges = 0;
      if (core_release_edges < 100000) core_release_edges++;
    end

    // A core reset is synchronized before it acts, so hit_ready may follow
    // the pin by a few cycles. It must then stay low through the sweep.
    sweep_expected = monitor_on && ((!rst_core_n && core_low_edges > 5) ||
                                    (rst_core_n && core_release_edges <= 256));

    for (int lane = 0; lane < LANES; lane++) begin
      if (monitor_on && hit_ready[lane] === 1'b1 && sweep_expected) begin
        fail($sformatf("hit%0d_ready high during core reset or histogram sweep", lane));
      end
      if (!rst_core_n) begin
        ready_edge[lane] = 0;
      end else if (hit_ready[lane] === 1'b1 && ready_edge[lane] == 0) begin
        ready_edge[lane] = core_release_edges;
        if (monitor_on && ready_edge[lane] != READY_TAKE_EDGE) begin
          fail($sformatf("hit%0d_ready first takes a hit at clk_core edge %0d after the reset pin rose, expected %0d",
                         lane, ready_edge[lane], READY_TAKE_EDGE));
        end
      end
      if (monitor_on && hit_valid[lane] && hit_ready[lane] === 1'b1) begin
        model.put_word(lane, hit_data[lane], core_cycle, $realtime);
        accepted[lane]++;
        if (log_accepts) accept_log[lane].push_back(core_cycle);
        void'(hit_queue[lane].pop_front());
      end
    end
    while (model.faults.size() > 0) fail(model.faults.pop_front());

    for (int lane = 0; lane < LANES; lane++) begin
      hit_valid[lane] <= monitor_on && hit_queue[lane].size() > 0;
      hit_data[lane]  <= (hit_queue[lane].size() > 0) ? hit_queue[lane][0] : 32'h0;
    end
  end

  // ---------------------------- event monitors --------------------------

  always @(posedge clk_evt) begin
    evt_edges++;
    evt_edge_ns = $realtime;
    for (int lane = 0; lane < LANES; lane++) begin
      if (monitor_on) begin
        if (!rst_evt_n && evt_valid[lane] !== 1'b0) begin
          fail($sformatf("evt%0d_valid not low during event reset", lane));
        end else if (evt_valid[lane] === 1'b1 && evt_ready[lane]) begin
          if (first_rx_ns[lane] < 0) first_rx_ns[lane] = $realtime;
          receive(lane, evt_data[lane], $realtime);
        end
      end
      if (!evt_ready[lane]) last_ready_low_ns[lane] = $realtime;
      evt_ready[lane] <= ready_random.below(100) < ready_percent;
    end
  end

  function automatic bit in_window(int lane);
    return $realtime <= window_until_ns && !skip_used[lane];
  endfunction

  function automatic bit reply_window();
    return $realtime <= window_until_ns && !reply_skip_used;
  endfunction

  function automatic void receive(int lane, logic [31:0] word, realtime now);
    if (lane == 0 && word[31:30] == CLASS_REPLY) begin
      receive_reply(word, now);
      return;
    end
    if (lane == 0 && reply_open) begin
      if (reply_window()) close_cut_reply();
      else fail($sformatf("event 0x%08h inside a reply (header 0x%08h)", word, reply_header));
      reply_open = 0;
    end
    match_event(lane, word, now);
    last_rx_ns[lane] = now;
    rx_history[lane].push_back(now);
    if (rx_history[lane].size() > 16) void'(rx_history[lane].pop_front());
  endfunction

  function automatic void match_event(int lane, logic [31:0] word, realtime now);
    lane_state state = model.lanes[lane];
    int        found = -1;
    bit        older = 1;

    if (state.events.size() == 0) begin
      fail($sformatf("lane %0d: event 0x%08h that the model did not produce", lane, word));
      return;
    end
    if (state.events[0].word === word) begin
      check_latency(lane, state.events[0], now);
      void'(state.events.pop_front());
      received[lane].push_back(word);
      return;
    end

    for (int index = 1; index < state.events.size() && found < 0; index++) begin
      if (state.events[index].word === word) found = index;
    end
    if (found > 0) begin
      for (int index = 0; index < found; index++) begin
        if (state.events[index].epoch >= state.events[found].epoch) older = 0;
      end
    end

    // Events may be lost to a reset: the tail of those made before a core
    // reset, or one unbroken run of them around an event reset.
    if (found > 0 && (older || in_window(lane))) begin
      if (!older) skip_used[lane] = 1;
      lost_events += found;
      repeat (found) void'(state.events.pop_front());
      void'(state.events.pop_front());
      received[lane].push_back(word);
      return;
    end

    fail($sformatf("lane %0d: event 0x%08h, expected 0x%08h (%s)", lane, word, state.events[0].word,
                   describe_event(state.events[0].word)));
    void'(state.events.pop_front());
  endfunction

  function automatic string describe_event(logic [31:0] word);
    return $sformatf("class %0d row %0d col %0d energy %0d", word[31:30], word[29:20], word[19:11], word[10:0]);
  endfunction

  // ------------------------------ latency -------------------------------

  function automatic void check_latency(int lane, expected_event expected, realtime now);
    real bound;
    real cycles;
    int  late = 0;

    if (latency_off || expected.epoch != model.epoch) return;
    if (last_ready_low_ns[lane] >= expected.accept_ns) return;
    if (model.last_config_cycle >= expected.cycle - 20) return;
    if (lane == 0 && (last_reply_ns >= expected.accept_ns - 20 * core_period_ns || model.replies.size() > 0)) return;
    if (evt_reset_ns >= expected.accept_ns - 40 * core_period_ns && evt_reset_ns <= now) return;

    bound = expected.accept_ns + (10 + expected.ahead) * core_period_ns + CROSSING_EVT_PERIODS * evt_period_ns;

    // Seven earlier words still queued when this one was due means that the
    // eight-word queue may have been full, which counts as contention
    foreach (rx_history[lane][index]) begin
      if (rx_history[lane][index] > bound - CROSSING_EVT_PERIODS * evt_period_ns) late++;
    end
    if (late >= 7) return;

    if (last_rx_ns[lane] + evt_period_ns + 0.01 > bound) bound = last_rx_ns[lane] + evt_period_ns + 0.01;
    cycles = (now - expected.accept_ns) / core_period_ns;

    latency_checked++;
    latency_log_cycles[lane].push_back(cycles);
    latency_log_ahead[lane].push_back(expected.ahead);
    if (expected.ahead == 0) begin
      latency_uncontended++;
      if (cycles > latency_worst) latency_worst = cycles;
    end
    if (now > bound + 0.001) begin
      fail($sformatf("lane %0d: event 0x%08h took %.1f core cycles with %0d ahead, over the bound of %.1f",
                     lane, expected.word, cycles, expected.ahead, (bound - expected.accept_ns) / core_period_ns));
    end
  endfunction

  // ------------------------------- replies ------------------------------

  // A reset of either domain ends a reply that is still open
  function automatic void reset_ends_reply();
    if (reply_open) close_cut_reply();
  endfunction

  function automatic void receive_reply(logic [31:0] word, realtime now);
    last_reply_ns = now;
    if (word[29]) begin
      if (reply_open) begin
        if (reply_window()) close_cut_reply();
        else fail($sformatf("reply header 0x%08h inside reply 0x%08h", word, reply_header));
      end
      reply_open   = 1;
      reply_header = word;
      reply_need   = word[7:0];
      reply_words  = 0;
      reply_values.delete();
      if (word[28:25] == OP_CLEAR_HIST && word[15:8] == 0) begin
        model.clear_reply_seen(core_cycle);
        clear_replies++;
      end
      if (reply_need == 0) finish_reply();
      return;
    end

    if (!reply_open) begin
      if (headerless_allowed && $realtime <= window_until_ns) discarded_words++;
      else fail($sformatf("reply data word 0x%08h without a header", word));
      return;
    end
    if (word[28:16] != 0) fail($sformatf("reply data word 0x%08h has bits 28:16 set", word));
    if (reply_words % 2 == 0) reply_upper = word[15:0];
    else reply_values.push_back({reply_upper, word[15:0]});
    reply_words++;
    if (reply_words == reply_need) finish_reply();
  endfunction

  function automatic bit reply_matches(expected_reply expected, bit complete);
    if (expected.header !== reply_header) return 0;
    if (complete && expected.value_lo.size() != reply_values.size()) return 0;
    foreach (reply_values[index]) begin
      if (index >= expected.value_lo.size()) return 0;
      if (reply_values[index] < expected.value_lo[index] || reply_values[index] > expected.value_hi[index]) return 0;
    end
    return 1;
  endfunction

  function automatic void take_reply(bit complete);
    int found = -1;
    bit older = 1;

    for (int index = 0; index < model.replies.size() && found < 0; index++) begin
      if (reply_matches(model.replies[index], complete)) found = index;
    end
    if (found > 0) begin
      for (int index = 0; index < found; index++) begin
        if (model.replies[index].epoch >= model.replies[found].epoch) older = 0;
      end
    end

    if (found == 0 || (found > 0 && (older || reply_window()))) begin
      if (found > 0 && !older) reply_skip_used = 1;
      if (model.replies[found].during_traffic) begin
        foreach (reply_values[index]) begin
          late_class.push_back(model.replies[found].hist_class);
          late_bin.push_back(model.replies[found].first_bin + index);
          late_value.push_back(reply_values[index]);
        end
      end
      lost_replies += found;
      repeat (found + 1) void'(model.replies.pop_front());
      replies_checked++;
      return;
    end

    if (model.replies.size() == 0) begin
      fail($sformatf("reply 0x%08h that the model did not produce", reply_header));
    end else begin
      expected_reply expected = model.replies[0];
      string         values   = "";
      foreach (expected.value_lo[index]) begin
        if (index < reply_values.size() && (reply_values[index] < expected.value_lo[index] ||
                                             reply_values[index] > expected.value_hi[index])) begin
          values = {values, $sformatf(" value %0d is %0d, expected %0d..%0d", index, reply_values[index],
                                      expected.value_lo[index], expected.value_hi[index])};
        end
      end
      fail($sformatf("reply 0x%08h with %0d values, expected 0x%08h with %0d values%s", reply_header,
                     reply_values.size(), expected.header, expected.value_lo.size(), values));
      void'(model.replies.pop_front());
    end
  endfunction

  function automatic void finish_reply();
    reply_open = 0;
    take_reply(1);
  endfunction

  function automatic void close_cut_reply();
    reply_open = 0;
    take_reply(0);
  endfunction

  // Stimulus and runs sit in a class so that the simulator compiles them
  // once as methods instead of expanding every call in place.
  class bench_runs;

    // ---------------------------- stimulus helpers ------------------------

    task cycles(int count);
      repeat (count) @(posedge clk_core);
    endtask

    task send_words(int lane, logic [31:0] words[$]);
      foreach (words[index]) hit_queue[lane].push_back(words[index]);
    endtask

    task packet(int opcode, int lane, int address, int count = 1,
                          logic [31:0] first = 32'h0, logic [31:0] second = 32'h0);
      hit_queue[0].push_back(header_word(opcode, lane, address, count));
      if (cfg_payload_words(4'(opcode)) >= 1) hit_queue[0].push_back(first);
      if (cfg_payload_words(4'(opcode)) >= 2) hit_queue[0].push_back(second);
    endtask

    task write_reg(int lane, int address, logic [31:0] value);
      packet(OP_WRITE_REG, lane, address, 1, value);
    endtask

    task read_reg(int lane, int address);
      packet(OP_READ_REG, lane, address);
    endtask

    // The payloads' top bytes carry noise, which the model SRAM must ignore
    task write_model(int lane, int address, logic [47:0] windows);
      packet(OP_WRITE_MODEL, lane, address, 1, {8'(address ^ 'h5A), windows[47:24]},
             {8'(lane + 'hC0), windows[23:0]});
    endtask

    task load_models(int first_peak, int last_peak, int style);
      for (int lane = 0; lane < LANES; lane++) begin
        for (int size = 0; size < 16; size++) begin
          for (int peak = first_peak; peak <= last_peak; peak++) begin
            write_model(lane, size * 16 + peak, windows_of(style, lane, size * 16 + peak));
          end
        end
      end
    endtask

    function bit queues_busy();
      for (int lane = 0; lane < LANES; lane++) begin
        if (hit_queue[lane].size() > 0) return 1;
      end
      return 0;
    endfunction

    function bit outputs_pending();
      for (int lane = 0; lane < LANES; lane++) begin
        if (pending_events(lane) > 0) return 1;
      end
      return pending_replies() > 0 || reply_open;
    endfunction

    task wait_sent();
      while (queues_busy()) @(posedge clk_core);
    endtask

    task drain(int limit = 60000, string name = "drain");
      int waited = 0;
      while (queues_busy() || outputs_pending()) begin
        @(posedge clk_core);
        waited++;
        if (waited > limit) begin
          for (int lane = 0; lane < LANES; lane++) begin
            if (hit_queue[lane].size() > 0 || model.lanes[lane].events.size() > 0) begin
              fail($sformatf("%s: lane %0d hung: %0d words unsent, %0d events outstanding, hit_ready %b",
                             name, lane, hit_queue[lane].size(), model.lanes[lane].events.size(), hit_ready[lane]));
            end
          end
          fail($sformatf("%0d replies outstanding", model.replies.size()));
          finish_run();
        end
      end
      cycles(64);

      foreach (late_value[index]) begin
        if (late_value[index] > model.hist_hi[late_class[index]][late_bin[index]]) begin
          fail($sformatf("class %0d bin %0d read %0d during traffic, more than the %0d counted at the next drain",
                         late_class[index], late_bin[index], late_value[index],
                         model.hist_hi[late_class[index]][late_bin[index]]));
        end
      end
      late_class.delete();
      late_bin.delete();
      late_value.delete();
      model.mark_drained(core_cycle);
    endtask

    task check_counters();
      for (int lane = 0; lane < LANES; lane++) begin
        read_reg(lane, 'h20);
        read_reg(lane, 'h21);
        read_reg(lane, 'h22);
      end
      drain();
    endtask

    // Every bin that the model counted is read back, in runs of 16, with the
    // first and last run of each class as a check on empty bins.
    task check_histograms();
      for (int cls = 0; cls < 3; cls++) begin
        int bin = 16;
        packet(OP_READ_HIST, cls, 0, 16);
        packet(OP_READ_HIST, cls, 496, 16);
        while (bin < 496) begin
          if (model.hist_hi[cls][bin] > 0) begin
            packet(OP_READ_HIST, cls, bin, (bin + 16 > 496) ? 496 - bin : 16);
            bin += 16;
          end else begin
            bin++;
          end
        end
      end
      drain();
    endtask

    task final_checks();
      drain();
      check_counters();
      check_histograms();
    endtask

    // Random electron clusters over the whole sensor, cut into lane streams
    task random_frames(prng random, int frames, int frame_rows, int per_row_low, int per_row_high,
                                 int row_offset = 0);
      frame_map map = new(frame_rows);
      for (int frame = 0; frame < frames; frame++) begin
        map.clear();
        for (int row = 0; row < frame_rows; row++) begin
          int clusters = random.range(per_row_low, per_row_high);
          repeat (clusters) void'(map.add_cluster(random, row, random.below(SENSOR_WIDTH), map.electron_energy(random)));
        end
        for (int lane = 0; lane < LANES; lane++) begin
          logic [31:0] words[$];
          map.emit(model.outer_lo[lane], model.outer_hi[lane], words, row_offset);
          send_words(lane, words);
        end
      end
    endtask

    task start_up();
      rst_core_n = 1'b0;
      rst_evt_n  = 1'b0;
      cycles(16);
      #(core_period_ns * 0.3);
      rst_core_n = 1'b1;
      rst_evt_n  = 1'b1;
      monitor_on = 1'b1;
      wait_ready("start-up");
    endtask

    task wait_ready(string phase);
      longint released = core_cycle;
      while (hit_ready[0] !== 1'b1 || hit_ready[1] !== 1'b1 || hit_ready[2] !== 1'b1 || hit_ready[3] !== 1'b1) begin
        @(posedge clk_core);
        if (core_cycle - released > 4000) begin
          fail($sformatf("%s: hit_ready still low 4000 cycles after reset", phase));
          finish_run();
        end
      end
      $display("%s: hit_ready rose %0d cycles after the reset pin", phase, core_cycle - released);
      if (core_cycle - released > 280) fail($sformatf("%s: hit_ready rose later than 280 cycles after reset", phase));
    endtask

    // ------------------------------- runs ---------------------------------

    task run_workload();
      prng     random = new(seed);
      int      frame_rows = 128;
      longint  start_words;
      longint  start_cycle;
      longint  end_words;
      longint  end_cycle;
      realtime start_ns;
      int      shortest;
      real     rate;

      write_reg(0, 'h10, frame_rows - 1);
      load_models(0, 15, VARIED);
      drain();

      // at least 10,000 measured cycles after 300 of warm-up
      do begin
        random_frames(random, 1, frame_rows, 4, 6);
        shortest = hit_queue[0].size();
        for (int lane = 1; lane < LANES; lane++) begin
          if (hit_queue[lane].size() < shortest) shortest = hit_queue[lane].size();
        end
      end while (shortest < 10600);

      cycles(300);
      start_words = accepted[0] + accepted[1] + accepted[2] + accepted[3];
      start_cycle = core_cycle;
      start_ns    = $realtime;
      while (hit_queue[0].size() > 0 && hit_queue[1].size() > 0 && hit_queue[2].size() > 0 && hit_queue[3].size() > 0) begin
        @(posedge clk_core);
      end
      end_words = accepted[0] + accepted[1] + accepted[2] + accepted[3];
      end_cycle = core_cycle;
      rate = real'(end_words - start_words) / real'(end_cycle - start_cycle);
      $display("workload: %0d hit words in %0d cycles", end_words - start_words, end_cycle - start_cycle);
      if (end_cycle - start_cycle < 10000) fail("workload window shorter than 10000 cycles");
      $display("FIGURE hits_per_cycle %.3f", rate);
      $display("FIGURE workload_start_ns %.0f", start_ns);
      $display("FIGURE workload_end_ns %.0f", $realtime);

      final_checks();
    endtask

    task run_single_bin();
      prng      random = new(seed);
      frame_map map = new(32);
      longint   start_words;
      longint   start_cycle;
      longint   end_words;
      longint   end_cycle;
      int       shortest;
      real      rate;
      real      lowest = 4.0;

      write_reg(0, 'h10, 31);
      load_models(0, 7, FLAT);
      drain();

      // clusters that never touch, each summing to 2000..2015 (bin 125)
      do begin
        map.clear();
        map.add_grid(random, 6, 2000, 2015);
        send_map(map);
        shortest = hit_queue[0].size();
        for (int lane = 1; lane < LANES; lane++) begin
          if (hit_queue[lane].size() < shortest) shortest = hit_queue[lane].size();
        end
      end while (shortest < 3300);

      cycles(200);
      start_words = accepted[0] + accepted[1] + accepted[2] + accepted[3];
      start_cycle = core_cycle;
      while (hit_queue[0].size() > 0 && hit_queue[1].size() > 0 && hit_queue[2].size() > 0 && hit_queue[3].size() > 0) begin
        @(posedge clk_core);
      end
      end_words = accepted[0] + accepted[1] + accepted[2] + accepted[3];
      end_cycle = core_cycle;
      rate = real'(end_words - start_words) / real'(end_cycle - start_cycle);
      $display("single_bin: %0d hit words in %0d cycles", end_words - start_words, end_cycle - start_cycle);
      $display("FIGURE single_bin_hits_per_cycle %.3f", rate);
      if (rate < 3.96) fail($sformatf("single_bin: %.3f hits per cycle, below 3.96", rate));

      final_checks();
      for (int cls = 0; cls < 3; cls++) begin
        for (int bin = 0; bin < 512; bin++) begin
          if (model.hist_hi[cls][bin] > 0 && bin != 125) begin
            fail($sformatf("single_bin stimulus reached class %0d bin %0d", cls, bin));
          end
        end
      end

      // One bin of each bank in turn, at a third of an update per cycle and
      // lane. That is more than a bank retires, so only merging keeps the rate.
      // A lane may wait for credit here, which the latency check can't see.
      write_reg(0, 'h10, 511);
      drain();
      latency_off = 1;
      for (int bank = 0; bank < BANKS; bank++) begin
        send_bank_bin(bank);
        cycles(300);
        start_words = accepted[0] + accepted[1] + accepted[2] + accepted[3];
        start_cycle = core_cycle;
        while (hit_queue[0].size() > 0 && hit_queue[1].size() > 0 && hit_queue[2].size() > 0 && hit_queue[3].size() > 0) begin
          @(posedge clk_core);
        end
        end_words = accepted[0] + accepted[1] + accepted[2] + accepted[3];
        end_cycle = core_cycle;
        rate = real'(end_words - start_words) / real'(end_cycle - start_cycle);
        $display("single_bin bank %0d: %0d hit words in %0d cycles", bank, end_words - start_words, end_cycle - start_cycle);
        if (rate < 3.96) fail($sformatf("single_bin bank %0d: %.3f hits per cycle, below 3.96", bank, rate));
        if (rate < lowest) lowest = rate;
        drain();
      end
      $display("FIGURE single_bin_lowest_bank_hits_per_cycle %.3f", lowest);

      for (int cls = 0; cls < 3; cls++) clear_four_bins(cls);
      latency_off = 0;
      final_checks();
    endtask

    // A clear of one class during traffic in four bins of each of its banks.
    // While the clear holds the banks, every queue must take its four bins
    // and merge all later updates into them, so no lane waits for credit.
    task clear_four_bins(int cls);
      int     first_bins [3] = '{100, 200, 30};
      int     header_index   = 600;
      int     replies_before = clear_replies;
      longint header_taken;
      longint start_words;
      longint start_cycle;
      longint end_words;
      longint end_cycle;
      real    rate;

      for (int lane = 0; lane < LANES; lane++) begin
        logic [31:0] words[$];
        for (int row = 0; row < 512; row++) begin
          int sum  = (first_bins[cls] + (row + lane) % 8) * 16 + 5;
          int side = sum / 3;
          int col  = model.own_lo[lane] + ((row % 2 == 0) ? 10 : 60);
          // keep the peak above the high threshold
          if (sum - 2 * side <= 'h100) side = (sum - 300) / 2;
          if (lane == 0 && words.size() == header_index) words.push_back(header_word(OP_CLEAR_HIST, cls, 0));
          words.push_back(pixel_word(row, col, sum - 2 * side));
          words.push_back(pixel_word(row, col + 1, side));
          words.push_back(pixel_word(row, col + 2, side, 1));
        end
        send_words(lane, words);
      end

      header_taken = accepted[0] + header_index + 1;
      while (accepted[0] < header_taken) @(posedge clk_core);
      start_words = accepted[0] + accepted[1] + accepted[2] + accepted[3];
      start_cycle = core_cycle;
      while (clear_replies == replies_before && core_cycle - start_cycle < 2000) @(posedge clk_core);
      end_words = accepted[0] + accepted[1] + accepted[2] + accepted[3];
      end_cycle = core_cycle;

      rate = real'(end_words - start_words) / real'(end_cycle - start_cycle);
      $display("single_bin clear of class %0d: %0d hit words in %0d cycles", cls, end_words - start_words,
               end_cycle - start_cycle);
      if (clear_replies == replies_before) fail($sformatf("single_bin clear of class %0d: no reply", cls));
      for (int lane = 0; lane < LANES; lane++) begin
        if (hit_queue[lane].size() == 0) fail($sformatf("single_bin clear of class %0d: lane %0d ran dry before the reply", cls, lane));
      end
      if (rate < 3.96) fail($sformatf("single_bin clear of class %0d: %.3f hits per cycle, below 3.96", cls, rate));
      drain();
    endtask

    // A run of three pixels per row and lane, alternating between two places
    // so that every row closes one cluster. Under the flat model every sum
    // falls in one bin of the given bank.
    task send_bank_bin(int bank);
      int bank_bins [BANKS] = '{100, 101, 200, 201, 50, 51};
      int sum = bank_bins[bank] * 16 + 5;

      for (int lane = 0; lane < LANES; lane++) begin
        logic [31:0] words[$];
        for (int row = 0; row < 512; row++) begin
          int col = model.own_lo[lane] + ((row % 2 == 0) ? 10 : 60);
          words.push_back(pixel_word(row, col, sum - 2 * (sum / 3)));
          words.push_back(pixel_word(row, col + 1, sum / 3));
          words.push_back(pixel_word(row, col + 2, sum / 3, 1));
        end
        send_words(lane, words);
      end
    endtask

    task send_map(frame_map map, int row_offset = 0, int first_lane = 0);
      for (int lane = first_lane; lane < LANES; lane++) begin
        logic [31:0] words[$];
        map.emit(model.outer_lo[lane], model.outer_hi[lane], words, row_offset);
        send_words(lane, words);
      end
    endtask

    task run_config();
      prng random = new(seed);
      int  addresses [$] = '{'h00, 'h01, 'h02, 'h03, 'h04, 'h05, 'h10, 'h11, 'h12, 'h20, 'h21, 'h22};
      int  opcodes [$]   = '{0, 6, 7, 12, 15};

      // reset values, every register of every lane
      for (int lane = 0; lane < LANES; lane++) begin
        foreach (addresses[index]) read_reg(lane, addresses[index]);
      end
      drain();

      // writes and read-back
      write_reg(1, 'h00, 'h180);
      write_reg(2, 'h01, 250);
      write_reg(2, 'h02, 256);
      write_reg(2, 'h03, 383);
      write_reg(2, 'h04, 386);
      write_reg(1, 'h05, 3);
      write_reg(3, 'h10, 200);
      write_reg(0, 'h11, 5);
      write_reg(0, 'h12, 1);
      for (int lane = 0; lane < LANES; lane++) begin
        for (int address = 0; address <= 5; address++) read_reg(lane, address);
      end
      read_reg(2, 'h10);
      read_reg(3, 'h11);
      read_reg(1, 'h12);

      // refused writes and reads
      write_reg(0, 'h20, 'h55);
      write_reg(1, 'h21, 'h55);
      write_reg(2, 'h22, 'h55);
      write_reg(3, 'h06, 'h55);
      write_reg(0, 'h13, 'h55);
      write_reg(1, 'hFF, 'h55);
      read_reg(0, 'h06);
      read_reg(1, 'h30);
      read_reg(2, 'hFF);
      read_reg(0, 'h20);

      // unknown opcodes
      foreach (opcodes[index]) packet(opcodes[index], index % 4, 17 * index + 3);
      write_reg(0, 'h10, 15);
      drain();

      // model entries, then clusters classified with them and the new shifts
      load_models(0, 15, VARIED);
      drain();
      begin
        frame_map map = new(16);
        map.add_grid(random, 4, 2000, 3200);
        send_map(map);
      end
      drain();

      // histogram reads, refused reads and clears
      check_histograms();
      packet(OP_READ_HIST, 3, 40, 4);
      packet(OP_READ_HIST, 0, 505, 16);
      packet(OP_READ_HIST, 1, 511, 2);
      packet(OP_READ_HIST, 2, 511, 1);
      packet(OP_READ_HIST, 0, 496, 16);
      packet(OP_CLEAR_HIST, 0, 0);
      check_histograms();
      packet(OP_CLEAR_HIST, 3, 0);
      check_histograms();

      // back to the reset values for the traffic below
      write_reg(1, 'h00, 'h100);
      write_reg(2, 'h01, 252);
      write_reg(2, 'h02, 256);
      write_reg(2, 'h03, 383);
      write_reg(2, 'h04, 387);
      write_reg(1, 'h05, 0);
      write_reg(0, 'h10, 15);
      write_reg(0, 'h11, 4);
      write_reg(0, 'h12, 0);
      drain();

      // counts in class 2 (bins 37 to 39) that the traffic below cannot reach
      for (int lane = 0; lane < LANES; lane++) write_model(lane, 2, {12'd4000, 12'd4095, 12'd4095, 12'd4095});
      drain();
      begin
        frame_map map = new(16);
        for (int row = 0; row < 15; row += 2) begin
          for (int lane = 0; lane < LANES; lane++) map.add(row, model.own_lo[lane] + 50, 600 + 16 * (row % 3));
        end
        send_map(map);
      end
      drain();
      load_models(0, 7, NO_BACKSCATTER);
      drain();

      // Packets between lane 0's hits while every lane carries traffic. None
      // of them changes what the traffic does, so their outcome is fixed.
      for (int frame = 0; frame < 6; frame++) begin
        frame_map    map = new(16);
        logic [31:0] words[$];
        map.add_grid(random, 5, 1100, 2900);
        send_map(map, 0, 1);
        map.emit(model.outer_lo[0], model.outer_hi[0], words);
        foreach (words[index]) begin
          hit_queue[0].push_back(words[index]);
          if (index % 9 == 4) begin
            case ((index / 9) % 6)
              0: read_reg(random.below(4), random.below(6));
              1: packet(OP_READ_HIST, 2, 32, 16);
              2: write_model(random.below(4), 16 * random.below(16) + 12, varied_windows(1, 7));
              3: packet(9, 1, 300);
              4: write_reg(3, 'h00, 'h100);
              default: read_reg(0, 'h10);
            endcase
          end
        end
      end
      final_checks();
    endtask

    // Directed cases as (row, column, energy) triples on one frame of rows 0
    // to 15, columns counted from each lane's own band, sent on every lane
    task run_case(string name, int count, int pixels [$]);
      frame_map map = new(16);
      int       received_before [LANES];

      foreach (received_before[lane]) received_before[lane] = received[lane].size();
      for (int index = 0; index < pixels.size(); index += 3) begin
        for (int lane = 0; lane < LANES; lane++) map.add(pixels[index], pixels[index + 1] + model.own_lo[lane], pixels[index + 2]);
      end
      send_map(map);
      expect_clusters(name, count, received_before);
    endtask

    // A directed case drains in a few hundred cycles, so a longer wait is a hang
    task expect_clusters(string name, int count, int received_before [LANES]);
      drain(4000, name);
      for (int lane = 0; lane < LANES; lane++) begin
        if (received[lane].size() - received_before[lane] != count) begin
          fail($sformatf("%s on lane %0d gave %0d clusters, expected %0d", name, lane,
                         received[lane].size() - received_before[lane], count));
        end
      end
    endtask

    task run_rows();
      prng random = new(seed);
      int  received_before [LANES];

      write_reg(0, 'h10, 15);
      load_models(0, 15, VARIED);
      drain();

      // row boundaries
      run_case("join across a row end", 1, '{5, 30, 500, 6, 29, 400});
      run_case("no join past a marker", 2, '{4, 10, 500, 6, 10, 400});
      run_case("no join two columns away", 2, '{5, 30, 500, 6, 32, 400});
      run_case("bridge", 1, '{2, 10, 600, 2, 14, 700, 3, 11, 300, 3, 12, 300, 3, 13, 300});
      run_case("bridge of two hot clusters", 1, '{2, 10, 900, 2, 13, 900, 3, 11, 200, 3, 12, 200});

      // first hit after an explicit marker of the same row
      foreach (received_before[lane]) received_before[lane] = received[lane].size();
      for (int lane = 0; lane < LANES; lane++) begin
        int base = model.own_lo[lane];
        send_words(lane, '{pixel_word(0, base + 20, 700), marker_word(0, base), pixel_word(1, base + 21, 300, 1),
                           pixel_word(2, base + 40, 700), marker_word(2, base), pixel_word(3, base + 42, 600, 1)});
        for (int row = 4; row < 16; row++) hit_queue[lane].push_back(marker_word(row, base));
      end
      expect_clusters("hit after a marker", 3, received_before);

      // runs at full rate
      run_case("horizontal run", 1, '{3, 10, 300, 3, 11, 800, 3, 12, 300});
      run_case("long horizontal run", 1, '{3, 10, 300, 3, 11, 300, 3, 12, 300, 3, 13, 300,
                                            3, 14, 800, 3, 15, 300, 3, 16, 300, 3, 17, 300});
      run_case("diagonal run", 1, '{3, 10, 300, 4, 11, 800, 5, 12, 300, 6, 13, 300});
      run_case("anti-diagonal run", 1, '{3, 13, 300, 4, 12, 800, 5, 11, 300, 6, 10, 300});
      run_case("vertical run", 1, '{3, 10, 300, 4, 10, 800, 5, 10, 300});
      run_case("two runs side by side", 2, '{3, 10, 800, 3, 11, 300, 3, 13, 800, 3, 14, 300});
      run_case("U shape", 1, '{3, 10, 400, 3, 14, 400, 4, 10, 400, 4, 14, 400,
                                5, 10, 400, 5, 11, 900, 5, 12, 400, 5, 13, 400, 5, 14, 400});
      run_case("peak tie keeps the first", 1, '{3, 10, 700, 3, 11, 700, 4, 10, 700});

      // the hull of a ring is no neighbour of its centre
      run_case("ring and centre", 2, '{1, 10, 400, 1, 11, 400, 1, 12, 400, 1, 13, 400, 1, 14, 400,
                                        2, 10, 400, 2, 14, 400, 3, 12, 900});
      run_case("ring and centre after a pixel", 3, '{1, 10, 400, 1, 11, 400, 1, 12, 400, 1, 13, 400, 1, 14, 400,
                                                    2, 10, 400, 2, 14, 400, 3, 2, 500, 3, 12, 900});
      run_case("ring and centre after a marker", 2, '{1, 10, 400, 1, 11, 400, 1, 12, 400, 1, 13, 400, 1, 14, 400,
                                                     2, 10, 400, 2, 14, 400, 4, 12, 900});

      // Entries 0 to 5 open in row 0, entry 6 in row 1 and entry 7 in row 2.
      // Row 3 closes 3 and 7, then 6, then 4 and 5, and gives entries 3, 6
      // and 4 new clusters. Row 4 closes entry 6 again while 5 still waits.
      run_case("slot filled again ahead of a waiting close", 12,
               '{0, 10, 400, 0, 14, 400, 0, 18, 400, 0, 22, 400, 0, 48, 400, 0, 58, 400,
                 1, 10, 400, 1, 14, 400, 1, 18, 400, 1, 22, 400, 1, 32, 400, 1, 48, 400, 1, 58, 400,
                 2, 10, 400, 2, 14, 400, 2, 18, 400, 2, 22, 400, 2, 26, 400, 2, 32, 400, 2, 48, 400, 2, 58, 400,
                 3, 10, 400, 3, 14, 400, 3, 18, 400, 3, 29, 400, 3, 36, 400, 3, 63, 400,
                 4, 38, 400, 4, 64, 400});

      // The same order with entries 2 and 3 closing behind entry 6, so that
      // entry 3 is the close that still waits
      run_case("slot filled again ahead of a waiting close, entry 3 waits", 12,
               '{0, 10, 400, 0, 14, 400, 0, 48, 400, 0, 58, 400,
                 1, 10, 400, 1, 14, 400, 1, 18, 400, 1, 22, 400, 1, 32, 400, 1, 48, 400, 1, 58, 400,
                 2, 10, 400, 2, 14, 400, 2, 18, 400, 2, 22, 400, 2, 26, 400, 2, 32, 400, 2, 48, 400, 2, 58, 400,
                 3, 10, 400, 3, 14, 400, 3, 18, 400, 3, 29, 400, 3, 36, 400, 3, 63, 400,
                 4, 38, 400, 4, 64, 400});

      // dense random traffic with a busy event port
      ready_percent = 70;
      random_frames(random, 10, 16, 6, 10);
      drain();
      ready_percent = 100;

      // A merge at every column of the overlapped band. The pixel under the
      // far end of the merged-away cluster comes two words after the merge
      // and must join the merged cluster.
      write_reg(0, 'h10, 399);
      drain();
      for (int lane = 0; lane < LANES; lane++) begin
        logic [31:0] words[$];
        int          first = model.outer_lo[lane];
        int          row   = 0;
        for (int col = first + 5; col <= model.outer_hi[lane] && col < first + 144; col++) begin
          words.push_back(pixel_word(row, col - 5, 400));
          words.push_back(pixel_word(row, col - 2, 200));
          words.push_back(pixel_word(row, col - 1, 200));
          words.push_back(pixel_word(row, col, 200, 1));
          words.push_back(pixel_word(row + 1, col - 4, 200));
          words.push_back(pixel_word(row + 1, col - 3, 200));
          words.push_back(pixel_word(row + 1, col - 2, 200));
          words.push_back(pixel_word(row + 1, col, 300, 1));
          words.push_back(marker_word(row + 2, first));
          row += 3;
        end
        while (row < 400) begin
          words.push_back(marker_word(row, first));
          row++;
        end
        send_words(lane, words);
      end
      drain();
      final_checks();
    endtask

    task run_overflow();
      frame_map map = new(64);
      int       received_before [LANES];

      write_reg(0, 'h10, 63);
      load_models(0, 15, VARIED);
      drain();

      // nine isolated pixels in row 10, then eight in row 50 and an earlier column in row 51
      for (int lane = 0; lane < LANES; lane++) begin
        int base = model.own_lo[lane];
        for (int slot = 0; slot <= MODEL_DEPTH; slot++) map.add(10, base + 5 + 3 * slot, 300 + 16 * slot);
        for (int slot = 0; slot < MODEL_DEPTH; slot++) map.add(50, base + 5 + 3 * slot, 300 + 16 * slot);
        map.add(51, base + 1, 500);
        map.add(51, base + 40, 500);
      end
      foreach (received_before[lane]) received_before[lane] = received[lane].size();
      send_map(map);
      expect_clusters("overflow rows", 2 * MODEL_DEPTH + 3, received_before);
      for (int lane = 0; lane < LANES; lane++) begin
        if (model.evict_count[lane] != 2) fail($sformatf("model counted %0d evictions on lane %0d", model.evict_count[lane], lane));
      end

      // eight closes by a marker, then eight new clusters at full rate
      log_accepts = 1;
      for (int lane = 0; lane < LANES; lane++) begin
        logic [31:0] words[$];
        int          base = model.own_lo[lane];
        accept_log[lane].delete();
        for (int row = 0; row < 20; row++) words.push_back(marker_word(row, base));
        for (int slot = 0; slot < MODEL_DEPTH; slot++) words.push_back(pixel_word(20, base + 5 + 3 * slot, 400, slot == MODEL_DEPTH - 1));
        words.push_back(marker_word(21, base));
        for (int slot = 0; slot < MODEL_DEPTH; slot++) words.push_back(pixel_word(22, base + 6 + 3 * slot, 400, slot == MODEL_DEPTH - 1));
        for (int row = 23; row < 64; row++) words.push_back(marker_word(row, base));
        send_words(lane, words);
      end
      drain();
      for (int lane = 0; lane < LANES; lane++) begin
        for (int index = 21; index <= 20 + 2 * MODEL_DEPTH && index < accept_log[lane].size(); index++) begin
          if (accept_log[lane][index] != accept_log[lane][index - 1] + 1) begin
            fail($sformatf("lane %0d: hit_ready fell between words %0d and %0d of the eight-close case",
                           lane, index - 1, index));
          end
        end
      end
      log_accepts = 0;
      final_checks();
    endtask

    // Runs of width v and v+1 across each seam, one run per row pair
    task run_seams();
      int reach = 4;

      write_reg(0, 'h10, 127);
      load_models(0, 15, VARIED);
      drain();

      for (int seam = 128; seam < SENSOR_WIDTH; seam += 128) begin
        frame_map map = new(128);
        int       row = 0;
        int       run_row [$];
        int       run_width [$];
        int       run_first [$];
        int       run_peak [$];
        int       received_before [LANES];

        foreach (received_before[lane]) received_before[lane] = received[lane].size();
        for (int width = reach; width <= reach + 1; width++) begin
          for (int first = seam - width; first <= seam; first++) begin
            for (int peak = 0; peak < width; peak++) begin
              for (int col = first; col < first + width; col++) map.add(row, col, (col == first + peak) ? 900 : 350);
              run_row.push_back(row);
              run_width.push_back(width);
              run_first.push_back(first);
              run_peak.push_back(first + peak);
              row += 2;
            end
          end
        end
        send_map(map);
        drain();

        foreach (run_row[index]) begin
          int owners = 0;
          int owner  = -1;
          for (int lane = seam / 128 - 1; lane <= seam / 128; lane++) begin
            for (int position = received_before[lane]; position < received[lane].size(); position++) begin
              if (received[lane][position][29:20] == run_row[index]) begin
                owners++;
                owner = lane;
              end
            end
          end
          if (run_width[index] <= reach && (owners != 1 || owner != run_peak[index] / 128)) begin
            fail($sformatf("seam %0d: run of %0d from column %0d peaking at %0d kept by %0d lanes (lane %0d)",
                           seam, run_width[index], run_first[index], run_peak[index], owners, owner));
          end
          if (owners > 1) fail($sformatf("seam %0d: run from column %0d kept twice", seam, run_first[index]));
          if (run_width[index] == reach + 1 && run_first[index] == seam - reach && run_peak[index] == seam && owners != 0) begin
            fail($sformatf("seam %0d: run of %0d from column %0d should be lost", seam, reach + 1, seam - reach));
          end
        end
      end
      final_checks();
    endtask

    // One single-pixel cluster per row and lane, whose sum picks the bin. Each
    // word closes the cluster of the row before, so closes come every cycle.
    task send_bins(int bin_lists [LANES][$], int first_row = 0);
      for (int lane = 0; lane < LANES; lane++) begin
        for (int index = 0; index < bin_lists[lane].size(); index++) begin
          hit_queue[lane].push_back(pixel_word((first_row + index) % 1024, model.own_lo[lane] + 10 + 50 * (index % 2),
                                               bin_lists[lane][index] * 16 + 8, 1));
        end
      end
    endtask

    // Bins of all three classes and both parities, so that every bank is busy
    function int mixed_bin(prng random);
      int pick = random.below(10);
      if (pick < 4) return 96 + random.below(24);
      if (pick < 7) return 190 + random.below(24);
      return 30 + random.below(24);
    endfunction

    task run_banks();
      prng random = new(seed);
      int  bin_lists [LANES][$];
      int  pattern [$];

      load_models(0, 15, FLAT);
      drain();

      // one lane: A-B-A and A-B-C-A into bank 0, then into bank 1
      repeat (20) begin
        pattern = '{100, 102, 100, 100, 102, 104, 100, 101, 103, 101, 101, 103, 105, 101};
        foreach (pattern[index]) bin_lists[1].push_back(pattern[index]);
      end
      send_bins(bin_lists);
      drain();

      // across lanes: every lane closes a cluster in the same cycles. This
      // is more than a bank and an event port retire, which is contention.
      latency_off = 1;
      repeat (3) begin
        for (int lane = 0; lane < LANES; lane++) bin_lists[lane].delete();
        for (int step = 0; step < 200; step++) begin
          case ((step / 50) % 4)
            0: pattern = '{100, 102, 100, 104};
            1: pattern = '{100, 102, 104, 100};
            2: pattern = '{110, 110, 110, 110};
            default: pattern = '{100 + 2 * random.below(3), 100 + 2 * random.below(3), 101 + 2 * random.below(2), 100 + random.below(6)};
          endcase
          for (int lane = 0; lane < LANES; lane++) bin_lists[lane].push_back(pattern[lane]);
        end
        send_bins(bin_lists, 300);
        drain();
      end
      check_histograms();

      // Clears during traffic. Counts before each clear are large, so a
      // count that survives a sweep falls outside the allowed range.
      for (int lane = 0; lane < LANES; lane++) begin
        bin_lists[lane].delete();
        for (int step = 0; step < 600; step++) bin_lists[lane].push_back(mixed_bin(random));
      end
      send_bins(bin_lists);
      drain();
      for (int lane = 0; lane < LANES; lane++) begin
        bin_lists[lane].delete();
        for (int step = 0; step < 2400; step++) bin_lists[lane].push_back(mixed_bin(random));
      end
      begin
        logic [31:0] lane0_words[$];
        send_bins(bin_lists, 600);
        lane0_words = hit_queue[0];
        hit_queue[0].delete();
        foreach (lane0_words[index]) begin
          if (index == 300) packet(OP_CLEAR_HIST, 0, 0);
          if (index == 900) packet(OP_CLEAR_HIST, 3, 0);
          hit_queue[0].push_back(lane0_words[index]);
        end
      end
      drain();
      check_histograms();

      // A quiet clear leaves exact counts again for the reads below
      packet(OP_CLEAR_HIST, 3, 0);
      drain();

      // reads during traffic, whose order against the updates is free
      for (int lane = 0; lane < LANES; lane++) begin
        bin_lists[lane].delete();
        for (int step = 0; step < 1200; step++) bin_lists[lane].push_back(mixed_bin(random));
      end
      begin
        logic [31:0] lane0_words[$];
        int          first_bins [$] = '{96, 112, 190, 206, 30, 46};
        send_bins(bin_lists, 200);
        lane0_words = hit_queue[0];
        hit_queue[0].delete();
        model.reads_during_traffic = 1;
        foreach (lane0_words[index]) begin
          if (index % 15 == 5) packet(OP_READ_HIST, ((index / 15) % 6) / 2, first_bins[(index / 15) % 6], 16);
          hit_queue[0].push_back(lane0_words[index]);
        end
      end
      wait_sent();
      model.reads_during_traffic = 0;
      drain();
      latency_off = 0;
      final_checks();
    endtask

    task run_row_errors();
      int base;

      load_models(0, 15, VARIED);
      drain();
      ready_percent = 80;

      // control words on lanes 1 to 3, inside a row and between rows
      for (int lane = 1; lane < LANES; lane++) begin
        base = model.own_lo[lane];
        send_words(lane, '{pixel_word(0, base + 10, 500), 32'h0000_0000, pixel_word(0, base + 11, 300, 1),
                           header_word(OP_READ_REG, 0, 'h20), pixel_word(1, base + 12, 400, 1),
                           marker_word(2, base)});
      end

      // skipped rows without and with a row end, rows that go backwards
      for (int lane = 0; lane < LANES; lane++) begin
        base = model.own_lo[lane];
        send_words(lane, '{pixel_word(10, base + 20, 600), pixel_word(11, base + 21, 300, 1),
                           pixel_word(12, base + 40, 600, 1), marker_word(13, base),
                           pixel_word(120, base + 64, 500, 1), pixel_word(122, base + 65, 500, 1), marker_word(123, base),
                           pixel_word(30, base + 70, 700), pixel_word(30, base + 71, 300, 1),
                           pixel_word(29, base + 71, 700, 1), marker_word(30, base),
                           marker_word(32, base), pixel_word(33, base + 5, 700), marker_word(35, base)});
      end
      drain();

      // pixels outside the overlapped band, one of them carrying the row end
      for (int lane = 0; lane < LANES; lane++) begin
        base = model.own_lo[lane];
        send_words(lane, '{pixel_word(40, base + 30, 700), pixel_word(40, (base + 300) % 512, 700),
                           pixel_word(40, (base + 200) % 512, 700, 1), pixel_word(41, base + 31, 300, 1),
                           marker_word(42, base)});
      end
      drain();

      // out-of-band pixels that also break the row order count twice
      for (int lane = 0; lane < LANES; lane++) begin
        base = model.own_lo[lane];
        send_words(lane, '{pixel_word(44, base + 30, 700), pixel_word(45, (base + 300) % 512, 700),
                           pixel_word(45, base + 31, 300, 1), pixel_word(48, (base + 200) % 512, 700, 1),
                           marker_word(49, base)});
      end
      drain();

      // a band wider than 144 columns loses its last columns
      write_reg(2, 'h01, 200);
      write_reg(2, 'h04, 383);
      drain();
      send_words(2, '{pixel_word(50, 300, 700, 1), pixel_word(51, 343, 700), pixel_word(51, 344, 700),
                      pixel_word(51, 360, 700, 1), marker_word(52, 256), marker_word(53, 256)});
      drain();
      write_reg(2, 'h01, 252);
      write_reg(2, 'h04, 387);
      drain();

      ready_percent = 100;
      final_checks();
    endtask

    // Bursts of k clusters closing together at a frame end, k = 1 to depth
    task run_burst();
      write_reg(0, 'h10, 7);
      load_models(0, 15, VARIED);
      drain();

      for (int lane = 0; lane < LANES; lane++) begin
        latency_log_cycles[lane].delete();
        latency_log_ahead[lane].delete();
      end
      for (int burst = 1; burst <= MODEL_DEPTH; burst++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          logic [31:0] words[$];
          int          base = model.own_lo[lane];
          for (int row = 0; row < 7; row++) words.push_back(marker_word(row, base));
          for (int slot = 0; slot < burst; slot++) words.push_back(pixel_word(7, base + 4 + 7 * slot, 300 + 40 * slot, slot == burst - 1));
          send_words(lane, words);
          drain();
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        string line = "";
        for (int index = 0; index < latency_log_cycles[lane].size(); index++) begin
          line = {line, $sformatf(" %0d:%.1f", latency_log_ahead[lane][index], latency_log_cycles[lane][index])};
        end
        $display("burst lane %0d, clusters ahead:port latency in core cycles:%s", lane, line);
      end
      final_checks();
    endtask

    // Class 2 counts that the reset traffic never adds to, so that reads of
    // them during traffic have a fixed outcome
    task fill_backscatter();
      for (int lane = 0; lane < LANES; lane++) write_model(lane, 2, {12'd4000, 12'd4095, 12'd4095, 12'd4095});
      drain();
      for (int lane = 0; lane < LANES; lane++) begin
        for (int row = 1000; row < 1024; row++) begin
          hit_queue[lane].push_back(pixel_word(row, model.own_lo[lane] + 10 + 50 * (row % 2), 600 + 16 * (row % 3), 1));
        end
      end
      drain();
      load_models(0, 15, NO_BACKSCATTER);
      drain();
    endtask

    // Rows run on without a frame end. Lane 0 carries a packet every 40
    // words, so that long replies are on event lane 0 when a reset comes.
    task reset_traffic(prng random);
      for (int block = 0; block < 8; block++) begin
        frame_map    map = new(64);
        logic [31:0] words[$];
        for (int row = 0; row < 64; row++) begin
          repeat (random.range(4, 6)) void'(map.add_cluster(random, row, random.below(SENSOR_WIDTH), map.electron_energy(random)));
        end
        send_map(map, 64 * block, 1);
        map.emit(model.outer_lo[0], model.outer_hi[0], words, 64 * block);
        foreach (words[index]) begin
          hit_queue[0].push_back(words[index]);
          if (index % 40 == 20) begin
            if (index % 80 == 20) packet(OP_READ_HIST, 2, 32, 16);
            else read_reg(index % 4, index % 6);
          end
        end
      end
    endtask

    // Row that continues a lane's stream, so that no row error is counted
    function int next_row(int lane);
      if (!model.lanes[lane].frame_open || model.lanes[lane].expected_row > 1000) return 0;
      return model.lanes[lane].expected_row;
    endfunction

    // One single-pixel cluster per lane, closed by a row marker
    task send_closed_clusters();
      for (int lane = 0; lane < LANES; lane++) begin
        int row = next_row(lane);
        send_words(lane, '{pixel_word(row, model.own_lo[lane] + 10, 600, 1), marker_word(row + 1, model.own_lo[lane])});
      end
    endtask

    // A word held at each event port must stay until the flush withdraws it
    // at the third clk_evt edge after the core logic enters reset. Hits
    // offered across the release are taken at the stated edge, which the
    // hit driver checks.
    task core_reset_held_words();
      realtime entered_ns;
      int      late;
      int      waited = 0;

      drain();
      ready_percent = 0;
      repeat (2) @(posedge clk_evt);
      send_closed_clusters();
      while (evt_valid[0] !== 1'b1 || evt_valid[1] !== 1'b1 || evt_valid[2] !== 1'b1 || evt_valid[3] !== 1'b1) begin
        @(posedge clk_core);
        waited++;
        if (waited > 200) begin
          fail("held words: an event port presented no word within 200 cycles");
          break;
        end
      end

      // fall where the core logic enters reset well clear of a clk_evt edge
      do begin
        @(posedge clk_core);
        entered_ns = $realtime + 4 * core_period_ns;
      end while (evt_edge_ns + evt_period_ns * $ceil((entered_ns - evt_edge_ns) / evt_period_ns) - entered_ns
                 < CLOSE_EDGE_NS);
      #(core_period_ns * 0.37);
      rst_core_n      = 1'b0;
      window_until_ns = $realtime + 1.0e6;
      repeat (4) @(posedge clk_core);
      entered_ns = $realtime;
      for (int edge_index = 1; edge_index <= 5; edge_index++) begin
        @(posedge clk_evt);
        if (edge_index == 1) late = ($realtime - entered_ns < CLOSE_EDGE_NS) ? 1 : 0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (edge_index <= 3 && evt_valid[lane] !== 1'b1) begin
            fail($sformatf("evt%0d_valid fell before the third clk_evt edge after the core logic entered reset", lane));
          end
          if (edge_index >= 4 + late && evt_valid[lane] !== 1'b0) begin
            fail($sformatf("evt%0d_valid still high after the third clk_evt edge after the core logic entered reset", lane));
          end
        end
      end

      ready_percent = 100;
      cycles(12);
      send_closed_clusters();
      reset_ends_reply();
      #(core_period_ns * 0.21);
      rst_core_n = 1'b1;
      model.reset_core();
      wait_ready("core reset with words held");
      window_until_ns = $realtime;
    endtask

    // The first word after an event reset, waiting in each lane since the
    // reset began, must be taken at its stated edge. The three resets fall
    // at the three phases of clk_evt against clk_core.
    task evt_reset_first_words(int phase);
      realtime rise_ns;
      realtime state_end_ns;
      realtime write_ns;
      realtime expected_ns;
      int      late;

      drain();
      do @(posedge clk_evt); while (evt_edges % 3 != phase);
      #(evt_period_ns * 0.43);
      rst_evt_n    = 1'b0;
      evt_reset_ns = $realtime;
      repeat (2) @(posedge clk_evt);
      send_closed_clusters();
      repeat (10) @(posedge clk_evt);
      #(evt_period_ns * 0.27);
      for (int lane = 0; lane < LANES; lane++) first_rx_ns[lane] = -1.0;
      rst_evt_n = 1'b1;
      rise_ns   = $realtime;

      // event reset state ends, write-side flush ends, word written
      @(posedge clk_evt);
      late = ($realtime - rise_ns < CLOSE_EDGE_NS) ? 1 : 0;
      repeat (2) @(posedge clk_evt);
      state_end_ns = $realtime;
      @(posedge clk_core);
      if ($realtime - state_end_ns < CLOSE_EDGE_NS) late++;
      repeat (2) @(posedge clk_core);
      write_ns = $realtime;

      // presented at the fourth clk_evt edge after the write, taken at the fifth
      @(posedge clk_evt);
      if ($realtime - write_ns < CLOSE_EDGE_NS) late++;
      repeat (4) @(posedge clk_evt);
      expected_ns = $realtime;
      repeat (late + 2) @(posedge clk_evt);

      for (int lane = 0; lane < LANES; lane++) begin
        if (first_rx_ns[lane] < 0) begin
          fail($sformatf("event reset at phase %0d: lane %0d took no word by %0d clk_evt edges after the expected one",
                         phase, lane, late + 2));
        end else if (first_rx_ns[lane] < expected_ns - 0.001 || first_rx_ns[lane] > expected_ns + late * evt_period_ns + 0.001) begin
          fail($sformatf("event reset at phase %0d: lane %0d took its first word at %.1f ns, expected %.1f ns (%0d edges late allowed)",
                         phase, lane, first_rx_ns[lane], expected_ns, late));
        end
      end
      $display("event reset at phase %0d: first words taken %.1f ns after the pin rose, %0d close crossings",
               phase, expected_ns - rise_ns, late);
    endtask

    task run_reset_core();
      prng random = new(seed);

      fill_backscatter();
      reset_traffic(random);
      cycles(1500);

      #(core_period_ns * 0.37);
      rst_core_n      = 1'b0;
      window_until_ns = $realtime + 1.0e6;
      cycles(16);
      reset_ends_reply();
      #(core_period_ns * 0.21);
      rst_core_n = 1'b1;
      model.reset_core();
      wait_ready("core reset");
      window_until_ns = $realtime;

      // registers are back at their reset values
      for (int lane = 0; lane < LANES; lane++) begin
        for (int address = 0; address <= 5; address++) read_reg(lane, address);
      end
      read_reg(0, 'h10);
      read_reg(0, 'h11);
      read_reg(0, 'h12);
      final_checks();

      core_reset_held_words();
      final_checks();
    endtask

    task run_reset_evt();
      prng random = new(seed);

      fill_backscatter();
      reset_traffic(random);
      cycles(1500);

      #(evt_period_ns * 0.43);
      rst_evt_n          = 1'b0;
      evt_reset_ns       = $realtime;
      headerless_allowed = 1'b1;
      window_until_ns    = $realtime + 1.0e6;
      reset_ends_reply();
      repeat (12) @(posedge clk_evt);
      #(evt_period_ns * 0.27);
      rst_evt_n       = 1'b1;
      window_until_ns = $realtime + 200 * evt_period_ns;
      final_checks();

      for (int phase = 0; phase < 3; phase++) evt_reset_first_words(phase);
      final_checks();
    endtask

  endclass

  bench_runs runs;

  // ------------------------------- main ---------------------------------

  initial begin
    longint limit_ns;

    for (int lane = 0; lane < LANES; lane++) begin
      hit_data[lane]          = 32'h0;
      hit_valid[lane]         = 1'b0;
      evt_ready[lane]         = 1'b1;
      accepted[lane]          = 0;
      last_ready_low_ns[lane] = -1.0;
      first_rx_ns[lane]       = 0.0;
      ready_edge[lane]        = 0;
      last_rx_ns[lane]        = -1.0e9;
      skip_used[lane]         = 1'b0;
    end
    reply_skip_used     = 1'b0;
    error_total         = 0;
    monitor_on          = 1'b0;
    log_accepts         = 1'b0;
    core_cycle          = 0;
    core_low_edges      = 0;
    core_release_edges  = 0;
    evt_edges           = 0;
    evt_edge_ns         = 0.0;
    clear_replies       = 0;
    ready_percent       = 100;
    last_reply_ns       = -1.0e9;
    window_until_ns     = -1.0;
    evt_reset_ns        = -1.0e9;
    headerless_allowed  = 1'b0;
    lost_events         = 0;
    lost_replies        = 0;
    discarded_words     = 0;
    reply_open          = 1'b0;
    replies_checked     = 0;
    latency_checked     = 0;
    latency_uncontended = 0;
    latency_worst       = 0.0;
    latency_off         = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    model        = new(MODEL_DEPTH);
    runs         = new();
    ready_random = new(seed + 77);

    limit_ns = (test_name == "workload") ? 600_000 : 400_000;
    fork
      begin
        #(limit_ns * 1ns);
        $display("BENCH FAIL %s: watchdog after %0d ns", test_name, limit_ns);
        $fatal(1, "watchdog");
      end
    join_none

    runs.start_up();
    case (test_name)
      "workload":   runs.run_workload();
      "single_bin": runs.run_single_bin();
      "config":     runs.run_config();
      "rows":       runs.run_rows();
      "overflow":   runs.run_overflow();
      "seams":      runs.run_seams();
      "banks":      runs.run_banks();
      "row_errors": runs.run_row_errors();
      "burst":      runs.run_burst();
      "reset_core": runs.run_reset_core();
      "reset_evt":  runs.run_reset_evt();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
