// ----------------------------------------------------------------------
// hit_input.sv
// Hit port, row-order checks and table operations
// ----------------------------------------------------------------------

module hit_input
  import evc_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_pin_n,
  input  logic             test_en,
  input  logic             run,
  input  lane_cfg_t        lane_cfg,
  input  logic [ROW_W-1:0] last_row,
  input  logic [31:0]      hit_data,
  input  logic             hit_valid,
  output logic             hit_ready,
  output logic             op_valid,
  output table_op_t        op,
  input  logic             op_ready,
  output logic             cfg_valid,
  output logic [31:0]      cfg_word,
  output logic             cfg_first,
  input  logic             cfg_ready,
  output logic             err_pulse,
  output logic             err_double
);

  // --------------------------- skid buffer ----------------------------

  logic        port_valid;
  logic [31:0] port_data;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        head_valid;
  hit_word_t   word;
  logic        consume;
  logic        skid_valid_next;
  logic        skid_load;
  logic        skid_clk;

  assign head_valid = skid_valid || port_valid;
  assign word       = skid_valid ? skid_data : port_data;

  // hit_ready is low whenever the skid register is in use, so the port
  // register can only be overwritten when the skid register is empty.
  always_comb begin
    if (hit_ready) begin
      skid_valid_next = port_valid && !consume;
    end else begin
      skid_valid_next = skid_valid && !consume;
    end
  end

  logic port_clk;

  clock_gate u_port_gate (
    .clk     (clk),
    .enable  (hit_ready),
    .test_en (test_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_data <= '0;
    end else begin
      port_data <= hit_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
      hit_ready  <= 1'b0;
    end else begin
      if (hit_ready) begin
        port_valid <= hit_valid;
      end else if (!skid_valid && consume) begin
        port_valid <= 1'b0;
      end
      skid_valid <= skid_valid_next;
      hit_ready  <= run && !skid_valid_next;
    end
  end

  // The skid register is read only while skid_valid is set, so it is
  // clocked only when a word that the table did not take moves into it.
  assign skid_load = hit_ready && port_valid && !consume;

  clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (skid_load),
    .test_en (test_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= '0;
    end else begin
      skid_data <= port_data;
    end
  end

  // ------------------------------ decode ------------------------------

  logic             is_control;
  logic             to_config;
  logic             dropped_control;
  logic [1:0]       payload_left;
  logic             frame_open;
  logic [ROW_W:0]   expect_row;
  logic             row_same;
  logic             row_step;
  logic             row_jump;
  logic [COL_W-1:0] band_offset;
  logic             in_band;
  logic             pixel;
  logic             col_seen;
  logic [COL_W-1:0] seen_col;
  logic             out_of_order;
  logic             word_error;
  logic             row_error;
  logic             repair_end;
  logic             repair_clear;
  table_op_t        main_op;

  assign is_control      = (word.energy == '0) && !word.row_end;
  assign to_config       = (LANE == 0) && ((payload_left != 2'd0) || is_control);
  assign dropped_control = (LANE != 0) && is_control;

  assign row_same = !frame_open || ({1'b0, word.row} == expect_row);
  assign row_step = frame_open && ({1'b0, word.row} == expect_row + 1'b1);
  assign row_jump = !row_same && !row_step;

  assign band_offset = word.col - lane_cfg.outer_lo;
  assign in_band     = (word.col >= lane_cfg.outer_lo)
                    && (word.col <= lane_cfg.outer_hi)
                    && (band_offset < COL_W'(BAND_W));
  // A pixel must lie right of the row's last pixel, which the cluster
  // table's owner row depends on. A repair starts a new row first.
  assign out_of_order = col_seen && !row_error && (word.col <= seen_col);
  assign pixel        = (word.energy != '0) && in_band && !out_of_order;

  assign word_error   = dropped_control
                     || (!to_config && !is_control && word.energy != '0 && (!in_band || out_of_order));

  // Row repair, sent with the word. An applied row end of the last row
  // ends the frame, which the table takes as a new frame.
  assign row_error    = row_step || row_jump;
  assign repair_end   = row_step && (expect_row != {1'b0, last_row});
  assign repair_clear = row_jump || (row_step && (expect_row == {1'b0, last_row}));

  always_comb begin
    main_op                  = '0;
    main_op.close_all_before = repair_clear;
    main_op.row_end_before   = repair_end;
    main_op.row_end          = word.row_end;
    main_op.frame_end = word.row_end && (word.row == last_row);
    main_op.pixel     = pixel;
    main_op.row       = word.row;
    main_op.col       = word.col;
    main_op.energy    = word.energy;
  end

  // ------------------------------ routing -----------------------------

  logic op_free;
  logic cfg_free;
  logic load_main;
  logic load_cfg;

  assign op_free  = !op_valid || op_ready;
  assign cfg_free = !cfg_valid || cfg_ready;

  always_comb begin
    load_main   = 1'b0;
    load_cfg    = 1'b0;
    consume     = 1'b0;
    if (head_valid) begin
      if (to_config) begin
        load_cfg = cfg_free;
        consume  = cfg_free;
      end else if (dropped_control) begin
        consume = 1'b1;
      end else if (main_op.pixel || main_op.row_end || row_error) begin
        load_main = op_free;
        consume   = op_free;
      end else begin
        consume = 1'b1;
      end
    end
  end

  logic op_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else if (load_main) begin
      op_valid <= 1'b1;
    end else if (op_ready) begin
      op_valid <= 1'b0;
    end
  end

  clock_gate u_op_gate (
    .clk     (clk),
    .enable  (load_main),
    .test_en (test_en),
    .gclk    (op_clk)
  );

  always_ff @(posedge op_clk or negedge rst_n) begin
    if (!rst_n) begin
      op <= '0;
    end else begin
      op <= main_op;
    end
  end

  // --------------------------- frame state ----------------------------

  // The row and the last column load only with a word for the table.
  logic table_word;
  logic row_clk;
  logic col_clk;

  assign table_word = consume && !to_config && !is_control;

  clock_gate u_row_gate (
    .clk     (clk),
    .enable  (table_word),
    .test_en (test_en),
    .gclk    (row_clk)
  );

  clock_gate u_col_gate (
    .clk     (clk),
    .enable  (table_word && !word.row_end && pixel),
    .test_en (test_en),
    .gclk    (col_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_row <= '0;
    end else begin
      expect_row <= word.row_end ? {1'b0, word.row} + 1'b1 : {1'b0, word.row};
    end
  end

  always_ff @(posedge col_clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_col <= '0;
    end else begin
      seen_col <= word.col;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open  <= 1'b0;
      err_pulse   <= 1'b0;
      err_double  <= 1'b0;
      col_seen    <= 1'b0;
    end else begin
      // A word that breaks the row order and the band counts twice.
      err_pulse  <= consume && (word_error || (row_error && !to_config && !is_control));
      err_double <= consume && word_error && row_error && !to_config && !is_control;
      if (table_word) begin
        frame_open <= !main_op.frame_end;
        if (word.row_end) begin
          col_seen <= 1'b0;
        end else if (pixel) begin
          col_seen <= 1'b1;
        end else if (row_error) begin
          col_seen <= 1'b0;
        end
      end
    end
  end

  // ------------------------ configuration tap -------------------------

  if (LANE == 0) begin : config_tap
    // Bit 31 of a packet word is never read, so it is not stored.
    logic [30:0] cfg_low;
    logic        cfg_clk;

    assign cfg_word = {1'b0, cfg_low};

    clock_gate u_cfg_gate (
      .clk     (clk),
      .enable  (load_cfg),
      .test_en (test_en),
      .gclk    (cfg_clk)
    );

    always_ff @(posedge cfg_clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_low <= '0;
      end else begin
        cfg_low <= word[30:0];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        payload_left <= 2'd0;
        cfg_valid    <= 1'b0;
        cfg_first    <= 1'b0;
      end else begin
        if (load_cfg) begin
          cfg_valid <= 1'b1;
          cfg_first <= (payload_left == 2'd0);
          if (payload_left == 2'd0) begin
            payload_left <= cfg_payload_words(word[30:27]);
          end else begin
            payload_left <= payload_left - 2'd1;
          end
        end else if (cfg_ready) begin
          cfg_valid <= 1'b0;
        end
      end
    end
  end else begin : no_config_tap
    assign payload_left = 2'd0;
    assign cfg_valid    = 1'b0;
    assign cfg_word     = '0;
    assign cfg_first    = 1'b0;
  end

  // ---------------------------- assertions ----------------------------

  // Off while either core reset is low

  assert property (@(posedge clk) disable iff (!rst_n || !rst_pin_n)
    op_valid && !op_ready |=> op_valid && $stable(op));

  assert property (@(posedge clk) disable iff (!rst_n || !rst_pin_n)
    cfg_valid && !cfg_ready |=> cfg_valid && $stable(cfg_word));

  assert property (@(posedge clk) disable iff (!rst_n || !rst_pin_n)
    !(hit_ready && skid_valid));

endmodule
