// ----------------------------------------------------------------------
// cluster_table.sv
// Open-cluster table with owner row and grow loop
// ----------------------------------------------------------------------

module cluster_table
  import evc_pkg::*;
#(
  parameter int DEPTH = 7
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                rst_pin_n,
  input  logic                test_en,
  input  logic [ENERGY_W-1:0] high_threshold,
  input  logic [COL_W-1:0]    outer_lo,
  input  logic [COL_W-1:0]    outer_hi,
  input  logic                op_valid,
  input  table_op_t           op,
  output logic                op_ready,
  output logic [DEPTH-1:0]    close_valid,
  output cluster_rec_t        close_rec [DEPTH],
  output logic [1:0]          close_step [DEPTH],
  output logic [DEPTH-1:0]    close_older [DEPTH],
  input  logic [DEPTH-1:0]    slot_busy,
  input  logic [DEPTH-1:0]    slot_clear,
  input  logic [DEPTH-1:0]    slot_next,
  input  logic                lookup_held,
  output logic                evict_pulse
);

  localparam int ID_W    = $clog2(DEPTH);
  localparam int K_W     = $clog2(BAND_W);
  localparam int POS_W   = ROW_W + COL_W;
  localparam int GROUP_W = 16;
  localparam int GROUPS  = (BAND_W + GROUP_W - 1) / GROUP_W;
  localparam int PAD_N   = (1 << K_W) + 2;

  localparam logic [SUM_W-1:0]   SUM_MAX   = '1;
  localparam logic [COUNT_W-1:0] COUNT_MAX = '1;

  typedef struct packed {
    logic            valid;
    logic [ID_W-1:0] id;
  } owner_t;

  typedef struct packed {
    cluster_rec_t     rec;
    logic [COL_W-1:0] curr_hi;
  } entry_t;

  function automatic owner_t renamed(
    input owner_t          owner,
    input logic            victim_valid,
    input logic [ID_W-1:0] victim,
    input logic            victim_evicted,
    input logic [ID_W-1:0] target
  );
    owner_t result;
    result = owner;
    if (owner.valid && victim_valid && owner.id == victim) begin
      result.valid = !victim_evicted;
      result.id    = target;
    end
    return result;
  endfunction

  function automatic logic [ID_W-1:0] lowest_set(input logic [DEPTH-1:0] mask);
    logic [ID_W-1:0] index;
    index = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (mask[i]) begin
        index = ID_W'(i);
      end
    end
    return index;
  endfunction

  // ------------------------------ state -------------------------------

  // The owner row holds the current row up to last_k and the previous row
  // beyond it. lag keeps the previous-row owner at last_k, which the write
  // of that pixel replaced, and last_owner the owner of that pixel.
  owner_t                 frontier   [BAND_W];
  logic                   last_valid;
  logic [K_W-1:0]         last_k;
  logic                   prev_valid;
  logic [K_W-1:0]         prev_limit;
  owner_t                 lag;
  owner_t                 last_owner;

  entry_t                 entries    [DEPTH];
  logic [DEPTH-1:0]       open;
  logic [DEPTH-1:0]       has_curr;
  logic [DEPTH-1:0]       open_in;
  logic [DEPTH-1:0]       has_curr_in;
  logic [COL_W-1:0]       prev_hi    [DEPTH];
  logic [DEPTH-1:0]       before_q   [DEPTH];
  logic [DEPTH-1:0]       closing;

  logic                   c_valid;
  table_op_t              c_op;
  logic [K_W-1:0]         c_k;
  logic                   c_hot;
  logic                   c_at_outer_lo;
  logic                   c_at_outer_hi;
  owner_t                 c_read     [3];
  logic [DEPTH-1:0]       c_past_prev;
  logic [DEPTH-1:0]       c_past_curr;
  logic                   c_past_pixel;

  logic [2:0]             cm_pixel_at;
  logic [2:0]             cm_cleared;
  logic                   cm_left_is_last;
  logic                   last_valid_in;
  logic                   limit_valid_in;
  logic [K_W-1:0]         limit_in;
  logic [ID_W-1:0]        cm_target;
  logic [DEPTH-1:0]       cm_target_mask;
  logic                   cm_pixel;
  logic                   cm_victim_valid;
  logic [ID_W-1:0]        cm_victim;
  logic                   cm_victim_evicted;
  logic                   cm_shift;

  // ------------------------------ stage B -----------------------------

  logic [COL_W-1:0] b_offset;
  logic [K_W-1:0]   b_k;
  owner_t           padded [PAD_N];
  owner_t           window [3];

  assign b_offset = op.col - outer_lo;
  assign b_k      = b_offset[K_W-1:0];

  // Columns past the band read as empty, so the window needs no bounds check.
  always_comb begin
    for (int j = 0; j < PAD_N; j++) begin
      padded[j] = '0;
    end
    for (int j = 0; j < BAND_W; j++) begin
      padded[j+1] = frontier[j];
    end
  end

  // The window is read in two steps: a block of BLOCK_W + 2 padded
  // columns chosen by the upper bits of k, then three of them by the
  // lower bits. This equals reading padded columns k to k + 2 directly.
  localparam int BLOCK_W  = 16;
  localparam int BLOCK_LO = $clog2(BLOCK_W);
  localparam int BLOCKS   = (PAD_N + BLOCK_W - 1) / BLOCK_W;

  owner_t block [BLOCK_W + 2];

  always_comb begin
    for (int i = 0; i < BLOCK_W + 2; i++) begin
      block[i] = '0;
      for (int m = 0; m < BLOCKS; m++) begin
        if (int'(b_k[K_W-1:BLOCK_LO]) == m && m * BLOCK_W + i < PAD_N) begin
          block[i] = padded[m * BLOCK_W + i];
        end
      end
    end
    for (int w = 0; w < 3; w++) begin
      window[w] = block[int'(b_k[BLOCK_LO-1:0]) + w];
    end
  end

  // early-close compares
  logic [DEPTH-1:0] b_past_prev;
  logic [DEPTH-1:0] b_past_curr;
  logic             b_past_pixel;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      b_past_prev[e] = {1'b0, prev_hi[e]} + 10'd1 < {1'b0, op.col};
      b_past_curr[e] = {1'b0, entries[e].curr_hi} + 10'd1 < {1'b0, op.col};
    end
    b_past_pixel = {1'b0, c_op.col} + 10'd1 < {1'b0, op.col};
  end

  // ------------------------- stage C correction ------------------------

  // The reads were taken one cycle ago. Replay the operation that committed
  // since then on them, so that they equal the row as written now: its
  // renames, the elements it cleared and its own pixel.
  owner_t renamed_read [3];
  owner_t fixed_read   [3];

  always_comb begin
    for (int w = 0; w < 3; w++) begin
      renamed_read[w] = renamed(c_read[w], cm_victim_valid, cm_victim, cm_victim_evicted, cm_target);
      if (cm_pixel_at[w]) begin
        fixed_read[w].valid = 1'b1;
        fixed_read[w].id    = cm_target;
      end else if (cm_cleared[w]) begin
        fixed_read[w] = '0;
      end else begin
        fixed_read[w] = renamed_read[w];
      end
    end
  end

  // previous row
  // Row ends and frame ends clear no column. The previous row is the part
  // of the owner row up to prev_limit, and a column beyond it reads as
  // empty. An applied row end makes the row up to last_k the previous row,
  // and a new frame leaves none.
  logic             repair_clear;
  logic             repair_end;
  logic             repair;
  logic signed [K_W+1:0] to_limit;
  logic [2:0]       in_previous;
  owner_t           own_read [3];

  assign repair_clear = c_valid && c_op.close_all_before;
  assign repair_end   = c_valid && c_op.row_end_before;
  assign repair       = repair_clear || repair_end;

  // limit_in is the last column of the previous row as the word in stage C
  // sees it after its own repair, formed a cycle ahead. Element k - 1 + w
  // lies in the previous row when k + w <= limit_in + 1.
  assign to_limit = $signed({2'b00, limit_in}) - $signed({2'b00, c_k});

  always_comb begin
    in_previous[0] = limit_valid_in && (to_limit >= -1);
    in_previous[1] = limit_valid_in && (to_limit >= 0);
    in_previous[2] = limit_valid_in && (to_limit >= 1);
    for (int w = 0; w < 3; w++) begin
      own_read[w] = in_previous[w] ? fixed_read[w] : '0;
    end
  end

  // In the same row the left neighbours come from the registers that the
  // last pixel wrote, when that pixel sits just left of this one.
  logic   left_is_last;
  owner_t prev_left;
  owner_t prev_mid;
  owner_t prev_right;
  owner_t curr_left;

  assign left_is_last = cm_left_is_last;
  assign prev_left    = left_is_last ? lag : own_read[0];
  assign prev_mid     = own_read[1];
  assign prev_right   = own_read[2];
  assign curr_left    = left_is_last ? last_owner : '0;

  // ---------------------------- stage C op ----------------------------

  logic eff_pixel;
  logic eff_row_end;
  logic eff_frame_end;
  logic frame_pixel;

  assign eff_pixel     = c_valid && c_op.pixel;
  assign eff_row_end   = c_valid && c_op.row_end;
  assign eff_frame_end = c_valid && c_op.frame_end;
  assign frame_pixel   = eff_pixel && eff_frame_end;

  // repair closes
  // open_in and has_curr_in hold the table as the word in stage C sees it
  // after its own repair. They are formed a cycle ahead, to keep the
  // repair off the grow loop.
  logic [DEPTH-1:0] repair_closes;
  logic [DEPTH-1:0] open_repaired;
  logic [DEPTH-1:0] has_curr_repaired;

  assign repair_closes     = open & ~open_in;
  assign open_repaired     = open_in;
  assign has_curr_repaired = has_curr_in;

  // early close
  // After a row end, the older word's or this word's own, the previous
  // row's extent is curr_hi as stage B read it, or the older word's pixel.
  logic [DEPTH-1:0] past_span;
  logic [DEPTH-1:0] early;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      if (cm_shift || repair_end) begin
        past_span[e] = (cm_pixel && cm_target_mask[e]) ? c_past_pixel : c_past_curr[e];
      end else begin
        past_span[e] = c_past_prev[e];
      end
      early[e] = eff_pixel && open_repaired[e] && !has_curr_repaired[e] && past_span[e];
    end
  end

  // match
  // In raster order column k of the previous row, when owned, has the same
  // owner as every other neighbour. Otherwise the left neighbours (either
  // row) and the right one give one owner each, so a pixel joins at most
  // two clusters.
  owner_t          near_left;
  owner_t          near_right;
  logic [ID_W-1:0] member_a;
  logic [ID_W-1:0] member_b;
  (* keep *) logic [ID_W-1:0] member_low;
  logic [ID_W-1:0] member_high;
  logic            any_member;
  logic            two_members;

  always_comb begin
    near_left  = '0;
    near_right = '0;
    if (eff_pixel) begin
      if (prev_mid.valid) begin
        near_left = prev_mid;
      end else if (prev_left.valid) begin
        near_left = prev_left;
      end else begin
        near_left = curr_left;
      end
      if (!prev_mid.valid) begin
        near_right = prev_right;
      end
    end
  end

  assign member_a    = near_left.valid ? near_left.id : near_right.id;
  assign member_b    = near_right.id;
  assign any_member  = near_left.valid || near_right.valid;
  assign two_members = near_left.valid && near_right.valid && (near_left.id != near_right.id);
  assign member_low  = (two_members && member_b < member_a) ? member_b : member_a;
  assign member_high = (two_members && member_b > member_a) ? member_b : member_a;

  // allocation
  logic [DEPTH-1:0] free_mask;
  logic [ID_W-1:0]  free_low;
  logic             alloc;
  logic             need_evict;
  (* keep *) logic [ID_W-1:0]  target;
  logic [DEPTH-1:0] target_mask;
  logic [DEPTH-1:0] victim_mask;

  assign free_mask  = (~open_repaired | early) & ~closing;
  assign alloc      = eff_pixel && !any_member;
  assign need_evict = alloc && !(|free_mask);
  assign target     = alloc ? free_low : member_low;

  // A new cluster takes an entry whose slot is free before the cluster can
  // close. Without an empty slot or one served now or next, every free
  // entry was freed by this word, and its first close is served next.
  logic [DEPTH-1:0] free_before;
  logic [DEPTH-1:0] clear_pick;
  logic [DEPTH-1:0] next_pick;
  logic [DEPTH-1:0] first_step;
  logic [DEPTH-1:0] first_close;

  assign free_before = ~open & ~closing;
  assign clear_pick  = free_before & slot_clear;
  assign next_pick   = free_before & slot_next;
  assign first_step  = (|repair_closes) ? repair_closes : early;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      first_close[i] = first_step[i];
      for (int j = 0; j < DEPTH; j++) begin
        if (j != i && first_step[j] && precedes(j, i)) begin
          first_close[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    if (|clear_pick) begin
      free_low = lowest_set(clear_pick);
    end else if (|next_pick) begin
      free_low = lowest_set(next_pick);
    end else begin
      free_low = lowest_set(first_close);
    end
  end

  always_comb begin
    target_mask = '0;
    victim_mask = '0;
    if (eff_pixel) begin
      target_mask[target] = 1'b1;
    end
    if (two_members) begin
      victim_mask[member_high] = 1'b1;
    end
  end

  // oldest last pixel
  // In raster order every pixel comes after the last pixel of every open
  // entry, so the entry that takes it becomes the latest and the order of
  // last pixels is an order of use.
  logic [DEPTH-1:0] oldest_mask;
  logic [ID_W-1:0]  oldest;

  function automatic logic precedes(input int i, input int j);
    if (i < j) begin
      return before_q[i][j];
    end
    return !before_q[j][i];
  endfunction

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      oldest_mask[i] = open[i];
      for (int j = 0; j < DEPTH; j++) begin
        if (j != i && open[j] && !precedes(i, j)) begin
          oldest_mask[i] = 1'b0;
        end
      end
    end
  end

  assign oldest = lowest_set(oldest_mask);

  // closes
  // At a frame end the pixel's own entry may already have closed in this
  // cycle, by the repair or early, so it commits the pixel and closes from
  // its own slot in the next cycle, ahead of the next word's closes.
  logic [DEPTH-1:0] open_after;
  logic [DEPTH-1:0] has_curr_after;
  logic [DEPTH-1:0] late_close;
  logic [DEPTH-1:0] closes;

  assign open_after     = (open_repaired & ~early & ~victim_mask) | target_mask;
  assign has_curr_after = has_curr_repaired | target_mask;

  always_comb begin
    late_close = '0;
    if (eff_frame_end) begin
      late_close = open_after;
    end else if (eff_row_end) begin
      late_close = open_after & ~has_curr_after;
    end
    closes = repair_closes | early | (late_close & ~(frame_pixel ? target_mask : '0));
  end

  // commit
  logic do_commit;
  logic do_evict;

  // While a record waits behind a held lookup, no word is taken, so that
  // open clusters and waiting records never exceed the depth plus one.
  logic closing_held;

  assign closing_held = |(closing & slot_busy);
  assign do_commit    = c_valid && !lookup_held && !closing_held && !need_evict && !(|(closes & slot_busy));
  assign do_evict     = c_valid && !lookup_held && !closing_held && need_evict && !slot_busy[oldest];
  assign op_ready     = !c_valid || do_commit;

  assign close_valid = (closing_held ? '0 : closing)
                     | (do_commit ? closes : (do_evict ? oldest_mask : '0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closing <= '0;
    end else if (!closing_held) begin
      closing <= (do_commit && frame_pixel) ? target_mask : '0;
    end
  end

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      close_rec[e] = entries[e].rec;
      if (closing[e]) begin
        close_step[e] = 2'd0;
      end else if (repair_closes[e]) begin
        close_step[e] = 2'd1;
      end else if (early[e] || do_evict) begin
        close_step[e] = 2'd2;
      end else begin
        close_step[e] = 2'd3;
      end
      for (int j = 0; j < DEPTH; j++) begin
        close_older[e][j] = (j != e) && precedes(j, e);
      end
    end
  end

  // row updates
  logic            pixel_commit;
  logic            victim_valid;
  (* keep *) logic [ID_W-1:0] victim;
  logic            shift;
  logic            clear;

  assign pixel_commit = do_commit && eff_pixel;
  assign victim_valid = (do_commit && two_members) || do_evict;
  assign victim       = need_evict ? oldest : member_high;
  assign shift        = do_commit && ((eff_row_end && !eff_frame_end) || repair_end);
  assign clear        = do_commit && (repair_clear || eff_frame_end);

  // The row loads only through its clock gates, whose enables carry the
  // commit. Its data inputs assume the commit, which keeps the slot and
  // eviction checks off the wide fanout to every column. These controls,
  // and the victim and the ids that every column reads, are kept as nets,
  // so that synthesis builds them once instead of into each column.
  (* keep *) logic d_victim_valid;
  (* keep *) logic d_pixel;

  assign d_victim_valid = two_members || need_evict;
  assign d_pixel        = eff_pixel && !eff_frame_end && !need_evict;

  // A repair ends the row ahead of the pixel, so the pixel clears every
  // column below it.
  logic last_valid_kept;

  assign last_valid_kept = last_valid_in;

  // Columns above last_k still hold the previous row. A pixel clears those
  // it passed, and a row end those beyond the row's last pixel. Each column
  // test is split into a compare of the group number and one of the offset
  // inside the group, decoded once with the controls folded in, so that a
  // column needs one gate for each test.
  localparam int LOW_W = $clog2(GROUP_W);

  logic [GROUPS-1:0]  group_above_last;
  logic [GROUPS-1:0]  group_at_last;
  logic [GROUPS-1:0]  group_below_pixel;
  logic [GROUPS-1:0]  group_at_pixel;
  logic [GROUP_W-1:0] low_above_last;
  logic [GROUP_W-1:0] low_below_pixel;
  logic [GROUP_W-1:0] low_at_pixel;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_above_last[g]  = !last_valid_kept || (g > int'(last_k[K_W-1:LOW_W]));
      group_at_last[g]     = g == int'(last_k[K_W-1:LOW_W]);
      group_below_pixel[g] = d_pixel && (g < int'(c_k[K_W-1:LOW_W]));
      group_at_pixel[g]    = d_pixel && (g == int'(c_k[K_W-1:LOW_W]));
    end
    for (int l = 0; l < GROUP_W; l++) begin
      low_above_last[l]  = l > int'(last_k[LOW_W-1:0]);
      low_below_pixel[l] = l < int'(c_k[LOW_W-1:0]);
      low_at_pixel[l]    = l == int'(c_k[LOW_W-1:0]);
    end
  end

  // A column is cleared when it lies above last_k and below the pixel.

  // --------------------------- merged record --------------------------

  cluster_rec_t          rec_a;
  cluster_rec_t          rec_b;
  logic                  b_peak_wins;
  logic [ENERGY_W-1:0]   base_peak_energy;
  logic [POS_W-1:0]      base_peak_pos;
  logic [SUM_W+1:0]      sum_total;
  logic [COUNT_W+1:0]    count_total;
  entry_t                new_entry;

  // An id past the depth reads as empty, to leave synthesis no unknown to
  // fill when the depth is not a power of two.
  assign rec_a = (int'(member_a) < DEPTH) ? entries[member_a].rec : '0;
  assign rec_b = (int'(member_b) < DEPTH) ? entries[member_b].rec : '0;

  assign b_peak_wins = two_members
                       && (rec_b.peak_energy > rec_a.peak_energy
                           || (rec_b.peak_energy == rec_a.peak_energy
                               && {rec_b.peak_row, rec_b.peak_col}
                                  < {rec_a.peak_row, rec_a.peak_col}));

  assign base_peak_energy = b_peak_wins ? rec_b.peak_energy : rec_a.peak_energy;
  assign base_peak_pos    = b_peak_wins ? {rec_b.peak_row, rec_b.peak_col}
                                        : {rec_a.peak_row, rec_a.peak_col};

  assign sum_total   = (SUM_W+2)'(rec_a.sum)
                     + (two_members ? (SUM_W+2)'(rec_b.sum) : '0)
                     + (SUM_W+2)'(c_op.energy);
  assign count_total = (COUNT_W+2)'(rec_a.count)
                     + (two_members ? (COUNT_W+2)'(rec_b.count) : '0)
                     + (COUNT_W+2)'(1);

  always_comb begin
    new_entry.curr_hi = c_op.col;
    if (alloc) begin
      new_entry.rec.sum         = SUM_W'(c_op.energy);
      new_entry.rec.count       = COUNT_W'(1);
      new_entry.rec.peak_energy = c_op.energy;
      new_entry.rec.peak_row    = c_op.row;
      new_entry.rec.peak_col    = c_op.col;
      new_entry.rec.at_outer_lo = c_at_outer_lo;
      new_entry.rec.at_outer_hi = c_at_outer_hi;
      new_entry.rec.hot         = c_hot;
      new_entry.rec.pileup      = 1'b0;
    end else begin
      new_entry.rec.sum   = (sum_total > (SUM_W+2)'(SUM_MAX)) ? SUM_MAX : sum_total[SUM_W-1:0];
      new_entry.rec.count = (count_total > (COUNT_W+2)'(COUNT_MAX)) ? COUNT_MAX
                                                                   : count_total[COUNT_W-1:0];
      // earlier pixels keep the peak on equal energy
      if (c_op.energy > base_peak_energy) begin
        new_entry.rec.peak_energy = c_op.energy;
        new_entry.rec.peak_row    = c_op.row;
        new_entry.rec.peak_col    = c_op.col;
      end else begin
        new_entry.rec.peak_energy = base_peak_energy;
        {new_entry.rec.peak_row, new_entry.rec.peak_col} = base_peak_pos;
      end
      new_entry.rec.at_outer_lo = rec_a.at_outer_lo || (two_members && rec_b.at_outer_lo) || c_at_outer_lo;
      new_entry.rec.at_outer_hi = rec_a.at_outer_hi || (two_members && rec_b.at_outer_hi) || c_at_outer_hi;
      new_entry.rec.hot     = rec_a.hot || (two_members && rec_b.hot) || c_hot;
      new_entry.rec.pileup  = rec_a.pileup
                              || (two_members && (rec_b.pileup
                                                  || (rec_a.hot && rec_b.hot)));
    end
  end

  // ---------------------------- entry state ---------------------------

  logic row_end_clock;

  clock_gate u_row_end_gate (
    .clk     (clk),
    .enable  (do_commit && (eff_row_end || repair_end)),
    .test_en (test_en),
    .gclk    (row_end_clock)
  );

  for (genvar e = 0; e < DEPTH; e++) begin : entry
    logic entry_clock;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (do_commit && target_mask[e]),
      .test_en (test_en),
      .gclk    (entry_clock)
    );

    entry_t entry_q;

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        entry_q <= '0;
      end else begin
        entry_q <= new_entry;
      end
    end

    assign entries[e] = entry_q;

    always_ff @(posedge row_end_clock or negedge rst_n) begin
      if (!rst_n) begin
        prev_hi[e] <= '0;
      end else begin
        prev_hi[e] <= target_mask[e] ? c_op.col : entries[e].curr_hi;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open     <= '0;
      has_curr <= '0;
    end else if (do_evict) begin
      open     <= open & ~oldest_mask;
    end else if (do_commit) begin
      open     <= open_after & ~late_close;
      has_curr <= eff_row_end ? '0 : has_curr_after;
    end
  end

  // The view of the word that stage C holds next: the next word after a
  // commit or from an empty stage C, else the word that stays.
  function automatic logic [2*DEPTH-1:0] repaired_view(
    input logic             clear,
    input logic             row_end,
    input logic [DEPTH-1:0] open_next,
    input logic [DEPTH-1:0] has_curr_next
  );
    if (clear) begin
      return '0;
    end
    if (row_end) begin
      return {open_next & has_curr_next, {DEPTH{1'b0}}};
    end
    return {open_next, has_curr_next};
  endfunction

  logic new_clear;
  logic new_end;
  logic [2*DEPTH-1:0] view_commit;
  logic [2*DEPTH-1:0] view_evict;
  logic [2*DEPTH-1:0] view_hold;

  assign new_clear   = op_valid && op.close_all_before;
  assign new_end     = op_valid && op.row_end_before;
  assign view_commit = repaired_view(new_clear, new_end, open_after & ~late_close,
                                     eff_row_end ? '0 : has_curr_after);
  assign view_evict  = repaired_view(c_op.close_all_before, c_op.row_end_before,
                                     open & ~oldest_mask, has_curr);
  assign view_hold   = c_valid ? repaired_view(c_op.close_all_before, c_op.row_end_before, open, has_curr)
                               : repaired_view(new_clear, new_end, open, has_curr);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_in     <= '0;
      has_curr_in <= '0;
    end else if (do_commit) begin
      {open_in, has_curr_in} <= view_commit;
    end else if (do_evict) begin
      {open_in, has_curr_in} <= view_evict;
    end else begin
      {open_in, has_curr_in} <= view_hold;
    end
  end

  logic order_clock;

  clock_gate u_order_gate (
    .clk     (clk),
    .enable  (pixel_commit),
    .test_en (test_en),
    .gclk    (order_clock)
  );

  // Only the upper triangle is kept: before_q[i][j], i < j, is set when
  // entry i holds the earlier last pixel.
  always_ff @(posedge order_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        for (int j = i + 1; j < DEPTH; j++) begin
          before_q[i][j] <= 1'b0;
        end
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        for (int j = i + 1; j < DEPTH; j++) begin
          if (target_mask[i]) begin
            before_q[i][j] <= 1'b0;
          end else if (target_mask[j]) begin
            before_q[i][j] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evict_pulse <= 1'b0;
    end else begin
      evict_pulse <= do_evict;
    end
  end

  // ----------------------------- owner row ----------------------------

  for (genvar g = 0; g < GROUPS; g++) begin : group
    localparam int FIRST = g * GROUP_W;
    localparam int LAST  = (FIRST + GROUP_W < BAND_W) ? FIRST + GROUP_W : BAND_W;

    logic group_clock;
    logic group_empty;
    logic group_touched;

    // A group that a pixel passes changes only when it holds a valid
    // element, so an empty one keeps its clock off.
    always_comb begin
      group_empty = 1'b1;
      for (int j = FIRST; j < LAST; j++) begin
        if (frontier[j].valid) begin
          group_empty = 1'b0;
        end
      end
    end

    assign group_touched = d_victim_valid
                        || ((group_above_last[g] || group_at_last[g])
                            && (group_at_pixel[g] || (group_below_pixel[g] && !group_empty)));

    clock_gate u_gate (
      .clk     (clk),
      .enable  ((do_commit && group_touched) || do_evict),
      .test_en (test_en),
      .gclk    (group_clock)
    );

    for (genvar j = FIRST; j < LAST; j++) begin : column
      localparam int LOW = j - FIRST;

      owner_t owner_q;
      logic   above;
      logic   below;
      logic   write;
      logic   hit;
      owner_t owner_next;

      assign above    = group_above_last[g] || (group_at_last[g] && low_above_last[LOW]);
      assign below    = group_below_pixel[g] || (group_at_pixel[g] && low_below_pixel[LOW]);
      assign write    = group_at_pixel[g] && low_at_pixel[LOW];
      assign hit      = owner_q.valid && d_victim_valid && (owner_q.id == victim);

      // The entry number of an empty column is never read, so a clear
      // leaves it.
      assign owner_next.valid = write || (owner_q.valid && !(above && below) && !(hit && need_evict));
      assign owner_next.id    = write ? target : (hit ? member_low : owner_q.id);

      always_ff @(posedge group_clock or negedge rst_n) begin
        if (!rst_n) begin
          owner_q <= '0;
        end else begin
          owner_q <= owner_next;
        end
      end

      assign frontier[j] = owner_q;
    end
  end

  // last pixel of the row
  owner_t lag_renamed;
  owner_t last_owner_renamed;

  assign lag_renamed        = renamed(lag, victim_valid, victim, do_evict, member_low);
  assign last_owner_renamed = renamed(last_owner, victim_valid, victim, do_evict, member_low);

  // A repair ends the row ahead of the pixel, and the word's own row end
  // or frame end after it. Each row end makes the row up to last_k the
  // previous row.
  logic           last_valid_next;
  logic [K_W-1:0] last_k_next;
  logic           prev_valid_next;
  logic [K_W-1:0] prev_limit_next;

  // The row after a commit is formed from stage C's word alone, so that
  // only the final choice waits for the commit.
  logic           last_valid_done;
  logic [K_W-1:0] last_k_done;
  logic           prev_valid_done;
  logic [K_W-1:0] prev_limit_done;

  always_comb begin
    last_valid_done = last_valid;
    last_k_done     = last_k;
    prev_valid_done = prev_valid;
    prev_limit_done = prev_limit;
    if (repair_clear) begin
      prev_valid_done = 1'b0;
    end
    if (repair_end) begin
      prev_valid_done = last_valid;
      prev_limit_done = last_k;
    end
    if (repair) begin
      last_valid_done = 1'b0;
    end
    if (eff_pixel && !eff_frame_end) begin
      last_valid_done = 1'b1;
      last_k_done     = c_k;
    end
    if (eff_row_end) begin
      prev_valid_done = last_valid_done && !eff_frame_end;
      prev_limit_done = last_k_done;
      last_valid_done = 1'b0;
    end
  end

  assign last_valid_next = do_commit ? last_valid_done : last_valid;
  assign last_k_next     = do_commit ? last_k_done     : last_k;
  assign prev_valid_next = do_commit ? prev_valid_done : prev_valid;
  assign prev_limit_next = do_commit ? prev_limit_done : prev_limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      last_k     <= '0;
      prev_valid <= 1'b0;
      prev_limit <= '0;
      lag        <= '0;
      last_owner <= '0;
    end else begin
      last_valid <= last_valid_next;
      last_k     <= last_k_next;
      prev_valid <= prev_valid_next;
      prev_limit <= prev_limit_next;
      lag        <= lag_renamed;
      last_owner <= last_owner_renamed;
      if (do_commit && d_pixel) begin
        lag.valid        <= prev_mid.valid;
        lag.id           <= target;
        last_owner.valid <= 1'b1;
        last_owner.id    <= target;
      end
    end
  end

  // ----------------------------- pipeline -----------------------------

  // The word's own fields load only with a new word.
  logic op_clock;

  clock_gate u_op_gate (
    .clk     (clk),
    .enable  (op_ready && op_valid),
    .test_en (test_en),
    .gclk    (op_clock)
  );

  always_ff @(posedge op_clock or negedge rst_n) begin
    if (!rst_n) begin
      c_op          <= '0;
      c_k           <= '0;
      c_hot         <= 1'b0;
      c_at_outer_lo <= 1'b0;
      c_at_outer_hi <= 1'b0;
      c_past_pixel  <= 1'b0;
    end else begin
      c_op          <= op;
      c_k           <= b_k;
      c_hot         <= op.energy > high_threshold;
      c_at_outer_lo <= op.col == outer_lo;
      c_at_outer_hi <= op.col == outer_hi;
      c_past_pixel  <= b_past_pixel;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid       <= 1'b0;
      c_past_prev   <= '0;
      c_past_curr   <= '0;
      for (int w = 0; w < 3; w++) begin
        c_read[w]     <= '0;
      end
    end else if (op_ready) begin
      c_valid       <= op_valid;
      c_read        <= window;
      c_past_prev   <= b_past_prev;
      c_past_curr   <= b_past_curr;
    end else begin
      // held: keep the corrected reads, the next commit is replayed on them
      c_read        <= fixed_read;
      c_past_prev   <= past_span;
      c_past_curr   <= past_span;
    end
  end

  // The column tests are formed here, against the op that stage C holds
  // next cycle, to keep them off the stage C path. Each of the three
  // columns read is tested as the owner row's columns are: above last_k as
  // it stands before this commit, below or at the pixel.
  logic [K_W-1:0] next_k;
  logic [2:0]     pixel_at_next;
  logic [2:0]     cleared_next;
  logic           left_is_last_next;

  assign next_k = op_ready ? b_k : c_k;

  // repair of the word that stage C holds next
  logic next_clear;
  logic next_end;
  logic next_repair;

  assign next_clear  = op_ready ? new_clear : c_op.close_all_before;
  assign next_end    = op_ready ? new_end : c_op.row_end_before;
  assign next_repair = next_clear || next_end;

  always_comb begin
    for (int w = 0; w < 3; w++) begin
      logic read_above;
      logic read_below;
      read_above       = !last_valid_kept || ({1'b0, next_k} + 9'(w) > {1'b0, last_k} + 9'd1);
      read_below       = d_pixel && ({1'b0, next_k} + 9'(w) <= {1'b0, c_k});
      pixel_at_next[w] = do_commit && d_pixel && ({1'b0, c_k} + 9'd1 == {1'b0, next_k} + 9'(w));
      cleared_next[w]  = do_commit && read_above && read_below;
    end
    left_is_last_next = last_valid_next && ({1'b0, last_k_next} + 9'd1 == {1'b0, next_k});
  end



  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cm_pixel_at       <= '0;
      cm_cleared        <= '0;
      cm_left_is_last   <= 1'b0;
      last_valid_in     <= 1'b0;
      limit_valid_in    <= 1'b0;
      limit_in          <= '0;
      cm_target         <= '0;
      cm_target_mask    <= '0;
      cm_pixel          <= 1'b0;
      cm_victim_valid   <= 1'b0;
      cm_victim         <= '0;
      cm_victim_evicted <= 1'b0;
      cm_shift          <= 1'b0;
    end else begin
      cm_pixel_at       <= pixel_at_next;
      cm_cleared        <= cleared_next;
      cm_left_is_last   <= left_is_last_next && !next_repair;
      last_valid_in     <= last_valid_next && !next_repair;
      limit_valid_in    <= next_end ? last_valid_next : (prev_valid_next && !next_clear);
      limit_in          <= next_end ? last_k_next : prev_limit_next;
      cm_target         <= target;
      cm_target_mask    <= target_mask;
      cm_pixel          <= pixel_commit;
      cm_victim_valid   <= victim_valid;
      cm_victim         <= victim;
      cm_victim_evicted <= do_evict;
      cm_shift          <= shift;
    end
  end

  // ---------------------------- assertions ----------------------------

  // Off while either core reset is low

  // Columns beyond the previous row are not read and may name any entry.
  for (genvar j = 0; j < BAND_W; j++) begin : owner_check
    assert property (@(posedge clk) disable iff (!rst_n || !rst_pin_n)
      frontier[j].valid
      && ((last_valid && K_W'(j) <= last_k) || (prev_valid && K_W'(j) <= prev_limit))
      |-> open[frontier[j].id]);
  end

  assert property (@(posedge clk) disable iff (!rst_n || !rst_pin_n)
    last_valid && lag.valid |-> open[lag.id]);

  assert property (@(posedge clk) disable iff (!rst_n || !rst_pin_n)
    last_valid && last_owner.valid |-> open[last_owner.id]);


  // A new cluster finds an empty slot, or one served now or next, unless
  // every entry was open or closing before its word
  assert property (@(posedge clk) disable iff (!rst_n || !rst_pin_n)
    do_commit && alloc && !(|clear_pick) && !(|next_pick) |-> !(|free_before) && (|first_close));

  // raster order within a row, which hit_input enforces
  assert property (@(posedge clk) disable iff (!rst_n || !rst_pin_n)
    eff_pixel && last_valid && !repair |-> c_k > last_k);

  // window shape that the match relies on
  assert property (@(posedge clk) disable iff (!rst_n || !rst_pin_n)
    eff_pixel && prev_mid.valid |->
      (!prev_left.valid || prev_left.id == prev_mid.id)
      && (!prev_right.valid || prev_right.id == prev_mid.id)
      && (!curr_left.valid || curr_left.id == prev_mid.id));

  assert property (@(posedge clk) disable iff (!rst_n || !rst_pin_n)
    eff_pixel && prev_left.valid && curr_left.valid |-> prev_left.id == curr_left.id);

  assert property (@(posedge clk) disable iff (!rst_n || !rst_pin_n)
    near_left.valid |-> open_repaired[near_left.id] && !early[near_left.id]);

  assert property (@(posedge clk) disable iff (!rst_n || !rst_pin_n)
    near_right.valid |-> open_repaired[near_right.id] && !early[near_right.id]);

  assert property (@(posedge clk) disable iff (!rst_n || !rst_pin_n)
    (close_valid & slot_busy) == '0);

  assert property (@(posedge clk) disable iff (!rst_n || !rst_pin_n)
    !(do_commit && do_evict));

  assert property (@(posedge clk) disable iff (!rst_n || !rst_pin_n)
    do_commit && alloc |-> free_mask[target]);

  // The view formed a cycle ahead equals the repair of the word in stage C.
  repaired_view_check: assert property (@(posedge clk) disable iff (!rst_n || !rst_pin_n)
    c_valid |->
      open_in == (c_op.close_all_before ? '0 : (c_op.row_end_before ? open & has_curr : open))
      && has_curr_in == ((c_op.close_all_before || c_op.row_end_before) ? '0 : has_curr))
    else $error("the table view of stage C's word differs from its repair");

  repaired_row_check: assert property (@(posedge clk) disable iff (!rst_n || !rst_pin_n)
    c_valid |->
      last_valid_in == (last_valid && !repair)
      && limit_valid_in == (repair_end ? last_valid : (prev_valid && !repair_clear))
      && (!limit_valid_in || limit_in == (repair_end ? last_k : prev_limit))
      && (!cm_left_is_last || !repair))
    else $error("the row as stage C's word sees it differs from its repair");

  // An eviction frees the entry that the held pixel takes next cycle.
  assert property (@(posedge clk) disable iff (!rst_n || !rst_pin_n)
    do_evict |=> !need_evict);

endmodule
