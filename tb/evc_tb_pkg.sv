// ----------------------------------------------------------------------
// evc_tb_pkg.sv
// Stimulus builders for the top-level testbench
// ----------------------------------------------------------------------

package evc_tb_pkg;

  import evc_pkg::*;
  import evc_model_pkg::*;

  localparam int SENSOR_WIDTH = 512;
  localparam int FRAME_ROWS  = 128;

  // ------------------------------ words ---------------------------------

  function automatic logic [31:0] pixel_word(int row, int col, int energy, bit row_end = 0);
    return {row_end, 10'(row), 9'(col), 12'(energy)};
  endfunction

  function automatic logic [31:0] marker_word(int row, int col = 0);
    return {1'b1, 10'(row), 9'(col), 12'd0};
  endfunction

  function automatic logic [31:0] header_word(int opcode, int lane, int address, int count = 1);
    return {1'b0, 4'(opcode), 2'(lane), 9'(address), 4'(count - 1), 12'd0};
  endfunction

  // -------------------------- random numbers ----------------------------

  // Own generator, so that every simulator draws the same stimulus
  class prng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 1;
    endfunction

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % longint'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction
  endclass

  // ------------------------- model SRAM words ---------------------------

  // Windows differ per lane and entry, so a wrong lookup address shows as a
  // wrong class. Some entries put the pile-up window below the single one.
  function automatic logic [47:0] varied_windows(int lane, int address);
    int mix       = (address * 37 + lane * 101 + 13) % 256;
    int single_lo = 900 + 3 * mix;
    int single_hi = 2700 + 2 * ((mix * 7) % 256);
    int pile_lo;
    int pile_hi;
    if (mix % 4 == 0) begin
      pile_lo = 400 + mix;
      pile_hi = single_lo - 1;
    end else begin
      pile_lo = single_hi + 1;
      pile_hi = 3600 + mix;
    end
    return {12'(single_lo), 12'(single_hi), 12'(pile_lo), 12'(pile_hi)};
  endfunction

  function automatic logic [47:0] flat_windows();
    return {12'd1000, 12'd3000, 12'd3001, 12'd4095};
  endfunction

  // No sum falls below the single window, so class 2 is never counted
  function automatic logic [47:0] no_backscatter_windows(int lane, int address);
    int mix       = (address * 53 + lane * 29 + 7) % 256;
    int single_hi = 1600 + 5 * mix;
    return {12'd0, 12'(single_hi), 12'(single_hi + 1), 12'(3400 + mix)};
  endfunction

  localparam int VARIED         = 0;
  localparam int FLAT           = 1;
  localparam int NO_BACKSCATTER = 2;

  function automatic logic [47:0] windows_of(int style, int lane, int address);
    case (style)
      FLAT:           return flat_windows();
      NO_BACKSCATTER: return no_backscatter_windows(lane, address);
      default:        return varied_windows(lane, address);
    endcase
  endfunction

  // ------------------------------ frames --------------------------------

  // Pixel map of one sensor frame, cut into the words each lane receives
  class frame_map;
    int rows;
    int energy [FRAME_ROWS][SENSOR_WIDTH];

    function new(int frame_rows);
      rows = frame_rows;
      clear();
    endfunction

    function void clear();
      foreach (energy[row, col]) begin
        energy[row][col] = 0;
      end
    endfunction

    function void add(int row, int col, int value);
      if (row < 0 || row >= rows || col < 0 || col >= SENSOR_WIDTH || value <= 0) return;
      energy[row][col] += value;
      if (energy[row][col] > 4095) energy[row][col] = 4095;
    endfunction

    // Cluster of 1 to 6 pixels inside a 3 x 3 box, peak pixel first
    // (mean size 3.6). Returns the number of pixels placed.
    function int add_cluster(prng random, int row, int col, int total);
      int size;
      int pick;
      int shape_row [6];
      int shape_col [6];
      int placed = 0;
      int rest;
      int share;
      int peak;

      pick = random.below(100);
      if (pick < 8) size = 1;
      else if (pick < 22) size = 2;
      else if (pick < 47) size = 3;
      else if (pick < 77) size = 4;
      else if (pick < 90) size = 5;
      else size = 6;

      shape_row[0] = row;
      shape_col[0] = col;
      placed = 1;
      while (placed < size) begin
        int base = random.below(placed);
        int next_row = shape_row[base] + random.range(0, 1);
        int next_col = shape_col[base] + random.range(-1, 1);
        bit taken = 0;
        if (next_row > row + 2 || next_col < col - 1 || next_col > col + 1) continue;
        for (int index = 0; index < placed; index++) begin
          if (shape_row[index] == next_row && shape_col[index] == next_col) taken = 1;
        end
        if (taken) continue;
        shape_row[placed] = next_row;
        shape_col[placed] = next_col;
        placed++;
      end

      // peak first, the rest spread over the other pixels, summing exactly
      if (size == 1) peak = total;
      else if (size == 2) peak = total * random.range(55, 75) / 100;
      else peak = total * random.range(40, 65) / 100;
      if (peak > 4095) peak = 4095;
      add(shape_row[0], shape_col[0], peak);
      rest = total - peak;
      for (int index = 1; index < size; index++) begin
        int left = size - index;
        share = (left == 1) ? rest : rest / left * random.range(75, 125) / 100;
        if (share < 1) share = 1;
        if (share > 4095) share = 4095;
        add(shape_row[index], shape_col[index], share);
        rest -= share;
      end
      return size;
    endfunction

    // Deposit of one electron, with some backscatter and pile-up
    function int electron_energy(prng random);
      int pick = random.below(100);
      if (pick < 10) return random.range(300, 1000);
      if (pick < 15) return random.range(3200, 5200);
      return random.range(1300, 2900);
    endfunction

    // Clusters in 3 x 3 boxes that never touch, a fixed number in each own
    // band every fourth row, so that no lane holds more than depth - 1 open
    function void add_grid(prng random, int per_band, int low, int high);
      for (int row = 0; row < rows - 2; row += 4) begin
        for (int band = 0; band < SENSOR_WIDTH / 128; band++) begin
          bit taken [25];
          foreach (taken[slot]) taken[slot] = 0;
          for (int placed = 0; placed < per_band; placed++) begin
            int slot = random.below(25);
            while (taken[slot]) slot = (slot + 1) % 25;
            taken[slot] = 1;
            void'(add_cluster(random, row, 128 * band + 2 + 5 * slot, random.range(low, high)));
          end
        end
      end
    endfunction

    // Words of one lane in raster order, rows 0 to rows-1
    function void emit(int first_col, int last_col, ref logic [31:0] words[$], input int row_offset = 0);
      for (int row = 0; row < rows; row++) begin
        int last = -1;
        for (int col = first_col; col <= last_col; col++) begin
          if (energy[row][col] != 0) last = col;
        end
        if (last < 0) begin
          words.push_back(marker_word(row + row_offset, first_col));
        end else begin
          for (int col = first_col; col <= last; col++) begin
            if (energy[row][col] != 0) words.push_back(pixel_word(row + row_offset, col, energy[row][col], col == last));
          end
        end
      end
    endfunction
  endclass

  // ---------------------------- stall check -----------------------------

  localparam int CAUSE_EVICTION      = 0;
  localparam int CAUSE_BACK_PRESSURE = 1;
  localparam int CAUSE_CONFIGURATION = 2;
  localparam int CAUSE_UNEXPLAINED   = 3;
  localparam int CAUSES              = 4;

  // Edges are counted from the one that takes a word (specification,
  // section 2.3). An eviction holds the word in stage C, which commits at
  // edge 3, for one more edge, and hit_ready is then low at edge 4, or not
  // at all when a gap in the stream takes up the hold. Each earlier stall
  // of the lane can delay it by one edge, and one edge is kept as margin.
  localparam int EVICT_FIRST = 4;
  localparam int EVICT_LAST  = 5;

  // An event is written into its queue no earlier than edge 8 after its
  // closing word (section 2.3). The writer sees a read through three
  // synchronizer stages, with one edge more for the phase of clk_evt and
  // one for margin. A lookup is held by a full queue only when an event
  // is due beside the eight words that fill it (section 2.4).
  localparam int QUEUE_DEPTH   = 8;
  localparam int WRITE_EDGE    = 8;
  localparam int POINTER_DELAY = 5;

  // A lane can stall for a held lookup after the writer last saw its queue
  // full, until its close slots have drained: one slot served per edge for
  // the eight slots, five edges from close selection to the queue write
  // (section 2.3) and two from the table to hit_ready.
  localparam int HOLD_EDGES = 8 + 5 + 2;

  // The event reset state ends at the third clk_evt edge after the pin
  // rises and the writer's flush two clk_core edges later, so the queue
  // shows full for up to 45 ns (six clk_core edges) after the pin
  // (interface, section 8). One edge is kept as margin.
  localparam int EVT_FLUSH_EDGES = 7;

  // A model write is in force by edge 8 after its packet's last word
  // (interface, section 7.3) and delays one lookup by one cycle
  localparam int MODEL_WRITE_LAST = 8 + HOLD_EDGES;

  localparam int STALL_REPORTS = 8;
  localparam int RECENT_WORDS  = 4;

  function automatic string hit_text(logic [31:0] word);
    string text;
    if (word[11:0] == 0 && !word[31]) return $sformatf("0x%08h control", word);
    if (word[11:0] == 0) return $sformatf("0x%08h marker row %0d", word, word[30:21]);
    text = $sformatf("0x%08h (%0d,%0d) %0d", word, word[30:21], word[20:12], word[11:0]);
    if (word[31]) text = {text, " row end"};
    return text;
  endfunction

  // Every cycle in which a lane's hit_ready is low, outside a core reset
  // and the histogram sweep after it, is put down to an eviction, to
  // back-pressure from the event side or to configuration, from the ports
  // and the model alone, so that netlists run it too.
  class stall_check;
    evc_model model;
    string    faults[$];

    // Set by a run whose updates into one bank exceed what the bank
    // retires, so that a lane may wait for credit
    bit       bank_overrun;

    // +stall_trace prints every stall cycle with its cause
    bit       trace;

    longint   cycle;
    longint   count [LANES][CAUSES];
    int       reported;

    bit       core_released;
    bit       in_reset [LANES];
    longint   evt_reset_cycle;
    longint   queue_bound [LANES];
    longint   last_full [LANES];
    longint   last_reply_cycle;
    longint   received [LANES];
    longint   received_log [LANES][$];
    longint   stalled [LANES];
    longint   evict_cycles [LANES][$];
    longint   evict_stalled [LANES][$];
    longint   model_write_cycles [LANES][$];

    logic [31:0] recent_word [LANES][$];
    longint      recent_cycle [LANES][$];

    int       evicts_before;
    bit       packet_word;
    string    word_note;

    function new(evc_model bench_model);
      model            = bench_model;
      bank_overrun     = 0;
      trace            = $test$plusargs("stall_trace");
      cycle            = 0;
      reported         = 0;
      core_released    = 0;
      evt_reset_cycle  = -1000;
      last_reply_cycle = -1000;
      foreach (count[lane, cause]) count[lane][cause] = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        in_reset[lane]    = 1;
        queue_bound[lane] = 0;
        last_full[lane]   = -1000;
        received[lane]    = 0;
        stalled[lane]     = 0;
      end
    endfunction

    // ------------------------------ inputs ----------------------------

    // Around the model's put_word of every word taken
    function void word_begin(int lane, logic [31:0] word);
      evicts_before = model.evict_count[lane];
      packet_word   = lane == 0 && (model.in_packet || (word[11:0] == 0 && !word[31]));
      if (trace) begin
        word_note = "";
        if (packet_word) word_note = " packet";
        else if (!model.lanes[lane].frame_open) word_note = " opens a frame";
        else word_note = $sformatf(" d %0d", int'(word[30:21]) - model.lanes[lane].expected_row);
        if (word[31] && word[30:21] == model.last_row) word_note = {word_note, " frame end"};
      end
    endfunction

    function void word_end(int lane, logic [31:0] word, longint taken_cycle);
      repeat (model.evict_count[lane] - evicts_before) begin
        evict_cycles[lane].push_back(taken_cycle);
        evict_stalled[lane].push_back(stalled[lane]);
      end
      if (packet_word && !model.in_packet && model.packet_header[30:27] == OP_WRITE_MODEL) begin
        model_write_cycles[model.packet_header[26:25]].push_back(taken_cycle);
      end
      if (trace) begin
        $display("stall trace: lane %0d cycle %0d taken %s, %0d evictions,%s", lane, taken_cycle, hit_text(word),
                 model.evict_count[lane] - evicts_before, word_note);
      end
      recent_word[lane].push_back(word);
      recent_cycle[lane].push_back(taken_cycle);
      if (recent_word[lane].size() > RECENT_WORDS) begin
        void'(recent_word[lane].pop_front());
        void'(recent_cycle[lane].pop_front());
      end
    endfunction

    function void event_received(int lane);
      received[lane]++;
    endfunction

    function void reply_received();
      last_reply_cycle = cycle;
    endfunction

    // --------------------------- every edge ---------------------------

    // Called at every clk_core edge with the reset pins, before check_lane
    function void edge_begin(longint edge_cycle, logic rst_core_pin, logic rst_evt_pin);
      cycle         = edge_cycle;
      core_released = rst_core_pin === 1'b1;
      if (rst_evt_pin !== 1'b1) evt_reset_cycle = cycle;
      for (int lane = 0; lane < LANES; lane++) begin
        if (!core_released) in_reset[lane] = 1;
        received_log[lane].push_back(received[lane]);
        if (received_log[lane].size() > POINTER_DELAY + 1) void'(received_log[lane].pop_front());
        if (queue_may_be_full(lane)) last_full[lane] = cycle;
      end
    endfunction

    // The most words that the writer of a lane's event queue can see in
    // it, and the event waiting beside them: every kept event due by now
    // that has not left the port, and those that left within the pointer
    // delay
    function bit queue_may_be_full(int lane);
      lane_state state = model.lanes[lane];
      longint    words = received[lane] - received_log[lane][0];
      if (cycle - evt_reset_cycle <= EVT_FLUSH_EDGES) return 1;
      foreach (state.events[index]) begin
        if (state.events[index].epoch == model.epoch && state.events[index].cycle <= cycle - WRITE_EDGE) words++;
      end
      queue_bound[lane] = words;
      return words > QUEUE_DEPTH;
    endfunction

    // A reply waits in event queue 0 ahead of lane 0's events, and a packet
    // waits on hit lane 0 until the reply of the one ahead has entered it
    function bit reply_pending();
      foreach (model.replies[index]) begin
        if (model.replies[index].epoch == model.epoch) return 1;
      end
      return cycle - last_reply_cycle <= HOLD_EDGES;
    endfunction

    function bit take_eviction(int lane);
      while (evict_cycles[lane].size() > 0 &&
             evict_cycles[lane][0] < cycle - EVICT_LAST - (stalled[lane] - evict_stalled[lane][0])) begin
        void'(evict_cycles[lane].pop_front());
        void'(evict_stalled[lane].pop_front());
      end
      if (evict_cycles[lane].size() == 0 || evict_cycles[lane][0] > cycle - EVICT_FIRST) return 0;
      void'(evict_cycles[lane].pop_front());
      void'(evict_stalled[lane].pop_front());
      return 1;
    endfunction

    // A lookup held by a model write delays every record behind it, so the
    // lane may stall until they are served and not for one cycle alone
    function bit model_write_holds(int lane);
      while (model_write_cycles[lane].size() > 0 && model_write_cycles[lane][0] < cycle - MODEL_WRITE_LAST) begin
        void'(model_write_cycles[lane].pop_front());
      end
      return model_write_cycles[lane].size() > 0;
    endfunction

    function void check_lane(int lane, logic ready, logic offered_valid, logic [31:0] offered);
      int cause;

      if (in_reset[lane]) begin
        if (core_released && ready === 1'b1) in_reset[lane] = 0;
        return;
      end
      if (ready === 1'b1) return;

      if (take_eviction(lane)) cause = CAUSE_EVICTION;
      else if (bank_overrun || cycle - last_full[lane] <= HOLD_EDGES) cause = CAUSE_BACK_PRESSURE;
      else if (lane == 0 && reply_pending()) cause = CAUSE_CONFIGURATION;
      else if (model_write_holds(lane)) cause = CAUSE_CONFIGURATION;
      else cause = CAUSE_UNEXPLAINED;
      count[lane][cause]++;
      stalled[lane]++;
      if (trace) begin
        $display("stall trace: lane %0d cycle %0d cause %0d bound %0d last_full %0d offered %s", lane, cycle, cause,
                 queue_bound[lane], last_full[lane], offered_valid ? hit_text(offered) : "none");
      end

      if (cause == CAUSE_UNEXPLAINED) begin
        string words = "";
        reported++;
        if (reported > STALL_REPORTS) return;
        foreach (recent_word[lane][index]) begin
          words = {words, $sformatf(" %0d: %s,", recent_cycle[lane][index], hit_text(recent_word[lane][index]))};
        end
        faults.push_back($sformatf("stall check: lane %0d, cycle %0d: hit_ready low with no eviction, back-pressure or packet to explain it; taken before:%s offered: %s",
                                   lane, cycle, words, offered_valid ? hit_text(offered) : "none"));
      end
    endfunction

    // ------------------------------ report ----------------------------

    // Ends a part of a run that lists its own unexplained stalls
    function void finish();
      if (reported > STALL_REPORTS) begin
        faults.push_back($sformatf("stall check: %0d more unexplained stall cycles not listed", reported - STALL_REPORTS));
      end
      reported = 0;
    endfunction

    function string lane_line(int lane);
      return $sformatf("stalls lane %0d: %0d eviction, %0d back-pressure, %0d configuration, %0d unexplained", lane,
                       count[lane][CAUSE_EVICTION], count[lane][CAUSE_BACK_PRESSURE],
                       count[lane][CAUSE_CONFIGURATION], count[lane][CAUSE_UNEXPLAINED]);
    endfunction
  endclass

endpackage
