// One trellis lane runs the dependent-quantization trellis of joint mode MODE
// over the broadcast pairs, one position a cycle. A pair passes the joint
// coefficient, candidate, dequantization and branch stages and then the ACS,
// whose survivors are packed four positions to a word. The ACS also sums the
// exact distortion of every survivor path, so the lane's done gives the D and
// R of its best path. Each pair carries the operand set of its TU, so a TU can
// follow the previous one without a gap. Only the lane of mode 1 forms the
// error of level zero, and the other lanes, which run in lockstep with it,
// take its cost term and its error from the zero_* ports. They take the pair
// itself from that lane too, just before the branch stages.
module rdoq_lane
  import rdoq_pkg::*;
#(
  parameter int MODE = 1
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                stall,
  input  logic                scan_en,
  input  logic                bc_valid,
  input  logic                bc_first,
  input  logic                bc_last,
  input  logic [9:0]          bc_pos,
  input  logic [1:0]          bc_pclass,
  input  logic [15:0]         bc_cb,
  input  logic [15:0]         bc_cr,
  input  logic                bc_set,
  input  logic                op_load,
  input  logic                op_set,
  input  logic                op_bank,
  input  mode_op_t [2:0]      op_mode,
  input  rate_entry_t [15:0]  rate_row,
  input  logic [24:0]         zero_partial_in,
  input  logic [32:0]         zero_error_in,
  input  logic [1:0][15:0]    pair_in,
  output logic [24:0]         zero_partial,
  output logic [32:0]         zero_error,
  output logic [1:0][15:0]    pair_out,
  output logic                surv_we,
  output logic                surv_bank,
  output logic [7:0]          surv_addr,
  output logic [63:0]         surv_wdata,
  output logic                done,
  output logic [1:0]          done_state,
  output logic [20:0]         done_rate,
  output logic [42:0]         done_dist
);

  // Stage k is register k after the broadcast register (stage 0). The rate
  // row is used in the fifth branch stage, so RATE_LEAD is BRANCH_IN + 5,
  // and done comes two cycles after ACS_OUT, so LANE_DEPTH is ACS_OUT + 3.
  localparam int JOINT_IN = 0;
  localparam int CAND_IN = 3;
  localparam int DEQUANT_IN = 6;
  localparam int BRANCH_IN = 9;
  localparam int ACS_IN = 18;
  localparam int ACS_OUT = 19;

  // the lane of mode 1 carries the pair to the branch stages for all lanes
  localparam bit OWN_PAIR = (MODE == 1);

  // operand sets
  mode_op_t [1:0]  op_q;
  logic [1:0]      bank_q;
  logic [1:0][7:0] start_word_q;

  for (genvar set = 0; set < 2; set++) begin : g_set
    logic clk_op;
    logic clk_start;

    rdoq_clkgate u_gate_op (.clk(clk), .en((~stall & op_load & (op_set == 1'(set))) | rst), .scan_en(scan_en), .gclk(clk_op));
    rdoq_clkgate u_gate_start (.clk(clk), .en((~stall & bc_valid & bc_first & (bc_set == 1'(set))) | rst), .scan_en(scan_en), .gclk(clk_start));

    always_ff @(posedge clk_op) begin
      op_q[set] <= op_mode[MODE-1];
      bank_q[set] <= op_bank;
    end

    // the first pair is position N-1, so its word is the last of the TU
    always_ff @(posedge clk_start)
      start_word_q[set] <= bc_pos[9:2];
  end

  // valid chain and control
  logic [ACS_OUT:0] valid;
  logic             final_q;
  logic [1:0]       slot_q;
  logic             clk_ctrl;

  rdoq_clkgate u_gate_ctrl (.clk(clk), .en(~stall | rst), .scan_en(scan_en), .gclk(clk_ctrl));

  // pairs and flags beside the units
  // A flop has only the QN output, so every copy stage stores the inverse of
  // the stage before, which leaves no inverter between them. The *_held
  // arrays are inverted at odd stages, and the *_q views undo that.
  logic [ACS_OUT:0]                        set_held;
  logic [ACS_OUT:0]                        first_held;
  logic [ACS_OUT:0]                        last_held;
  logic [BRANCH_IN:0][15:0]                cb_held;
  logic [BRANCH_IN:0][15:0]                cr_held;
  logic [DEQUANT_IN:CAND_IN+1]             neg_held;
  logic [BRANCH_IN:DEQUANT_IN+1][14:0]     base_held;
  logic [BRANCH_IN:DEQUANT_IN+1][5:0]      offset_held;

  logic [ACS_OUT:0]                        set_q;
  logic [ACS_OUT:0]                        first_q;
  logic [ACS_OUT:0]                        last_q;
  logic [BRANCH_IN:0][15:0]                cb_q;
  logic [BRANCH_IN:0][15:0]                cr_q;
  logic                                    joint_neg;
  logic [DEQUANT_IN:CAND_IN+1]             neg_q;
  logic [14:0]                             cand_base;
  logic [2:0][1:0]                         cand_offset;
  logic [BRANCH_IN:DEQUANT_IN+1][14:0]     base_q;
  logic [BRANCH_IN:DEQUANT_IN+1][2:0][1:0] offset_q;

  logic clk_bc;

  rdoq_clkgate u_gate_bc (.clk(clk), .en((~stall & bc_valid) | rst), .scan_en(scan_en), .gclk(clk_bc));

  always_ff @(posedge clk_bc) begin
    set_held[0] <= bc_set;
    first_held[0] <= bc_first;
    last_held[0] <= bc_last;
    cb_held[0] <= bc_cb;
    cr_held[0] <= bc_cr;
  end

  for (genvar stage = 1; stage <= ACS_OUT; stage++) begin : g_stage
    logic clk_stage;

    rdoq_clkgate u_gate (.clk(clk), .en((~stall & valid[stage-1]) | rst), .scan_en(scan_en), .gclk(clk_stage));

    always_ff @(posedge clk_stage) begin
      set_held[stage] <= ~set_held[stage-1];
      first_held[stage] <= ~first_held[stage-1];
      last_held[stage] <= ~last_held[stage-1];
    end

    if (stage <= BRANCH_IN && OWN_PAIR) begin : g_pair
      always_ff @(posedge clk_stage) begin
        cb_held[stage] <= ~cb_held[stage-1];
        cr_held[stage] <= ~cr_held[stage-1];
      end
    end else if (stage == BRANCH_IN) begin : g_pair_shared
      always_ff @(posedge clk_stage) begin
        cb_held[stage] <= ~pair_in[0];
        cr_held[stage] <= ~pair_in[1];
      end
    end

    if (stage == CAND_IN + 1) begin : g_sign_first
      always_ff @(posedge clk_stage)
        neg_held[stage] <= joint_neg ^ 1'(stage % 2);
    end

    if (stage > CAND_IN + 1 && stage <= DEQUANT_IN) begin : g_sign
      always_ff @(posedge clk_stage)
        neg_held[stage] <= ~neg_held[stage-1];
    end

    if (stage == DEQUANT_IN + 1) begin : g_cand_first
      always_ff @(posedge clk_stage) begin
        base_held[stage] <= cand_base ^ {15{1'(stage % 2)}};
        offset_held[stage] <= cand_offset ^ {6{1'(stage % 2)}};
      end
    end

    if (stage > DEQUANT_IN + 1 && stage <= BRANCH_IN) begin : g_cand
      always_ff @(posedge clk_stage) begin
        base_held[stage] <= ~base_held[stage-1];
        offset_held[stage] <= ~offset_held[stage-1];
      end
    end
  end

  for (genvar stage = 0; stage <= ACS_OUT; stage++) begin : g_view
    localparam logic ODD = 1'(stage % 2);

    assign set_q[stage] = set_held[stage] ^ ODD;
    assign first_q[stage] = first_held[stage] ^ ODD;
    assign last_q[stage] = last_held[stage] ^ ODD;

    if (stage <= BRANCH_IN && (OWN_PAIR || stage == JOINT_IN || stage == BRANCH_IN)) begin : g_pair
      assign cb_q[stage] = cb_held[stage] ^ {16{ODD}};
      assign cr_q[stage] = cr_held[stage] ^ {16{ODD}};
    end

    if (stage > CAND_IN && stage <= DEQUANT_IN) begin : g_sign
      assign neg_q[stage] = neg_held[stage] ^ ODD;
    end

    if (stage > DEQUANT_IN && stage <= BRANCH_IN) begin : g_cand
      assign base_q[stage] = base_held[stage] ^ {15{ODD}};
      assign offset_q[stage] = offset_held[stage] ^ {6{ODD}};
    end
  end

  if (OWN_PAIR) begin : g_pair_out
    assign pair_out = {cr_q[BRANCH_IN-1], cb_q[BRANCH_IN-1]};
  end else begin : g_pair_none
    assign pair_out = '0;
  end

  // joint coefficient
  mode_op_t op_joint;
  logic [15:0] joint_mag;

  assign op_joint = op_q[set_q[JOINT_IN]];

  rdoq_joint #(.MODE(MODE)) u_joint (
    .clk     (clk),
    .rst     (rst),
    .stall   (stall),
    .scan_en (scan_en),
    .valid   (valid[JOINT_IN+2:JOINT_IN]),
    .mode    (2'(MODE)),
    .csign   (op_joint.csign),
    .cb      (cb_q[JOINT_IN]),
    .cr      (cr_q[JOINT_IN]),
    .mag     (joint_mag),
    .neg     (joint_neg)
  );

  // candidates
  // The multiplier operands are selected a stage early, so that the select
  // and its fanout do not sit in front of the partial products.
  mode_op_t op_cand;
  logic     clk_cand_op;

  rdoq_clkgate u_gate_cand_op (.clk(clk), .en((~stall & valid[CAND_IN-1]) | rst), .scan_en(scan_en), .gclk(clk_cand_op));

  always_ff @(posedge clk_cand_op)
    op_cand <= op_q[set_q[CAND_IN-1]];

  rdoq_cand u_cand (
    .clk     (clk),
    .rst     (rst),
    .stall   (stall),
    .scan_en (scan_en),
    .valid   (valid[CAND_IN+2:CAND_IN]),
    .mag     (joint_mag),
    .qs      (op_cand.qs),
    .q_shift (op_cand.q_shift),
    .base    (cand_base),
    .offset  (cand_offset)
  );

  // Q0 index 1, Q0 index 2, Q1 index 1 and Q1 index 2 dequantized
  mode_op_t         op_dequant;
  logic [3:0][15:0] level;
  logic             clk_dequant_op;

  rdoq_clkgate u_gate_dequant_op (.clk(clk), .en((~stall & valid[DEQUANT_IN-1]) | rst), .scan_en(scan_en), .gclk(clk_dequant_op));

  always_ff @(posedge clk_dequant_op)
    op_dequant <= op_q[set_q[DEQUANT_IN-1]];

  rdoq_dequant #(.COUNT(4)) u_dequant (
    .clk     (clk),
    .rst     (rst),
    .stall   (stall),
    .scan_en (scan_en),
    .valid   (valid[DEQUANT_IN+2:DEQUANT_IN]),
    .base    (cand_base),
    .offset  ({cand_offset, 2'd0}),
    .quant1  (4'b1100),
    .zero    (4'b0000),
    .neg     (neg_q[DEQUANT_IN]),
    .ls      (op_dequant.ls),
    .shift   (op_dequant.dq_shift),
    .level   (level)
  );

  // branch costs
  mode_op_t              op_branch;
  logic                  clk_branch_op;
  logic [3:0][1:0][20:0] branch;
  logic [3:0][21:0]      diff;
  logic [3:0][1:0][10:0] branch_rate;
  logic [3:0][1:0][1:0]  branch_cand;
  logic [4:0][32:0]      branch_error;

  rdoq_clkgate u_gate_branch_op (.clk(clk), .en((~stall & valid[BRANCH_IN-1]) | rst), .scan_en(scan_en), .gclk(clk_branch_op));

  // csign reaches every error adder, so it is selected a stage early too
  always_ff @(posedge clk_branch_op)
    op_branch <= op_q[set_q[BRANCH_IN-1]];

  rdoq_branch #(.MODE(MODE), .OWN_ZERO(MODE == 1)) u_branch (
    .clk             (clk),
    .rst             (rst),
    .stall           (stall),
    .scan_en         (scan_en),
    .valid           (valid[BRANCH_IN+8:BRANCH_IN]),
    .csign           (op_branch.csign),
    .cost_shift      (op_branch.cost_shift),
    .lambda          (op_branch.lambda),
    .cb              (cb_q[BRANCH_IN]),
    .cr              (cr_q[BRANCH_IN]),
    .level           (level),
    .base            (base_q[BRANCH_IN]),
    .offset          (offset_q[BRANCH_IN]),
    .rate_row        (rate_row),
    .zero_partial_in (zero_partial_in),
    .zero_error_in   (zero_error_in),
    .zero_partial    (zero_partial),
    .zero_error      (zero_error),
    .branch          (branch),
    .diff            (diff),
    .rate            (branch_rate),
    .cand            (branch_cand),
    .error           (branch_error)
  );

  // add-compare-select
  logic [3:0][23:0] cost;
  logic [20:0]      result_rate;
  logic [42:0]      result_dist;
  logic [3:0]       pick;
  logic [3:0][1:0]  cand;

  rdoq_acs u_acs (
    .clk          (clk),
    .rst          (rst),
    .stall        (stall),
    .scan_en      (scan_en),
    .in_valid     (valid[ACS_IN]),
    .in_first     (first_q[ACS_IN]),
    .sum_valid    (valid[ACS_OUT]),
    .sum_first    (first_q[ACS_OUT]),
    .in_branch    (branch),
    .in_diff      (diff),
    .in_rate      (branch_rate),
    .in_cand      (branch_cand),
    .in_error     (branch_error),
    .cost         (cost),
    .result_state (done_state),
    .result_rate  (result_rate),
    .result_dist  (result_dist),
    .pick         (pick),
    .cand         (cand)
  );

  // survivor record {0, candidate, predecessor} per state
  logic [15:0] record;
  logic [1:0]  slot;

  always_comb begin
    for (int next = 0; next < 4; next++)
      record[4*next +: 4] = {1'b0, cand[next], pick[next]};
  end

  assign slot = first_q[ACS_OUT] ? 2'd3 : slot_q;

  // final state, ties to the lower
  logic [3:0] chosen;
  logic [1:0] final_state;

  for (genvar a = 0; a < 4; a++) begin : g_final
    logic [3:0] below;

    for (genvar b = 0; b < 4; b++) begin : g_pair
      if (b < a) begin : g_before
        assign below[b] = (cost[a] < cost[b]);
      end else if (b > a) begin : g_after
        assign below[b] = (cost[a] <= cost[b]);
      end else begin : g_self
        assign below[b] = 1'b1;
      end
    end

    assign chosen[a] = &below;
  end

  assign final_state = {chosen[2] | chosen[3], chosen[1] | chosen[3]};

  // packing and TU result
  logic clk_pack;
  logic clk_final;
  logic clk_result;

  rdoq_clkgate u_gate_pack (.clk(clk), .en((~stall & valid[ACS_OUT]) | rst), .scan_en(scan_en), .gclk(clk_pack));
  rdoq_clkgate u_gate_final (.clk(clk), .en((~stall & valid[ACS_OUT] & last_q[ACS_OUT]) | rst), .scan_en(scan_en), .gclk(clk_final));
  rdoq_clkgate u_gate_result (.clk(clk), .en((~stall & final_q) | rst), .scan_en(scan_en), .gclk(clk_result));

  // one clock gate per slot, so the word needs no hold multiplexers
  for (genvar j = 0; j < 4; j++) begin : g_slot
    logic clk_slot;

    rdoq_clkgate u_gate_slot (.clk(clk), .en((~stall & valid[ACS_OUT] & (slot == 2'(j))) | rst), .scan_en(scan_en), .gclk(clk_slot));

    always_ff @(posedge clk_slot)
      surv_wdata[16*j +: 16] <= record;
  end

  always_ff @(posedge clk_pack)
    surv_bank <= bank_q[set_q[ACS_OUT]];

  always_ff @(posedge clk_final)
    done_state <= final_state;

  // the sums of the last position arrive a cycle after its costs
  always_ff @(posedge clk_result) begin
    done_rate <= result_rate;
    done_dist <= result_dist;
  end

  always_ff @(posedge clk_ctrl) begin
    if (rst) begin
      valid <= '0;
      slot_q <= 2'd0;
      surv_addr <= 8'd0;
      surv_we <= 1'b0;
      final_q <= 1'b0;
      done <= 1'b0;
    end else begin
      valid <= {valid[ACS_OUT-1:0], bc_valid};
      surv_we <= valid[ACS_OUT] & (slot == 2'd0);
      final_q <= valid[ACS_OUT] & last_q[ACS_OUT];
      done <= final_q;
      if (valid[ACS_OUT]) begin
        slot_q <= slot - 2'd1;
        if (first_q[ACS_OUT])
          surv_addr <= start_word_q[set_q[ACS_OUT]];
        else if (slot == 2'd3)
          surv_addr <= surv_addr - 8'd1;
      end
    end
  end

endmodule
