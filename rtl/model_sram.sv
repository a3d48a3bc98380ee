// ----------------------------------------------------------------------
// model_sram.sv
// Response-model SRAM, 256 x 48, single port
// ----------------------------------------------------------------------

module model_sram (
  input  logic        clk,
  input  logic        test_en,
  input  logic        enable,
  input  logic        write,
  input  logic        read,
  input  logic [7:0]  addr,
  input  logic [47:0] wdata,
  output logic [47:0] rdata
);

  logic [47:0] macro_dout;
  logic        read_q;
  logic        rdata_clk;
  logic [47:0] rdata_q;

  // ------------------------------ macro -------------------------------

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (48'd0),
    .A_BIST_BM   (48'd0)
  );

  // ----------------------------- read data ----------------------------

  // The register is clocked only in the cycle after a read, so the word
  // stays put through writes and idle cycles. Clock-to-output is 5.3 ns
  // at the slow corner: keep this flop next to the macro pins.
  always_ff @(posedge clk) begin
    read_q <= enable & read;
  end

  clock_gate u_rdata_gate (
    .clk     (clk),
    .enable  (read_q),
    .test_en (test_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_q <= macro_dout;
  end

  assign rdata = rdata_q;

endmodule
