// ----------------------------------------------------------------------
// config_unit.sv
// Configuration packet parser, registers and replies
// ----------------------------------------------------------------------

module config_unit
  import evc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 cfg_valid,
  input  logic [31:0]          cfg_word,
  input  logic                 cfg_first,
  output logic                 cfg_ready,

  input  lane_cfg_t            lane_cfg        [LANES],
  output logic [LANES-1:0]     lane_cfg_write,
  output logic [2:0]           lane_cfg_field,
  output logic [11:0]          lane_cfg_value,
  output logic [ROW_W-1:0]     last_row,
  output logic [3:0]           bin_shift,
  output logic [3:0]           energy_shift,

  input  logic                test_en,
  input  logic [LANES-1:0]     err_pulse,
  input  logic [LANES-1:0]     err_double,
  input  logic [LANES-1:0]     evict_pulse,
  input  logic [LANES-1:0]     band_drop_pulse,

  output logic [LANES-1:0]     mw_valid,
  output logic [7:0]           mw_addr         [LANES],
  output logic [47:0]          mw_data         [LANES],
  input  logic [LANES-1:0]     mw_ready,

  output logic [BANKS-1:0]     rd_valid,
  output logic [7:0]           rd_addr         [BANKS],
  input  logic [BANKS-1:0]     rd_ready,
  input  logic [BANKS-1:0]     rd_rvalid,
  input  logic [31:0]          rd_rdata        [BANKS],
  output logic [BANKS-1:0]     clr_start,
  input  logic [BANKS-1:0]     clr_busy,

  output logic                 rp_valid,
  output logic [31:0]          rp_word,
  output logic                 rp_last,
  input  logic                 rp_ready,

  output logic                 run
);

  // --------------------------- addresses -------------------------------

  localparam logic [7:0] ADDR_HIGH_THRESHOLD = 8'h00;
  localparam logic [7:0] ADDR_OUTER_LO       = 8'h01;
  localparam logic [7:0] ADDR_OWN_LO         = 8'h02;
  localparam logic [7:0] ADDR_OWN_HI         = 8'h03;
  localparam logic [7:0] ADDR_OUTER_HI       = 8'h04;
  localparam logic [7:0] ADDR_EDGE           = 8'h05;
  localparam logic [7:0] ADDR_LAST_ROW       = 8'h10;
  localparam logic [7:0] ADDR_BIN_SHIFT      = 8'h11;
  localparam logic [7:0] ADDR_ENERGY_SHIFT   = 8'h12;
  localparam logic [7:0] ADDR_ERROR_COUNT    = 8'h20;
  localparam logic [7:0] ADDR_EVICT_COUNT    = 8'h21;
  localparam logic [7:0] ADDR_BAND_DROP      = 8'h22;

  localparam logic [7:0] STATUS_OK          = 8'd0;
  localparam logic [7:0] STATUS_BAD_OPCODE  = 8'd1;
  localparam logic [7:0] STATUS_BAD_CLASS   = 8'd2;
  localparam logic [7:0] STATUS_BAD_ADDRESS = 8'd3;

  typedef enum logic [3:0] {
    S_HEADER,
    S_PAYLOAD,
    S_EXECUTE,
    S_MODEL_WRITE,
    S_CLEAR_ARM,
    S_CLEAR_WAIT,
    S_SEND_HEADER,
    S_HIST_READ,
    S_HIST_WAIT,
    S_SEND_UPPER,
    S_SEND_LOWER
  } state_t;

  state_t state;

  // ---------------------------- packet ---------------------------------

  logic [3:0]  opcode;
  logic [1:0]  lane;
  logic [8:0]  address;
  logic [3:0]  count_minus_one;
  logic [1:0]  payload_left;
  logic [23:0] payload_upper;
  logic [23:0] payload_lower;
  logic        header_taken;
  logic        payload_taken;

  // A word without cfg_first outside a packet is taken and dropped.
  assign cfg_ready     = (state == S_HEADER) | (state == S_PAYLOAD);
  assign header_taken  = (state == S_HEADER) & cfg_valid & cfg_first;
  assign payload_taken = (state == S_PAYLOAD) & cfg_valid;

  logic header_clock;
  logic payload_clock;

  clock_gate u_header_gate (
    .clk     (clk),
    .enable  (header_taken),
    .test_en (test_en),
    .gclk    (header_clock)
  );

  clock_gate u_payload_gate (
    .clk     (clk),
    .enable  (payload_taken),
    .test_en (test_en),
    .gclk    (payload_clock)
  );

  always_ff @(posedge header_clock or negedge rst_n) begin
    if (!rst_n) begin
      opcode          <= '0;
      lane            <= '0;
      address         <= '0;
      count_minus_one <= '0;
    end else begin
      opcode          <= cfg_word[30:27];
      lane            <= cfg_word[26:25];
      address         <= cfg_word[24:16];
      count_minus_one <= cfg_word[15:12];
    end
  end

  always_ff @(posedge payload_clock or negedge rst_n) begin
    if (!rst_n) begin
      payload_upper <= '0;
      payload_lower <= '0;
    end else begin
      payload_upper <= payload_lower;
      payload_lower <= cfg_word[23:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_left <= '0;
    end else if (header_taken) begin
      payload_left <= cfg_payload_words(cfg_word[30:27]);
    end else if (payload_taken) begin
      payload_left <= payload_left - 2'd1;
    end
  end

  // --------------------------- registers -------------------------------

  logic [11:0] write_value;
  logic        reg_write;
  logic        reg_known;
  logic        reg_writable;
  logic [31:0] reg_value;

  assign write_value = payload_lower[11:0];

  logic [COUNTER_W-1:0] error_count     [LANES];
  logic [COUNTER_W-1:0] evict_count     [LANES];
  logic [COUNTER_W-1:0] band_drop_count [LANES];

  always_comb begin
    reg_known    = 1'b1;
    reg_writable = 1'b1;
    reg_value    = '0;
    case (address[7:0])
      ADDR_HIGH_THRESHOLD: reg_value = 32'(lane_cfg[lane].high_threshold);
      ADDR_OUTER_LO:       reg_value = 32'(lane_cfg[lane].outer_lo);
      ADDR_OWN_LO:         reg_value = 32'(lane_cfg[lane].own_lo);
      ADDR_OWN_HI:         reg_value = 32'(lane_cfg[lane].own_hi);
      ADDR_OUTER_HI:       reg_value = 32'(lane_cfg[lane].outer_hi);
      ADDR_EDGE:           reg_value = 32'(lane_cfg[lane].edge_flags);
      ADDR_LAST_ROW:       reg_value = 32'(last_row);
      ADDR_BIN_SHIFT:      reg_value = 32'(bin_shift);
      ADDR_ENERGY_SHIFT:   reg_value = 32'(energy_shift);
      ADDR_ERROR_COUNT: begin
        reg_value    = 32'(error_count[lane]);
        reg_writable = 1'b0;
      end
      ADDR_EVICT_COUNT: begin
        reg_value    = 32'(evict_count[lane]);
        reg_writable = 1'b0;
      end
      ADDR_BAND_DROP: begin
        reg_value    = 32'(band_drop_count[lane]);
        reg_writable = 1'b0;
      end
      default: begin
        reg_known    = 1'b0;
        reg_writable = 1'b0;
      end
    endcase
  end

  assign reg_write = (state == S_EXECUTE) & (opcode == OP_WRITE_REG) & reg_writable;

  // The lane settings are held in the lanes, which take a write here.
  assign lane_cfg_field = address[2:0];
  assign lane_cfg_value = write_value;

  for (genvar l = 0; l < LANES; l++) begin : g_lane_regs
    assign lane_cfg_write[l] = reg_write && (lane == 2'(l)) && (address[7:3] == 5'd0);

    // Event counters
    logic error_clock;
    logic evict_clock;
    logic band_drop_clock;

    clock_gate u_error_gate (
      .clk     (clk),
      .enable  (err_pulse[l] && error_count[l] != '1),
      .test_en (test_en),
      .gclk    (error_clock)
    );

    clock_gate u_evict_gate (
      .clk     (clk),
      .enable  (evict_pulse[l] && evict_count[l] != '1),
      .test_en (test_en),
      .gclk    (evict_clock)
    );

    clock_gate u_band_drop_gate (
      .clk     (clk),
      .enable  (band_drop_pulse[l] && band_drop_count[l] != '1),
      .test_en (test_en),
      .gclk    (band_drop_clock)
    );

    // A word that breaks two rules adds two, saturating.
    always_ff @(posedge error_clock or negedge rst_n) begin
      if (!rst_n) begin
        error_count[l] <= '0;
      end else if (err_double[l] && (&error_count[l][COUNTER_W-1:1])) begin
        error_count[l] <= '1;
      end else begin
        error_count[l] <= error_count[l] + (err_double[l] ? 2'd2 : 2'd1);
      end
    end

    always_ff @(posedge evict_clock or negedge rst_n) begin
      if (!rst_n) begin
        evict_count[l] <= '0;
      end else begin
        evict_count[l] <= evict_count[l] + 1'b1;
      end
    end

    always_ff @(posedge band_drop_clock or negedge rst_n) begin
      if (!rst_n) begin
        band_drop_count[l] <= '0;
      end else begin
        band_drop_count[l] <= band_drop_count[l] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_row     <= '1;
      bin_shift    <= 4'd4;
      energy_shift <= 4'd0;
    end else if (reg_write) begin
      case (address[7:0])
        ADDR_LAST_ROW:     last_row     <= write_value[ROW_W-1:0];
        ADDR_BIN_SHIFT:    bin_shift    <= write_value[3:0];
        ADDR_ENERGY_SHIFT: energy_shift <= write_value[3:0];
        default: ;
      endcase
    end
  end

  // ---------------------------- execute --------------------------------

  logic [7:0]       status;
  logic [7:0]       data_words;
  logic [9:0]       last_bin;
  logic [BANKS-1:0] class_banks;

  assign last_bin = {1'b0, address} + 10'(count_minus_one);

  always_comb begin
    class_banks = '0;
    if (lane == 2'd3) begin
      class_banks = '1;
    end else begin
      class_banks[{lane, 1'b0}] = 1'b1;
      class_banks[{lane, 1'b1}] = 1'b1;
    end
  end

  always_comb begin
    status     = STATUS_OK;
    data_words = 8'd0;
    case (opcode)
      OP_WRITE_REG: begin
        if (!reg_writable) begin
          status = STATUS_BAD_ADDRESS;
        end
      end
      OP_READ_REG: begin
        data_words = 8'd2;
        if (!reg_known) begin
          status = STATUS_BAD_ADDRESS;
        end
      end
      OP_WRITE_MODEL: ;
      OP_READ_HIST: begin
        if (lane == 2'd3) begin
          status = STATUS_BAD_CLASS;
        end else if (last_bin > 10'd511) begin
          status = STATUS_BAD_ADDRESS;
        end else begin
          data_words = {3'd0, count_minus_one, 1'b0} + 8'd2;
        end
      end
      OP_CLEAR_HIST: ;
      default: status = STATUS_BAD_OPCODE;
    endcase
  end

  // --------------------------- model write -----------------------------

  // The packet registers hold the entry and its word from the last payload
  // word until the next header, which is taken only after the write, so
  // every lane reads them directly.
  for (genvar l = 0; l < LANES; l++) begin : g_model_port
    assign mw_addr[l] = address[7:0];
    assign mw_data[l] = {payload_upper, payload_lower};
  end

  // --------------------------- sequencing ------------------------------

  logic [31:0]      reply_header;
  logic [31:0]      value;
  logic [8:0]       bin;
  logic [4:0]       bins_left;
  logic [2:0]       read_bank;
  logic             read_bank_ok;
  logic             reply_free;
  logic             busy_any;
  logic             model_done;
  logic             read_done;
  logic             data_back;
  logic [29:0]      rp_body;

  // Every reply word has class 3, so only the rest is registered.
  assign rp_word      = {CLASS_REPLY, rp_body};
  assign reply_free   = ~rp_valid | rp_ready;
  assign reply_header = {CLASS_REPLY, 1'b1, opcode, address, status, data_words};
  assign read_bank    = {lane, bin[0]};

  // Only the banks of the running clear can be busy, because every clear
  // is waited for before the next packet.
  assign busy_any   = |clr_busy;
  assign model_done = |(mw_valid & mw_ready);
  // Class 3 names no bank, so its codes 6 and 7 read as idle
  assign read_bank_ok = (read_bank < 3'(BANKS));
  assign read_done    = read_bank_ok & rd_valid[read_bank] & rd_ready[read_bank];
  assign data_back    = read_bank_ok & rd_rvalid[read_bank];

  // Histogram reads address the bin register, which holds from the read
  // request until the read data is back.
  for (genvar b = 0; b < BANKS; b++) begin : g_read_port
    assign rd_addr[b] = bin[8:1];
  end

  // The reset value of clr_start starts every bank's sweep at the first
  // edge after the core reset releases, because the sweep is part of the
  // banks' reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= S_CLEAR_ARM;
      run           <= 1'b0;
      value         <= '0;
      bin           <= '0;
      bins_left     <= '0;
      rp_valid      <= 1'b0;
      rp_body       <= '0;
      rp_last       <= 1'b0;
      clr_start     <= '1;
      rd_valid      <= '0;
      mw_valid      <= '0;
    end else begin
      if (rp_valid && rp_ready) begin
        rp_valid <= 1'b0;
      end
      clr_start <= '0;

      case (state)
        S_HEADER: begin
          if (header_taken) begin
            state <= (cfg_payload_words(cfg_word[30:27]) == 2'd0) ? S_EXECUTE : S_PAYLOAD;
          end
        end

        S_PAYLOAD: begin
          if (payload_taken && payload_left == 2'd1) begin
            state <= S_EXECUTE;
          end
        end

        S_EXECUTE: begin
          value         <= reg_known ? reg_value : '0;
          bin           <= address;
          bins_left     <= 5'(count_minus_one) + 5'd1;
          state         <= S_SEND_HEADER;
          if (opcode == OP_WRITE_MODEL) begin
            mw_valid[lane] <= 1'b1;
            state          <= S_MODEL_WRITE;
          end
          if (opcode == OP_CLEAR_HIST) begin
            clr_start   <= class_banks;
            state <= S_CLEAR_ARM;
          end
        end

        S_MODEL_WRITE: begin
          if (model_done) begin
            mw_valid <= '0;
            state    <= S_SEND_HEADER;
          end
        end

        // clr_busy rises one cycle after clr_start
        S_CLEAR_ARM: begin
          state <= S_CLEAR_WAIT;
        end

        S_CLEAR_WAIT: begin
          if (!busy_any) begin
            run   <= 1'b1;
            state <= run ? S_SEND_HEADER : S_HEADER;
          end
        end

        S_SEND_HEADER: begin
          if (reply_free) begin
            rp_valid <= 1'b1;
            rp_body  <= reply_header[29:0];
            rp_last  <= data_words == 8'd0;
            if (data_words == 8'd0) begin
              state <= S_HEADER;
            end else if (opcode == OP_READ_HIST) begin
              state <= S_HIST_READ;
            end else begin
              state <= S_SEND_UPPER;
            end
          end
        end

        S_HIST_READ: begin
          rd_valid[read_bank] <= ~read_done;
          if (read_done) begin
            state <= S_HIST_WAIT;
          end
        end

        S_HIST_WAIT: begin
          if (data_back) begin
            value <= read_bank_ok ? rd_rdata[read_bank] : '0;
            state <= S_SEND_UPPER;
          end
        end

        S_SEND_UPPER: begin
          if (reply_free) begin
            rp_valid <= 1'b1;
            rp_body  <= {14'd0, value[31:16]};
            rp_last  <= 1'b0;
            state    <= S_SEND_LOWER;
          end
        end

        S_SEND_LOWER: begin
          if (reply_free) begin
            rp_valid  <= 1'b1;
            rp_body   <= {14'd0, value[15:0]};
            rp_last   <= bins_left == 5'd1 || opcode != OP_READ_HIST;
            bin       <= bin + 9'd1;
            bins_left <= bins_left - 5'd1;
            if (bins_left == 5'd1 || opcode != OP_READ_HIST) begin
              state <= S_HEADER;
            end else begin
              state <= S_HIST_READ;
            end
          end
        end

        default: state <= S_HEADER;
      endcase
    end
  end

endmodule
