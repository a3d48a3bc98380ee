// ----------------------------------------------------------------------
// model_lookup.sv
// Response-model lookup and event classification
// ----------------------------------------------------------------------

module model_lookup
  import evc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_pin_n,
  input  logic         test_en,

  input  logic         lk_valid,
  input  cluster_rec_t lk_rec,
  input  logic [7:0]   lk_addr,
  output logic         lk_ready,

  input  logic         mw_valid,
  input  logic [7:0]   mw_addr,
  input  logic [47:0]  mw_data,
  output logic         mw_ready,

  input  logic [3:0]   energy_shift,
  input  logic [3:0]   bin_shift,

  output logic         ev_valid,
  output logic [31:0]  ev_word,
  output hist_upd_t    ev_upd,
  input  logic         ev_ready
);

  localparam int LOOKUP_LATENCY = 3;
  localparam int HELD_DEPTH     = 2;
  localparam int IN_FLIGHT_MAX  = HELD_DEPTH + 1;

  typedef struct packed {
    logic [ENERGY_W-1:0] scaled;
    logic [BIN_W-1:0]    bin;
    logic [ROW_W-1:0]    peak_row;
    logic [COL_W-1:0]    peak_col;
    logic                pileup;
  } lookup_side_t;

  typedef struct packed {
    logic [31:0]      word;
    logic [BIN_W-1:0] bin;
  } held_event_t;

  function automatic logic [ENERGY_W-1:0] scale_energy(
    input logic [SUM_W-1:0] sum,
    input logic [3:0]       shift
  );
    logic [SUM_W-1:0] shifted;
    shifted = sum >> shift;
    return (|shifted[SUM_W-1:ENERGY_W]) ? {ENERGY_W{1'b1}} : shifted[ENERGY_W-1:0];
  endfunction

  function automatic logic [BIN_W-1:0] scale_bin(
    input logic [SUM_W-1:0] sum,
    input logic [3:0]       shift
  );
    logic [SUM_W-1:0] shifted;
    shifted = sum >> shift;
    return (|shifted[SUM_W-1:BIN_W]) ? {BIN_W{1'b1}} : shifted[BIN_W-1:0];
  endfunction

  logic               ready_q;
  logic               take;
  logic               model_write;

  logic               record_clk;
  logic               side_2_clk;
  logic               side_3_clk;
  logic               held_0_load;
  logic               held_1_load;
  logic               held_0_clk;
  logic               held_1_clk;

  logic               sram_enable_q;
  logic               sram_write_q;
  logic               sram_read_q;
  logic [7:0]         sram_addr_q;
  logic [47:0]        sram_wdata_q;
  logic [47:0]        sram_rdata;
  logic               wdata_clk;

  logic [SUM_W-1:0]   sum_1_q;
  logic [ROW_W-1:0]   peak_row_1_q;
  logic [COL_W-1:0]   peak_col_1_q;
  logic               pileup_1_q;

  logic               valid_2_q;
  lookup_side_t       side_2_q;
  logic               valid_3_q;
  lookup_side_t       side_3_q;

  logic [ENERGY_W-1:0] single_lo;
  logic [ENERGY_W-1:0] single_hi;
  logic [ENERGY_W-1:0] pile_lo;
  logic [ENERGY_W-1:0] pile_hi;
  logic [1:0]          event_class;
  logic [10:0]         energy_code;
  held_event_t         fresh_event;

  held_event_t        held_0_q;
  held_event_t        held_1_q;
  logic [1:0]         held_count_q;
  logic               held_any;
  logic               fire;
  logic               pop;
  logic               bypass;
  logic               push;
  logic [2:0]         in_flight;

  // ---------------------------- admission -----------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
    end
  end

  // Every record taken needs a place in the held queue or the read data
  // register, because the SRAM enables are registered and a read once
  // issued can't be stopped. A slot freed by this cycle's event counts.
  assign in_flight = 3'(sram_read_q) + 3'(valid_2_q) + 3'(valid_3_q) + 3'(held_count_q);

  assign mw_ready    = ready_q;
  assign model_write = mw_valid & ready_q;
  assign lk_ready    = ready_q & ~mw_valid & ((in_flight < 3'(IN_FLIGHT_MAX)) | fire);
  assign take        = lk_valid & lk_ready;

  // ------------------------- SRAM pin registers -----------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable_q <= 1'b0;
      sram_write_q  <= 1'b0;
      sram_read_q   <= 1'b0;
      sram_addr_q   <= '0;
    end else begin
      sram_enable_q <= model_write | take;
      sram_write_q  <= model_write;
      sram_read_q   <= take;
      if (model_write) begin
        sram_addr_q <= mw_addr;
      end else if (take) begin
        sram_addr_q <= lk_addr;
      end
    end
  end

  clock_gate u_wdata_gate (
    .clk     (clk),
    .enable  (model_write),
    .test_en (test_en),
    .gclk    (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    sram_wdata_q <= mw_data;
  end

  model_sram u_sram (
    .clk     (clk),
    .test_en (test_en),
    .enable  (sram_enable_q),
    .write   (sram_write_q),
    .read    (sram_read_q),
    .addr    (sram_addr_q),
    .wdata   (sram_wdata_q),
    .rdata   (sram_rdata)
  );

  // --------------------------- record stages --------------------------

  // Each stage's record is clocked only in the cycle that it loads
  clock_gate u_record_gate (
    .clk     (clk),
    .enable  (take),
    .test_en (test_en),
    .gclk    (record_clk)
  );

  always_ff @(posedge record_clk) begin
    sum_1_q      <= lk_rec.sum;
    peak_row_1_q <= lk_rec.peak_row;
    peak_col_1_q <= lk_rec.peak_col;
    pileup_1_q   <= lk_rec.pileup;
  end

  clock_gate u_side_2_gate (
    .clk     (clk),
    .enable  (sram_read_q),
    .test_en (test_en),
    .gclk    (side_2_clk)
  );

  always_ff @(posedge side_2_clk) begin
    side_2_q.scaled   <= scale_energy(sum_1_q, energy_shift);
    side_2_q.bin      <= scale_bin(sum_1_q, bin_shift);
    side_2_q.peak_row <= peak_row_1_q;
    side_2_q.peak_col <= peak_col_1_q;
    side_2_q.pileup   <= pileup_1_q;
  end

  clock_gate u_side_3_gate (
    .clk     (clk),
    .enable  (valid_2_q),
    .test_en (test_en),
    .gclk    (side_3_clk)
  );

  always_ff @(posedge side_3_clk) begin
    side_3_q <= side_2_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2_q <= 1'b0;
      valid_3_q <= 1'b0;
    end else begin
      valid_2_q <= sram_read_q;
      valid_3_q <= valid_2_q | (valid_3_q & ~bypass & ~push);
    end
  end

  // -------------------------- classification --------------------------

  assign single_lo = sram_rdata[47:36];
  assign single_hi = sram_rdata[35:24];
  assign pile_lo   = sram_rdata[23:12];
  assign pile_hi   = sram_rdata[11:0];

  always_comb begin
    if (side_3_q.pileup) begin
      event_class = CLASS_PILEUP;
    end else if (side_3_q.scaled >= single_lo && side_3_q.scaled <= single_hi) begin
      event_class = CLASS_SINGLE;
    end else if (side_3_q.scaled >= pile_lo && side_3_q.scaled <= pile_hi) begin
      event_class = CLASS_PILEUP;
    end else if (side_3_q.scaled < single_lo) begin
      event_class = CLASS_BACKSCATTER;
    end else begin
      event_class = CLASS_PILEUP;
    end
  end

  assign energy_code = side_3_q.scaled[11] ? 11'h7ff : side_3_q.scaled[10:0];

  assign fresh_event.word = {event_class, side_3_q.peak_row, side_3_q.peak_col, energy_code};
  assign fresh_event.bin  = side_3_q.bin;

  // --------------------------- held events ----------------------------

  assign held_any = held_count_q != 2'd0;
  assign ev_valid = held_any | valid_3_q;
  assign ev_word  = held_any ? held_0_q.word : fresh_event.word;
  assign ev_upd   = '{cls: ev_word[31:30], bin: (held_any ? held_0_q.bin : fresh_event.bin)};

  assign fire   = ev_valid & ev_ready;
  assign pop    = fire & held_any;
  assign bypass = fire & ~held_any;
  assign push   = valid_3_q & ~bypass & ((held_count_q != 2'(HELD_DEPTH)) | pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_count_q <= 2'd0;
    end else begin
      held_count_q <= held_count_q - 2'(pop) + 2'(push);
    end
  end

  assign held_0_load = (pop && held_count_q == 2'd2)
                    || (push && (held_count_q == 2'd0 || (held_count_q == 2'd1 && pop)));
  assign held_1_load = push && ((held_count_q == 2'd1 && !pop) || (held_count_q == 2'd2 && pop));

  // The two held entries are separate registers, because an array written
  // under two gated clocks reads as a memory to the register checks.
  clock_gate u_held_0_gate (
    .clk     (clk),
    .enable  (held_0_load),
    .test_en (test_en),
    .gclk    (held_0_clk)
  );

  always_ff @(posedge held_0_clk) begin
    if (held_count_q == 2'd2) begin
      held_0_q <= held_1_q;
    end else begin
      held_0_q <= fresh_event;
    end
  end

  clock_gate u_held_1_gate (
    .clk     (clk),
    .enable  (held_1_load),
    .test_en (test_en),
    .gclk    (held_1_clk)
  );

  always_ff @(posedge held_1_clk) begin
    held_1_q <= fresh_event;
  end

  // ----------------------------- checks -------------------------------

  // Off while either core reset is low

  logic hold;
  logic clean_take;

  assign hold       = ev_valid & ~ev_ready;
  assign clean_take = take & ~held_any & ~hold;

  // A record taken with nothing held and no hold in the next cycles is
  // presented exactly LOOKUP_LATENCY cycles later, straight from the
  // read data register.
  uncontended_latency: assert property (
    @(posedge clk) disable iff (!rst_n || !rst_pin_n)
    ($past(clean_take, LOOKUP_LATENCY) && $past(!hold, 2) && $past(!hold, 1))
    |-> (ev_valid && !held_any &&
         ev_word[29:11] == $past({lk_rec.peak_row, lk_rec.peak_col}, LOOKUP_LATENCY))
  );

  no_overrun: assert property (
    @(posedge clk) disable iff (!rst_n || !rst_pin_n)
    !(valid_2_q && valid_3_q && !bypass && !push)
  );

endmodule
