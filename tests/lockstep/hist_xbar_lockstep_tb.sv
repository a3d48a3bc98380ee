// ----------------------------------------------------------------------
// hist_xbar_lockstep_tb.sv
// Crossbar against its release 1.0 RTL, cycle by cycle
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module hist_xbar_lockstep_tb
  import evc_pkg::*;
;

  localparam int CREDITS = 6;

  int unsigned cycles;
  int unsigned seed;

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // ------------------------------ designs -----------------------------

  logic [LANES-1:0] link_valid;
  hist_upd_t        link_upd [LANES];
  logic [BANKS-1:0] bk_ready;

  logic [LANES-1:0] credit_new;
  logic [BANKS-1:0] valid_new;
  logic [7:0]       addr_new [BANKS];
  logic [INC_W-1:0] inc_new  [BANKS];

  logic [LANES-1:0] credit_old;
  logic [BANKS-1:0] valid_old;
  logic [7:0]       addr_old [BANKS];
  logic [INC_W-1:0] inc_old  [BANKS];

  hist_xbar u_new (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (1'b0),
    .link_valid  (link_valid),
    .link_upd    (link_upd),
    .link_credit (credit_new),
    .bk_valid    (valid_new),
    .bk_addr     (addr_new),
    .bk_inc      (inc_new),
    .bk_ready    (bk_ready)
  );

  hist_xbar_release u_old (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (1'b0),
    .link_valid  (link_valid),
    .link_upd    (link_upd),
    .link_credit (credit_old),
    .bk_valid    (valid_old),
    .bk_addr     (addr_old),
    .bk_inc      (inc_old),
    .bk_ready    (bk_ready)
  );

  // ------------------------------ stimulus ----------------------------

  // Each lane spends a credit per update and gets it back on the
  // crossbar's credit pulse, so the input buffer is filled up to its
  // depth. Bins come from a small set in some phases, so that entries
  // merge up to 255, and banks stall for long stretches as under a clear.
  int unsigned credits [LANES];
  int unsigned send_percent;
  int unsigned bin_spread;
  int unsigned phase_class;
  int unsigned stall_left [BANKS];
  int unsigned phase_left;

  function automatic hist_upd_t random_update();
    hist_upd_t update;
    update.cls = ($urandom_range(63) == 0) ? CLASS_REPLY : 2'($urandom_range(2));
    if (bin_spread == 0) begin
      update.cls = 2'(phase_class);
    end
    update.bin = BIN_W'($urandom_range(bin_spread));
    return update;
  endfunction

  task automatic new_phase();
    phase_left   = $urandom_range(4000, 500);
    send_percent = $urandom_range(100, 10);
    phase_class  = $urandom_range(2);
    case ($urandom_range(4))
      0:       bin_spread = 0;
      1:       bin_spread = 3;
      2:       bin_spread = 15;
      3:       bin_spread = 63;
      default: bin_spread = 511;
    endcase
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= '0;
      bk_ready   <= '0;
      for (int l = 0; l < LANES; l++) begin
        credits[l]  = CREDITS;
        link_upd[l] <= '0;
      end
      for (int b = 0; b < BANKS; b++) begin
        stall_left[b] = 0;
      end
    end else begin
      if (phase_left == 0) begin
        new_phase();
      end
      phase_left--;

      for (int l = 0; l < LANES; l++) begin
        if (credit_new[l]) begin
          credits[l]++;
        end
        if (credits[l] != 0 && $urandom_range(99) < send_percent) begin
          credits[l]--;
          link_valid[l] <= 1'b1;
          link_upd[l]   <= random_update();
        end else begin
          link_valid[l] <= 1'b0;
          link_upd[l]   <= $urandom_range(1) ? random_update() : link_upd[l];
        end
      end

      for (int b = 0; b < BANKS; b++) begin
        if (stall_left[b] != 0) begin
          stall_left[b]--;
          bk_ready[b] <= 1'b0;
        end else if ($urandom_range(2999) == 0) begin
          stall_left[b] = $urandom_range(1500, 200);
          bk_ready[b] <= 1'b0;
        end else begin
          bk_ready[b] <= $urandom_range(9) != 0;
        end
      end
    end
  end

  // ------------------------------ compare -----------------------------

  int unsigned errors;
  int unsigned compared;
  int unsigned merged_full;

  always @(negedge clk) begin
    if (rst_n) begin
      compared++;
      if (credit_new !== credit_old) begin
        errors++;
        if (errors <= 10) $display("LOCKSTEP FAIL cycle %0d: link_credit %b, release %b", compared, credit_new, credit_old);
      end
      if (valid_new !== valid_old) begin
        errors++;
        if (errors <= 10) $display("LOCKSTEP FAIL cycle %0d: bk_valid %b, release %b", compared, valid_new, valid_old);
      end
      for (int b = 0; b < BANKS; b++) begin
        if (valid_old[b] && (addr_new[b] !== addr_old[b] || inc_new[b] !== inc_old[b])) begin
          errors++;
          if (errors <= 10) $display("LOCKSTEP FAIL cycle %0d: bank %0d address %0d increment %0d, release %0d and %0d",
                                     compared, b, addr_new[b], inc_new[b], addr_old[b], inc_old[b]);
        end
        if (valid_old[b] && bk_ready[b] && inc_old[b] == '1) begin
          merged_full++;
        end
      end
    end
  end

  // ------------------------------ run ---------------------------------

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 200000;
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

    $display("compared %0d cycles, %0d full increments taken by a bank", compared, merged_full);
    if (errors != 0 || merged_full == 0) begin
      $display("LOCKSTEP FAIL: %0d differences, %0d full increments", errors, merged_full);
    end else begin
      $display("LOCKSTEP PASS");
    end
    $finish;
  end

endmodule
