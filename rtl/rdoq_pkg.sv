package rdoq_pkg;

  // per-TU operands of one mode
  typedef struct packed {
    logic [1:0]  mode;
    logic        csign;
    logic [4:0]  cost_shift;
    logic [15:0] lambda;
    logic [6:0]  ls;
    logic [14:0] qs;
    logic signed [5:0] dq_shift;
    logic [5:0]  q_shift;
  } mode_op_t;

  // one rate-table entry of a TU's bank: R and lambda*R
  typedef struct packed {
    logic [9:0]  rate;
    logic [20:0] lrate;
  } rate_entry_t;

  // what the backtrace needs of a TU
  typedef struct packed {
    logic [1:0] log2w_m2;
    logic [1:0] log2h_m2;
    logic [1:0] coef_buf;
    logic       bank;
    mode_op_t [2:0] op;
  } bt_desc_t;

  // lane timing, in unstalled cycles after the broadcast register
  localparam int LANE_DEPTH = 22;
  localparam int RATE_LEAD = 14;

  // reconstruction unit depth
  localparam int RECON_DEPTH = 10;

  // mode decision, from its load to its done
  localparam int DECIDE_DEPTH = 22;

  // backtrace timing, in unstalled cycles after bt_start: out_valid rises
  // with the first beat at BT_FIRST_BEAT, and the next bt_start is taken
  // from N/2 + BT_BUSY0 on
  localparam int BT_FIRST_BEAT = DECIDE_DEPTH + RECON_DEPTH + 5;
  localparam int BT_BUSY0 = DECIDE_DEPTH + 2;

endpackage
