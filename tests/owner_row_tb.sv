// ----------------------------------------------------------------------
// owner_row_tb.sv
// Directed cases of the cluster table's owner row
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module owner_row_tb;

  import evc_pkg::*;
  import evc_model_pkg::*;
  import evc_tb_pkg::*;

  // Must equal the default TABLE_DEPTH of the top
  localparam int DEPTH = 8;

  localparam int HIGH_THRESHOLD = 'h180;
  localparam int LAST_PEAK_CODE = 3;
  localparam int DRAIN_LIMIT    = 3000;

  // A hit offered across a core reset is taken at this clk_core edge after
  // the pin rises (interface, section 8)
  localparam int READY_TAKE_EDGE = 268;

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
    #2.1;
    forever #(evt_period_ns / 2.0) clk_evt = ~clk_evt;
  end

  // ------------------------------ design --------------------------------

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
    .hit0_valid (hit_valid[0]),
    .hit0_ready (hit_ready[0]),
    .hit1_data  (hit_data[1]),
    .hit1_valid (hit_valid[1]),
    .hit1_ready (hit_ready[1]),
    .hit2_data  (hit_data[2]),
    .hit2_valid (hit_valid[2]),
    .hit2_ready (hit_ready[2]),
    .hit3_data  (hit_data[3]),
    .hit3_valid (hit_valid[3]),
    .hit3_ready (hit_ready[3]),
    .evt0_data  (evt_data[0]),
    .evt0_valid (evt_valid[0]),
    .evt0_ready (evt_ready[0]),
    .evt1_data  (evt_data[1]),
    .evt1_valid (evt_valid[1]),
    .evt1_ready (evt_ready[1]),
    .evt2_data  (evt_data[2]),
    .evt2_valid (evt_valid[2]),
    .evt2_ready (evt_ready[2]),
    .evt3_data  (evt_data[3]),
    .evt3_valid (evt_valid[3]),
    .evt3_ready (evt_ready[3])
  );

  // ------------------------------ state ---------------------------------

  evc_model model;
  string    case_name;
  int       failures;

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
    if (failures > 0) begin
      $display("BENCH FAIL: %0d failures", failures);
      $error("owner_row_tb failed with %0d failures", failures);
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

  always @(posedge clk_core) begin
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
        take_word(lane, hit_data[lane]);
        taken_edge[lane] = core_edges;
        void'(send_words[lane].pop_front());
        void'(send_at_once[lane].pop_front());
        void'(send_pause[lane].pop_front());
      end
    end
    while (model.faults.size() > 0) fail(model.faults.pop_front());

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

  always @(posedge clk_evt) begin
    for (int lane = 0; lane < LANES; lane++) begin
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
    end
    void'(state.events.pop_front());
  endfunction

  function automatic void receive_reply(logic [31:0] word);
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
    logic       row_end;
    logic       at_once;
    logic [3:0] pause;
  } step_t;

  step_t plan [$];
  int    next_pause;

  function automatic void add_step(int row, int offset, bit is_pixel, bit outside, bit row_end, bit at_once);
    plan.push_back('{row: 10'(row), offset: 10'(offset), pixel: is_pixel, outside: outside, row_end: row_end,
                     at_once: at_once, pause: 4'(next_pause)});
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

  // The plan's words, each lane's columns from its own_lo, or from its
  // outer_lo when from_outer is set
  task automatic send_plan(bit from_outer = 0);
    for (int lane = 0; lane < LANES; lane++) begin
      int base = from_outer ? model.outer_lo[lane] : model.own_lo[lane];
      foreach (plan[index]) begin
        int col = plan[index].outside ? (model.own_lo[lane] + plan[index].offset) % SENSOR_WIDTH
                                      : base + plan[index].offset;
        if (plan[index].pixel) begin
          push(lane, pixel_word(plan[index].row, col, energy_of(index), plan[index].row_end),
               plan[index].at_once, plan[index].pause);
        end else begin
          push(lane, marker_word(plan[index].row, base), 0, plan[index].pause);
        end
      end
    end
    plan.delete();
  endtask

  // ------------------------------ cases ---------------------------------

  int errors_before [LANES];
  int evicts_before [LANES];

  task automatic begin_case(string name, int last_row);
    case_name = name;
    set_last_row(last_row);
    for (int lane = 0; lane < LANES; lane++) begin
      events_seen[lane]   = 0;
      singles_seen[lane]  = 0;
      errors_before[lane] = model.error_count[lane];
      evicts_before[lane] = model.evict_count[lane];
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

  // O8. Eight entries are open, entry 3 holding the leftmost pixel of
  // row 1. (2,20) closes entry 3 early and joins nothing, so it takes
  // entry 3 with no eviction.
  task automatic early_close_frees();
    begin_case("early_close_frees", 3);
    pixel(0, 60);
    pixel(0, 64);
    pixel(0, 68, 1);
    pixel(1, 5);
    pixel(1, 61);
    pixel(1, 65);
    pixel(1, 69);
    pixel(1, 80);
    pixel(1, 84);
    pixel(1, 88);
    pixel(1, 92, 1);
    pixel_at_once(2, 20, 1);
    marker(3);
    send_plan();
    end_case(9, 0, 0);
  endtask

  // O10. Eight clusters open in row 1, entry 0 owning (1,30) with the
  // oldest last pixel. (2,10) evicts it, and (2,30) right after must not
  // join through the evicted element, so it evicts entry 1.
  task automatic evict_back_to_back();
    begin_case("evict_back_to_back", 3);
    for (int slot = 0; slot < DEPTH; slot++) pixel(1, 30 + 4 * slot, slot == DEPTH - 1);
    pixel(2, 10);
    pixel_at_once(2, 30, 1);
    marker(3);
    send_plan();
    end_case(10, 0, 2);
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

  // Eight one-pixel clusters in one row take entries 0 to 7 and close
  // together at the next row end, so each close slot serves one kept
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

  // ------------------------------ main ----------------------------------

  task automatic start_up();
    rst_core_n = 1'b0;
    rst_evt_n  = 1'b0;
    repeat (16) @(posedge clk_core);
    #(core_period_ns * 0.3);
    rst_core_n = 1'b1;
    rst_evt_n  = 1'b1;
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
      default:                fail($sformatf("unknown case %s", name));
    endcase
  endtask

  initial begin
    string selected;
    // The cases of the owner row review first, then those that load
    // graded windows and restore the varied ones after
    string names [$] = '{"early_close_same_row", "ring_back_to_back", "row_end_back_to_back", "block_edge",
                         "reset_mid_row", "new_frame_mid_row", "frame_end_pixel", "early_close_frees",
                         "evict_back_to_back", "merge_bridges", "raster_order", "size_code_slots",
                         "count_bit_ten"};

    for (int lane = 0; lane < LANES; lane++) begin
      hit_data[lane]   = 32'h0;
      hit_valid[lane]  = 1'b0;
      evt_ready[lane]  = 1'b1;
      taken_edge[lane] = 0;
      last_col[lane]   = -1;
      ready_edge[lane] = 0;
    end
    failures    = 0;
    next_pause  = 0;
    core_edges  = 0;
    watch_reset = 1'b0;
    reply_open  = 1'b0;
    case_name   = "start-up";
    model       = new(DEPTH);

    if (!$value$plusargs("case=%s", selected)) selected = "all";

    fork
      begin
        #(2_000_000);
        $display("BENCH FAIL: watchdog after 2 ms in %s", case_name);
        $fatal(1, "watchdog");
      end
    join_none

    start_up();
    if (selected == "all") begin
      foreach (names[index]) run_case(names[index]);
    end else begin
      run_case(selected);
    end
    finish();
  end

endmodule
