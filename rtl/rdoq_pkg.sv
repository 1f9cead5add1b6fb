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
  localparam int LANE_DEPTH = 24;
  localparam int RATE_LEAD = 12;

  // reconstruction unit depth
  localparam int RECON_DEPTH = 8;

  // backtrace timing, in unstalled cycles after bt_start
  localparam int BT_FIRST_BEAT = 0;
  localparam int BT_BUSY0 = 0;

endpackage
