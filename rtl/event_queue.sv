// ----------------------------------------------------------------------
// event_queue.sv
// Event FIFO from the core clock to the event clock
// ----------------------------------------------------------------------

module event_queue (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        core_in_reset,
  input  logic        clk_evt,
  input  logic        rst_evt_n,
  input  logic        evt_in_reset,
  input  logic        test_en,

  input  logic        wr_valid,
  input  logic [31:0] wr_data,
  output logic        wr_ready,

  output logic        evt_valid,
  output logic [31:0] evt_data,
  input  logic        evt_ready
);

  localparam int DEPTH          = 8;
  localparam int INDEX_W        = $clog2(DEPTH);
  localparam int POINTER_W      = INDEX_W + 1;
  localparam int POINTER_STAGES = 3;
  localparam int FLUSH_STAGES   = 2;

  function automatic logic [POINTER_W-1:0] to_gray(input logic [POINTER_W-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  logic                 write_flush;
  logic                 write;
  logic [POINTER_W-1:0] write_bin_q;
  logic [POINTER_W-1:0] write_bin_next;
  logic [POINTER_W-1:0] write_gray_q;
  logic [POINTER_W-1:0] read_gray_synced;
  logic                 full;

  logic [DEPTH-1:0]     word_clk;
  logic [31:0]          words [DEPTH];

  logic                 read_flush;
  logic                 load;
  logic [POINTER_W-1:0] read_bin_q;
  logic [POINTER_W-1:0] read_bin_next;
  logic [POINTER_W-1:0] read_gray_q;
  logic [POINTER_W-1:0] write_gray_synced;
  logic                 empty;
  logic                 evt_valid_q;
  logic [31:0]          evt_data_q;

  // ============================ write side ============================

  // ----------------------------- flush --------------------------------

  // The event side's reset state arrives here as a synchronous flush.
  // It has one stage fewer than the pointer synchronizers, so it is
  // always asserted before a pointer jump caused by that reset shows.
  sync_bit #(
    .STAGES      (FLUSH_STAGES),
    .RESET_VALUE (1'b1)
  ) u_write_flush_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (evt_in_reset),
    .q     (write_flush)
  );

  // -------------------------- write pointer ---------------------------

  assign full     = write_gray_q == {~read_gray_synced[POINTER_W-1:POINTER_W-2],
                                     read_gray_synced[POINTER_W-3:0]};
  assign wr_ready = ~write_flush & ~full;
  assign write    = wr_valid & wr_ready;

  assign write_bin_next = write_bin_q + 1'b1;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_bin_q  <= '0;
      write_gray_q <= '0;
    end else if (write_flush) begin
      write_bin_q  <= '0;
      write_gray_q <= '0;
    end else if (write) begin
      write_bin_q  <= write_bin_next;
      write_gray_q <= to_gray(write_bin_next);
    end
  end

  // ------------------------ read pointer sync -------------------------

  for (genvar bit_index = 0; bit_index < POINTER_W; bit_index++) begin : g_read_gray_sync
    logic [POINTER_STAGES-1:0] sync_q;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        sync_q <= '0;
      end else if (write_flush) begin
        sync_q <= '0;
      end else begin
        sync_q <= {sync_q[POINTER_STAGES-2:0], read_gray_q[bit_index]};
      end
    end

    assign read_gray_synced[bit_index] = sync_q[POINTER_STAGES-1];
  end

  // ----------------------------- storage ------------------------------

  for (genvar word_index = 0; word_index < DEPTH; word_index++) begin : g_word
    clock_gate u_gate (
      .clk     (clk_core),
      .enable  (write && write_bin_q[INDEX_W-1:0] == INDEX_W'(word_index)),
      .test_en (test_en),
      .gclk    (word_clk[word_index])
    );

    logic [31:0] word_q;

    always_ff @(posedge word_clk[word_index]) begin
      word_q <= wr_data;
    end

    assign words[word_index] = word_q;
  end

  // ============================ read side =============================

  // ----------------------------- flush --------------------------------

  sync_bit #(
    .STAGES      (FLUSH_STAGES),
    .RESET_VALUE (1'b1)
  ) u_read_flush_sync (
    .clk   (clk_evt),
    .rst_n (rst_evt_n),
    .d     (core_in_reset),
    .q     (read_flush)
  );

  // ------------------------ write pointer sync ------------------------

  for (genvar bit_index = 0; bit_index < POINTER_W; bit_index++) begin : g_write_gray_sync
    logic [POINTER_STAGES-1:0] sync_q;

    always_ff @(posedge clk_evt or negedge rst_evt_n) begin
      if (!rst_evt_n) begin
        sync_q <= '0;
      end else if (read_flush) begin
        sync_q <= '0;
      end else begin
        sync_q <= {sync_q[POINTER_STAGES-2:0], write_gray_q[bit_index]};
      end
    end

    assign write_gray_synced[bit_index] = sync_q[POINTER_STAGES-1];
  end

  // ----------------------- read pointer and output --------------------

  assign empty = read_gray_q == write_gray_synced;
  assign load  = ~read_flush & ~empty & (~evt_valid_q | evt_ready);

  assign read_bin_next = read_bin_q + 1'b1;

  always_ff @(posedge clk_evt or negedge rst_evt_n) begin
    if (!rst_evt_n) begin
      read_bin_q  <= '0;
      read_gray_q <= '0;
      evt_valid_q <= 1'b0;
    end else if (read_flush) begin
      read_bin_q  <= '0;
      read_gray_q <= '0;
      evt_valid_q <= 1'b0;
    end else if (load) begin
      read_bin_q  <= read_bin_next;
      read_gray_q <= to_gray(read_bin_next);
      evt_valid_q <= 1'b1;
    end else if (evt_ready) begin
      evt_valid_q <= 1'b0;
    end
  end

  // The word is read from core-clocked flops. It was written at least
  // three event cycles before its pointer shows here, so it is stable.
  logic data_clock;

  clock_gate u_data_gate (
    .clk     (clk_evt),
    .enable  (load),
    .test_en (test_en),
    .gclk    (data_clock)
  );

  always_ff @(posedge data_clock or negedge rst_evt_n) begin
    if (!rst_evt_n) begin
      evt_data_q <= '0;
    end else begin
      evt_data_q <= words[read_bin_q[INDEX_W-1:0]];
    end
  end

  assign evt_valid = evt_valid_q;
  assign evt_data  = evt_data_q;

endmodule
