// ----------------------------------------------------------------------
// close_select.sv
// Close slots, band filter and lookup request
// ----------------------------------------------------------------------

module close_select
  import evc_pkg::*;
#(
  parameter int DEPTH = 7
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_pin_n,
  input  logic             test_en,
  input  lane_cfg_t        lane_cfg,
  input  logic [DEPTH-1:0] close_valid,
  input  cluster_rec_t     close_rec [DEPTH],
  input  logic [1:0]       close_step [DEPTH],
  input  logic [DEPTH-1:0] close_older [DEPTH],
  output logic [DEPTH-1:0] slot_busy,
  output logic [DEPTH-1:0] slot_clear,
  output logic [DEPTH-1:0] slot_next,
  output logic             lookup_held,
  output logic             lk_valid,
  output cluster_rec_t     lk_rec,
  output logic [7:0]       lk_addr,
  input  logic             lk_ready,
  output logic             band_drop_pulse
);

  // ------------------------------ slots -------------------------------

  // One slot per entry. A slot's place in its batch is its step and the
  // age of its cluster's last pixel.
  localparam int SLOTS = DEPTH;

  cluster_rec_t     slot_rec  [SLOTS];
  cluster_rec_t     write_rec [SLOTS];
  logic [SLOTS-1:0] write;
  logic [1:0]       write_step  [SLOTS];
  logic [SLOTS-1:0] slot_full;
  logic [SLOTS-1:0] ahead    [SLOTS];
  logic [SLOTS-1:0] head;
  logic [SLOTS-1:0] take;
  logic [SLOTS-1:0] busy;

  // A slot that is served in this cycle takes a new record at once.
  assign busy      = slot_full & ~take;
  assign slot_busy = busy;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      write[i]      = close_valid[i];
      write_rec[i]  = close_rec[i];
      write_step[i] = close_step[i];
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : slot
    logic slot_clock;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (write[i]),
      .test_en (test_en),
      .gclk    (slot_clock)
    );

    cluster_rec_t rec_q;

    // Only the top four bits of the peak energy are read after the close.
    always_ff @(posedge slot_clock or negedge rst_n) begin
      if (!rst_n) begin
        rec_q.sum                             <= '0;
        rec_q.count                           <= '0;
        rec_q.peak_energy[ENERGY_W-1:ENERGY_W-4] <= '0;
        rec_q.peak_row                        <= '0;
        rec_q.peak_col                        <= '0;
        rec_q.at_outer_lo                     <= 1'b0;
        rec_q.at_outer_hi                     <= 1'b0;
        rec_q.hot                             <= 1'b0;
        rec_q.pileup                          <= 1'b0;
      end else begin
        rec_q.sum                             <= write_rec[i].sum;
        rec_q.count                           <= write_rec[i].count;
        rec_q.peak_energy[ENERGY_W-1:ENERGY_W-4] <= write_rec[i].peak_energy[ENERGY_W-1:ENERGY_W-4];
        rec_q.peak_row                        <= write_rec[i].peak_row;
        rec_q.peak_col                        <= write_rec[i].peak_col;
        rec_q.at_outer_lo                     <= write_rec[i].at_outer_lo;
        rec_q.at_outer_hi                     <= write_rec[i].at_outer_hi;
        rec_q.hot                             <= write_rec[i].hot;
        rec_q.pileup                          <= write_rec[i].pileup;
      end
    end

    always_comb begin
      slot_rec[i]                             = rec_q;
      slot_rec[i].peak_energy[ENERGY_W-5:0]   = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_full <= '0;
    end else begin
      slot_full <= busy | write;
    end
  end

  // ------------------------------ order -------------------------------

  // ahead[i][j] marks slot j as served before slot i. Records of one cycle
  // go after every record already held, by step and then by the age of the
  // last pixel. The matrix changes only in a cycle with a close, so it is
  // clocked only then.
  logic order_clk;

  clock_gate u_order_gate (
    .clk     (clk),
    .enable  (|write),
    .test_en (test_en),
    .gclk    (order_clk)
  );

  always_ff @(posedge order_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < SLOTS; i++) begin
        ahead[i] <= '0;
      end
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        for (int j = 0; j < SLOTS; j++) begin
          if (write[i]) begin
            if (write[j]) begin
              ahead[i][j] <= (write_step[j] < write_step[i])
                          || (write_step[j] == write_step[i] && close_older[i][j]);
            end else begin
              ahead[i][j] <= busy[j];
            end
          end else if (write[j]) begin
            ahead[i][j] <= 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      head[i] = slot_full[i] && !(|(ahead[i] & slot_full));
    end
  end

  // What the table may give a new cluster, assuming that a record leaves in
  // every cycle: a slot that is empty or served now, or the one served next.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_clear[i] = !slot_full[i] || head[i];
      slot_next[i]  = slot_full[i] && !head[i] && !(|(ahead[i] & slot_full & ~head));
    end
  end

  // ------------------------------ filter ------------------------------

  cluster_rec_t head_rec;
  logic         any_head;
  logic         cold;
  logic         outside;
  logic         lk_free;
  logic         send;
  logic [3:0]   size_code;

  always_comb begin
    head_rec = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (head[i]) begin
        head_rec = head_rec | slot_rec[i];
      end
    end
  end

  assign any_head = |head;
  assign cold     = !head_rec.hot;
  assign outside  = (head_rec.peak_col < lane_cfg.own_lo)
                 || (head_rec.peak_col > lane_cfg.own_hi)
                 || (head_rec.at_outer_lo && !lane_cfg.edge_flags[0])
                 || (head_rec.at_outer_hi && !lane_cfg.edge_flags[1]);
  assign lk_free  = !lk_valid || lk_ready;
  assign send     = any_head && !cold && !outside && lk_free;
  assign take     = head & {SLOTS{send || (any_head && (cold || outside))}};

  assign lookup_held = any_head && !(|take);

  assign size_code = (head_rec.count >= COUNT_W'(16)) ? 4'd15 : 4'(head_rec.count - 1'b1);

  // ------------------------------ output ------------------------------

  logic lk_clock;

  clock_gate u_lk_gate (
    .clk     (clk),
    .enable  (send),
    .test_en (test_en),
    .gclk    (lk_clock)
  );

  // Lookup reads only the sum, the peak position and the pile-up flag.
  logic [SUM_W-1:0] lk_sum;
  logic [ROW_W-1:0] lk_peak_row;
  logic [COL_W-1:0] lk_peak_col;
  logic             lk_pileup;

  always_ff @(posedge lk_clock or negedge rst_n) begin
    if (!rst_n) begin
      lk_sum      <= '0;
      lk_peak_row <= '0;
      lk_peak_col <= '0;
      lk_pileup   <= 1'b0;
      lk_addr     <= '0;
    end else begin
      lk_sum      <= head_rec.sum;
      lk_peak_row <= head_rec.peak_row;
      lk_peak_col <= head_rec.peak_col;
      lk_pileup   <= head_rec.pileup;
      lk_addr     <= {size_code, head_rec.peak_energy[ENERGY_W-1:ENERGY_W-4]};
    end
  end

  always_comb begin
    lk_rec          = '0;
    lk_rec.sum      = lk_sum;
    lk_rec.peak_row = lk_peak_row;
    lk_rec.peak_col = lk_peak_col;
    lk_rec.pileup   = lk_pileup;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lk_valid        <= 1'b0;
      band_drop_pulse <= 1'b0;
    end else begin
      lk_valid        <= send || (lk_valid && !lk_ready);
      band_drop_pulse <= any_head && !cold && outside;
    end
  end

  // ---------------------------- assertions ----------------------------

  // Off while either core reset is low

  one_head: assert property (@(posedge clk) disable iff (!rst_n || !rst_pin_n)
    $onehot0(head))
    else $error("more than one close slot heads the close order");

  assert property (@(posedge clk) disable iff (!rst_n || !rst_pin_n)
    |slot_full |-> |head);

  assert property (@(posedge clk) disable iff (!rst_n || !rst_pin_n)
    (write & busy) == '0);

  assert property (@(posedge clk) disable iff (!rst_n || !rst_pin_n)
    $onehot0(slot_next));

  assert property (@(posedge clk) disable iff (!rst_n || !rst_pin_n)
    lk_valid && !lk_ready |=> lk_valid && $stable(lk_rec));

endmodule
