// ----------------------------------------------------------------------
// evc_model_pkg.sv
// Word-level reference model of anise_evc
// ----------------------------------------------------------------------

package evc_model_pkg;

  import evc_pkg::*;

  localparam int     SENSOR_COLS = 512;
  localparam int     MAX_DEPTH   = 16;
  localparam int     NO_ENTRY    = -1;
  localparam longint COUNT_MAX   = 64'hFFFF_FFFF;
  localparam int     COUNTER_MAX = 16'hFFFF;
  localparam int     SUM_MAX     = (1 << SUM_W) - 1;
  localparam int     SIZE_MAX    = (1 << COUNT_W) - 1;

  // An update may still be in flight when a clear is accepted if its closing
  // word came up to CLEAR_BEFORE cycles earlier. Such updates, and those from
  // words accepted before the clear's reply appears, may land on either side
  // of the sweep, so they widen the expected range of their bin.
  localparam int     CLEAR_BEFORE = 200;
  localparam longint CLEAR_OPEN   = 64'h7FFF_FFFF_FFFF_FFFF;

  // Closes of one lane this many cycles apart or closer contend for lookup
  localparam int     AHEAD_WINDOW = 10;

  // ------------------------------ records -------------------------------

  class expected_event;
    logic [31:0] word;
    int          lane;
    longint      cycle;
    realtime     accept_ns;
    int          ahead;
    int          epoch;
  endclass

  class expected_reply;
    logic [31:0] header;
    longint      value_lo[$];
    longint      value_hi[$];
    longint      cycle;
    int          epoch;
    bit          during_traffic;
    int          hist_class;
    int          first_bin;
  endclass

  class lane_state;
    bit     frame_open;
    int     expected_row;

    bit     open        [MAX_DEPTH];
    int     sum         [MAX_DEPTH];
    int     count       [MAX_DEPTH];
    int     peak_energy [MAX_DEPTH];
    int     peak_row    [MAX_DEPTH];
    int     peak_col    [MAX_DEPTH];
    int     col_min     [MAX_DEPTH];
    int     col_max     [MAX_DEPTH];
    int     prev_hi     [MAX_DEPTH];
    int     cur_hi      [MAX_DEPTH];
    int     last_pos    [MAX_DEPTH];
    bit     hot         [MAX_DEPTH];
    bit     pileup      [MAX_DEPTH];

    int     prev_owner  [SENSOR_COLS];
    int     cur_owner   [SENSOR_COLS];

    longint        close_cycles[$];
    expected_event events[$];

    function void clear_table();
      frame_open = 0;
      expected_row = 0;
      foreach (open[entry]) begin
        open[entry] = 0;
      end
      foreach (prev_owner[col]) begin
        prev_owner[col] = NO_ENTRY;
        cur_owner[col]  = NO_ENTRY;
      end
      close_cycles.delete();
    endfunction
  endclass

  // ------------------------------- model --------------------------------

  class evc_model;

    int depth;
    int epoch;

    // registers
    int high_threshold [LANES];
    int outer_lo       [LANES];
    int own_lo         [LANES];
    int own_hi         [LANES];
    int outer_hi       [LANES];
    int edge_flags     [LANES];
    int last_row;
    int bin_shift;
    int energy_shift;

    int error_count     [LANES];
    int evict_count     [LANES];
    int band_drop_count [LANES];

    // response model SRAMs, kept over a core reset
    logic [47:0] model_mem    [LANES][256];
    bit          model_loaded [LANES][256];

    // histograms as ranges, equal except around a clear
    longint hist_lo     [3][512];
    longint hist_hi     [3][512];
    longint clear_until [3];
    int     clear_pending[$];
    longint drained_lo  [3][512];
    longint drained_cycle;
    bit     reads_during_traffic;
    int     log_class[$];
    int     log_bin[$];
    longint log_cycle[$];

    lane_state lanes [LANES];

    // configuration packet in progress on lane 0
    bit          in_packet;
    logic [31:0] packet_header;
    logic [31:0] payload[$];
    int          payload_left;

    expected_reply replies[$];
    longint        last_config_cycle;
    string         faults[$];

    longint  now_cycle;
    realtime now_ns;

    function new(int table_depth);
      depth = table_depth;
      epoch = 0;
      foreach (lanes[lane]) begin
        lanes[lane] = new();
      end
      foreach (model_loaded[lane, address]) begin
        model_loaded[lane][address] = 0;
        model_mem[lane][address]    = '0;
      end
      reset_core();
      epoch = 0;
    endfunction

    // ---------------------------- resets ------------------------------

    function void reset_core();
      epoch++;
      for (int lane = 0; lane < LANES; lane++) begin
        high_threshold[lane]  = 'h100;
        outer_lo[lane]        = (128 * lane - 4 < 0) ? 0 : 128 * lane - 4;
        own_lo[lane]          = 128 * lane;
        own_hi[lane]          = 128 * lane + 127;
        outer_hi[lane]        = (128 * lane + 131 > 511) ? 511 : 128 * lane + 131;
        edge_flags[lane]      = (lane == 0) ? 1 : (lane == LANES - 1) ? 2 : 0;
        error_count[lane]     = 0;
        evict_count[lane]     = 0;
        band_drop_count[lane] = 0;
        lanes[lane].clear_table();
      end
      last_row     = 1023;
      bin_shift    = 4;
      energy_shift = 0;

      foreach (hist_lo[cls, bin]) begin
        hist_lo[cls][bin] = 0;
        hist_hi[cls][bin] = 0;
      end
      foreach (clear_until[cls]) begin
        clear_until[cls] = -1;
      end
      clear_pending.delete();
      log_class.delete();
      log_bin.delete();
      log_cycle.delete();
      mark_drained(-1);

      in_packet         = 0;
      payload_left      = 0;
      last_config_cycle = -1000;
    endfunction

    // --------------------------- counters -----------------------------

    function void count_error(int lane);
      if (error_count[lane] < COUNTER_MAX) error_count[lane]++;
    endfunction

    function void count_evict(int lane);
      if (evict_count[lane] < COUNTER_MAX) evict_count[lane]++;
    endfunction

    function void count_band_drop(int lane);
      if (band_drop_count[lane] < COUNTER_MAX) band_drop_count[lane]++;
    endfunction

    // ---------------------------- hit words ---------------------------

    function void put_word(int lane, logic [31:0] word, longint cycle, realtime accept_ns);
      lane_state state = lanes[lane];
      bit        row_end = word[31];
      int        row     = word[30:21];
      int        col     = word[20:12];
      int        energy  = word[11:0];
      bit        pixel;

      now_cycle = cycle;
      now_ns    = accept_ns;

      // packet payload
      if (lane == 0 && in_packet) begin
        payload.push_back(word);
        payload_left--;
        if (payload_left == 0) run_packet();
        return;
      end

      // control words
      if (energy == 0 && !row_end) begin
        if (lane == 0) begin
          packet_header = word;
          payload.delete();
          payload_left = cfg_payload_words(word[30:27]);
          if (payload_left == 0) run_packet();
          else in_packet = 1;
        end else begin
          count_error(lane);
        end
        return;
      end

      // row order
      if (!state.frame_open) begin
        state.frame_open   = 1;
        state.expected_row = row;
      end else if (row == state.expected_row + 1) begin
        count_error(lane);
        row_end_step(lane, state.expected_row);
        state.frame_open   = 1;
        state.expected_row = row;
      end else if (row != state.expected_row) begin
        count_error(lane);
        close_all(lane);
        state.expected_row = row;
      end

      // band check
      pixel = (energy != 0);
      if (pixel && (col < outer_lo[lane] || col > outer_hi[lane] || col - outer_lo[lane] >= BAND_W)) begin
        count_error(lane);
        pixel = 0;
      end

      if (pixel) pixel_step(lane, row, col, energy);

      if (row_end) row_end_step(lane, row);
      else state.expected_row = row;
    endfunction

    // --------------------------- cluster table ------------------------

    // Owners exist only inside the band, and the band registers change only
    // while a lane holds no open cluster, so scans stop at its limits
    function int band_first(int lane);
      return outer_lo[lane];
    endfunction

    function int band_last(int lane);
      return (outer_lo[lane] + BAND_W - 1 < SENSOR_COLS - 1) ? outer_lo[lane] + BAND_W - 1 : SENSOR_COLS - 1;
    endfunction

    // The closes of one step go in the raster order of the clusters' last
    // pixels, the oldest first.
    function void close_by_age(int lane, bit chosen [MAX_DEPTH]);
      lane_state state = lanes[lane];
      int        order [$];

      for (int entry = 0; entry < depth; entry++) begin
        if (chosen[entry]) order.push_back(entry);
      end
      order.sort(entry) with (state.last_pos[entry]);
      foreach (order[index]) close_entry(lane, order[index]);
    endfunction

    function void close_all(int lane);
      lane_state state = lanes[lane];
      bit        chosen [MAX_DEPTH];
      for (int entry = 0; entry < MAX_DEPTH; entry++) begin
        chosen[entry] = entry < depth && state.open[entry];
      end
      close_by_age(lane, chosen);
      for (int col = band_first(lane); col <= band_last(lane); col++) begin
        state.prev_owner[col] = NO_ENTRY;
        state.cur_owner[col]  = NO_ENTRY;
      end
    endfunction

    function void row_end_step(int lane, int row);
      lane_state state = lanes[lane];
      bit        frame_end = (row == last_row);
      bit        chosen [MAX_DEPTH];

      for (int entry = 0; entry < MAX_DEPTH; entry++) begin
        chosen[entry] = entry < depth && state.open[entry] && (frame_end || state.cur_hi[entry] < 0);
      end
      close_by_age(lane, chosen);

      for (int entry = 0; entry < depth; entry++) begin
        state.prev_hi[entry] = state.cur_hi[entry];
        state.cur_hi[entry]  = -1;
      end
      for (int col = band_first(lane); col <= band_last(lane); col++) begin
        state.prev_owner[col] = state.cur_owner[col];
        state.cur_owner[col]  = NO_ENTRY;
      end

      state.expected_row = row + 1;
      if (frame_end) state.frame_open = 0;
    endfunction

    function void pixel_step(int lane, int row, int col, int energy);
      lane_state state = lanes[lane];
      bit        member [MAX_DEPTH];
      int        target = NO_ENTRY;
      int        hot_members = 0;
      int        best_energy;
      int        best_row;
      int        best_col;
      int        total;
      int        size;
      bit        early [MAX_DEPTH];

      // early close
      for (int entry = 0; entry < MAX_DEPTH; entry++) begin
        early[entry] = entry < depth && state.open[entry] && state.cur_hi[entry] < 0
                    && state.prev_hi[entry] + 1 < col;
      end
      close_by_age(lane, early);

      // match through the owner arrays
      foreach (member[entry]) begin
        member[entry] = 0;
      end
      for (int near = col - 1; near <= col + 1; near++) begin
        if (near >= 0 && near < SENSOR_COLS && state.prev_owner[near] != NO_ENTRY) begin
          member[state.prev_owner[near]] = 1;
        end
      end
      if (col > 0 && state.cur_owner[col - 1] != NO_ENTRY) member[state.cur_owner[col - 1]] = 1;

      for (int entry = 0; entry < depth; entry++) begin
        if (member[entry] && target == NO_ENTRY) target = entry;
      end

      // new cluster
      if (target == NO_ENTRY) begin
        for (int entry = 0; entry < depth; entry++) begin
          if (!state.open[entry] && target == NO_ENTRY) target = entry;
        end
        if (target == NO_ENTRY) begin
          target = 0;
          for (int entry = 1; entry < depth; entry++) begin
            if (state.last_pos[entry] < state.last_pos[target]) target = entry;
          end
          close_entry(lane, target);
          count_evict(lane);
        end
        state.open[target]        = 1;
        state.sum[target]         = 0;
        state.count[target]       = 0;
        state.peak_energy[target] = -1;
        state.peak_row[target]    = 0;
        state.peak_col[target]    = 0;
        state.col_min[target]     = col;
        state.col_max[target]     = col;
        state.prev_hi[target]     = -1;
        state.cur_hi[target]      = -1;
        state.last_pos[target]    = 0;
        state.hot[target]         = 0;
        state.pileup[target]      = 0;
        member[target]            = 1;
      end

      // combine members into the target
      best_energy = -1;
      best_row    = 0;
      best_col    = 0;
      total       = energy;
      size        = 1;
      for (int entry = 0; entry < depth; entry++) begin
        if (member[entry]) begin
          if (state.hot[entry]) hot_members++;
          total += state.sum[entry];
          size  += state.count[entry];
          if (state.peak_energy[entry] > best_energy ||
              (state.peak_energy[entry] == best_energy &&
               (state.peak_row[entry] < best_row ||
                (state.peak_row[entry] == best_row && state.peak_col[entry] < best_col)))) begin
            best_energy = state.peak_energy[entry];
            best_row    = state.peak_row[entry];
            best_col    = state.peak_col[entry];
          end
          if (entry != target) begin
            state.col_min[target]  = (state.col_min[entry] < state.col_min[target]) ? state.col_min[entry] : state.col_min[target];
            state.col_max[target]  = (state.col_max[entry] > state.col_max[target]) ? state.col_max[entry] : state.col_max[target];
            state.prev_hi[target]  = (state.prev_hi[entry] > state.prev_hi[target]) ? state.prev_hi[entry] : state.prev_hi[target];
            state.cur_hi[target]   = (state.cur_hi[entry] > state.cur_hi[target]) ? state.cur_hi[entry] : state.cur_hi[target];
            state.last_pos[target] = (state.last_pos[entry] > state.last_pos[target]) ? state.last_pos[entry] : state.last_pos[target];
            state.hot[target]      = state.hot[target] | state.hot[entry];
            state.pileup[target]   = state.pileup[target] | state.pileup[entry];
            state.open[entry]      = 0;
          end
        end
      end

      if (energy > best_energy) begin
        best_energy = energy;
        best_row    = row;
        best_col    = col;
      end

      state.sum[target]         = (total > SUM_MAX) ? SUM_MAX : total;
      state.count[target]       = (size > SIZE_MAX) ? SIZE_MAX : size;
      state.peak_energy[target] = best_energy;
      state.peak_row[target]    = best_row;
      state.peak_col[target]    = best_col;
      state.col_min[target]     = (col < state.col_min[target]) ? col : state.col_min[target];
      state.col_max[target]     = (col > state.col_max[target]) ? col : state.col_max[target];
      state.cur_hi[target]      = (col > state.cur_hi[target]) ? col : state.cur_hi[target];
      state.last_pos[target]    = row * 1024 + col;
      state.pileup[target]      = state.pileup[target] | (hot_members >= 2);
      state.hot[target]         = state.hot[target] | (energy > high_threshold[lane]);

      // owners of merged entries move to the target
      for (int near = band_first(lane); near <= band_last(lane); near++) begin
        if (state.prev_owner[near] != NO_ENTRY && member[state.prev_owner[near]]) state.prev_owner[near] = target;
        if (state.cur_owner[near] != NO_ENTRY && member[state.cur_owner[near]]) state.cur_owner[near] = target;
      end
      state.cur_owner[col] = target;
    endfunction

    // ------------------------ close and lookup ------------------------

    function void close_entry(int lane, int entry);
      lane_state     state = lanes[lane];
      expected_event event_record;
      int            ahead = 0;
      int            size_code;
      int            address;
      logic [47:0]   windows;
      int            single_lo;
      int            single_hi;
      int            pile_lo;
      int            pile_hi;
      int            scaled;
      int            cls;
      int            bin;

      state.open[entry] = 0;
      for (int col = band_first(lane); col <= band_last(lane); col++) begin
        if (state.prev_owner[col] == entry) state.prev_owner[col] = NO_ENTRY;
        if (state.cur_owner[col] == entry) state.cur_owner[col] = NO_ENTRY;
      end

      while (state.close_cycles.size() > 0 && state.close_cycles[0] < now_cycle - AHEAD_WINDOW) begin
        void'(state.close_cycles.pop_front());
      end
      ahead = state.close_cycles.size();
      state.close_cycles.push_back(now_cycle);

      // filter
      if (!state.hot[entry]) return;
      if (state.peak_col[entry] < own_lo[lane] || state.peak_col[entry] > own_hi[lane] ||
          (state.col_min[entry] == outer_lo[lane] && !edge_flags[lane][0]) ||
          (state.col_max[entry] == outer_hi[lane] && !edge_flags[lane][1])) begin
        count_band_drop(lane);
        return;
      end

      // lookup
      size_code = ((state.count[entry] > 16) ? 16 : state.count[entry]) - 1;
      address   = size_code * 16 + state.peak_energy[entry] / 256;
      if (!model_loaded[lane][address]) begin
        faults.push_back($sformatf("lane %0d looked up model entry 0x%02h before it was written", lane, address));
      end
      windows   = model_mem[lane][address];
      single_lo = windows[47:36];
      single_hi = windows[35:24];
      pile_lo   = windows[23:12];
      pile_hi   = windows[11:0];

      // classification
      scaled = state.sum[entry] >> energy_shift;
      if (scaled > 4095) scaled = 4095;
      if (state.pileup[entry]) cls = 1;
      else if (single_lo <= scaled && scaled <= single_hi) cls = 0;
      else if (pile_lo <= scaled && scaled <= pile_hi) cls = 1;
      else if (scaled < single_lo) cls = 2;
      else cls = 1;

      event_record           = new();
      event_record.word      = {cls[1:0], state.peak_row[entry][9:0], state.peak_col[entry][8:0],
                                (scaled > 2047) ? 11'd2047 : scaled[10:0]};
      event_record.lane      = lane;
      event_record.cycle     = now_cycle;
      event_record.accept_ns = now_ns;
      event_record.ahead     = ahead;
      event_record.epoch     = epoch;
      state.events.push_back(event_record);

      bin = state.sum[entry] >> bin_shift;
      if (bin > 511) bin = 511;
      count_hist(cls, bin);
    endfunction

    // ---------------------------- histograms --------------------------

    function void count_hist(int cls, int bin);
      if (hist_hi[cls][bin] < COUNT_MAX) hist_hi[cls][bin]++;
      if (now_cycle > clear_until[cls] && hist_lo[cls][bin] < COUNT_MAX) hist_lo[cls][bin]++;

      log_class.push_back(cls);
      log_bin.push_back(bin);
      log_cycle.push_back(now_cycle);
      while (log_cycle.size() > 0 && log_cycle[0] < now_cycle - CLEAR_BEFORE) begin
        void'(log_class.pop_front());
        void'(log_bin.pop_front());
        void'(log_cycle.pop_front());
      end
    endfunction

    function void clear_class(int cls);
      for (int bin = 0; bin < 512; bin++) begin
        hist_lo[cls][bin] = 0;
        hist_hi[cls][bin] = 0;
      end
      foreach (log_cycle[index]) begin
        if (log_class[index] == cls && log_cycle[index] >= now_cycle - CLEAR_BEFORE && log_cycle[index] > drained_cycle) begin
          hist_hi[cls][log_bin[index]]++;
        end
      end
      clear_until[cls] = CLEAR_OPEN;
    endfunction

    // A read during traffic returns at least the count at the last drain,
    // and a clear never misses an update counted before it
    function void mark_drained(longint cycle);
      foreach (hist_lo[cls, bin]) begin
        drained_lo[cls][bin] = hist_lo[cls][bin];
      end
      drained_cycle = cycle;
    endfunction

    // The reply of the oldest clear has appeared on event lane 0
    function void clear_reply_seen(longint cycle);
      int lane;
      if (clear_pending.size() == 0) return;
      lane = clear_pending.pop_front();
      for (int cls = 0; cls < 3; cls++) begin
        if ((lane == 3 || lane == cls) && clear_until[cls] == CLEAR_OPEN) clear_until[cls] = cycle;
      end
    endfunction

    // -------------------------- configuration -------------------------

    function int write_register(int lane, int address, logic [31:0] value);
      case (address)
        'h00:    high_threshold[lane] = value[11:0];
        'h01:    outer_lo[lane]       = value[8:0];
        'h02:    own_lo[lane]         = value[8:0];
        'h03:    own_hi[lane]         = value[8:0];
        'h04:    outer_hi[lane]       = value[8:0];
        'h05:    edge_flags[lane]     = value[1:0];
        'h10:    last_row             = value[9:0];
        'h11:    bin_shift            = value[3:0];
        'h12:    energy_shift         = value[3:0];
        default: return 3;
      endcase
      return 0;
    endfunction

    function int read_register(int lane, int address, output longint value);
      value = 0;
      case (address)
        'h00:    value = high_threshold[lane];
        'h01:    value = outer_lo[lane];
        'h02:    value = own_lo[lane];
        'h03:    value = own_hi[lane];
        'h04:    value = outer_hi[lane];
        'h05:    value = edge_flags[lane];
        'h10:    value = last_row;
        'h11:    value = bin_shift;
        'h12:    value = energy_shift;
        'h20:    value = error_count[lane];
        'h21:    value = evict_count[lane];
        'h22:    value = band_drop_count[lane];
        default: return 3;
      endcase
      return 0;
    endfunction

    function void run_packet();
      expected_reply reply = new();
      int            opcode  = packet_header[30:27];
      int            lane    = packet_header[26:25];
      int            address = packet_header[24:16];
      int            bin_count    = packet_header[15:12] + 1;
      int            status  = 0;
      longint        value;

      in_packet = 0;
      case (opcode)
        OP_WRITE_REG: begin
          status = write_register(lane, address[7:0], payload[0]);
        end
        OP_READ_REG: begin
          status = read_register(lane, address[7:0], value);
          reply.value_lo.push_back(value);
          reply.value_hi.push_back(value);
        end
        OP_WRITE_MODEL: begin
          model_mem[lane][address[7:0]]    = {payload[0][23:0], payload[1][23:0]};
          model_loaded[lane][address[7:0]] = 1;
        end
        OP_READ_HIST: begin
          if (lane == 3) begin
            status = 2;
          end else if (address + bin_count - 1 > 511) begin
            status = 3;
          end else begin
            reply.during_traffic = reads_during_traffic;
            reply.hist_class     = lane;
            reply.first_bin      = address;
            for (int bin = address; bin < address + bin_count; bin++) begin
              reply.value_lo.push_back(reads_during_traffic ? drained_lo[lane][bin] : hist_lo[lane][bin]);
              reply.value_hi.push_back(reads_during_traffic ? COUNT_MAX : hist_hi[lane][bin]);
            end
          end
        end
        OP_CLEAR_HIST: begin
          for (int cls = 0; cls < 3; cls++) begin
            if (lane == 3 || lane == cls) clear_class(cls);
          end
          clear_pending.push_back(lane);
        end
        default: status = 1;
      endcase

      reply.header = {2'b11, 1'b1, opcode[3:0], address[8:0], status[7:0], 8'(2 * reply.value_lo.size())};
      reply.cycle  = now_cycle;
      reply.epoch  = epoch;
      replies.push_back(reply);
      last_config_cycle = now_cycle;
    endfunction

  endclass

endpackage
