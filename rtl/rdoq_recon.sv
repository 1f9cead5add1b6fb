// One reconstruction unit: for a pair, its quantizer state and candidate index
// it gives the level, the decoder's Cb' and Cr' and the squared error over
// both planes, RECON_DEPTH cycles later. The joint mode and operands come with
// each input, so the unit serves any mode from one cycle to the next.
module rdoq_recon
  import rdoq_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        stall,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [15:0] in_cb,
  input  logic [15:0] in_cr,
  input  logic [1:0]  in_state,
  input  logic [1:0]  in_cand,
  input  mode_op_t    in_op,
  output logic        out_valid,
  output logic [15:0] out_level,
  output logic [15:0] out_cb,
  output logic [15:0] out_cr,
  output logic [32:0] out_err
);

  // Stage k is the k-th register after the inputs
  localparam int CAND_IN = 3;
  localparam int DEQUANT_IN = 6;
  localparam int REBUILD_IN = 9;
  localparam int SQUARE_IN = 10;
  localparam int LAST = 12;

  // valid chain
  logic [LAST:0] valid;
  logic          clk_ctrl;

  assign valid[0] = in_valid;

  rdoq_clkgate u_gate_ctrl (.clk(clk), .en(~stall | rst), .scan_en(scan_en), .gclk(clk_ctrl));

  always_ff @(posedge clk_ctrl) begin
    if (rst)
      valid[LAST:1] <= '0;
    else
      valid[LAST:1] <= valid[LAST-1:0];
  end

  // pair, selection and operands beside the units
  logic [REBUILD_IN:0][15:0]  cb_q;
  logic [REBUILD_IN:0][15:0]  cr_q;
  logic [DEQUANT_IN:0][1:0]   state_q;
  logic [DEQUANT_IN:0][1:0]   cand_q;
  mode_op_t [REBUILD_IN:0]    op_q;
  logic [DEQUANT_IN:CAND_IN]  neg_q;

  assign cb_q[0] = in_cb;
  assign cr_q[0] = in_cr;
  assign state_q[0] = in_state;
  assign cand_q[0] = in_cand;
  assign op_q[0] = in_op;

  for (genvar stage = 1; stage <= REBUILD_IN; stage++) begin : g_stage
    logic clk_stage;

    rdoq_clkgate u_gate (.clk(clk), .en((~stall & valid[stage-1]) | rst), .scan_en(scan_en), .gclk(clk_stage));

    always_ff @(posedge clk_stage) begin
      cb_q[stage] <= cb_q[stage-1];
      cr_q[stage] <= cr_q[stage-1];
      op_q[stage] <= op_q[stage-1];
    end

    if (stage <= DEQUANT_IN) begin : g_select
      always_ff @(posedge clk_stage) begin
        state_q[stage] <= state_q[stage-1];
        cand_q[stage] <= cand_q[stage-1];
      end
    end

    if (stage > CAND_IN && stage <= DEQUANT_IN) begin : g_sign
      always_ff @(posedge clk_stage)
        neg_q[stage] <= neg_q[stage-1];
    end
  end

  // joint coefficient and candidates
  logic [15:0]     joint_mag;
  logic [14:0]     base;
  logic [2:0][1:0] offset;

  rdoq_joint u_joint (
    .clk     (clk),
    .rst     (rst),
    .stall   (stall),
    .scan_en (scan_en),
    .valid   (valid[2:0]),
    .mode    (op_q[0].mode),
    .csign   (op_q[0].csign),
    .cb      (cb_q[0]),
    .cr      (cr_q[0]),
    .mag     (joint_mag),
    .neg     (neg_q[CAND_IN])
  );

  rdoq_cand u_cand (
    .clk     (clk),
    .rst     (rst),
    .stall   (stall),
    .scan_en (scan_en),
    .valid   (valid[CAND_IN+2:CAND_IN]),
    .mag     (joint_mag),
    .qs      (op_q[CAND_IN].qs),
    .q_shift (op_q[CAND_IN].q_shift),
    .base    (base),
    .offset  (offset)
  );

  // the chosen candidate: index 0 is level zero
  logic        zero;
  logic [1:0]  chosen_offset;
  logic [14:0] magnitude;

  assign zero = (cand_q[DEQUANT_IN] == 2'd0);

  always_comb begin
    case ({state_q[DEQUANT_IN][1], cand_q[DEQUANT_IN]})
      3'b010: chosen_offset = offset[0];
      3'b101: chosen_offset = offset[1];
      3'b110: chosen_offset = offset[2];
      default: chosen_offset = 2'd0;
    endcase
  end

  assign magnitude = zero ? 15'd0 : base + 15'(chosen_offset);

  logic [0:0][15:0] level_rebuilt;

  rdoq_dequant #(.COUNT(1)) u_dequant (
    .clk     (clk),
    .rst     (rst),
    .stall   (stall),
    .scan_en (scan_en),
    .valid   (valid[DEQUANT_IN+2:DEQUANT_IN]),
    .base    (base),
    .offset  (chosen_offset),
    .quant1  (state_q[DEQUANT_IN][1]),
    .zero    (zero),
    .neg     (neg_q[DEQUANT_IN]),
    .ls      (op_q[DEQUANT_IN].ls),
    .shift   (op_q[DEQUANT_IN].dq_shift),
    .level   (level_rebuilt)
  );

  // signed level beside the dequantizer
  logic        clk_level1;
  logic        clk_level2;
  logic [14:0] magnitude_q;
  logic        level_neg_q;
  logic [LAST:DEQUANT_IN+2][15:0] level_q;

  rdoq_clkgate u_gate_level1 (.clk(clk), .en((~stall & valid[DEQUANT_IN]) | rst), .scan_en(scan_en), .gclk(clk_level1));
  rdoq_clkgate u_gate_level2 (.clk(clk), .en((~stall & valid[DEQUANT_IN+1]) | rst), .scan_en(scan_en), .gclk(clk_level2));

  always_ff @(posedge clk_level1) begin
    magnitude_q <= magnitude;
    level_neg_q <= neg_q[DEQUANT_IN];
  end

  always_ff @(posedge clk_level2)
    level_q[DEQUANT_IN+2] <= level_neg_q ? -16'(magnitude_q) : 16'(magnitude_q);

  for (genvar stage = DEQUANT_IN + 3; stage <= LAST; stage++) begin : g_level
    logic clk_stage;

    rdoq_clkgate u_gate (.clk(clk), .en((~stall & valid[stage-1]) | rst), .scan_en(scan_en), .gclk(clk_stage));

    always_ff @(posedge clk_stage)
      level_q[stage] <= level_q[stage-1];
  end

  // stage 10: Cb' and Cr', and the error of each plane beside them
  logic signed [15:0] rebuilt;
  logic [1:0]         mode;
  logic               csign;
  logic signed [15:0] half_rebuilt;
  logic signed [15:0] minor_rebuilt;
  logic signed [17:0] major;
  logic signed [17:0] minor;
  logic signed [17:0] term;
  logic               carry;
  logic signed [17:0] major_pos;
  logic signed [17:0] major_neg;
  logic signed [17:0] minor_pos;
  logic signed [17:0] minor_neg;

  assign rebuilt = $signed(level_rebuilt[0]);
  assign mode = op_q[REBUILD_IN].mode;
  assign csign = op_q[REBUILD_IN].csign;
  assign half_rebuilt = (mode == 2'd2) ? rebuilt : (rebuilt >>> 1);

  // s * d >> 1 for s = -1 is ~(d >> 1) + ~d[0], and -d clips at 32767
  always_comb begin
    if (!csign)
      minor_rebuilt = half_rebuilt;
    else if (mode == 2'd2)
      minor_rebuilt = ~half_rebuilt + 16'(rebuilt != -16'sd32768);
    else
      minor_rebuilt = ~half_rebuilt + {15'd0, ~rebuilt[0]};
  end

  assign major = (mode == 2'd3) ? 18'($signed(cr_q[REBUILD_IN])) : 18'($signed(cb_q[REBUILD_IN]));
  assign minor = (mode == 2'd3) ? 18'($signed(cb_q[REBUILD_IN])) : 18'($signed(cr_q[REBUILD_IN]));

  // minor - minor' without waiting for minor'
  always_comb begin
    term = csign ? 18'(half_rebuilt) : ~18'(half_rebuilt);
    if (!csign)
      carry = 1'b1;
    else if (mode == 2'd2)
      carry = (rebuilt == -16'sd32768);
    else
      carry = rebuilt[0];
  end

  assign major_pos = major + ~18'(rebuilt) + 18'sd1;
  assign major_neg = 18'(rebuilt) + ~major + 18'sd1;
  assign minor_pos = minor + term + 18'(carry);
  assign minor_neg = ~minor + ~term + 18'(2 - 32'(carry));

  logic        clk_s10;
  logic [15:0] abs_major_q;
  logic [15:0] abs_minor_q;
  logic [LAST:SQUARE_IN][15:0] cb_rebuilt_q;
  logic [LAST:SQUARE_IN][15:0] cr_rebuilt_q;

  rdoq_clkgate u_gate_s10 (.clk(clk), .en((~stall & valid[REBUILD_IN]) | rst), .scan_en(scan_en), .gclk(clk_s10));

  always_ff @(posedge clk_s10) begin
    abs_major_q <= major_pos[17] ? major_neg[15:0] : major_pos[15:0];
    abs_minor_q <= minor_pos[17] ? minor_neg[15:0] : minor_pos[15:0];
    cb_rebuilt_q[SQUARE_IN] <= (mode == 2'd3) ? minor_rebuilt : rebuilt;
    cr_rebuilt_q[SQUARE_IN] <= (mode == 2'd3) ? rebuilt : minor_rebuilt;
  end

  // stage 11: squares
  // Each cross product x[i] * x[j] occurs twice in x * x, so it is added once
  // one place higher, which halves the partial products of a plain multiply.
  function automatic logic [31:0] square(input logic [15:0] x);
    logic [31:0] sum;
    sum = 32'd0;
    for (int i = 0; i < 16; i++) begin
      logic [31:0] row;
      row = 32'(x[i]) << (2 * i);
      for (int j = i + 1; j < 16; j++)
        row = row | (32'(x[i] & x[j]) << (i + j + 1));
      sum = sum + row;
    end
    return sum;
  endfunction

  logic        clk_s11;
  logic [31:0] square_major_q;
  logic [31:0] square_minor_q;

  rdoq_clkgate u_gate_s11 (.clk(clk), .en((~stall & valid[SQUARE_IN]) | rst), .scan_en(scan_en), .gclk(clk_s11));

  always_ff @(posedge clk_s11) begin
    square_major_q <= square(abs_major_q);
    square_minor_q <= square(abs_minor_q);
    cb_rebuilt_q[SQUARE_IN+1] <= cb_rebuilt_q[SQUARE_IN];
    cr_rebuilt_q[SQUARE_IN+1] <= cr_rebuilt_q[SQUARE_IN];
  end

  // stage 12: error and outputs
  logic clk_s12;

  rdoq_clkgate u_gate_s12 (.clk(clk), .en((~stall & valid[LAST-1]) | rst), .scan_en(scan_en), .gclk(clk_s12));

  always_ff @(posedge clk_s12) begin
    out_err <= 33'(square_major_q) + 33'(square_minor_q);
    cb_rebuilt_q[LAST] <= cb_rebuilt_q[LAST-1];
    cr_rebuilt_q[LAST] <= cr_rebuilt_q[LAST-1];
  end

  assign out_valid = valid[LAST];
  assign out_level = level_q[LAST];
  assign out_cb = cb_rebuilt_q[LAST];
  assign out_cr = cr_rebuilt_q[LAST];

endmodule
