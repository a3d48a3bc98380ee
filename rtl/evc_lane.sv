// ----------------------------------------------------------------------
// evc_lane.sv
// One hit lane, from hit port to event port
// ----------------------------------------------------------------------

module evc_lane
  import evc_pkg::*;
#(
  parameter int LANE        = 0,
  parameter int TABLE_DEPTH = 7
) (
  input  logic               clk_core,
  input  logic               core_rst_n,
  input  logic               core_in_reset,
  input  logic               rst_core_pin_n,
  input  logic               clk_evt,
  input  logic               evt_rst_n,
  input  logic               evt_in_reset,
  input  logic               test_en,
  input  logic               run,

  input  logic               lane_cfg_write,
  input  logic [2:0]         lane_cfg_field,
  input  logic [11:0]        lane_cfg_value,
  output lane_cfg_t          lane_cfg,
  input  logic [ROW_W-1:0]   last_row,
  input  logic [3:0]         energy_shift,
  input  logic [3:0]         bin_shift,

  input  logic [31:0]        hit_data,
  input  logic               hit_valid,
  output logic               hit_ready,

  output logic [31:0]        evt_data,
  output logic               evt_valid,
  input  logic               evt_ready,

  output logic               cfg_valid,
  output logic [31:0]        cfg_word,
  output logic               cfg_first,
  input  logic               cfg_ready,

  output logic               err_pulse,
  output logic               err_double,
  output logic               evict_pulse,
  output logic               band_drop_pulse,

  input  logic               mw_valid,
  input  logic [7:0]         mw_addr,
  input  logic [47:0]        mw_data,
  output logic               mw_ready,

  input  logic               rp_valid,
  input  logic [31:0]        rp_word,
  input  logic               rp_last,
  output logic               rp_ready,

  output logic               link_valid,
  output hist_upd_t          link_upd,
  input  logic               link_credit
);

  // --------------------------- local settings --------------------------

  // The lane's own settings are held here, next to the grow loop, and the
  // configuration unit writes and reads them over the block. Lane n owns
  // columns 128n to 128n+127 and sees four more on each side, clipped at
  // the sensor edge.
  localparam int         OWN_LO   = 128 * LANE;
  localparam int         OWN_HI   = 128 * LANE + 127;
  localparam int         OUTER_LO = (OWN_LO >= 4) ? OWN_LO - 4 : 0;
  localparam int         OUTER_HI = (OWN_HI <= 507) ? OWN_HI + 4 : 511;
  localparam logic [1:0] EDGE     = {LANE == LANES - 1, LANE == 0};

  lane_cfg_t           cfg_q;
  logic [5:0]          field_clock;
  logic [ENERGY_W-1:0] high_threshold_q;
  logic [COL_W-1:0]    outer_lo_q;
  logic [COL_W-1:0]    own_lo_q;
  logic [COL_W-1:0]    own_hi_q;
  logic [COL_W-1:0]    outer_hi_q;
  logic [1:0]          edge_flags_q;

  // The gates stay open while the core is in reset, so that the reset
  // values are clocked in even where the reset never toggles, as in a
  // simulation that starts in reset.
  for (genvar f = 0; f < 6; f++) begin : g_field
    clock_gate u_gate (
      .clk     (clk_core),
      .enable  ((lane_cfg_write && lane_cfg_field == 3'(f)) || !core_rst_n),
      .test_en (test_en),
      .gclk    (field_clock[f])
    );
  end

  always_ff @(posedge field_clock[0] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      high_threshold_q <= ENERGY_W'(12'h100);
    end else begin
      high_threshold_q <= lane_cfg_value[ENERGY_W-1:0];
    end
  end

  always_ff @(posedge field_clock[1] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      outer_lo_q <= COL_W'(OUTER_LO);
    end else begin
      outer_lo_q <= lane_cfg_value[COL_W-1:0];
    end
  end

  always_ff @(posedge field_clock[2] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      own_lo_q <= COL_W'(OWN_LO);
    end else begin
      own_lo_q <= lane_cfg_value[COL_W-1:0];
    end
  end

  always_ff @(posedge field_clock[3] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      own_hi_q <= COL_W'(OWN_HI);
    end else begin
      own_hi_q <= lane_cfg_value[COL_W-1:0];
    end
  end

  always_ff @(posedge field_clock[4] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      outer_hi_q <= COL_W'(OUTER_HI);
    end else begin
      outer_hi_q <= lane_cfg_value[COL_W-1:0];
    end
  end

  always_ff @(posedge field_clock[5] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      edge_flags_q <= EDGE;
    end else begin
      edge_flags_q <= lane_cfg_value[1:0];
    end
  end

  always_comb begin
    cfg_q.high_threshold = high_threshold_q;
    cfg_q.outer_lo       = outer_lo_q;
    cfg_q.own_lo         = own_lo_q;
    cfg_q.own_hi         = own_hi_q;
    cfg_q.outer_hi       = outer_hi_q;
    cfg_q.edge_flags     = edge_flags_q;
  end

  assign lane_cfg = cfg_q;

  // The global settings come from the configuration unit at the west end
  // of the block, up to 3.7 mm away. A copy in each lane keeps that wire
  // out of the lane's logic. A write then takes effect one cycle later,
  // well inside the window that the interface allows.
  logic [ROW_W-1:0]   last_row_q;
  logic [3:0]         energy_shift_q;
  logic [3:0]         bin_shift_q;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      last_row_q     <= '0;
      energy_shift_q <= '0;
      bin_shift_q    <= '0;
    end else begin
      last_row_q     <= last_row;
      energy_shift_q <= energy_shift;
      bin_shift_q    <= bin_shift;
    end
  end

  // ------------------------------ front end ---------------------------

  logic                      op_valid;
  table_op_t                 op;
  logic                      op_ready;

  hit_input #(
    .LANE (LANE)
  ) u_hit_input (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .rst_pin_n (rst_core_pin_n),
    .test_en   (test_en),
    .run       (run),
    .lane_cfg  (cfg_q),
    .last_row  (last_row_q),
    .hit_data  (hit_data),
    .hit_valid (hit_valid),
    .hit_ready (hit_ready),
    .op_valid  (op_valid),
    .op        (op),
    .op_ready  (op_ready),
    .cfg_valid (cfg_valid),
    .cfg_word  (cfg_word),
    .cfg_first (cfg_first),
    .cfg_ready (cfg_ready),
    .err_pulse  (err_pulse),
    .err_double (err_double)
  );

  logic [TABLE_DEPTH-1:0]    close_valid;
  cluster_rec_t              close_rec  [TABLE_DEPTH];
  logic [1:0]                close_step [TABLE_DEPTH];
  logic [TABLE_DEPTH-1:0]    close_older [TABLE_DEPTH];
  logic [TABLE_DEPTH-1:0]    slot_busy;
  logic [TABLE_DEPTH-1:0]    slot_clear;
  logic [TABLE_DEPTH-1:0]    slot_next;
  logic                      lookup_held;

  cluster_table #(
    .DEPTH (TABLE_DEPTH)
  ) u_cluster_table (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .rst_pin_n      (rst_core_pin_n),
    .test_en        (test_en),
    .high_threshold (cfg_q.high_threshold),
    .outer_lo       (cfg_q.outer_lo),
    .outer_hi       (cfg_q.outer_hi),
    .op_valid       (op_valid),
    .op             (op),
    .op_ready       (op_ready),
    .close_valid    (close_valid),
    .close_rec      (close_rec),
    .close_step     (close_step),
    .close_older    (close_older),
    .slot_busy      (slot_busy),
    .slot_clear     (slot_clear),
    .slot_next      (slot_next),
    .lookup_held    (lookup_held),
    .evict_pulse    (evict_pulse)
  );

  logic                      lk_valid;
  cluster_rec_t              lk_rec;
  logic [7:0]                lk_addr;
  logic                      lk_ready;

  close_select #(
    .DEPTH (TABLE_DEPTH)
  ) u_close_select (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .rst_pin_n       (rst_core_pin_n),
    .test_en         (test_en),
    .lane_cfg        (cfg_q),
    .close_valid     (close_valid),
    .close_rec       (close_rec),
    .close_step      (close_step),
    .close_older     (close_older),
    .slot_busy       (slot_busy),
    .slot_clear      (slot_clear),
    .slot_next       (slot_next),
    .lookup_held     (lookup_held),
    .band_drop_pulse (band_drop_pulse),
    .lk_valid        (lk_valid),
    .lk_rec          (lk_rec),
    .lk_addr         (lk_addr),
    .lk_ready        (lk_ready)
  );

  // ------------------------------ lookup ------------------------------

  logic                      ev_valid;
  logic [31:0]               ev_word;
  hist_upd_t                 ev_upd;
  logic                      ev_ready;

  model_lookup u_model_lookup (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .rst_pin_n    (rst_core_pin_n),
    .test_en      (test_en),
    .lk_valid     (lk_valid),
    .lk_rec       (lk_rec),
    .lk_addr      (lk_addr),
    .lk_ready     (lk_ready),
    .mw_valid     (mw_valid),
    .mw_addr      (mw_addr),
    .mw_data      (mw_data),
    .mw_ready     (mw_ready),
    .energy_shift (energy_shift_q),
    .bin_shift    (bin_shift_q),
    .ev_valid     (ev_valid),
    .ev_word      (ev_word),
    .ev_upd       (ev_upd),
    .ev_ready     (ev_ready)
  );

  // --------------------------- queue and link -------------------------

  logic                      q_valid;
  logic [31:0]               q_word;
  logic                      q_ready;
  logic                      upd_valid;
  hist_upd_t                 upd;
  logic                      upd_ready;

  if (LANE == 0) begin : g_replies
    reply_merge u_reply_merge (
      .clk       (clk_core),
      .rst_n     (core_rst_n),
      .ev_valid  (ev_valid),
      .ev_word   (ev_word),
      .ev_upd    (ev_upd),
      .ev_ready  (ev_ready),
      .rp_valid  (rp_valid),
      .rp_word   (rp_word),
      .rp_last   (rp_last),
      .rp_ready  (rp_ready),
      .q_valid   (q_valid),
      .q_word    (q_word),
      .q_ready   (q_ready),
      .upd_valid (upd_valid),
      .upd       (upd),
      .upd_ready (upd_ready)
    );
  end else begin : g_events
    assign q_valid   = ev_valid & upd_ready;
    assign q_word    = ev_word;
    assign upd_valid = ev_valid & q_ready;
    assign upd       = ev_upd;
    assign ev_ready  = q_ready & upd_ready;
    assign rp_ready  = 1'b0;
  end

  hist_link u_hist_link (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .rst_pin_n   (rst_core_pin_n),
    .upd_valid   (upd_valid),
    .upd         (upd),
    .upd_ready   (upd_ready),
    .link_valid  (link_valid),
    .link_upd    (link_upd),
    .link_credit (link_credit)
  );

  event_queue u_event_queue (
    .clk_core      (clk_core),
    .rst_core_n    (core_rst_n),
    .core_in_reset (core_in_reset),
    .clk_evt       (clk_evt),
    .rst_evt_n     (evt_rst_n),
    .evt_in_reset  (evt_in_reset),
    .test_en       (test_en),
    .wr_valid      (q_valid),
    .wr_data       (q_word),
    .wr_ready      (q_ready),
    .evt_valid     (evt_valid),
    .evt_data      (evt_data),
    .evt_ready     (evt_ready)
  );

  // ---------------------------- assertions ----------------------------

  // The lane's checks are off while the core reset pin or the logic reset
  // is low. From a power-up state the logic reset follows the pin only at
  // the fourth clk_core edge, and the lane's registers are not cleared
  // before then.

  // Latency of an uncontended cluster, in three fixed segments: a word taken
  // at the port is offered to the table two cycles later, the table closes
  // its clusters in the cycle after it takes the word, and a lone kept record
  // reaches the event queue five cycles after its close. The sum must stay
  // within the 10-cycle limit that the frame builder files events by.
  localparam int PORT_TO_TABLE  = 2;
  localparam int TABLE_TO_CLOSE = 1;
  localparam int CLOSE_TO_QUEUE = 5;
  localparam int LATENCY_LIMIT  = 10;

  // A frame-end pixel's own entry closes a cycle after its word
  localparam int FRAME_END_TO_CLOSE = TABLE_TO_CLOSE + 1;

  latency_budget: assert property (@(posedge clk_core)
    PORT_TO_TABLE + FRAME_END_TO_CLOSE + CLOSE_TO_QUEUE <= LATENCY_LIMIT);

  // Assertion helpers, with no load in the design
  cluster_rec_t closing_record;

  logic                     lone_close;
  logic [TABLE_DEPTH-1:0]   closing;

  always_comb begin
    closing_record = '0;
    for (int entry = 0; entry < TABLE_DEPTH; entry++) begin
      if (close_valid[entry]) begin
        closing_record = close_rec[entry];
      end
    end
  end

  assign closing    = close_valid;
  assign lone_close = (closing != '0) && ((closing & (closing - 1'b1)) == '0);

  function automatic logic kept_record(input cluster_rec_t record, input lane_cfg_t cfg);
    return record.hot
        && record.peak_col >= cfg.own_lo
        && record.peak_col <= cfg.own_hi
        && !(record.at_outer_lo && !cfg.edge_flags[0])
        && !(record.at_outer_hi && !cfg.edge_flags[1]);
  endfunction

  // A pixel word taken while the table keeps up is offered as its own
  // operation, with any row repair, unless it is packet payload or it
  // breaks raster order and is discarded.
  port_to_table: assert property (@(posedge clk_core)
    disable iff (!core_rst_n || !rst_core_pin_n)
    ($past(hit_valid && hit_ready, PORT_TO_TABLE) && $past(hit_data[11:0] != '0, PORT_TO_TABLE)
      && $past(hit_data[20:12] >= cfg_q.outer_lo && hit_data[20:12] <= cfg_q.outer_hi
               && hit_data[20:12] - cfg_q.outer_lo < COL_W'(BAND_W), PORT_TO_TABLE)
      && $past(hit_ready, 1) && $past(!op_valid || op_ready, 1)
      && !$past(u_hit_input.out_of_order, 1))
    |-> cfg_valid
        || op_valid
        && (!op.pixel
            || (op.col == $past(hit_data[20:12], PORT_TO_TABLE)
                && op.row == $past(hit_data[30:21], PORT_TO_TABLE))));

  // A lone kept close, with no record waiting for close selection or offered
  // to the lookup, no event waiting and no model write on the way, is written
  // into the event queue exactly on time when nothing can go ahead of it
  // there: the lookup holds no record in its SRAM read or the stage after it
  // at the close (records in its last stage or held show as ev_valid), or
  // the event side takes a word in every cycle of the record's path, so that
  // the records inside the lookup leave before it.
  close_to_queue: assert property (@(posedge clk_core)
    disable iff (!core_rst_n || !rst_core_pin_n)
    ($past(lone_close && kept_record(closing_record, cfg_q)
            && u_close_select.slot_full == '0 && !lk_valid && !ev_valid, CLOSE_TO_QUEUE)
      && ($past(!u_model_lookup.sram_read_q && !u_model_lookup.valid_2_q, CLOSE_TO_QUEUE)
          || ($past(ev_ready, 4) && $past(ev_ready, 3) && $past(ev_ready, 2)))
      && $past(!mw_valid, 1) && $past(!mw_valid, 2) && $past(!mw_valid, 3) && $past(!mw_valid, 4)
      && $past(ev_ready, 1) && ev_ready)
    |-> ev_valid
        && ev_word[29:11] == $past({closing_record.peak_row, closing_record.peak_col}, CLOSE_TO_QUEUE));

endmodule
