// ----------------------------------------------------------------------
// hist_xbar.sv
// Four-to-six histogram crossbar with merging queues
// ----------------------------------------------------------------------

module hist_xbar
  import evc_pkg::*;
#(
  parameter int CREDITS = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,

  input  logic [LANES-1:0] link_valid,
  input  hist_upd_t        link_upd    [LANES],
  output logic [LANES-1:0] link_credit,

  output logic [BANKS-1:0] bk_valid,
  output logic [7:0]       bk_addr     [BANKS],
  output logic [INC_W-1:0] bk_inc      [BANKS],
  input  logic [BANKS-1:0] bk_ready
);

  localparam int VOQ_DEPTH = 4;
  localparam int BUFFER_W  = $clog2(CREDITS);
  localparam int FILL_W    = $clog2(CREDITS + 1);
  localparam int LANE_W    = $clog2(LANES);
  localparam int BANK_W    = $clog2(BANKS);

  // ----------------------------- arbiter -------------------------------

  logic              voq_empty    [LANES][BANKS];
  logic              request      [LANES][BANKS];
  logic              grant        [BANKS][LANES];
  logic              accept       [LANES][BANKS];
  logic [LANE_W-1:0] grant_ptr    [BANKS];
  logic [BANK_W-1:0] accept_ptr   [LANES];
  logic [BANKS-1:0]  spare_valid;
  logic              bank_load    [BANKS];
  logic [LANE_W-1:0] bank_lane    [BANKS];
  logic [7:0]        load_addr    [BANKS];
  logic [INC_W-1:0]  load_inc     [BANKS];
  logic              lane_accepts [LANES];
  logic [BANK_W-1:0] lane_bank    [LANES];

  // A bank is requested only while its spare register is empty, so that
  // bk_ready, which comes from the far side of the block, stays out of
  // the arbiter.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int b = 0; b < BANKS; b++) begin
        request[l][b] = ~voq_empty[l][b] & ~spare_valid[b];
      end
    end
  end

  // Grant
  // Each bank grants the first requesting lane at or after its pointer.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic found;
      found = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        grant[b][l] = 1'b0;
      end
      for (int offset = 0; offset < LANES; offset++) begin
        logic [LANE_W-1:0] lane;
        lane = grant_ptr[b] + LANE_W'(offset);
        if (!found && request[lane][b]) begin
          grant[b][lane] = 1'b1;
          found          = 1'b1;
        end
      end
    end
  end

  // Accept
  // Each lane accepts the first granting bank at or after its pointer:
  // the lowest such bank, or else the lowest granting bank of all.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [BANKS-1:0] granting;
      logic             found;
      for (int b = 0; b < BANKS; b++) begin
        granting[b] = grant[b][l];
      end
      lane_accepts[l] = |granting;
      lane_bank[l]    = '0;
      found           = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        if (!found && granting[b] && BANK_W'(b) >= accept_ptr[l]) begin
          found        = 1'b1;
          lane_bank[l] = BANK_W'(b);
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        if (!found && granting[b]) begin
          found        = 1'b1;
          lane_bank[l] = BANK_W'(b);
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        accept[l][b] = lane_accepts[l] && lane_bank[l] == BANK_W'(b);
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_load[b] = 1'b0;
      bank_lane[b] = '0;
      for (int l = 0; l < LANES; l++) begin
        if (accept[l][b]) begin
          bank_load[b] = 1'b1;
          bank_lane[b] = LANE_W'(l);
        end
      end
    end
  end

  // Pointers move one past the partner only on an accepted grant.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        grant_ptr[b] <= '0;
      end
      for (int l = 0; l < LANES; l++) begin
        accept_ptr[l] <= '0;
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (bank_load[b]) begin
          grant_ptr[b] <= (int'(bank_lane[b]) == LANES - 1) ? '0 : bank_lane[b] + LANE_W'(1);
        end
      end
      for (int l = 0; l < LANES; l++) begin
        if (lane_accepts[l]) begin
          accept_ptr[l] <= (int'(lane_bank[l]) == BANKS - 1) ? '0 : lane_bank[l] + BANK_W'(1);
        end
      end
    end
  end

  // ------------------------------ lanes --------------------------------

  logic [7:0]       voq_head_addr [LANES][BANKS];
  logic [INC_W-1:0] voq_head_inc  [LANES][BANKS];

  for (genvar l = 0; l < LANES; l++) begin : g_lane

    // Receive register
    // The update is read only with its valid bit, so it needs no hold. The
    // link holds its word between updates, so loading every cycle costs no
    // toggles.
    logic      receive_valid;
    hist_upd_t receive_upd;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        receive_valid <= 1'b0;
        receive_upd   <= '0;
      end else begin
        receive_valid <= link_valid[l];
        receive_upd   <= link_upd[l];
      end
    end

    // Input buffer
    // The credits bound its fill, so a received update always finds room.
    hist_upd_t           buffer_data [CREDITS];
    logic [BUFFER_W-1:0] buffer_read;
    logic [BUFFER_W-1:0] buffer_write;
    logic [FILL_W-1:0]   buffer_count;
    logic                head_valid;
    hist_upd_t           head;
    logic                head_leaves;

    assign head_valid = buffer_count != '0;
    // The read pointer never passes CREDITS - 1. The guard keeps the read
    // inside the array, so that synthesis and the register check agree.
    assign head       = (int'(buffer_read) < CREDITS) ? buffer_data[buffer_read] : '0;

    // Each buffer slot has its own clock gate, open when the received
    // update is written into it. The slots are separate registers rather
    // than one array, because an array written under several clocks reads
    // as a memory.
    for (genvar i = 0; i < CREDITS; i++) begin : g_slot
      logic slot_clk;

      clock_gate u_slot_gate (
        .clk     (clk),
        .enable  (receive_valid && int'(buffer_write) == i),
        .test_en (test_en),
        .gclk    (slot_clk)
      );

      hist_upd_t slot_q;

      always_ff @(posedge slot_clk) begin
        slot_q <= receive_upd;
      end

      assign buffer_data[i] = slot_q;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        buffer_read    <= '0;
        buffer_write   <= '0;
        buffer_count   <= '0;
        link_credit[l] <= 1'b0;
      end else begin
        if (receive_valid) begin
          buffer_write <= (int'(buffer_write) == CREDITS - 1) ? '0 : buffer_write + BUFFER_W'(1);
        end
        if (head_leaves) begin
          buffer_read <= (int'(buffer_read) == CREDITS - 1) ? '0 : buffer_read + BUFFER_W'(1);
        end
        buffer_count   <= buffer_count + FILL_W'(receive_valid) - FILL_W'(head_leaves);
        link_credit[l] <= head_leaves;
      end
    end

    // Head decode
    logic [2:0] head_bank;
    logic [7:0] head_addr;
    logic       head_dropped;
    logic       head_taken [BANKS];

    assign head_bank    = {head.cls, head.bin[0]};
    assign head_addr    = head.bin[8:1];
    assign head_dropped = head_valid & (head.cls == CLASS_REPLY);

    // An update of class 3 has no bank. It is dropped so that its credit
    // still returns.
    always_comb begin
      head_leaves = head_dropped;
      for (int b = 0; b < BANKS; b++) begin
        head_leaves = head_leaves | head_taken[b];
      end
    end

    // Merge target
    // Only the queue of the head's bank can take the head, so that queue's
    // entries are picked by the bank and compared once for the lane. The
    // head is no merge target while its queue requests the bank, because
    // it may leave in that cycle. The request stands in for the accept to
    // keep the arbiter out of this path. When the head and a later entry
    // hold the same address, the later entry takes the update.
    logic [7:0]           queue_addr  [BANKS][VOQ_DEPTH];
    logic [VOQ_DEPTH-1:0] queue_live  [BANKS];
    logic [1:0]           queue_head  [BANKS];
    logic [INC_W-1:0]     target_inc  [BANKS];
    logic [7:0]           pick_addr   [VOQ_DEPTH];
    logic [VOQ_DEPTH-1:0] pick_live;
    logic [1:0]           pick_head;
    logic                 pick_request;
    logic [VOQ_DEPTH-1:0] match;
    logic [VOQ_DEPTH-1:0] head_select;
    logic                 merge;
    logic [1:0]           merge_index;

    always_comb begin
      pick_live    = '0;
      pick_head    = '0;
      pick_request = 1'b0;
      for (int i = 0; i < VOQ_DEPTH; i++) begin
        pick_addr[i] = '0;
      end
      for (int b = 0; b < BANKS; b++) begin
        if (head_bank == 3'(b)) begin
          pick_addr    = queue_addr[b];
          pick_live    = queue_live[b];
          pick_head    = queue_head[b];
          pick_request = request[l][b];
        end
      end
    end

    always_comb begin
      for (int i = 0; i < VOQ_DEPTH; i++) begin
        head_select[i] = pick_head == 2'(i);
        match[i]       = pick_live[i] & (pick_addr[i] == head_addr);
      end
    end

    always_comb begin
      merge       = 1'b0;
      merge_index = pick_head;
      if (|(match & head_select) && !pick_request) begin
        merge = 1'b1;
      end
      for (int i = VOQ_DEPTH - 1; i >= 0; i--) begin
        if (match[i] && !head_select[i]) begin
          merge       = 1'b1;
          merge_index = 2'(i);
        end
      end
    end

    // Entry increment
    // Only the entry that the head enters is written in a cycle, so every
    // entry of the lane loads one shared value: 1 on a push, or the merge
    // target's increment plus one.
    logic [INC_W-1:0] merged_inc;
    logic [INC_W-1:0] next_inc;

    always_comb begin
      merged_inc = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (head_bank == 3'(b)) begin
          merged_inc = target_inc[b];
        end
      end
    end

    assign next_inc = merge ? merged_inc + INC_W'(1) : INC_W'(1);

    // Virtual output queues
    for (genvar b = 0; b < BANKS; b++) begin : g_voq

      logic [7:0]           entry_addr  [VOQ_DEPTH];
      logic [INC_W-1:0]     entry_inc   [VOQ_DEPTH];
      logic                 entry_valid [VOQ_DEPTH];
      logic [1:0]           voq_head;
      logic [1:0]           voq_tail;
      logic                 voq_full;
      logic                 pop;
      logic                 offered;
      logic                 push;

      assign pop     = accept[l][b];
      assign offered = head_valid & (head_bank == 3'(b));

      always_comb begin
        voq_full        = 1'b1;
        voq_empty[l][b] = 1'b1;
        for (int i = 0; i < VOQ_DEPTH; i++) begin
          voq_full        = voq_full & entry_valid[i];
          voq_empty[l][b] = voq_empty[l][b] & ~entry_valid[i];
        end
      end

      // A full entry (increment 255) takes no merge.
      always_comb begin
        for (int i = 0; i < VOQ_DEPTH; i++) begin
          queue_addr[b][i] = entry_addr[i];
          queue_live[b][i] = entry_valid[i] & (entry_inc[i] != '1);
        end
      end

      assign queue_head[b] = voq_head;
      assign target_inc[b] = entry_inc[merge_index];

      assign push          = offered & ~merge & ~voq_full;
      assign head_taken[b] = offered & (merge | push);

      // Each entry has its own clock gate, open when the update is pushed
      // into it or merged into it. A merge finds the entry by an equal
      // address, so the address is loaded from the head in both cases.
      for (genvar i = 0; i < VOQ_DEPTH; i++) begin : g_entry
        logic entry_push;
        logic entry_merge;
        logic entry_clk;

        assign entry_push  = push && voq_tail == 2'(i);
        assign entry_merge = offered && merge && merge_index == 2'(i);

        clock_gate u_entry_gate (
          .clk     (clk),
          .enable  (entry_push || entry_merge),
          .test_en (test_en),
          .gclk    (entry_clk)
        );

        logic [7:0]       addr_q;
        logic [INC_W-1:0] inc_q;

        always_ff @(posedge entry_clk) begin
          addr_q <= head_addr;
          inc_q  <= next_inc;
        end

        assign entry_addr[i] = addr_q;
        assign entry_inc[i]  = inc_q;
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          voq_head <= '0;
          voq_tail <= '0;
          for (int i = 0; i < VOQ_DEPTH; i++) begin
            entry_valid[i] <= 1'b0;
          end
        end else begin
          for (int i = 0; i < VOQ_DEPTH; i++) begin
            if (push && voq_tail == 2'(i)) begin
              entry_valid[i] <= 1'b1;
            end else if (pop && voq_head == 2'(i)) begin
              entry_valid[i] <= 1'b0;
            end
          end
          if (push) begin
            voq_tail <= voq_tail + 2'd1;
          end
          if (pop) begin
            voq_head <= voq_head + 2'd1;
          end
        end
      end

      assign voq_head_addr[l][b] = entry_addr[voq_head];
      assign voq_head_inc[l][b]  = entry_inc[voq_head];

    end

  end

  // -------------------------- bank registers ---------------------------

  // The accepted head is picked with the one-hot accepts, which arrive
  // late, rather than with an encoded lane number.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      load_addr[b] = '0;
      load_inc[b]  = '0;
      for (int l = 0; l < LANES; l++) begin
        load_addr[b] = load_addr[b] | ({8{accept[l][b]}} & voq_head_addr[l][b]);
        load_inc[b]  = load_inc[b] | ({INC_W{accept[l][b]}} & voq_head_inc[l][b]);
      end
    end
  end

  // An entry that meets a full output register with bk_ready low waits in
  // the spare register.
  logic [BANKS-1:0] spare_load;
  logic [BANKS-1:0] output_load;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      spare_load[b]  = bank_load[b] & bk_valid[b] & ~bk_ready[b];
      output_load[b] = (bank_load[b] | spare_valid[b] & bk_ready[b]) & ~spare_load[b];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bk_valid    <= '0;
      spare_valid <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (spare_load[b]) begin
          spare_valid[b] <= 1'b1;
        end else if (bank_load[b]) begin
          bk_valid[b] <= 1'b1;
        end else if (spare_valid[b] && bk_ready[b]) begin
          spare_valid[b] <= 1'b0;
        end else if (bk_ready[b]) begin
          bk_valid[b] <= 1'b0;
        end
      end
    end
  end

  // Each output and spare register has its own clock gate, so that it
  // loads without a hold multiplexer. Its contents count only while its
  // valid bit is set.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank_out
    logic             spare_clk;
    logic             output_clk;
    logic [7:0]       spare_addr;
    logic [INC_W-1:0] spare_inc;
    logic [7:0]       output_addr;
    logic [INC_W-1:0] output_inc;

    clock_gate u_spare_gate (
      .clk     (clk),
      .enable  (spare_load[b]),
      .test_en (test_en),
      .gclk    (spare_clk)
    );

    clock_gate u_output_gate (
      .clk     (clk),
      .enable  (output_load[b]),
      .test_en (test_en),
      .gclk    (output_clk)
    );

    always_ff @(posedge spare_clk) begin
      spare_addr <= load_addr[b];
      spare_inc  <= load_inc[b];
    end

    always_ff @(posedge output_clk) begin
      output_addr <= bank_load[b] ? load_addr[b] : spare_addr;
      output_inc  <= bank_load[b] ? load_inc[b] : spare_inc;
    end

    assign bk_addr[b] = output_addr;
    assign bk_inc[b]  = output_inc;
  end

endmodule
