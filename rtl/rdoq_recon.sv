// One reconstruction unit gives, for a pair with its quantizer state and
// candidate index, the level, the decoder's Cb' and Cr' and the squared error
// over both planes, RECON_DEPTH cycles later. The joint mode and operands come
// with each input, so the unit can change mode from one cycle to the next.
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

  // stage k is register k after the inputs
  localparam int CAND_IN = 3;
  localparam int DEQUANT_IN = 6;
  localparam int REBUILD_IN = 9;
  localparam int LAST = 12;

  // valid chain
  logic [LAST:1] valid;
  logic [LAST:0] stage_valid;
  logic          clk_ctrl;

  assign stage_valid = {valid, in_valid};

  rdoq_clkgate u_gate_ctrl (.clk(clk), .en(~stall | rst), .scan_en(scan_en), .gclk(clk_ctrl));

  always_ff @(posedge clk_ctrl) begin
    if (rst)
      valid <= '0;
    else
      valid <= {valid[LAST-1:1], in_valid};
  end

  // pair, selection and operands beside the units
  // A flop has only the QN output, so every copy stage stores the inverse of
  // the stage before, which leaves no inverter between them. The *_held
  // arrays are inverted at even stages, and the *_q views undo that.
  logic [REBUILD_IN:1][15:0]   cb_held;
  logic [REBUILD_IN:1][15:0]   cr_held;
  mode_op_t [REBUILD_IN:1]     op_held;
  logic [DEQUANT_IN:1][1:0]    state_held;
  logic [DEQUANT_IN:1][1:0]    cand_held;
  logic [DEQUANT_IN:CAND_IN+1] neg_held;

  logic [REBUILD_IN:1][15:0]   cb_q;
  logic [REBUILD_IN:1][15:0]   cr_q;
  mode_op_t [REBUILD_IN:1]     op_q;
  logic [DEQUANT_IN:1][1:0]    state_q;
  logic [DEQUANT_IN:1][1:0]    cand_q;
  logic                        joint_neg;
  logic [DEQUANT_IN:CAND_IN+1] neg_q;

  for (genvar stage = 1; stage <= REBUILD_IN; stage++) begin : g_stage
    localparam logic EVEN = 1'(1 - stage % 2);

    logic clk_stage;

    rdoq_clkgate u_gate (.clk(clk), .en((~stall & stage_valid[stage-1]) | rst), .scan_en(scan_en), .gclk(clk_stage));

    if (stage == 1) begin : g_input
      always_ff @(posedge clk_stage) begin
        cb_held[1] <= in_cb;
        cr_held[1] <= in_cr;
        op_held[1] <= in_op;
        state_held[1] <= in_state;
        cand_held[1] <= in_cand;
      end
    end else begin : g_carry
      always_ff @(posedge clk_stage) begin
        cb_held[stage] <= ~cb_held[stage-1];
        cr_held[stage] <= ~cr_held[stage-1];
        op_held[stage] <= ~op_held[stage-1];
      end
    end

    if (stage > 1 && stage <= DEQUANT_IN) begin : g_select
      always_ff @(posedge clk_stage) begin
        state_held[stage] <= ~state_held[stage-1];
        cand_held[stage] <= ~cand_held[stage-1];
      end
    end

    if (stage == CAND_IN + 1) begin : g_sign_first
      always_ff @(posedge clk_stage)
        neg_held[stage] <= joint_neg ^ EVEN;
    end

    if (stage > CAND_IN + 1 && stage <= DEQUANT_IN) begin : g_sign
      always_ff @(posedge clk_stage)
        neg_held[stage] <= ~neg_held[stage-1];
    end

    assign cb_q[stage] = cb_held[stage] ^ {16{EVEN}};
    assign cr_q[stage] = cr_held[stage] ^ {16{EVEN}};
    assign op_q[stage] = op_held[stage] ^ {$bits(mode_op_t){EVEN}};

    if (stage <= DEQUANT_IN) begin : g_select_view
      assign state_q[stage] = state_held[stage] ^ {2{EVEN}};
      assign cand_q[stage] = cand_held[stage] ^ {2{EVEN}};
    end

    if (stage > CAND_IN && stage <= DEQUANT_IN) begin : g_sign_view
      assign neg_q[stage] = neg_held[stage] ^ EVEN;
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
    .valid   (stage_valid[2:0]),
    .mode    (in_op.mode),
    .csign   (in_op.csign),
    .cb      (in_cb),
    .cr      (in_cr),
    .mag     (joint_mag),
    .neg     (joint_neg)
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

  // chosen candidate, index 0 is zero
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

  logic [15:0] rebuilt_level;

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
    .level   (rebuilt_level)
  );

  // signed level beside the dequantizer
  logic                           clk_level;
  logic [14:0]                    magnitude_q;
  logic                           level_neg_q;
  logic [LAST:DEQUANT_IN+2][15:0] level_held;
  logic [15:0]                    level_out;

  rdoq_clkgate u_gate_level (.clk(clk), .en((~stall & valid[DEQUANT_IN]) | rst), .scan_en(scan_en), .gclk(clk_level));

  always_ff @(posedge clk_level) begin
    magnitude_q <= magnitude;
    level_neg_q <= neg_q[DEQUANT_IN];
  end

  for (genvar stage = DEQUANT_IN + 2; stage <= LAST; stage++) begin : g_level
    logic clk_stage;

    rdoq_clkgate u_gate (.clk(clk), .en((~stall & valid[stage-1]) | rst), .scan_en(scan_en), .gclk(clk_stage));

    if (stage == DEQUANT_IN + 2) begin : g_sign
      always_ff @(posedge clk_stage)
        level_held[stage] <= level_neg_q ? -16'(magnitude_q) : 16'(magnitude_q);
    end else begin : g_carry
      always_ff @(posedge clk_stage)
        level_held[stage] <= ~level_held[stage-1];
    end
  end

  assign level_out = level_held[LAST] ^ {16{1'((LAST - DEQUANT_IN - 2) % 2)}};

  // rebuilt planes and errors (stage 10)
  logic [1:0]  mode;
  logic        csign;
  logic [15:0] half_rebuilt;
  logic [15:0] minor_rebuilt;
  logic [17:0] rebuilt;
  logic [17:0] major;
  logic [17:0] minor;
  logic [17:0] term;
  logic        carry;
  logic [17:0] major_pos;
  logic [17:0] major_neg;
  logic [17:0] minor_pos;
  logic [17:0] minor_neg;

  assign mode = op_q[REBUILD_IN].mode;
  assign csign = op_q[REBUILD_IN].csign;
  assign rebuilt = 18'($signed(rebuilt_level));
  assign half_rebuilt = (mode == 2'd2) ? rebuilt_level : 16'($signed(rebuilt_level) >>> 1);

  // For s = -1, (s * d) >> 1 is ~(d >> 1) + ~d[0], and -d clips at 32767.
  always_comb begin
    if (!csign)
      minor_rebuilt = half_rebuilt;
    else if (mode == 2'd2)
      minor_rebuilt = ~half_rebuilt + {15'd0, rebuilt_level != 16'h8000};
    else
      minor_rebuilt = ~half_rebuilt + {15'd0, ~rebuilt_level[0]};
  end

  assign major = (mode == 2'd3) ? 18'($signed(cr_q[REBUILD_IN])) : 18'($signed(cb_q[REBUILD_IN]));
  assign minor = (mode == 2'd3) ? 18'($signed(cb_q[REBUILD_IN])) : 18'($signed(cr_q[REBUILD_IN]));

  // The error is formed from d directly, so it does not wait for minor'.
  assign term = csign ? 18'($signed(half_rebuilt)) : ~18'($signed(half_rebuilt));
  assign carry = !csign || ((mode == 2'd2) ? (rebuilt_level == 16'h8000) : rebuilt_level[0]);

  assign major_pos = major + ~rebuilt + 18'd1;
  assign major_neg = rebuilt + ~major + 18'd1;
  assign minor_pos = minor + term + 18'(carry);
  assign minor_neg = ~minor + ~term + 18'(2 - 32'(carry));

  logic                       clk_stage10;
  logic [15:0]                abs_major_q;
  logic [15:0]                abs_minor_q;
  // the middle stage of the rebuilt planes holds them inverted
  logic [LAST:REBUILD_IN+1][15:0] cb_rebuilt_q;
  logic [LAST:REBUILD_IN+1][15:0] cr_rebuilt_q;

  rdoq_clkgate u_gate_stage10 (.clk(clk), .en((~stall & valid[REBUILD_IN]) | rst), .scan_en(scan_en), .gclk(clk_stage10));

  always_ff @(posedge clk_stage10) begin
    abs_major_q <= major_pos[17] ? major_neg[15:0] : major_pos[15:0];
    abs_minor_q <= minor_pos[17] ? minor_neg[15:0] : minor_pos[15:0];
    cb_rebuilt_q[REBUILD_IN+1] <= (mode == 2'd3) ? minor_rebuilt : rebuilt_level;
    cr_rebuilt_q[REBUILD_IN+1] <= (mode == 2'd3) ? rebuilt_level : minor_rebuilt;
  end

  // square parts (stage 11)
  // x * x is split at bit 8 into xh * xh, xh * xl and xl * xl, each a small
  // product, and the next stage adds the six parts of both planes in one
  // expression. A 16-bit square in one stage does not fit the cycle after
  // placement. The 8-bit squares add each cross product x[i] * x[j] once,
  // one place higher, because it occurs twice.
  function automatic logic [15:0] square8(input logic [7:0] x);
    logic [127:0] rows;
    for (int i = 0; i < 8; i++) begin
      logic [15:0] row;
      row = 16'(x[i]) << (2 * i);
      for (int j = i + 1; j < 8; j++)
        row[i + j + 1] = x[i] & x[j];
      rows[16*i +: 16] = row;
    end
    return rows[0 +: 16] + rows[16 +: 16] + rows[32 +: 16] + rows[48 +: 16]
         + rows[64 +: 16] + rows[80 +: 16] + rows[96 +: 16] + rows[112 +: 16];
  endfunction

  // xh * xl as eight rows in four levels of full adders and one adder,
  // which is faster here than the Booth multiplier
  function automatic logic [15:0] cross8(input logic [7:0] a, input logic [7:0] b);
    logic [127:0] rows;
    logic [15:0]  sum1;
    logic [15:0]  carry1;
    logic [15:0]  sum2;
    logic [15:0]  carry2;
    logic [15:0]  sum3;
    logic [15:0]  carry3;
    logic [15:0]  sum4;
    logic [15:0]  carry4;
    logic [15:0]  sum5;
    logic [15:0]  carry5;
    logic [15:0]  sum6;
    logic [15:0]  carry6;
    for (int k = 0; k < 8; k++)
      rows[16*k +: 16] = b[k] ? 16'(a) << k : 16'd0;
    sum1 = rows[0 +: 16] ^ rows[16 +: 16] ^ rows[32 +: 16];
    carry1 = ((rows[0 +: 16] & rows[16 +: 16]) | (rows[0 +: 16] & rows[32 +: 16]) | (rows[16 +: 16] & rows[32 +: 16])) << 1;
    sum2 = rows[48 +: 16] ^ rows[64 +: 16] ^ rows[80 +: 16];
    carry2 = ((rows[48 +: 16] & rows[64 +: 16]) | (rows[48 +: 16] & rows[80 +: 16]) | (rows[64 +: 16] & rows[80 +: 16])) << 1;
    sum3 = sum1 ^ carry1 ^ sum2;
    carry3 = ((sum1 & carry1) | (sum1 & sum2) | (carry1 & sum2)) << 1;
    sum4 = carry2 ^ rows[96 +: 16] ^ rows[112 +: 16];
    carry4 = ((carry2 & rows[96 +: 16]) | (carry2 & rows[112 +: 16]) | (rows[96 +: 16] & rows[112 +: 16])) << 1;
    sum5 = sum3 ^ carry3 ^ sum4;
    carry5 = ((sum3 & carry3) | (sum3 & sum4) | (carry3 & sum4)) << 1;
    sum6 = sum5 ^ carry5 ^ carry4;
    carry6 = ((sum5 & carry5) | (sum5 & carry4) | (carry5 & carry4)) << 1;
    return sum6 + carry6;
  endfunction

  function automatic logic [2:0][15:0] square_parts(input logic [15:0] x);
    return {square8(x[15:8]), cross8(x[15:8], x[7:0]), square8(x[7:0])};
  endfunction

  logic             clk_stage11;
  logic [2:0][15:0] parts_major_q;
  logic [2:0][15:0] parts_minor_q;

  rdoq_clkgate u_gate_stage11 (.clk(clk), .en((~stall & valid[REBUILD_IN+1]) | rst), .scan_en(scan_en), .gclk(clk_stage11));

  always_ff @(posedge clk_stage11) begin
    parts_major_q <= square_parts(abs_major_q);
    parts_minor_q <= square_parts(abs_minor_q);
    cb_rebuilt_q[REBUILD_IN+2] <= ~cb_rebuilt_q[REBUILD_IN+1];
    cr_rebuilt_q[REBUILD_IN+2] <= ~cr_rebuilt_q[REBUILD_IN+1];
  end

  // error and outputs (stage 12)
  logic clk_stage12;

  rdoq_clkgate u_gate_stage12 (.clk(clk), .en((~stall & valid[LAST-1]) | rst), .scan_en(scan_en), .gclk(clk_stage12));

  always_ff @(posedge clk_stage12) begin
    out_err <= (33'(parts_major_q[2]) << 16) + (33'(parts_major_q[1]) << 9) + 33'(parts_major_q[0])
             + (33'(parts_minor_q[2]) << 16) + (33'(parts_minor_q[1]) << 9) + 33'(parts_minor_q[0]);
    cb_rebuilt_q[LAST] <= ~cb_rebuilt_q[LAST-1];
    cr_rebuilt_q[LAST] <= ~cr_rebuilt_q[LAST-1];
  end

  assign out_valid = valid[LAST];
  assign out_level = level_out;
  assign out_cb = cb_rebuilt_q[LAST];
  assign out_cr = cr_rebuilt_q[LAST];

endmodule
