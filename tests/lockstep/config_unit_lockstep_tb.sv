// ----------------------------------------------------------------------
// config_unit_lockstep_tb.sv
// Configuration unit against its release 1.0 RTL, cycle by cycle
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module config_unit_lockstep_tb
  import evc_pkg::*;
;

  int unsigned cycles;
  int unsigned seed;

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // ------------------------------ designs -----------------------------

  logic                 cfg_valid;
  logic [31:0]          cfg_word;
  logic                 cfg_first;
  logic [LANES-1:0]     err_pulse;
  logic [LANES-1:0]     evict_pulse;
  logic [LANES-1:0]     band_drop_pulse;
  logic [LANES-1:0]     mw_ready;
  logic [BANKS-1:0]     rd_ready;
  logic [BANKS-1:0]     rd_rvalid;
  logic [31:0]          rd_rdata [BANKS];
  logic [BANKS-1:0]     clr_busy;
  logic                 rp_ready;

  // The outputs of both versions, one struct each
  typedef struct {
    logic             cfg_ready;
    lane_cfg_t        lane_cfg [LANES];
    logic [ROW_W-1:0] last_row;
    logic [3:0]       bin_shift;
    logic [3:0]       energy_shift;
    logic [LANES-1:0] mw_valid;
    logic [7:0]       mw_addr [LANES];
    logic [47:0]      mw_data [LANES];
    logic [BANKS-1:0] rd_valid;
    logic [7:0]       rd_addr [BANKS];
    logic [BANKS-1:0] clr_start;
    logic             rp_valid;
    logic [31:0]      rp_word;
    logic             rp_last;
    logic             run;
  } outputs_t;

  outputs_t now;
  outputs_t old;

  // The lane settings live in the lanes, written by the new unit; these
  // registers stand in for them, with the lanes' reset values.
  logic [LANES-1:0] lane_cfg_write;
  logic [2:0]       lane_cfg_field;
  logic [11:0]      lane_cfg_value;
  lane_cfg_t        lane_regs [LANES];

  assign now.lane_cfg = lane_regs;

  for (genvar l = 0; l < LANES; l++) begin : g_lane_cfg
    localparam int OWN_LO   = 128 * l;
    localparam int OWN_HI   = 128 * l + 127;
    localparam int OUTER_LO = (OWN_LO >= 4) ? OWN_LO - 4 : 0;
    localparam int OUTER_HI = (OWN_HI <= 507) ? OWN_HI + 4 : 511;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_regs[l].high_threshold <= ENERGY_W'(12'h100);
        lane_regs[l].outer_lo       <= COL_W'(OUTER_LO);
        lane_regs[l].own_lo         <= COL_W'(OWN_LO);
        lane_regs[l].own_hi         <= COL_W'(OWN_HI);
        lane_regs[l].outer_hi       <= COL_W'(OUTER_HI);
        lane_regs[l].edge_flags     <= {l == LANES - 1, l == 0};
      end else if (lane_cfg_write[l]) begin
        case (lane_cfg_field)
          3'd0: lane_regs[l].high_threshold <= lane_cfg_value[ENERGY_W-1:0];
          3'd1: lane_regs[l].outer_lo       <= lane_cfg_value[COL_W-1:0];
          3'd2: lane_regs[l].own_lo         <= lane_cfg_value[COL_W-1:0];
          3'd3: lane_regs[l].own_hi         <= lane_cfg_value[COL_W-1:0];
          3'd4: lane_regs[l].outer_hi       <= lane_cfg_value[COL_W-1:0];
          3'd5: lane_regs[l].edge_flags     <= lane_cfg_value[1:0];
          default: ;
        endcase
      end
    end
  end

  config_unit u_new (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_valid       (cfg_valid),
    .cfg_word        (cfg_word),
    .cfg_first       (cfg_first),
    .cfg_ready       (now.cfg_ready),
    .lane_cfg        (lane_regs),
    .lane_cfg_write  (lane_cfg_write),
    .lane_cfg_field  (lane_cfg_field),
    .lane_cfg_value  (lane_cfg_value),
    .last_row        (now.last_row),
    .bin_shift       (now.bin_shift),
    .energy_shift    (now.energy_shift),
    .err_pulse       (err_pulse),
    .evict_pulse     (evict_pulse),
    .band_drop_pulse (band_drop_pulse),
    .mw_valid        (now.mw_valid),
    .mw_addr         (now.mw_addr),
    .mw_data         (now.mw_data),
    .mw_ready        (mw_ready),
    .rd_valid        (now.rd_valid),
    .rd_addr         (now.rd_addr),
    .rd_ready        (rd_ready),
    .rd_rvalid       (rd_rvalid),
    .rd_rdata        (rd_rdata),
    .clr_start       (now.clr_start),
    .clr_busy        (clr_busy),
    .rp_valid        (now.rp_valid),
    .rp_word         (now.rp_word),
    .rp_last         (now.rp_last),
    .rp_ready        (rp_ready),
    .run             (now.run)
  );

  config_unit_release u_old (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_valid       (cfg_valid),
    .cfg_word        (cfg_word),
    .cfg_first       (cfg_first),
    .cfg_ready       (old.cfg_ready),
    .lane_cfg        (old.lane_cfg),
    .last_row        (old.last_row),
    .bin_shift       (old.bin_shift),
    .energy_shift    (old.energy_shift),
    .err_pulse       (err_pulse),
    .evict_pulse     (evict_pulse),
    .band_drop_pulse (band_drop_pulse),
    .mw_valid        (old.mw_valid),
    .mw_addr         (old.mw_addr),
    .mw_data         (old.mw_data),
    .mw_ready        (mw_ready),
    .rd_valid        (old.rd_valid),
    .rd_addr         (old.rd_addr),
    .rd_ready        (rd_ready),
    .rd_rvalid       (rd_rvalid),
    .rd_rdata        (rd_rdata),
    .clr_start       (old.clr_start),
    .clr_busy        (clr_busy),
    .rp_valid        (old.rp_valid),
    .rp_word         (old.rp_word),
    .rp_last         (old.rp_last),
    .rp_ready        (rp_ready),
    .run             (old.run)
  );

  // ------------------------------ packets -----------------------------

  // Packets follow each other on the configuration tap as hit lane 0
  // delivers them: a header with cfg_first, then its payload words. Now
  // and then a word without cfg_first arrives outside a packet.
  localparam logic [7:0] ADDRESSES [14] = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h10,
                                            8'h11, 8'h12, 8'h20, 8'h21, 8'h22, 8'h06, 8'h30};

  int unsigned payload_left;
  int unsigned packet_percent;
  int unsigned pulse_percent;
  int unsigned phase_left;
  logic [31:0] header;

  function automatic logic [31:0] random_header();
    logic [3:0] opcode;
    logic [8:0] address;
    case ($urandom_range(11))
      0, 1, 2: opcode = OP_WRITE_REG;
      3, 4:    opcode = OP_READ_REG;
      5, 6:    opcode = OP_WRITE_MODEL;
      7, 8:    opcode = OP_READ_HIST;
      9:       opcode = OP_CLEAR_HIST;
      default: opcode = 4'($urandom_range(15));
    endcase
    if (opcode == OP_READ_HIST) begin
      address = 9'($urandom_range(511));
    end else begin
      address = {1'($urandom_range(1)), ADDRESSES[$urandom_range(13)]};
    end
    return {1'b0, opcode, 2'($urandom_range(3)), address, 4'($urandom_range(15)), 12'd0};
  endfunction

  task automatic new_phase();
    phase_left     = $urandom_range(20000, 2000);
    packet_percent = $urandom_range(100, 5);
    pulse_percent  = $urandom_range(20);
    // Long enough for the event counters to saturate
    if ($urandom_range(3) == 0) begin
      phase_left    = 80000;
      pulse_percent = 100;
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid    <= 1'b0;
      cfg_word     <= '0;
      cfg_first    <= 1'b0;
      payload_left = 0;
    end else begin
      if (phase_left == 0) begin
        new_phase();
      end
      phase_left--;

      if (!cfg_valid || old.cfg_ready) begin
        if (payload_left != 0) begin
          cfg_valid    <= 1'b1;
          cfg_first    <= 1'b0;
          cfg_word     <= $urandom;
          payload_left--;
        end else if ($urandom_range(99) < packet_percent) begin
          cfg_valid    <= 1'b1;
          if ($urandom_range(49) == 0) begin
            cfg_first <= 1'b0;
            cfg_word  <= $urandom;
          end else begin
            header       = random_header();
            cfg_first    <= 1'b1;
            cfg_word     <= header;
            payload_left = cfg_payload_words(header[30:27]);
          end
        end else begin
          cfg_valid <= 1'b0;
          cfg_word  <= $urandom;
        end
      end
    end
  end

  // ------------------------------ lanes and banks ---------------------

  // Each bank clears for a random time once started, and answers a read a
  // few cycles after taking it, as the bank pipeline does.
  int unsigned clear_left [BANKS];
  int unsigned read_delay [BANKS];

  always @(posedge clk) begin
    if (!rst_n) begin
      err_pulse       <= '0;
      evict_pulse     <= '0;
      band_drop_pulse <= '0;
      mw_ready        <= '0;
      rd_ready        <= '0;
      rd_rvalid       <= '0;
      clr_busy        <= '0;
      rp_ready        <= 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        clear_left[b] = 0;
        read_delay[b] = 0;
        rd_rdata[b]   <= '0;
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        err_pulse[l]       <= $urandom_range(99) < pulse_percent;
        evict_pulse[l]     <= $urandom_range(99) < pulse_percent;
        band_drop_pulse[l] <= $urandom_range(99) < pulse_percent;
        mw_ready[l]        <= $urandom_range(3) != 0;
      end
      rp_ready <= $urandom_range(4) != 0;

      for (int b = 0; b < BANKS; b++) begin
        if (old.clr_start[b]) begin
          clear_left[b] = $urandom_range(300, 3);
          clr_busy[b]   <= 1'b1;
        end else if (clear_left[b] != 0) begin
          clear_left[b]--;
          clr_busy[b] <= clear_left[b] != 0;
        end

        rd_rvalid[b] <= 1'b0;
        if (read_delay[b] != 0) begin
          read_delay[b]--;
          if (read_delay[b] == 0) begin
            rd_rvalid[b] <= 1'b1;
            rd_rdata[b]  <= $urandom;
          end
        end
        if (old.rd_valid[b] && rd_ready[b]) begin
          read_delay[b] = $urandom_range(5, 2);
        end
        rd_ready[b] <= old.rd_valid[b] && !rd_ready[b] && clear_left[b] == 0 && $urandom_range(2) != 0;
      end
    end
  end

  // ------------------------------ compare -----------------------------

  int unsigned errors;
  int unsigned compared;
  int unsigned replies;
  int unsigned saturated;

  task automatic differ(input string what);
    errors++;
    if (errors <= 10) $display("LOCKSTEP FAIL cycle %0d: %s", compared, what);
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      compared++;
      if (now.cfg_ready !== old.cfg_ready)       differ("cfg_ready");
      if (now.last_row !== old.last_row)         differ("last_row");
      if (now.bin_shift !== old.bin_shift)       differ("bin_shift");
      if (now.energy_shift !== old.energy_shift) differ("energy_shift");
      if (now.mw_valid !== old.mw_valid)         differ("mw_valid");
      if (now.rd_valid !== old.rd_valid)         differ("rd_valid");
      if (now.clr_start !== old.clr_start)       differ("clr_start");
      if (now.rp_valid !== old.rp_valid)         differ("rp_valid");
      if (now.run !== old.run)                   differ("run");
      for (int l = 0; l < LANES; l++) begin
        if (now.lane_cfg[l] !== old.lane_cfg[l]) differ($sformatf("lane_cfg[%0d]", l));
        if (old.mw_valid[l] && (now.mw_addr[l] !== old.mw_addr[l] || now.mw_data[l] !== old.mw_data[l])) begin
          differ($sformatf("model write of lane %0d", l));
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        if (old.rd_valid[b] && now.rd_addr[b] !== old.rd_addr[b]) differ($sformatf("rd_addr[%0d]", b));
      end
      if (old.rp_valid && (now.rp_word !== old.rp_word || now.rp_last !== old.rp_last)) begin
        differ($sformatf("reply word %h last %b, release %h last %b", now.rp_word, now.rp_last, old.rp_word, old.rp_last));
      end
      if (old.rp_valid && rp_ready) begin
        replies++;
        if (old.rp_word[31:29] == 3'b110 && old.rp_word[15:0] == 16'hffff) begin
          saturated++;
        end
      end
    end
  end

  // ------------------------------ run ---------------------------------

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 400000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    new_phase();

    // Several resets, each in mid-traffic
    for (int run = 0; run < 4; run++) begin
      rst_n = 1'b0;
      repeat (3) @(posedge clk);
      #1 rst_n = 1'b1;
      repeat (cycles / 4) @(posedge clk);
      #1;
    end

    $display("compared %0d cycles, %0d reply words, %0d all-ones halves", compared, replies, saturated);
    if (errors != 0 || replies == 0) begin
      $display("LOCKSTEP FAIL: %0d differences, %0d reply words", errors, replies);
    end else begin
      $display("LOCKSTEP PASS");
    end
    $finish;
  end

endmodule
