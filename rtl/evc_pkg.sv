// ----------------------------------------------------------------------
// evc_pkg.sv
// Shared widths, word layouts and records
// ----------------------------------------------------------------------

package evc_pkg;

  // ------------------------------ sizes -------------------------------

  localparam int LANES     = 4;
  localparam int BANKS     = 6;
  localparam int ROW_W     = 10;
  localparam int COL_W     = 9;
  localparam int ENERGY_W  = 12;
  localparam int SUM_W     = 20;
  localparam int COUNT_W   = 5;
  localparam int BAND_W    = 144;
  localparam int BIN_W     = 9;
  localparam int INC_W     = 8;
  localparam int COUNTER_W = 16;

  // ------------------------------ words -------------------------------

  typedef struct packed {
    logic                row_end;
    logic [ROW_W-1:0]    row;
    logic [COL_W-1:0]    col;
    logic [ENERGY_W-1:0] energy;
  } hit_word_t;

  typedef struct packed {
    logic                close_all_before;
    logic                row_end_before;
    logic                row_end;
    logic                frame_end;
    logic                pixel;
    logic [ROW_W-1:0]    row;
    logic [COL_W-1:0]    col;
    logic [ENERGY_W-1:0] energy;
  } table_op_t;

  typedef struct packed {
    logic [SUM_W-1:0]    sum;
    logic [COUNT_W-1:0]  count;
    logic [ENERGY_W-1:0] peak_energy;
    logic [ROW_W-1:0]    peak_row;
    logic [COL_W-1:0]    peak_col;
    logic                at_outer_lo;
    logic                at_outer_hi;
    logic                hot;
    logic                pileup;
  } cluster_rec_t;

  typedef struct packed {
    logic [1:0]       cls;
    logic [BIN_W-1:0] bin;
  } hist_upd_t;

  // --------------------------- configuration ---------------------------

  typedef struct packed {
    logic [ENERGY_W-1:0] high_threshold;
    logic [COL_W-1:0]    outer_lo;
    logic [COL_W-1:0]    own_lo;
    logic [COL_W-1:0]    own_hi;
    logic [COL_W-1:0]    outer_hi;
    logic [1:0]          edge_flags;
  } lane_cfg_t;

  localparam logic [3:0] OP_WRITE_REG   = 4'd1;
  localparam logic [3:0] OP_READ_REG    = 4'd2;
  localparam logic [3:0] OP_WRITE_MODEL = 4'd3;
  localparam logic [3:0] OP_READ_HIST   = 4'd4;
  localparam logic [3:0] OP_CLEAR_HIST  = 4'd5;

  localparam logic [1:0] CLASS_SINGLE      = 2'd0;
  localparam logic [1:0] CLASS_PILEUP      = 2'd1;
  localparam logic [1:0] CLASS_BACKSCATTER = 2'd2;
  localparam logic [1:0] CLASS_REPLY       = 2'd3;

  function automatic logic [1:0] cfg_payload_words(input logic [3:0] opcode);
    case (opcode)
      OP_WRITE_REG:   return 2'd1;
      OP_WRITE_MODEL: return 2'd2;
      default:        return 2'd0;
    endcase
  endfunction

endpackage
