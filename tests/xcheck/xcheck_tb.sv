// ----------------------------------------------------------------------
// xcheck_tb.sv
// Control outputs known from reset on, in four states
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD  = 7.5;
  localparam real EVT_PERIOD   = 10.0;
  localparam int  RESET_CYCLES = 20;
  localparam int  SETTLE       = 8;
  localparam int  IDLE_CYCLES  = 400;
  localparam int  BUSY_CYCLES  = 400;
  localparam int  SHOWN        = 10;

  logic clk_core   = 1'b0;
  logic clk_evt    = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_evt_n  = 1'b0;

  logic [31:0] hit_data  [4];
  logic [3:0]  hit_valid;
  logic [3:0]  evt_ready;
  wire  [3:0]  hit_ready;
  wire  [3:0]  evt_valid;
  wire  [7:0]  scan_out;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(EVT_PERIOD / 2)  clk_evt  = ~clk_evt;

  // ------------------------------ design ------------------------------

  anise_evc dut (
    .clk_core   (clk_core),
    .clk_evt    (clk_evt),
    .rst_core_n (rst_core_n),
    .rst_evt_n  (rst_evt_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out),
    .hit0_data  (hit_data[0]),
    .hit0_valid (hit_valid[0]),
    .hit0_ready (hit_ready[0]),
    .hit1_data  (hit_data[1]),
    .hit1_valid (hit_valid[1]),
    .hit1_ready (hit_ready[1]),
    .hit2_data  (hit_data[2]),
    .hit2_valid (hit_valid[2]),
    .hit2_ready (hit_ready[2]),
    .hit3_data  (hit_data[3]),
    .hit3_valid (hit_valid[3]),
    .hit3_ready (hit_ready[3]),
    .evt0_data  (),
    .evt0_valid (evt_valid[0]),
    .evt0_ready (evt_ready[0]),
    .evt1_data  (),
    .evt1_valid (evt_valid[1]),
    .evt1_ready (evt_ready[1]),
    .evt2_data  (),
    .evt2_valid (evt_valid[2]),
    .evt2_ready (evt_ready[2]),
    .evt3_data  (),
    .evt3_valid (evt_valid[3]),
    .evt3_ready (evt_ready[3])
  );

  // ------------------------------ checks ------------------------------

  // The core reset takes effect through its synchronizer, so checking
  // starts a few core cycles after both reset pins fall.
  logic checking = 1'b0;
  int   unknown  = 0;
  int   samples  = 0;

  task automatic check(string clock);
    if (!checking) begin
      return;
    end
    samples++;
    if ($isunknown({hit_ready, evt_valid, scan_out})) begin
      unknown++;
      if (unknown <= SHOWN) begin
        $display("%.1f ns, %s edge: hit_ready %b, evt_valid %b, scan_out %b", $realtime, clock,
                 hit_ready, evt_valid, scan_out);
      end
    end
  endtask

  always @(negedge clk_core) check("core");
  always @(negedge clk_evt)  check("event");

  // ------------------------------ stimulus ----------------------------

  // Pixels in raster order on every lane, each with a nonzero energy so
  // that lane 0 sees no configuration packet.
  task automatic drive_hits(int cycle);
    for (int lane = 0; lane < 4; lane++) begin
      if (hit_ready[lane] === 1'b1 || hit_valid[lane] === 1'b0) begin
        hit_valid[lane]       = $urandom_range(1);
        hit_data[lane]        = '0;
        hit_data[lane][31]    = cycle % 16 == 15;
        hit_data[lane][30:21] = 10'(cycle / 16);
        hit_data[lane][20:12] = 9'(lane * 32 + cycle % 16);
        hit_data[lane][11:0]  = 12'($urandom_range(4095, 1));
      end
    end
    evt_ready = 4'($urandom);
  endtask

  // Every model entry is written before traffic, as a system does after
  // power-up. An entry read before its write holds no known value, so a
  // four-state run would carry it from the class into the histogram
  // routing and its credits.
  task automatic send_lane0(logic [31:0] word);
    hit_data[0]  = word;
    hit_valid[0] = 1'b1;
    forever begin
      @(negedge clk_core);
      if (hit_ready[0] === 1'b1) begin
        @(posedge clk_core);
        #1;
        break;
      end
    end
    hit_valid[0] = 1'b0;
  endtask

  task automatic load_models();
    for (int lane = 0; lane < 4; lane++) begin
      for (int address = 0; address < 256; address++) begin
        send_lane0({1'b0, 4'd3, 2'(lane), 9'(address), 4'd0, 12'd0});
        send_lane0(32'h0);
        send_lane0(32'h0);
      end
    end
  endtask

  // The design's assertions wait for the core reset, which reaches the
  // logic only a few clock edges after its pin falls.
  initial begin
    $assertoff;
    void'($urandom(5));
    hit_valid = '0;
    evt_ready = '1;
    for (int lane = 0; lane < 4; lane++) begin
      hit_data[lane] = '0;
    end

    repeat (SETTLE) @(posedge clk_core);
    checking = 1'b1;
    repeat (RESET_CYCLES - SETTLE) @(posedge clk_core);
    $asserton;
    rst_core_n = 1'b1;
    rst_evt_n  = 1'b1;

    repeat (IDLE_CYCLES) @(posedge clk_core);
    load_models();
    repeat (IDLE_CYCLES) @(posedge clk_core);
    for (int cycle = 0; cycle < BUSY_CYCLES; cycle++) begin
      @(posedge clk_core);
      #1 drive_hits(cycle);
    end

    $display("FIGURE xcheck_samples %0d", samples);
    if (unknown == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL: %0d samples with an unknown control output", unknown);
    end
    $finish;
  end

endmodule
