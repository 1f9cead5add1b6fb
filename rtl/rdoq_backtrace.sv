// Backtrace of one TU. The lanes already give each mode's exact D and R, so
// rdoq_decide picks the winner right at bt_start. We then follow the winner's
// survivors from its final state in scan order, two positions a cycle, through
// two reconstruction units, and hand rdoq_out a beat of four positions every
// second cycle.
module rdoq_backtrace
  import rdoq_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             stall,
  input  logic             scan_en,

  input  logic             bt_start,
  input  bt_desc_t         bt_desc,
  input  logic [2:0][1:0]  done_state,
  input  logic [2:0][20:0] done_rate,
  input  logic [2:0][42:0] done_dist,

  output logic             coef_re,
  output logic [7:0]       coef_addr,
  input  logic [127:0]     coef_rdata,

  output logic             surv_bank,
  output logic [2:0]       surv_re,
  output logic [7:0]       surv_addr,
  input  logic [2:0][63:0] surv_rdata,

  output logic             beat_valid,
  output logic             beat_last,
  output logic [191:0]     beat_data,

  output logic             rec_valid,
  output logic [1:0]       rec_mode,
  output logic [42:0]      rec_dist,
  output logic [20:0]      rec_rate,
  output logic [2:0][43:0] rec_cost
);

  logic                 clk_control;
  logic                 clk_operands;
  logic                 clk_winner;
  logic                 clk_trace;
  logic                 clk_half;

  // TU operands
  logic [2:0]           size;
  logic [7:0]           last_word;

  // winner, held for the replay
  logic                 decided;
  logic [2:0]           win;
  logic [1:0]           win_final;
  mode_op_t             win_op;

  // request stage
  logic                 req_valid;
  logic [8:0]           req_count;
  logic                 req_last;

  // trace stage
  logic                 trace_valid;
  logic                 trace_half;
  logic                 trace_first;
  logic                 trace_last;
  logic [1:0]           path_state;
  logic [63:0]          win_rdata;
  logic [15:0]          row0;
  logic [15:0]          row1;
  logic [1:0]           trace_from;
  logic [3:0][1:0][1:0] start_state;
  logic [3:0][1:0][1:0] start_cand;
  logic [1:0][1:0]      trace_state;
  logic [1:0][1:0]      trace_cand;

  // reconstruction units
  logic                 unit_valid;
  logic                 unit_half;
  logic                 unit_last;
  logic [1:0][15:0]     unit_cb;
  logic [1:0][15:0]     unit_cr;
  logic [1:0][1:0]      unit_state;
  logic [1:0][1:0]      unit_cand;

  logic [RECON_DEPTH-1:0] tag_half;
  logic [RECON_DEPTH-1:0] tag_last;

  logic [1:0]           recon_valid;
  logic [1:0][15:0]     recon_level;
  logic [1:0][15:0]     recon_cb;
  logic [1:0][15:0]     recon_cr;
  logic [1:0][47:0]     first_half;

  logic                 tu_open;

  // clock gates
  rdoq_clkgate u_gate_control (
    .clk     (clk),
    .en      (~stall | rst),
    .scan_en (scan_en),
    .gclk    (clk_control)
  );

  rdoq_clkgate u_gate_operands (
    .clk     (clk),
    .en      ((~stall & bt_start) | rst),
    .scan_en (scan_en),
    .gclk    (clk_operands)
  );

  rdoq_clkgate u_gate_winner (
    .clk     (clk),
    .en      ((~stall & decided) | rst),
    .scan_en (scan_en),
    .gclk    (clk_winner)
  );

  rdoq_clkgate u_gate_trace (
    .clk     (clk),
    .en      ((~stall & trace_valid) | rst),
    .scan_en (scan_en),
    .gclk    (clk_trace)
  );

  rdoq_clkgate u_gate_half (
    .clk     (clk),
    .en      ((~stall & recon_valid[0] & ~tag_half[RECON_DEPTH-1]) | rst),
    .scan_en (scan_en),
    .gclk    (clk_half)
  );

  // TU operands, taken at bt_start. The descriptor and the lanes' results
  // stay unchanged until the next lanes' done, which comes after this TU's
  // decision, so the decision reads them where they are.
  always_ff @(posedge clk_operands) begin
    size <= 3'(bt_desc.log2w_m2) + 3'(bt_desc.log2h_m2);
    surv_bank <= bt_desc.bank;
  end

  assign last_word = 8'((9'd4 << size) - 9'd1);

  // mode decision
  rdoq_decide u_decide (
    .clk        (clk),
    .rst        (rst),
    .stall      (stall),
    .scan_en    (scan_en),
    .load       (bt_start),
    .lambda     (bt_desc.op[0].lambda),
    .cost_shift (bt_desc.op[0].cost_shift),
    .rate       (done_rate),
    .distortion (done_dist),
    .done       (decided),
    .mode       (rec_mode),
    .win_dist   (rec_dist),
    .win_rate   (rec_rate),
    .cost       (rec_cost)
  );

  assign rec_valid = decided;

  // The winner's operands stay here for the whole replay instead of
  // travelling through the units, so they must not change under a TU's last
  // positions. The next bt_start comes N/2 + BT_BUSY0 cycles after this one
  // at the earliest, and its decision DECIDE_DEPTH cycles after that. This
  // TU's last position leaves the units DECIDE_DEPTH + N/2 + RECON_DEPTH + 2
  // cycles after bt_start, which leaves 12 cycles to spare.
  always_ff @(posedge clk_winner) begin
    win <= {rec_mode == 2'd3, rec_mode == 2'd2, rec_mode == 2'd1};
    case (rec_mode)
      2'd2: begin
        win_op <= bt_desc.op[1];
        win_final <= done_state[1];
      end
      2'd3: begin
        win_op <= bt_desc.op[2];
        win_final <= done_state[2];
      end
      default: begin
        win_op <= bt_desc.op[0];
        win_final <= done_state[0];
      end
    endcase
  end

  // request stage: one pair of positions a cycle, a word every second cycle
  assign req_last = (req_count[8:1] == last_word) & req_count[0];

  always_ff @(posedge clk_control) begin
    if (rst) begin
      req_valid <= 1'b0;
    end else if (decided) begin
      req_valid <= 1'b1;
    end else if (req_last) begin
      req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_control) begin
    if (decided) begin
      req_count <= 9'd0;
    end else if (req_valid) begin
      req_count <= req_count + 9'd1;
    end
  end

  assign coef_re = req_valid & ~req_count[0];
  assign coef_addr = req_count[8:1];
  assign surv_addr = req_count[8:1];

  for (genvar m = 0; m < 3; m++) begin : g_surv_re
    assign surv_re[m] = req_valid & ~req_count[0] & win[m];
  end

  // trace stage
  always_ff @(posedge clk_control) begin
    if (rst) begin
      trace_valid <= 1'b0;
    end else begin
      trace_valid <= req_valid;
    end
  end

  always_ff @(posedge clk_control) begin
    trace_half <= req_count[0];
    trace_first <= req_count == 9'd0;
    trace_last <= req_last;
  end

  // Nibble of next state s' is {0, candidate, predecessor bit}, and the
  // predecessor of s' is 2*s'[0] plus that bit.
  function automatic logic [3:0] follow(input logic [15:0] row, input logic [1:0] next);
    logic [3:0] entry;
    entry = row[4*next +: 4];
    return {entry[2:1], next[0], entry[0]};
  endfunction

  // Positions 2h and 2h+1 of the word. Both steps are followed from every
  // start state at once, so the state loop is a single select.
  assign win_rdata = ({64{win[0]}} & surv_rdata[0])
                   | ({64{win[1]}} & surv_rdata[1])
                   | ({64{win[2]}} & surv_rdata[2]);
  assign row0 = trace_half ? win_rdata[47:32] : win_rdata[15:0];
  assign row1 = trace_half ? win_rdata[63:48] : win_rdata[31:16];

  for (genvar s = 0; s < 4; s++) begin : g_start
    logic [3:0] step0;
    logic [3:0] step1;

    assign step0 = follow(row0, 2'(s));
    assign step1 = follow(row1, step0[1:0]);
    assign start_state[s] = {step1[1:0], step0[1:0]};
    assign start_cand[s] = {step1[3:2], step0[3:2]};
  end

  assign trace_from = trace_first ? win_final : path_state;
  assign trace_state = start_state[trace_from];
  assign trace_cand = start_cand[trace_from];

  always_ff @(posedge clk_trace) begin
    path_state <= trace_state[1];
  end

  // unit inputs: unit k takes position 2h+k of the word
  always_ff @(posedge clk_control) begin
    if (rst) begin
      unit_valid <= 1'b0;
    end else begin
      unit_valid <= trace_valid;
    end
  end

  always_ff @(posedge clk_control) begin
    unit_half <= trace_half;
    unit_last <= trace_last;
  end

  for (genvar u = 0; u < 2; u++) begin : g_recon
    logic [1:0]  position;
    logic [15:0] cb;
    logic [15:0] cr;
    logic [1:0]  state;
    logic [1:0]  cand;

    assign position = {trace_half, 1'(u)};

    always_ff @(posedge clk_trace) begin
      cb <= coef_rdata[32*position +: 16];
      cr <= coef_rdata[32*position+16 +: 16];
      state <= trace_state[u];
      cand <= trace_cand[u];
    end

    assign unit_cb[u] = cb;
    assign unit_cr[u] = cr;
    assign unit_state[u] = state;
    assign unit_cand[u] = cand;

    rdoq_recon u_recon (
      .clk       (clk),
      .rst       (rst),
      .stall     (stall),
      .scan_en   (scan_en),
      .in_valid  (unit_valid),
      .in_cb     (unit_cb[u]),
      .in_cr     (unit_cr[u]),
      .in_state  (unit_state[u]),
      .in_cand   (unit_cand[u]),
      .in_op     (win_op),
      .out_valid (recon_valid[u]),
      .out_level (recon_level[u]),
      .out_cb    (recon_cb[u]),
      .out_cr    (recon_cr[u])
    );
  end

  // half and last tags, in step with the units
  always_ff @(posedge clk_control) begin
    tag_half <= {tag_half[RECON_DEPTH-2:0], unit_half};
    tag_last <= {tag_last[RECON_DEPTH-2:0], unit_last};
  end

  // output beats: positions 0 and 1 wait a cycle for 2 and 3
  for (genvar u = 0; u < 2; u++) begin : g_first_half
    always_ff @(posedge clk_half) begin
      first_half[u] <= {recon_cr[u], recon_cb[u], recon_level[u]};
    end
  end

  assign beat_valid = recon_valid[0] & tag_half[RECON_DEPTH-1];
  assign beat_last = tag_last[RECON_DEPTH-1];
  assign beat_data = {recon_cr[1], recon_cb[1], recon_level[1],
                      recon_cr[0], recon_cb[0], recon_level[0],
                      first_half[1], first_half[0]};

  // One TU at a time holds the request and trace stages.
  always_ff @(posedge clk_control) begin
    if (rst) begin
      tu_open <= 1'b0;
    end else if (bt_start) begin
      tu_open <= 1'b1;
    end else if (trace_valid & trace_last) begin
      tu_open <= 1'b0;
    end
  end

  assert property (@(posedge clk) disable iff (rst)
    !(bt_start && !stall && tu_open))
    else $error("bt_start while the previous TU still holds the request or trace stage");

  // the descriptor and the lanes' results hold still until the decision
  assert property (@(posedge clk) disable iff (rst)
    !(tu_open && !req_valid && !trace_valid) || ($stable(bt_desc) && $stable(done_state)))
    else $error("TU operands changed before the decision");

  // The units' operands change only between TUs.
  logic [RECON_DEPTH-1:0] tag_valid;

  always_ff @(posedge clk_control) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[RECON_DEPTH-2:0], unit_valid};
    end
  end

  assert property (@(posedge clk) disable iff (rst)
    !(decided && !stall && (req_valid || trace_valid || unit_valid || tag_valid != '0)))
    else $error("decision while the previous TU is still in the reconstruction units");

  assert property (@(posedge clk) disable iff (rst)
    recon_valid == {2{tag_valid[RECON_DEPTH-1]}})
    else $error("reconstruction units out of step");

endmodule
