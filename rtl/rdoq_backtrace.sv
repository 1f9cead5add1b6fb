// Backtrace of one TU. From bt_start we follow each mode's survivors from its
// final state in scan order, two positions a cycle for all three modes, and
// six reconstruction units give the squared errors that sum to each mode's D.
// Once rdoq_decide has picked a mode, we replay its path at four positions a
// cycle through units 0 to 3 and hand the beats to rdoq_out.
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
  logic                 clk_trace;
  logic                 clk_pair;
  logic                 clk_total;

  // TU operands
  mode_op_t [2:0]       op;
  logic [2:0]           size;
  logic [2:0][1:0]      final_state;
  logic [7:0]           last_word;

  // request stage
  logic                 req_valid;
  logic                 req_pass;
  logic [8:0]           req_count;
  logic                 req_last;

  // trace stage
  logic                 trace_valid;
  logic                 trace_pass;
  logic                 trace_half;
  logic                 trace_first;
  logic                 trace_last;
  logic [2:0][1:0]      path_state;
  logic [1:0]           replay_state;
  logic [2:0]           win;
  logic [63:0]          win_rdata;
  logic [1:0]           win_final;
  mode_op_t             win_op;

  logic [2:0][1:0]      measure_from;
  logic [2:0][1:0][1:0] measure_state;
  logic [2:0][1:0][1:0] measure_cand;
  logic [1:0]           replay_from;
  logic [3:0][3:0][1:0] start_state;
  logic [3:0][3:0][1:0] start_cand;
  logic [3:0][1:0]      replay_chain;
  logic [3:0][1:0]      replay_cand;

  // reconstruction units
  logic [5:0]           unit_valid;
  logic                 unit_pass;
  logic                 unit_last;
  logic [5:0][15:0]     unit_cb;
  logic [5:0][15:0]     unit_cr;
  logic [5:0][1:0]      unit_state;
  logic [5:0][1:0]      unit_cand;
  mode_op_t [5:0]       unit_op;

  logic [RECON_DEPTH-1:0] tag_pass;
  logic [RECON_DEPTH-1:0] tag_last;

  logic [5:0]           recon_valid;
  logic [5:0][15:0]     recon_level;
  logic [5:0][15:0]     recon_cb;
  logic [5:0][15:0]     recon_cr;
  logic [5:0][32:0]     recon_err;

  // measure sums
  logic                 measure_valid;
  logic                 pair_valid;
  logic                 pair_last;
  logic                 total_clear;
  logic [2:0][42:0]     distortion;
  logic                 distortion_done;

  logic                 decided;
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

  rdoq_clkgate u_gate_trace (
    .clk     (clk),
    .en      ((~stall & trace_valid) | rst),
    .scan_en (scan_en),
    .gclk    (clk_trace)
  );

  rdoq_clkgate u_gate_pair (
    .clk     (clk),
    .en      ((~stall & measure_valid) | rst),
    .scan_en (scan_en),
    .gclk    (clk_pair)
  );

  rdoq_clkgate u_gate_total (
    .clk     (clk),
    .en      ((~stall & pair_valid) | rst),
    .scan_en (scan_en),
    .gclk    (clk_total)
  );

  // TU operands, taken at bt_start
  always_ff @(posedge clk_operands) begin
    op <= bt_desc.op;
    size <= 3'(bt_desc.log2w_m2) + 3'(bt_desc.log2h_m2);
    surv_bank <= bt_desc.bank;
    final_state <= done_state;
  end

  assign last_word = 8'((9'd4 << size) - 9'd1);

  // request stage: the measure pass counts pairs and reads a word every
  // second cycle, the output pass counts in twos and reads every cycle
  assign req_last = (req_count[8:1] == last_word) & (req_pass | req_count[0]);

  always_ff @(posedge clk_control) begin
    if (rst) begin
      req_valid <= 1'b0;
    end else if (bt_start | decided) begin
      req_valid <= 1'b1;
    end else if (req_last) begin
      req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_control) begin
    if (bt_start | decided) begin
      req_pass <= decided;
      req_count <= 9'd0;
    end else if (req_valid) begin
      req_count <= req_count + {7'd0, req_pass, ~req_pass};
    end
  end

  // The winner is kept one-hot beside the request stage, because it selects
  // the survivor word right after the SRAM read.
  always_ff @(posedge clk_control) begin
    if (decided) begin
      win <= {rec_mode == 2'd3, rec_mode == 2'd2, rec_mode == 2'd1};
    end
  end

  assign win_op = mode_op_t'(({$bits(mode_op_t){win[0]}} & op[0])
                           | ({$bits(mode_op_t){win[1]}} & op[1])
                           | ({$bits(mode_op_t){win[2]}} & op[2]));

  assign coef_re = req_valid & (req_pass | ~req_count[0]);
  assign coef_addr = req_count[8:1];
  assign surv_addr = req_count[8:1];

  for (genvar m = 0; m < 3; m++) begin : g_surv_re
    assign surv_re[m] = req_valid & (req_pass ? win[m] : ~req_count[0]);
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
    trace_pass <= req_pass;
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

  // measure pass: positions 2h and 2h+1 of every mode
  for (genvar m = 0; m < 3; m++) begin : g_measure
    logic [15:0] row0;
    logic [15:0] row1;
    logic [3:0]  step0;
    logic [3:0]  step1;

    assign measure_from[m] = trace_first ? final_state[m] : path_state[m];
    assign row0 = trace_half ? surv_rdata[m][47:32] : surv_rdata[m][15:0];
    assign row1 = trace_half ? surv_rdata[m][63:48] : surv_rdata[m][31:16];
    assign step0 = follow(row0, measure_from[m]);
    assign step1 = follow(row1, step0[1:0]);
    assign measure_state[m][0] = step0[1:0];
    assign measure_cand[m][0] = step0[3:2];
    assign measure_state[m][1] = step1[1:0];
    assign measure_cand[m][1] = step1[3:2];
  end

  // output pass: the winner's four positions of the word. Four steps in a
  // row after the SRAM read do not fit the cycle, so we follow the word from
  // every start state at once and pick one chain with the actual state.
  assign win_rdata = ({64{win[0]}} & surv_rdata[0])
                   | ({64{win[1]}} & surv_rdata[1])
                   | ({64{win[2]}} & surv_rdata[2]);
  assign win_final = ({2{win[0]}} & final_state[0])
                   | ({2{win[1]}} & final_state[1])
                   | ({2{win[2]}} & final_state[2]);
  assign replay_from = trace_first ? win_final : replay_state;

  for (genvar s = 0; s < 4; s++) begin : g_start
    for (genvar j = 0; j < 4; j++) begin : g_step
      logic [3:0] step;

      if (j == 0) begin : g_first
        assign step = follow(win_rdata[15:0], 2'(s));
      end else begin : g_next
        assign step = follow(win_rdata[16*j +: 16], start_state[s][j-1]);
      end
      assign start_state[s][j] = step[1:0];
      assign start_cand[s][j] = step[3:2];
    end
  end

  assign replay_chain = start_state[replay_from];
  assign replay_cand = start_cand[replay_from];

  always_ff @(posedge clk_trace) begin
    path_state <= {measure_state[2][1], measure_state[1][1], measure_state[0][1]};
    replay_state <= replay_chain[3];
  end

  // unit inputs: unit 2m+k takes position 2h+k of mode m+1 in the measure
  // pass, and unit j takes position j of the word in the output pass
  always_ff @(posedge clk_control) begin
    if (rst) begin
      unit_valid <= 6'd0;
    end else begin
      unit_valid <= {{2{trace_valid & ~trace_pass}}, {4{trace_valid}}};
    end
  end

  always_ff @(posedge clk_control) begin
    unit_pass <= trace_pass;
    unit_last <= trace_last;
  end

  for (genvar u = 0; u < 6; u++) begin : g_recon
    logic        replay;
    logic [1:0]  position;
    logic [15:0] cb;
    logic [15:0] cr;
    logic [1:0]  state;
    logic [1:0]  cand;

    if (u < 4) begin : g_shared
      assign replay = trace_pass;
      assign unit_op[u] = unit_pass ? win_op : op[u/2];
    end else begin : g_measure_only
      assign replay = 1'b0;
      assign unit_op[u] = op[u/2];
    end

    assign position = replay ? 2'(u) : {trace_half, 1'(u % 2)};

    always_ff @(posedge clk_trace) begin
      cb <= coef_rdata[32*position +: 16];
      cr <= coef_rdata[32*position+16 +: 16];
      if (replay) begin
        state <= replay_chain[u % 4];
        cand <= replay_cand[u % 4];
      end else begin
        state <= measure_state[u/2][u%2];
        cand <= measure_cand[u/2][u%2];
      end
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
      .in_valid  (unit_valid[u]),
      .in_cb     (unit_cb[u]),
      .in_cr     (unit_cr[u]),
      .in_state  (unit_state[u]),
      .in_cand   (unit_cand[u]),
      .in_op     (unit_op[u]),
      .out_valid (recon_valid[u]),
      .out_level (recon_level[u]),
      .out_cb    (recon_cb[u]),
      .out_cr    (recon_cr[u]),
      .out_err   (recon_err[u])
    );
  end

  // pass and last tags, in step with the units
  always_ff @(posedge clk_control) begin
    tag_pass <= {tag_pass[RECON_DEPTH-2:0], unit_pass};
    tag_last <= {tag_last[RECON_DEPTH-2:0], unit_last};
  end

  // output beats
  assign beat_valid = recon_valid[0] & tag_pass[RECON_DEPTH-1];
  assign beat_last = tag_last[RECON_DEPTH-1];

  for (genvar j = 0; j < 4; j++) begin : g_beat
    assign beat_data[48*j +: 48] = {recon_cr[j], recon_cb[j], recon_level[j]};
  end

  // distortion sums, the pair first and then the running total
  assign measure_valid = recon_valid[0] & ~tag_pass[RECON_DEPTH-1];

  always_ff @(posedge clk_control) begin
    if (rst) begin
      pair_valid <= 1'b0;
      distortion_done <= 1'b0;
      total_clear <= 1'b1;
    end else begin
      pair_valid <= measure_valid;
      distortion_done <= pair_valid & pair_last;
      if (pair_valid) begin
        total_clear <= pair_last;
      end
    end
  end

  always_ff @(posedge clk_control) begin
    pair_last <= tag_last[RECON_DEPTH-1];
  end

  for (genvar m = 0; m < 3; m++) begin : g_sum
    logic [33:0] pair;
    logic [42:0] total;

    always_ff @(posedge clk_pair) begin
      pair <= {1'b0, recon_err[2*m]} + {1'b0, recon_err[2*m+1]};
    end

    always_ff @(posedge clk_total) begin
      if (total_clear) begin
        total <= {9'd0, pair};
      end else begin
        total <= total + {9'd0, pair};
      end
    end

    assign distortion[m] = total;
  end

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
    .start      (distortion_done),
    .distortion (distortion),
    .done       (decided),
    .mode       (rec_mode),
    .win_dist   (rec_dist),
    .win_rate   (rec_rate),
    .cost       (rec_cost)
  );

  assign rec_valid = decided;

  // The units and the request registers serve one TU at a time, so the
  // next bt_start must wait until this TU's last output slot has left the
  // trace stage.
  always_ff @(posedge clk_control) begin
    if (rst) begin
      tu_open <= 1'b0;
    end else if (bt_start) begin
      tu_open <= 1'b1;
    end else if (trace_valid & trace_pass & trace_last) begin
      tu_open <= 1'b0;
    end
  end

  assert property (@(posedge clk) disable iff (rst)
    !(bt_start && !stall && tu_open))
    else $error("bt_start while the previous TU still holds the request or trace stage");

  // The six units run in step, units 4 and 5 in the measure pass only
  assert property (@(posedge clk) disable iff (rst)
    recon_valid == {{2{measure_valid}}, {4{recon_valid[0]}}})
    else $error("reconstruction units out of step");

endmodule
