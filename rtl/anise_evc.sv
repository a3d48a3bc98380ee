// ----------------------------------------------------------------------
// anise_evc.sv
// Four-lane event classifier, top level
// ----------------------------------------------------------------------

module anise_evc
  import evc_pkg::*;
#(
  parameter int TABLE_DEPTH = 7
) (
  input  logic        clk_core,
  input  logic        clk_evt,
  input  logic        rst_core_n,
  input  logic        rst_evt_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic [31:0] hit0_data,
  input  logic        hit0_valid,
  output logic        hit0_ready,
  input  logic [31:0] hit1_data,
  input  logic        hit1_valid,
  output logic        hit1_ready,
  input  logic [31:0] hit2_data,
  input  logic        hit2_valid,
  output logic        hit2_ready,
  input  logic [31:0] hit3_data,
  input  logic        hit3_valid,
  output logic        hit3_ready,

  output logic [31:0] evt0_data,
  output logic        evt0_valid,
  input  logic        evt0_ready,
  output logic [31:0] evt1_data,
  output logic        evt1_valid,
  input  logic        evt1_ready,
  output logic [31:0] evt2_data,
  output logic        evt2_valid,
  input  logic        evt2_ready,
  output logic [31:0] evt3_data,
  output logic        evt3_valid,
  input  logic        evt3_ready
);

  // Scan chains are stitched in the layout; the RTL only reserves the ports.
  assign scan_out = '0;

  // ------------------------------ resets ------------------------------

  logic core_rst_n;
  logic core_in_reset;
  logic evt_rst_n;
  logic evt_in_reset;

  core_reset u_core_reset (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .test_mode  (test_mode),
    .rst_n      (core_rst_n),
    .in_reset   (core_in_reset)
  );

  evt_reset u_evt_reset (
    .clk_evt   (clk_evt),
    .rst_evt_n (rst_evt_n),
    .test_mode (test_mode),
    .rst_n     (evt_rst_n),
    .in_reset  (evt_in_reset)
  );

  // ------------------------------ port map ----------------------------

  logic [31:0] hit_data  [LANES];
  logic        hit_valid [LANES];
  logic        hit_ready [LANES];
  logic [31:0] evt_data  [LANES];
  logic        evt_valid [LANES];
  logic        evt_ready [LANES];

  assign hit_data[0]  = hit0_data;
  assign hit_data[1]  = hit1_data;
  assign hit_data[2]  = hit2_data;
  assign hit_data[3]  = hit3_data;
  assign hit_valid[0] = hit0_valid;
  assign hit_valid[1] = hit1_valid;
  assign hit_valid[2] = hit2_valid;
  assign hit_valid[3] = hit3_valid;
  assign hit0_ready   = hit_ready[0];
  assign hit1_ready   = hit_ready[1];
  assign hit2_ready   = hit_ready[2];
  assign hit3_ready   = hit_ready[3];

  assign evt0_data    = evt_data[0];
  assign evt1_data    = evt_data[1];
  assign evt2_data    = evt_data[2];
  assign evt3_data    = evt_data[3];
  assign evt0_valid   = evt_valid[0];
  assign evt1_valid   = evt_valid[1];
  assign evt2_valid   = evt_valid[2];
  assign evt3_valid   = evt_valid[3];
  assign evt_ready[0] = evt0_ready;
  assign evt_ready[1] = evt1_ready;
  assign evt_ready[2] = evt2_ready;
  assign evt_ready[3] = evt3_ready;

  // --------------------------- configuration --------------------------

  lane_cfg_t          lane_cfg        [LANES];
  logic [LANES-1:0]   lane_cfg_write;
  logic [2:0]         lane_cfg_field;
  logic [11:0]        lane_cfg_value;
  logic [ROW_W-1:0]   last_row;
  logic [3:0]         bin_shift;
  logic [3:0]         energy_shift;
  logic               run;

  logic [LANES-1:0]   cfg_valid;
  logic [31:0]        cfg_word        [LANES];
  logic [LANES-1:0]   cfg_first;
  logic               cfg_ready;

  logic [LANES-1:0]   err_pulse;
  logic [LANES-1:0]   err_double;
  logic [LANES-1:0]   evict_pulse;
  logic [LANES-1:0]   band_drop_pulse;

  logic [LANES-1:0]   mw_valid;
  logic [7:0]         mw_addr         [LANES];
  logic [47:0]        mw_data         [LANES];
  logic [LANES-1:0]   mw_ready;

  logic               rp_valid;
  logic [31:0]        rp_word;
  logic               rp_last;
  logic               rp_ready;

  logic [BANKS-1:0]   rd_valid;
  logic [7:0]         rd_addr         [BANKS];
  logic [BANKS-1:0]   rd_ready;
  logic [BANKS-1:0]   rd_rvalid;
  logic [31:0]        rd_rdata        [BANKS];
  logic [BANKS-1:0]   clr_start;
  logic [BANKS-1:0]   clr_busy;

  config_unit u_config_unit (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_en         (scan_en),
    .cfg_valid       (cfg_valid[0]),
    .cfg_word        (cfg_word[0]),
    .cfg_first       (cfg_first[0]),
    .cfg_ready       (cfg_ready),
    .lane_cfg        (lane_cfg),
    .lane_cfg_write  (lane_cfg_write),
    .lane_cfg_field  (lane_cfg_field),
    .lane_cfg_value  (lane_cfg_value),
    .last_row        (last_row),
    .bin_shift       (bin_shift),
    .energy_shift    (energy_shift),
    .err_pulse       (err_pulse),
    .err_double      (err_double),
    .evict_pulse     (evict_pulse),
    .band_drop_pulse (band_drop_pulse),
    .mw_valid        (mw_valid),
    .mw_addr         (mw_addr),
    .mw_data         (mw_data),
    .mw_ready        (mw_ready),
    .rd_valid        (rd_valid),
    .rd_addr         (rd_addr),
    .rd_ready        (rd_ready),
    .rd_rvalid       (rd_rvalid),
    .rd_rdata        (rd_rdata),
    .clr_start       (clr_start),
    .clr_busy        (clr_busy),
    .rp_valid        (rp_valid),
    .rp_word         (rp_word),
    .rp_last         (rp_last),
    .rp_ready        (rp_ready),
    .run             (run)
  );

  // ------------------------------ lanes -------------------------------

  logic [LANES-1:0]   link_valid;
  hist_upd_t          link_upd        [LANES];
  logic [LANES-1:0]   link_credit;
  logic [LANES-1:0]   lane_rp_ready;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    evc_lane #(
      .LANE        (lane),
      .TABLE_DEPTH (TABLE_DEPTH)
    ) u_lane (
      .clk_core        (clk_core),
      .core_rst_n      (core_rst_n),
      .core_in_reset   (core_in_reset),
      .rst_core_pin_n  (rst_core_n),
      .clk_evt         (clk_evt),
      .evt_rst_n       (evt_rst_n),
      .evt_in_reset    (evt_in_reset),
      .test_en         (scan_en),
      .run             (run),
      .lane_cfg_write  (lane_cfg_write[lane]),
      .lane_cfg_field  (lane_cfg_field),
      .lane_cfg_value  (lane_cfg_value),
      .lane_cfg        (lane_cfg[lane]),
      .last_row        (last_row),
      .energy_shift    (energy_shift),
      .bin_shift       (bin_shift),
      .hit_data        (hit_data[lane]),
      .hit_valid       (hit_valid[lane]),
      .hit_ready       (hit_ready[lane]),
      .evt_data        (evt_data[lane]),
      .evt_valid       (evt_valid[lane]),
      .evt_ready       (evt_ready[lane]),
      .cfg_valid       (cfg_valid[lane]),
      .cfg_word        (cfg_word[lane]),
      .cfg_first       (cfg_first[lane]),
      .cfg_ready       ((lane == 0) ? cfg_ready : 1'b0),
      .err_pulse       (err_pulse[lane]),
      .err_double      (err_double[lane]),
      .evict_pulse     (evict_pulse[lane]),
      .band_drop_pulse (band_drop_pulse[lane]),
      .mw_valid        (mw_valid[lane]),
      .mw_addr         (mw_addr[lane]),
      .mw_data         (mw_data[lane]),
      .mw_ready        (mw_ready[lane]),
      .rp_valid        ((lane == 0) ? rp_valid : 1'b0),
      .rp_word         (rp_word),
      .rp_last         (rp_last),
      .rp_ready        (lane_rp_ready[lane]),
      .link_valid      (link_valid[lane]),
      .link_upd        (link_upd[lane]),
      .link_credit     (link_credit[lane])
    );
  end

  assign rp_ready = lane_rp_ready[0];

  // ---------------------------- histograms ----------------------------

  logic [BANKS-1:0]   bk_valid;
  logic [7:0]         bk_addr         [BANKS];
  logic [INC_W-1:0]   bk_inc          [BANKS];
  logic [BANKS-1:0]   bk_ready;

  hist_xbar u_hist_xbar (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_en     (scan_en),
    .link_valid  (link_valid),
    .link_upd    (link_upd),
    .link_credit (link_credit),
    .bk_valid    (bk_valid),
    .bk_addr     (bk_addr),
    .bk_inc      (bk_inc),
    .bk_ready    (bk_ready)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    hist_bank #(
      .BANK (bank)
    ) u_bank (
      .clk       (clk_core),
      .rst_n     (core_rst_n),
      .test_en   (scan_en),
      .bk_valid  (bk_valid[bank]),
      .bk_addr   (bk_addr[bank]),
      .bk_inc    (bk_inc[bank]),
      .bk_ready  (bk_ready[bank]),
      .rd_valid  (rd_valid[bank]),
      .rd_addr   (rd_addr[bank]),
      .rd_ready  (rd_ready[bank]),
      .rd_rvalid (rd_rvalid[bank]),
      .rd_rdata  (rd_rdata[bank]),
      .clr_start (clr_start[bank]),
      .clr_busy  (clr_busy[bank])
    );
  end

endmodule
