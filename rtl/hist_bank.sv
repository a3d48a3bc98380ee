// ----------------------------------------------------------------------
// hist_bank.sv
// Histogram bank read-modify-write pipeline
// ----------------------------------------------------------------------

module hist_bank #(
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  input  logic        bk_valid,
  input  logic [7:0]  bk_addr,
  input  logic [7:0]  bk_inc,
  output logic        bk_ready,

  input  logic        rd_valid,
  input  logic [7:0]  rd_addr,
  output logic        rd_ready,
  output logic        rd_rvalid,
  output logic [31:0] rd_rdata,

  input  logic        clr_start,
  output logic        clr_busy
);

  typedef enum logic [1:0] {
    KIND_UPDATE = 2'd0,
    KIND_CLEAR  = 2'd1,
    KIND_READ   = 2'd2
  } op_kind_t;

  // ----------------------------- issue --------------------------------

  logic       sweep_active;
  logic [7:0] sweep_addr;
  logic       sweep_next;
  logic       sweep_clk;
  logic       bank_ready_q;
  logic       read_ready_q;
  logic       read_waiting;
  logic       read_taken;
  logic       update_taken;

  // A config read first stops updates for one cycle and then takes the
  // free slot, so that both ready outputs leave the bank from flip-flops.
  assign bk_ready     = bank_ready_q;
  assign rd_ready     = read_ready_q;
  assign read_taken   = rd_valid & read_ready_q;
  assign update_taken = bk_valid & bank_ready_q;
  assign read_waiting = rd_valid & ~read_taken;

  always_comb begin
    sweep_next = sweep_active;
    if (clr_start) begin
      sweep_next = 1'b1;
    end else if (sweep_active && sweep_addr == 8'hFF) begin
      sweep_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      bank_ready_q <= 1'b0;
      read_ready_q <= 1'b0;
    end else begin
      sweep_active <= sweep_next;
      bank_ready_q <= ~sweep_next & ~read_waiting;
      read_ready_q <= ~sweep_next & read_waiting;
    end
  end

  clock_gate u_sweep_gate (
    .clk     (clk),
    .enable  (sweep_active | clr_start),
    .test_en (test_en),
    .gclk    (sweep_clk)
  );

  always_ff @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_addr <= '0;
    end else if (sweep_active) begin
      sweep_addr <= sweep_addr + 8'd1;
    end else begin
      sweep_addr <= '0;
    end
  end

  // ------------------------- pipeline control --------------------------

  logic       issue_valid;
  op_kind_t   issue_kind;
  logic [7:0] issue_addr;
  logic [7:0] issue_inc;

  always_comb begin
    issue_valid = 1'b1;
    issue_kind  = KIND_UPDATE;
    issue_addr  = bk_addr;
    issue_inc   = bk_inc;
    if (sweep_active) begin
      issue_kind = KIND_CLEAR;
      issue_addr = sweep_addr;
    end else if (read_taken) begin
      issue_kind = KIND_READ;
      issue_addr = rd_addr;
    end else if (!update_taken) begin
      issue_valid = 1'b0;
    end
  end

  // Stage names follow the macro: read (address at the pins), fetch
  // (data on its way to the pin register), add, write, then two stages
  // of history for forwarding.
  logic     read_valid;
  logic     fetch_valid;
  logic     add_valid;
  logic     write_valid;
  logic     history1_valid;
  op_kind_t read_kind;
  op_kind_t fetch_kind;
  op_kind_t add_kind;
  op_kind_t write_kind;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid     <= 1'b0;
      fetch_valid    <= 1'b0;
      add_valid      <= 1'b0;
      write_valid    <= 1'b0;
      history1_valid <= 1'b0;
    end else begin
      read_valid     <= issue_valid;
      fetch_valid    <= read_valid;
      add_valid      <= fetch_valid;
      write_valid    <= add_valid & (add_kind != KIND_READ);
      history1_valid <= write_valid;
    end
  end

  // ---------------------------- data path ------------------------------

  // Each stage is clocked only when an operation moves into it. A stage
  // left unclocked keeps a stale operation, which its valid bit masks in
  // every use: the read enable, the forwarding matches and the results.
  logic read_clk;
  logic fetch_clk;
  logic add_clk;
  logic write_clk;
  logic history1_clk;
  logic history2_clk;

  clock_gate u_read_gate (
    .clk     (clk),
    .enable  (issue_valid),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  clock_gate u_fetch_gate (
    .clk     (clk),
    .enable  (read_valid),
    .test_en (test_en),
    .gclk    (fetch_clk)
  );

  clock_gate u_add_gate (
    .clk     (clk),
    .enable  (fetch_valid),
    .test_en (test_en),
    .gclk    (add_clk)
  );

  clock_gate u_write_gate (
    .clk     (clk),
    .enable  (add_valid & (add_kind != KIND_READ)),
    .test_en (test_en),
    .gclk    (write_clk)
  );

  clock_gate u_history1_gate (
    .clk     (clk),
    .enable  (write_valid),
    .test_en (test_en),
    .gclk    (history1_clk)
  );

  clock_gate u_history2_gate (
    .clk     (clk),
    .enable  (history1_valid),
    .test_en (test_en),
    .gclk    (history2_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_kind <= KIND_UPDATE;
    end else begin
      read_kind <= issue_kind;
    end
  end

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_kind <= KIND_UPDATE;
    end else begin
      fetch_kind <= read_kind;
    end
  end

  always_ff @(posedge add_clk or negedge rst_n) begin
    if (!rst_n) begin
      add_kind <= KIND_UPDATE;
    end else begin
      add_kind <= fetch_kind;
    end
  end

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_kind <= KIND_UPDATE;
    end else begin
      write_kind <= add_kind;
    end
  end

  logic [7:0]  read_addr;
  logic [7:0]  fetch_addr;
  logic [7:0]  add_addr;
  logic [7:0]  write_addr;
  logic [7:0]  history1_addr;
  logic [7:0]  read_inc;
  logic [7:0]  fetch_inc;
  logic [7:0]  add_inc;
  logic [31:0] write_data;
  logic [31:0] history1_data;
  logic [31:0] history2_data;
  logic [31:0] add_result;

  // Forwarding matches
  // The add stage picks the youngest write in flight to its address.
  // The compares are made one stage early against the operations that
  // will sit in write, history1 and history2 when the fetch moves to add.
  logic match_write;
  logic match_history1;
  logic match_history2;

  always_ff @(posedge read_clk) begin
    read_addr <= issue_addr;
    read_inc  <= issue_inc;
  end

  always_ff @(posedge fetch_clk) begin
    fetch_addr <= read_addr;
    fetch_inc  <= read_inc;
  end

  always_ff @(posedge add_clk) begin
    add_addr       <= fetch_addr;
    add_inc        <= fetch_inc;
    match_write    <= add_valid & (add_kind != KIND_READ) & (add_addr == fetch_addr);
    match_history1 <= write_valid & (write_addr == fetch_addr);
    match_history2 <= history1_valid & (history1_addr == fetch_addr);
  end

  always_ff @(posedge write_clk) begin
    write_addr <= add_addr;
    write_data <= add_result;
  end

  always_ff @(posedge history1_clk) begin
    history1_addr <= write_addr;
    history1_data <= write_data;
  end

  always_ff @(posedge history2_clk) begin
    history2_data <= history1_data;
  end

  // ------------------------------ add ----------------------------------

  logic [31:0] sram_data;
  logic [31:0] current_count;
  logic [8:0]  low_sum;
  logic [23:0] high_next;
  logic        high_full;

  always_comb begin
    if (match_write) begin
      current_count = write_data;
    end else if (match_history1) begin
      current_count = history1_data;
    end else if (match_history2) begin
      current_count = history2_data;
    end else begin
      current_count = sram_data;
    end
  end

  // The increment fits in the low byte, so the upper 24 bits only count
  // up on its carry. Both halves are formed side by side to keep the
  // carry chain short.
  assign low_sum   = {1'b0, current_count[7:0]} + {1'b0, add_inc};
  assign high_next = current_count[31:8] + 24'd1;
  assign high_full = &current_count[31:8];

  always_comb begin
    if (add_kind == KIND_CLEAR) begin
      add_result = '0;
    end else if (add_kind == KIND_READ) begin
      add_result = current_count;
    end else if (!low_sum[8]) begin
      add_result = {current_count[31:8], low_sum[7:0]};
    end else if (high_full) begin
      add_result = '1;
    end else begin
      add_result = {high_next, low_sum[7:0]};
    end
  end

  // ------------------------------ macro --------------------------------

  hist_sram u_sram (
    .clk          (clk),
    .test_en      (test_en),
    .read_enable  (read_valid & (read_kind != KIND_CLEAR)),
    .read_addr    (read_addr),
    .read_data    (sram_data),
    .write_enable (write_valid),
    .write_addr   (write_addr),
    .write_data   (write_data)
  );

  // --------------------------- config read -----------------------------

  logic read_done;
  logic rd_rdata_clk;

  assign read_done = add_valid & (add_kind == KIND_READ);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_rvalid <= 1'b0;
    end else begin
      rd_rvalid <= read_done;
    end
  end

  clock_gate u_rd_rdata_gate (
    .clk     (clk),
    .enable  (read_done),
    .test_en (test_en),
    .gclk    (rd_rdata_clk)
  );

  always_ff @(posedge rd_rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_rdata <= '0;
    end else begin
      rd_rdata <= add_result;
    end
  end

  // ------------------------------ clear --------------------------------

  logic last_zero_written;

  assign last_zero_written = write_valid & (write_kind == KIND_CLEAR) & (write_addr == 8'hFF);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clr_busy <= 1'b0;
    end else if (clr_start) begin
      clr_busy <= 1'b1;
    end else if (!sweep_active && last_zero_written) begin
      clr_busy <= 1'b0;
    end
  end

endmodule
