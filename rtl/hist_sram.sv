// ----------------------------------------------------------------------
// hist_sram.sv
// Histogram bank SRAM, 256 x 32, two port
// ----------------------------------------------------------------------

module hist_sram (
  input  logic        clk,
  input  logic        test_en,
  input  logic        read_enable,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data
);

  logic [31:0] macro_dout;
  logic [31:0] unused_port_b_dout;
  logic        read_q;
  logic        read_data_clk;
  logic [31:0] read_data_q;

  // ------------------------------ macro -------------------------------

  // Port A only reads and port B only writes. The macro has no conflict
  // handling between its ports, so a read of the address that port B
  // writes in the same cycle must be forwarded by the bank around it. The
  // kit's simulation model returns the word from before the write.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_enable),
    .A_WEN       (1'b0),
    .A_REN       (read_enable),
    .A_ADDR      (read_addr),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (write_enable),
    .B_WEN       (write_enable),
    .B_REN       (1'b0),
    .B_ADDR      (write_addr),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (unused_port_b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // ----------------------------- read data ----------------------------

  // Clocked only in the cycle after a read. The flop must sit next to the
  // port A pins, because clock-to-output is 5.3 ns at the slow corner.
  always_ff @(posedge clk) begin
    read_q <= read_enable;
  end

  clock_gate u_read_data_gate (
    .clk     (clk),
    .enable  (read_q),
    .test_en (test_en),
    .gclk    (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data_q <= macro_dout;
  end

  assign read_data = read_data_q;

endmodule
