// ----------------------------------------------------------------------
// hist_link.sv
// Credited sender from a lane to the crossbar
// ----------------------------------------------------------------------

module hist_link
  import evc_pkg::*;
#(
  parameter int CREDITS = 6
) (
  input  logic      clk,
  input  logic      rst_n,
  input  logic      rst_pin_n,

  input  logic      upd_valid,
  input  hist_upd_t upd,
  output logic      upd_ready,

  output logic      link_valid,
  output hist_upd_t link_upd,
  input  logic      link_credit
);

  localparam int CREDIT_W = $clog2(CREDITS + 1);

  logic                send;
  logic                credit_q;
  logic [CREDIT_W-1:0] credit_count_q;
  logic [CREDIT_W-1:0] credit_count_next;
  logic                credit_available_q;
  logic                link_valid_q;
  hist_upd_t           link_upd_q;

  // --------------------------- credit count ---------------------------

  assign send = upd_valid & credit_available_q;

  // Capture the returned credit here as well, because the pulse crosses
  // the long link from the crossbar.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= link_credit;
    end
  end

  always_comb begin
    credit_count_next = credit_count_q;
    if (send && !credit_q) begin
      credit_count_next = credit_count_q - 1'b1;
    end else if (!send && credit_q) begin
      credit_count_next = credit_count_q + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_count_q     <= CREDIT_W'(CREDITS);
      credit_available_q <= 1'b0;
    end else begin
      credit_count_q     <= credit_count_next;
      credit_available_q <= credit_count_next != '0;
    end
  end

  assign upd_ready = credit_available_q;

  // -------------------------- launch register -------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid_q <= 1'b0;
      link_upd_q   <= '0;
    end else begin
      link_valid_q <= send;
      if (send) begin
        link_upd_q <= upd;
      end
    end
  end

  assign link_valid = link_valid_q;
  assign link_upd   = link_upd_q;

  // ----------------------------- checks -------------------------------

  // Off while either core reset is low
  credit_overflow: assert property (
    @(posedge clk) disable iff (!rst_n || !rst_pin_n)
    !(credit_q && !send && credit_count_q == CREDIT_W'(CREDITS))
  );

endmodule
