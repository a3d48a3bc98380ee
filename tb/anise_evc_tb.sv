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
  localparam int MODEL_DEPTH = 7;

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

  // driven by the owner row cases in their run
  bit          owner_row_on = 1'b0;
  logic        row_rst_core_n;
  logic        row_rst_evt_n;
  logic [31:0] row_hit_data  [LANES];
  logic        row_hit_valid [LANES];
  logic        row_evt_hold  [LANES];

  anise_evc dut (
    .clk_core   (clk_core),
    .clk_evt    (clk_evt),
    .rst_core_n (owner_row_on ? row_rst_core_n : rst_core_n),
    .rst_evt_n  (owner_row_on ? row_rst_evt_n : rst_evt_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out),
    .hit0_data  (owner_row_on ? row_hit_data[0] : hit_data[0]),
    .hit1_data  (owner_row_on ? row_hit_data[1] : hit_data[1]),
    .hit2_data  (owner_row_on ? row_hit_data[2] : hit_data[2]),
    .hit3_data  (owner_row_on ? row_hit_data[3] : hit_data[3]),
    .hit0_valid (owner_row_on ? row_hit_valid[0] : hit_valid[0]),
    .hit1_valid (owner_row_on ? row_hit_valid[1] : hit_valid[1]),
    .hit2_valid (owner_row_on ? row_hit_valid[2] : hit_valid[2]),
    .hit3_valid (owner_row_on ? row_hit_valid[3] : hit_valid[3]),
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

  owner_row_cases owner_row (
    .clk_core   (clk_core),
    .clk_evt    (clk_evt),
    .start      (owner_row_on),
    .rst_core_n (row_rst_core_n),
    .rst_evt_n  (row_rst_evt_n),
    .hit_data   (row_hit_data),
    .hit_valid  (row_hit_valid),
    .hit_ready  (hit_ready),
    .evt_data   (evt_data),
    .evt_valid  (evt_valid),
    .evt_ready  (evt_ready),
    .evt_hold   (row_evt_hold)
  );

  // ---------------------------- bench state -----------------------------

  evc_model   model;
  stall_check stalls;
  prng        ready_random;
  string      test_name;
  int         seed;
  int         error_total;
  bit         monitor_on;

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
    stalls.finish();
    while (stalls.faults.size() > 0) fail(stalls.faults.pop_front());
    for (int lane = 0; lane < LANES; lane++) $display("%s", stalls.lane_line(lane));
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
        stalls.word_begin(lane, hit_data[lane]);
        model.put_word(lane, hit_data[lane], core_cycle, $realtime);
        stalls.word_end(lane, hit_data[lane], core_cycle);
        accepted[lane]++;
        if (log_accepts) accept_log[lane].push_back(core_cycle);
        void'(hit_queue[lane].pop_front());
      end
    end
    while (model.faults.size() > 0) fail(model.faults.pop_front());

    if (monitor_on) begin
      stalls.edge_begin(core_cycle, rst_core_n, rst_evt_n);
      for (int lane = 0; lane < LANES; lane++) stalls.check_lane(lane, hit_ready[lane], hit_valid[lane], hit_data[lane]);
      while (stalls.faults.size() > 0) fail(stalls.faults.pop_front());
    end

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
      evt_ready[lane] <= (ready_random.below(100) < ready_percent) && !(owner_row_on && row_evt_hold[lane]);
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
    stalls.event_received(lane);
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
    stalls.reply_received();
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

      // Clusters that never touch, each summing to 2000..2015 (bin 125). A
      // lane sees its neighbour's clusters at the seam as well, and a cluster
      // can hold two entries until a later pixel joins them, so each band
      // gets two fewer than the table depth.
      do begin
        map.clear();
        map.add_grid(random, MODEL_DEPTH - 2, 2000, 2015);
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

      // At depth 8, entries 0 to 5 open in row 0, entry 6 in row 1 and entry
      // 7 in row 2. Row 3 closes 3 and 7, then 6, then 4 and 5, and gives
      // entries 3, 6 and 4 new clusters. Row 4 closes entry 6 again while 5
      // still waits. The clusters at columns 18, 14 and 10 only fill the
      // table, so a table of another depth gets one more or fewer of them
      // for each entry.
      if (MODEL_DEPTH < 5 || MODEL_DEPTH > 14) begin
        fail($sformatf("the slot cases of the rows run are written for depths 5 to 14, not %0d", MODEL_DEPTH));
      end
      begin
        int fill_cols [9] = '{18, 14, 10, 20, 16, 12, 8, 6, 4};
        int pixels [$]    = '{0, 22, 400, 0, 48, 400, 0, 58, 400,
                              1, 22, 400, 1, 32, 400, 1, 48, 400, 1, 58, 400,
                              2, 22, 400, 2, 26, 400, 2, 32, 400, 2, 48, 400, 2, 58, 400,
                              3, 29, 400, 3, 36, 400, 3, 63, 400,
                              4, 38, 400, 4, 64, 400};
        for (int fill = 0; fill < MODEL_DEPTH - 5 && fill < 9; fill++) begin
          for (int row = 0; row <= 3; row++) pixels = {pixels, row, fill_cols[fill], 400};
        end
        run_case("slot filled again ahead of a waiting close", MODEL_DEPTH + 4, pixels);
      end

      // The same order with entries 2 and 3 closing behind entry 6, so that
      // entry 3 is the close that still waits. The table is filled by the
      // clusters at columns 10 and 14, from row 0, and 18, from row 1.
      begin
        int fill_cols [9] = '{10, 14, 18, 20, 16, 12, 8, 6, 4};
        int pixels [$]    = '{0, 48, 400, 0, 58, 400,
                              1, 22, 400, 1, 32, 400, 1, 48, 400, 1, 58, 400,
                              2, 22, 400, 2, 26, 400, 2, 32, 400, 2, 48, 400, 2, 58, 400,
                              3, 29, 400, 3, 36, 400, 3, 63, 400,
                              4, 38, 400, 4, 64, 400};
        for (int fill = 0; fill < MODEL_DEPTH - 5 && fill < 9; fill++) begin
          for (int row = (fill_cols[fill] == 18) ? 1 : 0; row <= 3; row++) pixels = {pixels, row, fill_cols[fill], 400};
        end
        run_case("slot filled again ahead of a waiting close, entry 3 waits", MODEL_DEPTH + 4, pixels);
      end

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
      // A lane without credit shows at no port, so from here on the stall
      // check puts every stall down to back-pressure.
      latency_off         = 1;
      stalls.bank_overrun = 1;
      $display("banks: a lane may wait for credit from the cross-lane traffic on, so the stall check counts every stall from there as back-pressure");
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
      latency_off         = 0;
      stalls.bank_overrun = 0;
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
    stalls       = new(model);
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

    // The owner row cases reset the block and end the run themselves
    if (test_name == "owner_row") begin
      owner_row_on = 1'b1;
      wait (0);
    end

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

// ------------------------------ owner row ---------------------------

// Directed cases of the cluster table's owner row (+test=owner_row). They
// drive the ports through anise_evc_tb while its own drivers and monitors
// stay off, and end the run themselves.
module owner_row_cases
  import evc_pkg::*;
  import evc_model_pkg::*;
  import evc_tb_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_evt,
  input  logic        start,
  output logic        rst_core_n,
  output logic        rst_evt_n,
  output logic [31:0] hit_data  [LANES],
  output logic        hit_valid [LANES],
  input  logic        hit_ready [LANES],
  input  logic [31:0] evt_data  [LANES],
  input  logic        evt_valid [LANES],
  input  logic        evt_ready [LANES],
  output logic        evt_hold  [LANES]
);

  // Must equal the default TABLE_DEPTH of the top
  localparam int DEPTH = 7;

  // Must equal the event clock of the top
  localparam real EVT_PERIOD_NS = 10.0;

  localparam int HIGH_THRESHOLD = 'h180;
  localparam int LAST_PEAK_CODE = 3;
  localparam int DRAIN_LIMIT    = 3000;

  // L0, the latency without contention (specification, section 2.3). A
  // word written into an empty event queue is presented by the fifth
  // clk_evt edge after the write and taken at the sixth.
  localparam int  LATENCY_EDGES        = 8;
  localparam real CROSSING_EVT_PERIODS = 6.0;

  // A hit offered across a core reset is taken at this clk_core edge after
  // the pin rises (interface, section 8)
  localparam int READY_TAKE_EDGE = 268;

  real   core_period_ns = 7.5;
  string period_text;

  // ------------------------------ state ---------------------------------

  evc_model   model;
  stall_check stalls;
  string      case_name;
  int         failures;
  bit         released;

  // words waiting at each hit port, whether each must be taken in the
  // cycle after the word before it, and the idle cycles ahead of each
  logic [31:0] send_words [LANES][$];
  bit          send_at_once [LANES][$];
  int          send_pause [LANES][$];
  longint      taken_edge [LANES];

  longint core_edges;
  int     events_seen [LANES];
  int     singles_seen [LANES];

  // column of the last pixel taken since the last row end, frame start or
  // reset, -1 when there is none
  int last_col [LANES];

  // core reset watch
  bit     watch_reset;
  int     low_edges;
  int     high_edges;
  int     ready_edge [LANES];

  // latency
  realtime last_rx_ns [LANES];
  realtime rx_history [LANES][$];
  realtime last_ready_low_ns [LANES];
  realtime last_reply_ns;
  realtime evt_reset_ns;
  int      latency_checked;
  int      latency_uncontended;
  real     latency_worst;

  // reply in progress on event lane 0
  bit          reply_open;
  logic [31:0] reply_header;
  int          reply_need;
  int          reply_count;
  logic [15:0] reply_upper;
  longint      reply_values [$];

  // ------------------------------ failures ------------------------------

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %.1f ns: %s: %s", $realtime, case_name, message);
  endfunction

  function automatic string describe(logic [31:0] word);
    return $sformatf("class %0d, peak (%0d,%0d), energy %0d", word[31:30], word[29:20], word[19:11], word[10:0]);
  endfunction

  function automatic void finish();
    while (model.faults.size() > 0) fail(model.faults.pop_front());
    stalls.finish();
    while (stalls.faults.size() > 0) fail(stalls.faults.pop_front());
    for (int lane = 0; lane < LANES; lane++) $display("%s", stalls.lane_line(lane));
    $display("latency: %0d clusters checked, %0d uncontended, worst %.1f core cycles at the port",
             latency_checked, latency_uncontended, latency_worst);
    if (failures > 0) begin
      $display("BENCH FAIL: %0d failures", failures);
      $error("owner_row failed with %0d failures", failures);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  // ------------------------------ hit ports -----------------------------

  // The model sees a word as the block takes it. It has no raster-order
  // rule, so a pixel that breaks it is kept from the model and its error
  // counted there, and its row end still acts as a marker.
  function automatic void take_word(int lane, logic [31:0] word);
    lane_state state = model.lanes[lane];
    bit        row_end = word[31];
    int        row     = word[30:21];
    int        col     = word[20:12];
    int        energy  = word[11:0];
    bit        in_band;

    if ((lane == 0 && model.in_packet) || (energy == 0 && !row_end)) begin
      model.put_word(lane, word, core_edges, $realtime);
      return;
    end

    if (!state.frame_open || row != state.expected_row) last_col[lane] = -1;
    in_band = energy != 0 && col >= model.outer_lo[lane] && col <= model.outer_hi[lane]
              && col - model.outer_lo[lane] < BAND_W;

    if (in_band && last_col[lane] >= 0 && col <= last_col[lane]) begin
      model.count_error(lane);
      if (row_end) model.put_word(lane, marker_word(row, col), core_edges, $realtime);
      return;
    end

    model.put_word(lane, word, core_edges, $realtime);
    if (row_end) last_col[lane] = -1;
    else if (in_band) last_col[lane] = col;
  endfunction

  always @(posedge clk_core) if (start) begin
    core_edges++;

    if (!rst_core_n) begin
      low_edges++;
      high_edges = 0;
    end else begin
      high_edges++;
    end

    for (int lane = 0; lane < LANES; lane++) begin

      // ready low from the edge after the core logic enters reset until
      // the histogram sweep has ended
      if (watch_reset && hit_ready[lane] === 1'b1) begin
        if (!rst_core_n && low_edges >= 5) begin
          fail($sformatf("hit%0d_ready high %0d edges into the core reset", lane, low_edges));
        end else if (rst_core_n && ready_edge[lane] == 0) begin
          ready_edge[lane] = high_edges;
          if (high_edges != READY_TAKE_EDGE) begin
            fail($sformatf("hit%0d_ready first takes a hit at edge %0d after the reset pin rose, expected %0d",
                           lane, high_edges, READY_TAKE_EDGE));
          end
        end
      end

      if (hit_valid[lane] && hit_ready[lane] === 1'b1) begin
        if (send_at_once[lane][0] && taken_edge[lane] != core_edges - 1) begin
          fail($sformatf("lane %0d: word 0x%08h taken %0d cycles after the word before it, not at once",
                         lane, hit_data[lane], core_edges - taken_edge[lane]));
        end
        stalls.word_begin(lane, hit_data[lane]);
        take_word(lane, hit_data[lane]);
        stalls.word_end(lane, hit_data[lane], core_edges);
        taken_edge[lane] = core_edges;
        void'(send_words[lane].pop_front());
        void'(send_at_once[lane].pop_front());
        void'(send_pause[lane].pop_front());
      end
    end
    while (model.faults.size() > 0) fail(model.faults.pop_front());

    stalls.edge_begin(core_edges, rst_core_n, rst_evt_n);
    for (int lane = 0; lane < LANES; lane++) stalls.check_lane(lane, hit_ready[lane], hit_valid[lane], hit_data[lane]);
    while (stalls.faults.size() > 0) fail(stalls.faults.pop_front());

    for (int lane = 0; lane < LANES; lane++) begin
      bit offer;
      offer = send_words[lane].size() > 0;
      if (offer && send_pause[lane][0] > 0) begin
        send_pause[lane][0]--;
        offer = 0;
      end
      hit_valid[lane] <= offer;
      hit_data[lane]  <= offer ? send_words[lane][0] : 32'h0;
    end
  end

  // ----------------------------- event ports ----------------------------

  // Outputs are judged only from the first release of the resets, since
  // the block's state before it is arbitrary
  always @(posedge clk_evt) if (start && released) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!evt_ready[lane]) last_ready_low_ns[lane] = $realtime;
      if (evt_valid[lane] === 1'b1 && evt_ready[lane]) begin
        if (lane == 0 && evt_data[lane][31:30] == CLASS_REPLY) receive_reply(evt_data[lane]);
        else receive_event(lane, evt_data[lane]);
      end
    end
  end

  function automatic void receive_event(int lane, logic [31:0] word);
    lane_state state = model.lanes[lane];

    if (lane == 0 && reply_open) fail($sformatf("event 0x%08h inside reply 0x%08h", word, reply_header));
    events_seen[lane]++;
    if (word[31:30] == CLASS_SINGLE) singles_seen[lane]++;
    if (state.events.size() == 0) begin
      fail($sformatf("lane %0d: event 0x%08h (%s) that the model did not give", lane, word, describe(word)));
      return;
    end
    if (state.events[0].word !== word) begin
      fail($sformatf("lane %0d: event 0x%08h (%s), model expected 0x%08h (%s)", lane, word, describe(word),
                     state.events[0].word, describe(state.events[0].word)));
    end else begin
      check_latency(lane, state.events[0]);
    end
    void'(state.events.pop_front());
    stalls.event_received(lane);
    last_rx_ns[lane] = $realtime;
    rx_history[lane].push_back($realtime);
    if (rx_history[lane].size() > 16) void'(rx_history[lane].pop_front());
  endfunction

  // From the edge that takes the closing word to the port, L0 plus one
  // cycle for each cluster of the lane closed ahead of it, plus the
  // crossing. A packet, a reply or back-pressure is contention.
  function automatic void check_latency(int lane, expected_event expected);
    real bound;
    real cycles;
    int  late = 0;

    if (expected.epoch != model.epoch) return;
    if (last_ready_low_ns[lane] >= expected.accept_ns) return;
    if (model.last_config_cycle >= expected.cycle - 20) return;
    if (lane == 0 && (last_reply_ns >= expected.accept_ns - 20 * core_period_ns || model.replies.size() > 0)) return;
    if (evt_reset_ns >= expected.accept_ns - 40 * core_period_ns && evt_reset_ns <= $realtime) return;

    bound = expected.accept_ns + (LATENCY_EDGES + expected.ahead) * core_period_ns
          + CROSSING_EVT_PERIODS * EVT_PERIOD_NS;

    // Seven earlier words still queued when this one was due means that
    // the eight-word queue may have been full
    foreach (rx_history[lane][index]) begin
      if (rx_history[lane][index] > bound - CROSSING_EVT_PERIODS * EVT_PERIOD_NS) late++;
    end
    if (late >= 7) return;

    // The port takes one word per clk_evt cycle
    if (last_rx_ns[lane] + EVT_PERIOD_NS + 0.01 > bound) bound = last_rx_ns[lane] + EVT_PERIOD_NS + 0.01;
    cycles = ($realtime - expected.accept_ns) / core_period_ns;

    latency_checked++;
    if (expected.ahead == 0) begin
      latency_uncontended++;
      if (cycles > latency_worst) latency_worst = cycles;
    end
    if ($realtime > bound + 0.001) begin
      fail($sformatf("lane %0d: event 0x%08h took %.1f core cycles with %0d ahead, over the bound of %.1f",
                     lane, expected.word, cycles, expected.ahead, (bound - expected.accept_ns) / core_period_ns));
    end
  endfunction

  function automatic void receive_reply(logic [31:0] word);
    last_reply_ns = $realtime;
    stalls.reply_received();
    if (word[29]) begin
      if (reply_open) fail($sformatf("reply header 0x%08h inside reply 0x%08h", word, reply_header));
      reply_open   = 1;
      reply_header = word;
      reply_need   = word[7:0];
      reply_count  = 0;
      reply_values.delete();
      if (reply_need == 0) close_reply();
      return;
    end

    if (!reply_open) begin
      fail($sformatf("reply data word 0x%08h without a header", word));
      return;
    end
    if (reply_count % 2 == 0) reply_upper = word[15:0];
    else reply_values.push_back({reply_upper, word[15:0]});
    reply_count++;
    if (reply_count == reply_need) close_reply();
  endfunction

  function automatic void close_reply();
    expected_reply expected;

    reply_open = 0;
    if (model.replies.size() == 0) begin
      fail($sformatf("reply 0x%08h that the model did not give", reply_header));
      return;
    end
    expected = model.replies.pop_front();
    if (expected.header !== reply_header) begin
      fail($sformatf("reply 0x%08h, model expected 0x%08h", reply_header, expected.header));
      return;
    end
    if (reply_values.size() != expected.value_lo.size()) begin
      fail($sformatf("reply 0x%08h with %0d values, model expected %0d", reply_header, reply_values.size(),
                     expected.value_lo.size()));
      return;
    end
    foreach (reply_values[index]) begin
      if (reply_values[index] < expected.value_lo[index] || reply_values[index] > expected.value_hi[index]) begin
        fail($sformatf("reply 0x%08h value %0d is %0d, model expected %0d", reply_header, index,
                       reply_values[index], expected.value_lo[index]));
      end
    end
  endfunction

  // ------------------------------ packets -------------------------------

  task automatic push(int lane, logic [31:0] word, bit at_once = 0, int pause = 0);
    send_words[lane].push_back(word);
    send_at_once[lane].push_back(at_once);
    send_pause[lane].push_back(pause);
  endtask

  task automatic packet(int opcode, int lane, int address, logic [31:0] first = 0, logic [31:0] second = 0);
    push(0, header_word(opcode, lane, address));
    if (cfg_payload_words(4'(opcode)) >= 1) push(0, first);
    if (cfg_payload_words(4'(opcode)) >= 2) push(0, second);
  endtask

  task automatic write_reg(int lane, int address, int value);
    packet(OP_WRITE_REG, lane, address, value);
  endtask

  task automatic read_reg(int lane, int address);
    packet(OP_READ_REG, lane, address);
  endtask

  // Every size code and the peak codes of energies up to 1023
  task automatic load_models(bit graded = 0);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int address = 0; address < 256; address++) begin
        logic [47:0] windows = graded ? graded_windows(address / 16) : varied_windows(lane, address);
        if (address % 16 > LAST_PEAK_CODE) continue;
        packet(OP_WRITE_MODEL, lane, address, {8'h00, windows[47:24]}, {8'h00, windows[23:0]});
      end
    end
    drain("model load");
  endtask

  // The single window starts at 600 for size code 0 and at 850 or more
  // for every other code, so a one-pixel cluster of 600 to 849 is single
  // only under its own size code. Below 600 it is backscatter.
  function automatic logic [47:0] graded_windows(int size_code);
    int single_lo = (600 + 250 * size_code > 3000) ? 3000 : 600 + 250 * size_code;
    int single_hi = single_lo + 799;
    return {12'(single_lo), 12'(single_hi), 12'(single_hi + 1), 12'd4095};
  endfunction

  task automatic set_last_row(int row);
    write_reg(0, 'h10, row);
    read_reg(0, 'h10);
    drain("last_row");
  endtask

  task automatic set_band(int lane, int outer_lo, int own_lo, int own_hi, int outer_hi, int edge_bits);
    write_reg(lane, 'h01, outer_lo);
    write_reg(lane, 'h02, own_lo);
    write_reg(lane, 'h03, own_hi);
    write_reg(lane, 'h04, outer_hi);
    write_reg(lane, 'h05, edge_bits);
  endtask

  task automatic default_bands();
    for (int lane = 0; lane < LANES; lane++) begin
      set_band(lane, (lane == 0) ? 0 : 128 * lane - 4, 128 * lane, 128 * lane + 127,
               (lane == LANES - 1) ? 511 : 128 * lane + 131, (lane == 0) ? 1 : (lane == LANES - 1) ? 2 : 0);
    end
    drain("default bands");
  endtask

  // ------------------------------ waiting -------------------------------

  function automatic bit busy();
    for (int lane = 0; lane < LANES; lane++) begin
      if (send_words[lane].size() > 0 || model.lanes[lane].events.size() > 0) return 1;
    end
    return model.replies.size() > 0 || reply_open;
  endfunction

  // Every word must be taken and every event and reply that the model
  // gave must arrive. An event that the model did not give shows in the
  // quiet cycles after.
  task automatic drain(string step);
    int waited = 0;

    while (busy()) begin
      @(posedge clk_core);
      waited++;
      if (waited > DRAIN_LIMIT) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (send_words[lane].size() > 0 || model.lanes[lane].events.size() > 0) begin
            fail($sformatf("%s: lane %0d hung, %0d words not taken, %0d events missing, hit_ready %b",
                           step, lane, send_words[lane].size(), model.lanes[lane].events.size(), hit_ready[lane]));
          end
        end
        if (model.replies.size() > 0) fail($sformatf("%s: %0d replies missing", step, model.replies.size()));
        finish();
      end
    end
    repeat (40) @(posedge clk_core);
  endtask

  task automatic check_counters();
    for (int lane = 0; lane < LANES; lane++) begin
      read_reg(lane, 'h20);
      read_reg(lane, 'h21);
      read_reg(lane, 'h22);
    end
    drain("counters");
  endtask

  // ------------------------------ plans ---------------------------------

  // A plan is the same word sequence for every lane, with columns counted
  // from a base column of each lane
  typedef struct packed {
    logic [9:0] row;
    logic [9:0] offset;
    logic       pixel;
    logic       outside;
    logic       cold;
    logic       row_end;
    logic       at_once;
    logic [3:0] pause;
  } step_t;

  step_t plan [$];
  int    next_pause;

  function automatic void add_step(int row, int offset, bit is_pixel, bit outside, bit row_end, bit at_once,
                                   bit cold = 0);
    plan.push_back('{row: 10'(row), offset: 10'(offset), pixel: is_pixel, outside: outside, cold: cold,
                     row_end: row_end, at_once: at_once, pause: 4'(next_pause)});
    next_pause = 0;
  endfunction

  function automatic void pixel(int row, int offset, bit row_end = 0);
    add_step(row, offset, 1, 0, row_end, 0);
  endfunction

  // taken in the cycle after the word before it
  function automatic void pixel_at_once(int row, int offset, bit row_end = 0);
    add_step(row, offset, 1, 0, row_end, 1);
  endfunction

  // a pixel outside every lane's overlapped band
  function automatic void pixel_outside(int row, bit row_end = 0);
    add_step(row, 200, 1, 1, row_end, 0);
  endfunction

  // a pixel at or below the high threshold, so that its cluster is
  // dropped at close unless a hot pixel joins it
  function automatic void pixel_cold(int row, int offset, bit row_end = 0);
    add_step(row, offset, 1, 0, row_end, 0, 1);
  endfunction

  function automatic void marker(int row);
    add_step(row, 0, 0, 0, 1, 0);
  endfunction

  // idle cycles at the port ahead of the next step
  function automatic void pause(int cycles);
    next_pause = cycles;
  endfunction

  // Energies from 400 to 999 are hot and differ between neighbours, so a
  // wrong join shows in the sum and the peak
  function automatic int energy_of(int index);
    return 400 + (index * 211) % 600;
  endfunction

  // Below the reset value of high_threshold as well, because the cases
  // after reset_mid_row run with it
  function automatic int cold_energy_of(int index);
    return 100 + (index * 53) % 150;
  endfunction

  // The plan's words, each lane's columns from its own_lo, or from its
  // outer_lo when from_outer is set
  task automatic send_plan(bit from_outer = 0);
    for (int lane = 0; lane < LANES; lane++) begin
      int base = from_outer ? model.outer_lo[lane] : model.own_lo[lane];
      foreach (plan[index]) begin
        int col = plan[index].outside ? (model.own_lo[lane] + plan[index].offset) % SENSOR_WIDTH
                                      : base + plan[index].offset;
        if (plan[index].pixel) begin
          int energy = plan[index].cold ? cold_energy_of(index) : energy_of(index);
          push(lane, pixel_word(plan[index].row, col, energy, plan[index].row_end), plan[index].at_once,
               plan[index].pause);
        end else begin
          push(lane, marker_word(plan[index].row, base), 0, plan[index].pause);
        end
      end
    end
    plan.delete();
  endtask

  // ------------------------------ cases ---------------------------------

  int     errors_before [LANES];
  int     evicts_before [LANES];
  longint unexplained_before [LANES];

  task automatic begin_case(string name, int last_row);
    case_name = name;
    set_last_row(last_row);
    for (int lane = 0; lane < LANES; lane++) begin
      events_seen[lane]        = 0;
      singles_seen[lane]       = 0;
      errors_before[lane]      = model.error_count[lane];
      evicts_before[lane]      = model.evict_count[lane];
      unexplained_before[lane] = stalls.count[lane][CAUSE_UNEXPLAINED];
    end
  endtask

  // The counts follow from the specification alone. The model must give
  // them too, and the block must match the model word by word.
  task automatic end_case(int events, int errors, int evictions);
    drain("case");
    for (int lane = 0; lane < LANES; lane++) begin
      if (events_seen[lane] != events) begin
        fail($sformatf("lane %0d: %0d events, expected %0d", lane, events_seen[lane], events));
      end
      if (model.error_count[lane] - errors_before[lane] != errors) begin
        fail($sformatf("lane %0d: the model counted %0d errors, expected %0d", lane,
                       model.error_count[lane] - errors_before[lane], errors));
      end
      if (model.evict_count[lane] - evicts_before[lane] != evictions) begin
        fail($sformatf("lane %0d: the model counted %0d evictions, expected %0d", lane,
                       model.evict_count[lane] - evicts_before[lane], evictions));
      end
    end
    check_counters();
    $display("%s: %0d events per lane, errors +%0d, evictions +%0d, error_count %0d, evict_count %0d",
             case_name, events, errors, evictions, model.error_count[0], model.evict_count[0]);
    stalls.finish();
    while (stalls.faults.size() > 0) fail(stalls.faults.pop_front());
    $display("%s: unexplained stall cycles by lane %0d %0d %0d %0d", case_name,
             stalls.count[0][CAUSE_UNEXPLAINED] - unexplained_before[0], stalls.count[1][CAUSE_UNEXPLAINED] - unexplained_before[1],
             stalls.count[2][CAUSE_UNEXPLAINED] - unexplained_before[2], stalls.count[3][CAUSE_UNEXPLAINED] - unexplained_before[3]);
  endtask

  // O1 case A. (2,7) must not close the entry that (2,4) joined, so (3,3)
  // still joins it. The second frame leaves out the row end of row 6,
  // which the block applies first and counts.
  task automatic early_close_same_row();
    begin_case("early_close_same_row", 8);
    pixel(1, 5, 1);
    pixel_at_once(2, 4);
    pixel_at_once(2, 7, 1);
    pixel_at_once(3, 3, 1);
    marker(4);
    pixel(5, 5, 1);
    pixel_at_once(6, 4);
    pixel_at_once(6, 7);
    pixel_at_once(7, 3, 1);
    marker(8);
    send_plan();
    end_case(4, 1, 0);
  endtask

  // O1 case B and O2. The centre pixel right after the ring's row end
  // must neither join the ring nor close it early, and (7,15) still
  // joins the ring through (6,14).
  task automatic ring_back_to_back();
    begin_case("ring_back_to_back", 8);
    for (int col = 10; col <= 14; col++) pixel(1, col, col == 14);
    pixel_at_once(2, 10);
    pixel_at_once(2, 14, 1);
    pixel_at_once(3, 12, 1);
    marker(4);
    for (int col = 10; col <= 14; col++) pixel(5, col, col == 14);
    pixel_at_once(6, 10);
    pixel_at_once(6, 14, 1);
    pixel_at_once(7, 12);
    pixel_at_once(7, 15, 1);
    marker(8);
    send_plan();
    end_case(4, 0, 0);
  endtask

  // O2. A pixel right after a row end reads the row as that row end left
  // it: the ending word's pixel, the kept columns up to its starting
  // last_k, and nothing of the row before beyond them.
  task automatic row_end_back_to_back();
    begin_case("row_end_back_to_back", 19);
    pixel(0, 9, 1);
    pixel_at_once(1, 10, 1);
    pixel_at_once(2, 8, 1);
    marker(3);

    // at the old column minus 1, equal and plus 1
    pixel(4, 20, 1);
    pixel_at_once(5, 19, 1);
    marker(6);
    pixel(7, 20, 1);
    pixel_at_once(8, 20, 1);
    marker(9);
    pixel(10, 20, 1);
    pixel_at_once(11, 21, 1);
    marker(12);

    // the row end clears (13,33), which closes with it
    pixel(13, 30);
    pixel(13, 33, 1);
    pixel(14, 31, 1);
    pixel_at_once(15, 32, 1);
    marker(16);

    // (17,10) lies below the row's starting last_k and is kept
    pixel(17, 10);
    pixel(17, 20, 1);
    pixel_at_once(18, 11, 1);
    marker(19);
    send_plan();
    end_case(9, 0, 0);
  endtask

  // O3. Each lane's band is widened to 144 columns, with its own band
  // equal to it and both edges at the sensor edge, so that clusters at
  // offsets 0 and 143 are kept. Pairs one column apart join, two apart
  // do not. Each pair also comes with idle cycles between its rows,
  // because at once the second pixel takes its left neighbour from the
  // older word and not from the row.
  task automatic block_edge();
    int starts [LANES] = '{0, 124, 252, 368};
    int pairs_a [$];
    int pairs_b [$];
    int row = 0;
    int events = 0;

    case_name = "block_edge";
    for (int lane = 0; lane < LANES; lane++) set_band(lane, starts[lane], starts[lane], starts[lane] + 143,
                                                      starts[lane] + 143, 3);
    drain("band");

    pairs_a = '{0, 0, 1, 143, 143, 142};
    pairs_b = '{0, 1, 0, 143, 142, 143};
    for (int edge_col = 16; edge_col < BAND_W; edge_col += 16) begin
      for (int first = edge_col - 1; first <= edge_col + 1; first++) begin
        for (int step = -2; step <= 2; step++) begin
          pairs_a.push_back(first);
          pairs_b.push_back(first + step);
        end
      end
    end

    foreach (pairs_a[index]) begin
      int apart = pairs_b[index] - pairs_a[index];
      pixel(row, pairs_a[index], 1);
      pixel_at_once(row + 1, pairs_b[index], 1);
      marker(row + 2);
      pixel(row + 3, pairs_a[index], 1);
      pause(3);
      pixel(row + 4, pairs_b[index], 1);
      marker(row + 5);
      row += 6;
      events += (apart >= -1 && apart <= 1) ? 2 : 4;
    end

    begin_case("block_edge", row - 1);
    send_plan(1);
    end_case(events, 0, 0);

    default_bands();
  endtask

  // O4. A core reset in the middle of row 4 must clear the row. Before
  // it, (4,10) holds entry 0 and (4,30) and (4,31) entry 1. After it,
  // (0,31) is offered in the first cycle after the sweep and must take
  // entry 0, which shows in the close order at marker 1, and a cluster
  // grows at the same place. Each lane also counts one error before the
  // reset, which the reset clears.
  task automatic reset_mid_row();
    begin_case("reset_mid_row", 1023);
    for (int lane = 0; lane < LANES; lane++) begin
      int base = model.own_lo[lane];
      push(lane, pixel_word(4, (base + 200) % SENSOR_WIDTH, 500));
      push(lane, pixel_word(4, base + 10, 900));
      push(lane, pixel_word(4, base + 30, 600));
      push(lane, pixel_word(4, base + 31, 700));
    end
    while (send_words[0].size() > 0 || send_words[1].size() > 0 ||
           send_words[2].size() > 0 || send_words[3].size() > 0) begin
      @(posedge clk_core);
    end
    repeat (8) @(posedge clk_core);

    // at least 8 cycles of both clocks
    #(core_period_ns * 0.3);
    rst_core_n  = 1'b0;
    low_edges   = 0;
    watch_reset = 1'b1;
    foreach (ready_edge[lane]) ready_edge[lane] = 0;
    repeat (16) @(posedge clk_core);

    pixel(0, 31);
    pixel_at_once(0, 40, 1);
    marker(1);
    pixel(2, 30);
    pixel_at_once(2, 31);
    pixel_at_once(2, 32, 1);
    marker(3);
    send_plan();

    #(core_period_ns * 0.3);
    rst_core_n = 1'b1;
    model.reset_core();
    foreach (last_col[lane]) last_col[lane] = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      errors_before[lane] = 0;
      evicts_before[lane] = 0;
    end

    repeat (READY_TAKE_EDGE + 4) @(posedge clk_core);
    for (int lane = 0; lane < LANES; lane++) begin
      if (ready_edge[lane] == 0) fail($sformatf("hit%0d_ready did not rise after the core reset", lane));
    end
    watch_reset = 1'b0;
    drain("after reset");

    // end the frame that the reset left open
    write_reg(0, 'h10, 4);
    drain("last_row");
    for (int lane = 0; lane < LANES; lane++) push(lane, marker_word(4, model.own_lo[lane]));
    end_case(3, 0, 0);
  endtask

  // O5. A word that starts a new frame in the middle of a row must not
  // reach the closed cluster through last_owner. A step of two rows does
  // the same, and a step of one applies the missing row end, so (9,21)
  // joins (8,20). At once the commit hides a stale last_valid, so the
  // frame end and a new frame opened by a pixel outside the band are
  // each followed by a pixel one column right of the last one after
  // idle cycles.
  task automatic new_frame_mid_row();
    begin_case("new_frame_mid_row", 10);
    pixel(5, 20);
    pixel_at_once(2, 21, 1);
    marker(3);
    pixel(4, 20);
    pixel_at_once(6, 21, 1);
    marker(7);
    pixel(8, 20);
    pixel_at_once(9, 21, 1);
    pixel_at_once(10, 20, 1);

    pause(3);
    pixel(0, 21, 1);
    marker(1);
    pixel(2, 40);
    pixel_outside(0);
    pixel(0, 41, 1);
    for (int row = 1; row <= 10; row++) marker(row);
    send_plan();
    end_case(8, 5, 0);
  endtask

  // O6 and O9. Row 3 is the last row. Its word (3,40,RE) closes entry 2
  // early and takes it again, then the frame end closes every entry,
  // the new one included, in entry order. The second frame ends on a
  // pixel that joins entry 1 while entry 0 stays open without a pixel in
  // the last row.
  task automatic frame_end_pixel();
    begin_case("frame_end_pixel", 3);
    pixel(1, 10);
    pixel(1, 70, 1);
    pixel(2, 11);
    pixel(2, 20);
    pixel(2, 71, 1);
    pixel(3, 12);
    pixel_at_once(3, 40, 1);
    pixel(1, 60, 1);
    pixel(2, 30);
    pixel(2, 61, 1);
    pixel(3, 31, 1);
    send_plan();
    end_case(6, 0, 0);
  endtask

  // Repair and early close in one word. (2,50) applies the missing row end
  // of row 1, which closes entry 1, and then closes entry 0 early. The
  // repair's close leaves first, although its entry number is the higher.
  task automatic repair_then_early();
    begin_case("repair_then_early", 20);
    pixel(0, 10);
    pixel(0, 100, 1);
    pixel(1, 10);
    pixel(2, 50);
    for (int row = 2; row <= 20; row++) marker(row);
    send_plan();
    end_case(3, 1, 0);
  endtask

  // O7. Pixels at or left of the row's last pixel are discarded and
  // counted, and a discarded pixel's row end still ends its row. Frame 2
  // starts in row 3 again, left of frame 1's last pixel, and is taken.
  task automatic raster_order();
    begin_case("raster_order", 3);
    pixel(0, 20);
    pixel_at_once(0, 20);
    pixel_at_once(0, 18);
    pixel_at_once(0, 25, 1);
    pixel(1, 30);
    pixel_at_once(1, 29, 1);
    pixel_at_once(2, 31);
    pixel_at_once(2, 31);
    pixel_at_once(2, 32, 1);
    pixel(3, 50);
    pixel_at_once(3, 45);
    marker(3);
    pixel(3, 20, 1);
    send_plan();
    end_case(5, 5, 0);
  endtask

  // O8. Every entry is open, entry 3 holding the leftmost pixel of row 1.
  // (2,20) closes entry 3 early and joins nothing, so it takes entry 3
  // with no eviction. Row 1 fills the table from column 80 on.
  task automatic early_close_frees();
    begin_case("early_close_frees", 3);
    pixel(0, 60);
    pixel(0, 64);
    pixel(0, 68, 1);
    pixel(1, 5);
    pixel(1, 61);
    pixel(1, 65);
    pixel(1, 69);
    for (int entry = 4; entry < DEPTH; entry++) pixel(1, 80 + 4 * (entry - 4), entry == DEPTH - 1);
    pixel_at_once(2, 20, 1);
    marker(3);
    send_plan();
    end_case(DEPTH + 1, 0, 0);
  endtask

  // O10. A full table of clusters opens in row 1, entry 0 owning (1,30)
  // with the oldest last pixel. (2,10) evicts it, and (2,30) right after
  // must not join through the evicted element, so it evicts entry 1.
  task automatic evict_back_to_back();
    begin_case("evict_back_to_back", 3);
    for (int slot = 0; slot < DEPTH; slot++) pixel(1, 30 + 4 * slot, slot == DEPTH - 1);
    pixel(2, 10);
    pixel_at_once(2, 30, 1);
    marker(3);
    send_plan();
    end_case(DEPTH + 2, 0, 2);
  endtask

  // Merges followed at once by a pixel that reads a renamed element: two
  // clusters of the row before, the row before with the row's last pixel
  // into either entry, and a pixel under the far end of the merged-away
  // cluster.
  task automatic merge_bridges();
    begin_case("merge_bridges", 12);
    pixel(1, 10);
    pixel(1, 12, 1);
    pixel(2, 11);
    pixel_at_once(2, 12, 1);
    marker(3);

    pixel(4, 14, 1);
    pixel(5, 11);
    pixel(5, 12);
    pixel_at_once(5, 13);
    pixel_at_once(5, 14, 1);
    marker(6);

    pixel(7, 2);
    pixel(7, 14, 1);
    pixel(8, 11);
    pixel(8, 12);
    pixel_at_once(8, 13);
    pixel_at_once(8, 14, 1);
    marker(9);

    pixel(10, 10);
    pixel(10, 13);
    pixel(10, 14);
    pixel(10, 15, 1);
    pixel(11, 11);
    pixel_at_once(11, 12);
    pixel_at_once(11, 16, 1);
    marker(12);
    send_plan();
    end_case(5, 0, 0);
  endtask

  // A full table of clusters in one row, of which clusters 1, 3 and 5 stay
  // below the high threshold, so that the events of a burst alone never
  // fill the event queue and a held lane can't be put down to it
  function automatic bit full_row_cold(int cluster);
    return cluster % 2 == 1 && cluster < 6;
  endfunction

  function automatic void full_row(int row);
    for (int cluster = 0; cluster < DEPTH; cluster++) begin
      if (full_row_cold(cluster)) pixel_cold(row, 10 + 8 * cluster, cluster == DEPTH - 1);
      else pixel(row, 10 + 8 * cluster, cluster == DEPTH - 1);
    end
  endfunction

  // Events that the clusters of full_row give, when each closes alone
  function automatic int full_row_events();
    int events = 0;
    for (int cluster = 0; cluster < DEPTH; cluster++) if (!full_row_cold(cluster)) events++;
    return events;
  endfunction

  // Q1. With last_row 1, the frame-end pixel (1,66) closes the clusters of
  // row 0 left of it early and its own in the frame-end step, a full table
  // of records in one cycle. From depth 8 on it joins cluster 7, and below
  // it opens a cluster of its own. Two frames of one cluster end while
  // these are served, and a third ends 6 cycles after the burst. Empty
  // frames follow at once, so that a held word shows at the port.
  task automatic q1_frame_ends();
    begin_case("q1_frame_ends", 1);
    full_row(0);
    pixel(1, 66, 1);
    for (int frame = 0; frame < 3; frame++) begin
      pixel(0, 12 + 10 * frame, 1);
      pixel(1, 12 + 10 * frame, 1);
    end
    for (int frame = 0; frame < 2; frame++) begin
      marker(0);
      marker(1);
    end
    send_plan();
    end_case(full_row_events() + ((DEPTH < 8) ? 1 : 0) + 3, 0, 0);
  endtask

  // Q2. A frame-end marker closes a full table. The next frame's two
  // clusters of row 0 close at the marker of row 1, and the cluster of
  // row 2 closes at the frame-end marker of row 3, both while the burst
  // is still being served. An empty frame follows at once.
  task automatic q2_entry_twice();
    begin_case("q2_entry_twice", 3);
    full_row(2);
    marker(3);
    pixel(0, 0);
    pixel(0, 50, 1);
    marker(1);
    pixel(2, 0, 1);
    marker(3);
    for (int row = 0; row <= 3; row++) marker(row);
    send_plan();
    end_case(full_row_events() + 3, 0, 0);
  endtask

  // R4. With last_row 0 every row is a frame. A frame of three clusters
  // ends on its third pixel, and a frame of one cluster ends in the next
  // cycle while the records of the first still wait. The same follows a
  // frame of five clusters, and empty frames follow at once.
  task automatic r4_one_row_frames();
    begin_case("r4_one_row_frames", 0);
    pixel(0, 10);
    pixel(0, 20);
    pixel(0, 30, 1);
    pixel(0, 40, 1);
    for (int cluster = 0; cluster < 5; cluster++) pixel(0, 5 + 12 * cluster, cluster == 4);
    pixel(0, 70, 1);
    repeat (4) marker(0);
    send_plan();
    end_case(10, 0, 0);
  endtask

  // A frame-end pixel at (23,5) with every entry open joins none of the
  // clusters and closes none early, so it evicts the oldest and the frame
  // end closes the others and its own, depth + 1 closes in two cycles. The
  // next frame then closes a one-pixel cluster every second cycle for 20
  // cycles, and its empty rows follow.
  task automatic burst_then_singles();
    begin_case("burst_then_singles", 23);
    full_row(22);
    pixel(23, 5, 1);
    for (int row = 0; row < 20; row += 2) begin
      pixel(row, 12 + 9 * (row / 2), 1);
      marker(row + 1);
    end
    for (int row = 20; row <= 23; row++) marker(row);
    send_plan();
    end_case(full_row_events() + 11, 0, 1);
  endtask

  // A row marker closes a full table, and three one-pixel clusters, each
  // closed by the next marker, follow at once. All three close while the
  // first of them still waits behind the burst. Empty rows follow.
  task automatic entry_thrice();
    begin_case("entry_thrice", 12);
    full_row(1);
    marker(2);
    for (int cluster = 0; cluster < 3; cluster++) begin
      pixel(3 + 2 * cluster, 10 + 10 * cluster, 1);
      marker(4 + 2 * cluster);
    end
    for (int row = 9; row <= 12; row++) marker(row);
    send_plan();
    end_case(full_row_events() + 3, 0, 0);
  endtask

  // A full table of one-pixel clusters in one row closes together at the
  // next row end, so each close slot serves one kept
  // cluster. Under the graded windows each of them is single, and a
  // wrong size code from any slot makes it backscatter.
  task automatic size_code_slots();
    load_models(1);
    begin_case("size_code_slots", 2);
    for (int lane = 0; lane < LANES; lane++) begin
      int base = model.own_lo[lane];
      for (int entry = 0; entry < DEPTH; entry++) begin
        push(lane, pixel_word(1, base + 10 + 10 * entry, 600 + 30 * entry, entry == DEPTH - 1));
      end
      push(lane, marker_word(2, base));
    end
    end_case(DEPTH, 0, 0);
    for (int lane = 0; lane < LANES; lane++) begin
      if (singles_seen[lane] != DEPTH) begin
        fail($sformatf("lane %0d: %0d single events, expected %0d", lane, singles_seen[lane], DEPTH));
      end
    end
    load_models();
  endtask

  // Each lane sends 264 one-pixel clusters of energy 500, which the
  // graded windows class as backscatter in bin 31. That bin sits in bank
  // 5 (class 2, odd bins), and its count passes 1023, so bit 10 of the
  // bank's read data is 1 when READ_HIST reads it back.
  task automatic count_bit_ten();
    load_models(1);
    begin_case("count_bit_ten", 87);
    for (int lane = 0; lane < LANES; lane++) begin
      int base = model.own_lo[lane];
      for (int row = 0; row < 88; row += 2) begin
        for (int column = 0; column < 6; column++) begin
          push(lane, pixel_word(row, base + 8 + 20 * column, 500, column == 5));
        end
        push(lane, marker_word(row + 1, base));
      end
    end
    end_case(264, 0, 0);

    if (model.hist_lo[CLASS_BACKSCATTER][31] < 1024 || model.hist_lo[CLASS_BACKSCATTER][31] > 2047) begin
      fail($sformatf("class 2 bin 31 holds %0d, which leaves bit 10 clear", model.hist_lo[CLASS_BACKSCATTER][31]));
    end
    push(0, header_word(OP_READ_HIST, CLASS_BACKSCATTER, 16, 16));
    drain("histogram read");
    $display("%s: class 2 bin 31 read back at %0d", case_name, model.hist_lo[CLASS_BACKSCATTER][31]);
    load_models();
  endtask

  // ---------------------------- close slots -----------------------------

  longint stall_mark [LANES][CAUSES];

  function automatic void mark_stalls();
    foreach (stall_mark[lane, cause]) stall_mark[lane][cause] = stalls.count[lane][cause];
  endfunction

  function automatic longint stalls_since(int lane, int cause = -1);
    longint total = 0;
    for (int counted = 0; counted < CAUSES; counted++) begin
      if (cause < 0 || cause == counted) total += stalls.count[lane][counted] - stall_mark[lane][counted];
    end
    return total;
  endfunction

  task automatic wait_row(int lane, int row);
    while (!model.lanes[lane].frame_open || model.lanes[lane].expected_row < row) @(posedge clk_core);
  endtask

  // Rows 0 to 19 of one frame, in which row r holds one-pixel clusters at
  // offsets 4i + 2r, i = 0 to DEPTH - 1, with the row end on the last, and
  // the row marker of row 20 ends the frame. No pixel touches the row
  // before, and pixel i closes cluster i of the row before early, so every
  // word closes one cluster and opens one. Clusters 0 and 1 of each row
  // from first_hot on are hot, so that their records follow each other in
  // the close order and the events stay far below the event port's rate.
  // The packet words given are sent on lane 0 after its word at_word.
  task automatic send_diagonal(int first_hot, logic [31:0] packet_words [$], int at_word);
    for (int lane = 0; lane < LANES; lane++) begin
      int base  = model.own_lo[lane];
      int index = 0;
      for (int row = 0; row < 20; row++) begin
        for (int i = 0; i < DEPTH; i++) begin
          int energy = (row >= first_hot && i < 2) ? energy_of(index) : cold_energy_of(index);
          push(lane, pixel_word(row, base + 4 * i + 2 * row, energy, i == DEPTH - 1));
          if (lane == 0 && index == at_word) foreach (packet_words[word]) push(0, packet_words[word]);
          index++;
        end
      end
      push(lane, marker_word(20, base));
    end
  endtask

  // T1. A WRITE_MODEL to lane 1's model holds its lookup for one cycle
  // while the record of hot cluster 0 of a row waits there and that of
  // cluster 1 heads the close order, so lane 1 takes no word in that cycle.
  // Every later word must be taken at once, the row marker of row 20 too.
  // The packet rewrites an entry with the windows that it holds. Lanes 0,
  // 2 and 3 carry the same rows without the hold. In a second frame
  // rst_evt_n falls in row 2 for 12 clk_evt cycles, ahead of the first hot
  // record, so that no event is lost. A lane stalls in the flush only while
  // a record waits behind the held lookup, and then only for back-pressure.
  // No lane may stall after the flush.
  localparam int HOLD_AFTER_WORD = 19;

  task automatic hold_then_diagonal();
    logic [31:0] words [$];
    logic [31:0] no_words [$];
    logic [47:0] windows = varied_windows(1, 2);

    begin_case("hold_then_diagonal", 20);
    mark_stalls();
    words = '{header_word(OP_WRITE_MODEL, 1, 2), {8'h00, windows[47:24]}, {8'h00, windows[23:0]}};
    begin int tune = HOLD_AFTER_WORD; void'($value$plusargs("hold_word=%d", tune)); send_diagonal(0, words, tune); end
    wait_row(1, 12);
    if (stalls_since(1) != 1 || stalls_since(1, CAUSE_CONFIGURATION) != 1) begin
      fail($sformatf("lane 1 stalled %0d cycles for the model write, expected exactly 1 (the write must meet a waiting hot record)",
                     stalls_since(1)));
    end
    for (int lane = 2; lane < LANES; lane++) begin
      if (stalls_since(lane) != 0) fail($sformatf("lane %0d stalled %0d cycles without a hold", lane, stalls_since(lane)));
    end
    mark_stalls();
    drain("diagonal after the hold");
    for (int lane = 0; lane < LANES; lane++) begin
      if (stalls_since(lane) != 0) fail($sformatf("lane %0d stalled %0d cycles after the hold had passed", lane, stalls_since(lane)));
    end
    end_case(40, 0, 0);

    begin_case("hold_then_diagonal", 20);
    mark_stalls();
    send_diagonal(2, no_words, 0);
    wait_row(1, 2);
    rst_evt_n    = 1'b0;
    evt_reset_ns = $realtime;
    repeat (12) @(posedge clk_evt);
    rst_evt_n = 1'b1;
    wait_row(1, 12);
    for (int lane = 0; lane < LANES; lane++) begin
      if (stalls_since(lane) != stalls_since(lane, CAUSE_BACK_PRESSURE)) begin
        fail($sformatf("lane %0d stalled %0d cycles in the event reset, %0d of them for back-pressure, expected all of them",
                       lane, stalls_since(lane), stalls_since(lane, CAUSE_BACK_PRESSURE)));
      end
    end
    mark_stalls();
    drain("diagonal after the event reset");
    for (int lane = 0; lane < LANES; lane++) begin
      if (stalls_since(lane) != 0) fail($sformatf("lane %0d stalled %0d cycles after the flush", lane, stalls_since(lane)));
    end
    end_case(36, 0, 0);
  endtask

  // T2. With last_row 0 and every event port held, two frames of DEPTH hot
  // one-pixel clusters fill the event queue and hold the lookup. Then a
  // frame of DEPTH hot clusters and its marker close a full table, and
  // (0,5,RE) takes an entry whose record still waits and closes it again
  // as a frame-end pixel, so that its record meets a full slot while the
  // lookup is held. The ports are freed 30 cycles after every lane has
  // stalled. Every event must arrive in order, and the stalls are
  // back-pressure.
  task automatic frame_end_full_queue();
    int waited = 0;

    begin_case("frame_end_full_queue", 0);
    mark_stalls();
    foreach (evt_hold[lane]) evt_hold[lane] = 1'b1;
    for (int frame = 0; frame < 2; frame++) begin
      for (int cluster = 0; cluster < DEPTH; cluster++) pixel(0, 3 + 10 * cluster + frame, cluster == DEPTH - 1);
    end
    for (int cluster = 0; cluster < DEPTH; cluster++) pixel(0, 10 * cluster);
    marker(0);
    pixel(0, 5, 1);
    marker(0);
    send_plan();

    while (hit_ready[0] === 1'b1 || hit_ready[1] === 1'b1 || hit_ready[2] === 1'b1 || hit_ready[3] === 1'b1) begin
      @(posedge clk_core);
      waited++;
      if (waited > DRAIN_LIMIT) begin
        fail("the held event ports never stopped a lane");
        break;
      end
    end
    repeat (30) @(posedge clk_core);
    foreach (evt_hold[lane]) evt_hold[lane] = 1'b0;

    end_case(3 * DEPTH + 1, 0, 0);
    for (int lane = 0; lane < LANES; lane++) begin
      if (stalls_since(lane, CAUSE_BACK_PRESSURE) == 0) fail($sformatf("lane %0d never stalled for back-pressure", lane));
    end
  endtask

  // T3. With last_row 1, the frame-end pixel (1,10*DEPTH) closes a full
  // table of row 0 early and its own cluster, DEPTH + 1 records. (0,0,RE)
  // right after takes an entry whose record still waits, which reloads
  // that entry's order bits, and the marker of row 1 closes it. The events
  // must leave in the model's order, and no lane may stall. Some clusters
  // stay cold so that the event queue takes the burst.
  function automatic bit retake_cold(int cluster);
    return cluster >= 2 && cluster <= DEPTH - 2 && cluster % 2 == 0;
  endfunction

  task automatic order_after_retake();
    int events = 2;

    begin_case("order_after_retake", 1);
    mark_stalls();
    for (int cluster = 0; cluster < DEPTH; cluster++) begin
      if (retake_cold(cluster)) begin
        pixel_cold(0, 10 * cluster, cluster == DEPTH - 1);
      end else begin
        pixel(0, 10 * cluster, cluster == DEPTH - 1);
        events++;
      end
    end
    pixel(1, 10 * DEPTH, 1);
    pixel_at_once(0, 0, 1);
    marker(1);
    send_plan();
    drain("retake");
    for (int lane = 0; lane < LANES; lane++) begin
      if (stalls_since(lane) != 0) fail($sformatf("lane %0d stalled %0d cycles", lane, stalls_since(lane)));
    end
    end_case(events, 0, 0);
  endtask

  // ------------------------ records behind a hold ------------------------

  // With last_row 1, one frame of hot one-pixel clusters A, B and C at
  // offsets 4, 14 and 24 of row 0, and the cold pixels of row 1 that close
  // them early one at a time: A's closer at cycle t, B's at t + 1 and C's
  // at t + 4, so that C closes alone while the lookup holds A's record in
  // the stage after its SRAM read and B's in the read, with no record
  // waiting for close selection. The marker of row 1 ends the frame and
  // drops the cold clusters. Slot 0 is row 0's first pixel and A's closer
  // takes slot 15. On lane 0 a READ_REG of last_row takes slot 19 - lead,
  // whose three reply words hold event queue 0. Each lane gets three
  // events.
  localparam int ABC_CLOSER_SLOT = 15;

  task automatic abc_frame(int lead = -1);
    for (int lane = 0; lane < LANES; lane++) begin
      int base = model.own_lo[lane];
      int slot_of [$];
      logic [31:0] word_of [$];
      int last = -1;

      slot_of = '{0, 1, 2, ABC_CLOSER_SLOT, ABC_CLOSER_SLOT + 1, ABC_CLOSER_SLOT + 4, ABC_CLOSER_SLOT + 10};
      word_of = '{pixel_word(0, base + 4, energy_of(1)), pixel_word(0, base + 14, energy_of(2)),
                  pixel_word(0, base + 24, energy_of(3), 1),
                  pixel_word(1, base + 9, cold_energy_of(1)), pixel_word(1, base + 19, cold_energy_of(2)),
                  pixel_word(1, base + 29, cold_energy_of(3)), marker_word(1, base)};
      if (lane == 0 && lead >= 0) begin
        int header_slot = ABC_CLOSER_SLOT + 4 - lead;
        int at = 0;
        while (at < slot_of.size() && slot_of[at] < header_slot) at++;
        slot_of.insert(at, header_slot);
        word_of.insert(at, header_word(OP_READ_REG, 0, 'h10));
      end
      foreach (slot_of[index]) begin
        push(lane, word_of[index], index > 0 && slot_of[index] == last + 1, slot_of[index] - last - 1);
        last = slot_of[index];
      end
    end
  endtask

  // Lane 0's READ_REG takes each slot from 15 cycles ahead of C's closer
  // to the cycle before it, other than A's and B's, so that in one of
  // them its reply holds event queue 0 in the three cycles after C closes.
  // Every event must arrive in the model's order, and a lane may stall
  // only for back-pressure.
  task automatic close_behind_reply();
    int frames = 0;

    begin_case("close_behind_reply", 1);
    mark_stalls();
    for (int lead = 1; lead <= 15; lead++) begin
      if (lead == 3 || lead == 4) continue;
      abc_frame(lead);
      drain($sformatf("close_behind_reply, READ_REG %0d cycles ahead of C's closer", lead));
      frames++;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (stalls_since(lane) != stalls_since(lane, CAUSE_BACK_PRESSURE)) begin
        fail($sformatf("lane %0d stalled %0d cycles, %0d of them for back-pressure, expected all of them",
                       lane, stalls_since(lane), stalls_since(lane, CAUSE_BACK_PRESSURE)));
      end
    end
    end_case(3 * frames, 0, 0);
  endtask

  // Event lane 3's reader stops while a frame of nine hot clusters fills
  // event queue 3 and its output register. The next frame's A, B and C
  // come while the queue is still full, and the reader resumes at each
  // clk_core edge from 12 before C's close to 6 after it, one edge a
  // frame, so that in some frame the queue frees its first places just as
  // A's and B's records leave the lookup. Every event must arrive in the
  // model's order, and a lane may stall only for back-pressure.
  localparam int QUEUE_FILL = 9;

  task automatic close_behind_full_queue();
    int frames = 0;

    begin_case("close_behind_full_queue", 1);
    mark_stalls();
    for (int resume = -12; resume <= 6; resume++) begin
      evt_hold[3] = 1'b1;
      for (int cluster = 0; cluster < QUEUE_FILL; cluster++) begin
        if (cluster < DEPTH - 1) pixel(0, 40 + 10 * cluster, cluster == DEPTH - 2);
        else pixel(1, 40 + 10 * cluster);
      end
      marker(1);
      send_plan();
      while (send_words[3].size() > 0) @(posedge clk_core);
      repeat (40) @(posedge clk_core);
      abc_frame();
      // Four words are left once row 0's last pixel is taken. C's closer
      // follows 17 edges later, and C closes three edges after that.
      while (send_words[3].size() > 4) @(posedge clk_core);
      repeat (ABC_CLOSER_SLOT + 2 + 3 + resume) @(posedge clk_core);
      evt_hold[3] = 1'b0;
      drain($sformatf("close_behind_full_queue, reader resumed %0d edges after C's close", resume));
      frames++;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (stalls_since(lane) != stalls_since(lane, CAUSE_BACK_PRESSURE)) begin
        fail($sformatf("lane %0d stalled %0d cycles, %0d of them for back-pressure, expected all of them",
                       lane, stalls_since(lane), stalls_since(lane, CAUSE_BACK_PRESSURE)));
      end
    end
    end_case(frames * (QUEUE_FILL + 3), 0, 0);
  endtask

  // ------------------------- order bits of a slot -----------------------

  // With last_row 1, DEPTH hot one-pixel clusters in row 0 take the
  // entries in turn, and the clusters left of cluster oldest get a pixel
  // below them in row 1, so that the marker of row 1 closes all of them in
  // one batch with cluster oldest's record at its head. The frame-end pixel
  // (1,5,RE) of the next frame, taken at once, takes that entry, whose
  // record is served just then, and closes it a cycle later while the rest
  // of the batch still waits behind the slot's first record. The new record
  // must go behind them. Each entry in turn is the oldest, and every event
  // must arrive in the model's order, with no stall.
  task automatic reclose_behind_batch();
    begin_case("reclose_behind_batch", 1);
    mark_stalls();
    for (int oldest = 0; oldest < DEPTH; oldest++) begin
      for (int cluster = 0; cluster < DEPTH; cluster++) pixel(0, 10 + 10 * cluster, cluster == DEPTH - 1);
      for (int cluster = 0; cluster < oldest; cluster++) pixel(1, 10 + 10 * cluster);
      marker(1);
      pixel_at_once(1, 5, 1);
      send_plan();
      drain($sformatf("reclose_behind_batch, cluster %0d oldest", oldest));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (stalls_since(lane) != 0) fail($sformatf("lane %0d stalled %0d cycles", lane, stalls_since(lane)));
    end
    end_case(DEPTH * (DEPTH + 1), 0, 0);
  endtask

  // ------------------------------ main ----------------------------------

  task automatic start_up();
    rst_core_n = 1'b0;
    rst_evt_n  = 1'b0;
    repeat (16) @(posedge clk_core);
    #(core_period_ns * 0.3);
    rst_core_n = 1'b1;
    rst_evt_n  = 1'b1;
    released   = 1'b1;
    while (hit_ready[0] !== 1'b1 || hit_ready[1] !== 1'b1 || hit_ready[2] !== 1'b1 || hit_ready[3] !== 1'b1) begin
      @(posedge clk_core);
      if (core_edges > 2000) begin
        fail("hit_ready low 2000 cycles after reset");
        finish();
      end
    end
    for (int lane = 0; lane < LANES; lane++) write_reg(lane, 'h00, HIGH_THRESHOLD);
    load_models();
  endtask

  task automatic run_case(string name);
    case (name)
      "early_close_same_row": early_close_same_row();
      "ring_back_to_back":    ring_back_to_back();
      "row_end_back_to_back": row_end_back_to_back();
      "block_edge":           block_edge();
      "reset_mid_row":        reset_mid_row();
      "new_frame_mid_row":    new_frame_mid_row();
      "frame_end_pixel":      frame_end_pixel();
      "raster_order":         raster_order();
      "early_close_frees":    early_close_frees();
      "evict_back_to_back":   evict_back_to_back();
      "merge_bridges":        merge_bridges();
      "size_code_slots":      size_code_slots();
      "count_bit_ten":        count_bit_ten();
      "repair_then_early":    repair_then_early();
      "q1_frame_ends":        q1_frame_ends();
      "q2_entry_twice":       q2_entry_twice();
      "r4_one_row_frames":    r4_one_row_frames();
      "burst_then_singles":   burst_then_singles();
      "entry_thrice":         entry_thrice();
      "hold_then_diagonal":   hold_then_diagonal();
      "frame_end_full_queue": frame_end_full_queue();
      "order_after_retake":   order_after_retake();
      "close_behind_reply":   close_behind_reply();
      "close_behind_full_queue": close_behind_full_queue();
      "reclose_behind_batch": reclose_behind_batch();
      default:                fail($sformatf("unknown case %s", name));
    endcase
  endtask

  initial begin
    string selected;
    // The cases of the owner row review first, then those that load
    // graded windows and restore the varied ones after
    static string names [$] = '{"early_close_same_row", "ring_back_to_back", "row_end_back_to_back", "block_edge",
                         "reset_mid_row", "new_frame_mid_row", "frame_end_pixel", "early_close_frees",
                         "evict_back_to_back", "merge_bridges", "raster_order", "size_code_slots",
                         "count_bit_ten", "repair_then_early", "q1_frame_ends", "q2_entry_twice",
                         "r4_one_row_frames", "burst_then_singles", "entry_thrice", "hold_then_diagonal",
                         "frame_end_full_queue", "order_after_retake", "close_behind_reply",
                         "close_behind_full_queue", "reclose_behind_batch"};

    rst_core_n = 1'b0;
    rst_evt_n  = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      hit_data[lane]          = 32'h0;
      hit_valid[lane]         = 1'b0;
      taken_edge[lane]        = 0;
      last_col[lane]          = -1;
      ready_edge[lane]        = 0;
      last_rx_ns[lane]        = -1.0e9;
      last_ready_low_ns[lane] = -1.0e9;
      evt_hold[lane]          = 1'b0;
    end
    last_reply_ns       = -1.0e9;
    evt_reset_ns        = -1.0e9;
    latency_checked     = 0;
    latency_uncontended = 0;
    latency_worst       = 0.0;
    failures    = 0;
    released    = 1'b0;
    next_pause  = 0;
    core_edges  = 0;
    watch_reset = 1'b0;
    reply_open  = 1'b0;
    case_name   = "start-up";
    model       = new(DEPTH);
    stalls      = new(model);

    if ($value$plusargs("period_ns=%s", period_text)) core_period_ns = period_text.atoreal();
    if (!$value$plusargs("case=%s", selected)) selected = "all";

    wait (start);
    start_up();
    if (selected == "all") begin
      foreach (names[index]) run_case(names[index]);
    end else begin
      run_case(selected);
    end
    finish();
  end

endmodule
