// One reconstruction unit gives, for a pair with its quantizer state and
// candidate index, the level and the decoder's Cb' and Cr', RECON_DEPTH cycles
// later. The operands in in_op belong to a whole TU and are not pipelined, so
// they must stay unchanged from a TU's first input until its last output.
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
  output logic [15:0] out_cr
);

  // stage k is register k after the inputs
  localparam int CAND_IN = 3;
  localparam int DEQUANT_IN = 6;
  localparam int REBUILD_IN = 9;
  localparam int LAST = REBUILD_IN + 1;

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

  // selection and sign beside the units
  // A flop has only the QN output, so every copy stage stores the inverse of
  // the stage before, which leaves no inverter between them. The *_held
  // arrays are inverted at even stages, and the *_q views undo that.
  logic [DEQUANT_IN:1][1:0]    state_held;
  logic [DEQUANT_IN:1][1:0]    cand_held;
  logic [DEQUANT_IN:CAND_IN+1] neg_held;

  logic [DEQUANT_IN:1][1:0]    state_q;
  logic [DEQUANT_IN:1][1:0]    cand_q;
  logic                        joint_neg;
  logic [DEQUANT_IN:CAND_IN+1] neg_q;

  for (genvar stage = 1; stage <= DEQUANT_IN; stage++) begin : g_stage
    localparam logic EVEN = 1'(1 - stage % 2);

    logic clk_stage;

    rdoq_clkgate u_gate (.clk(clk), .en((~stall & stage_valid[stage-1]) | rst), .scan_en(scan_en), .gclk(clk_stage));

    if (stage == 1) begin : g_input
      always_ff @(posedge clk_stage) begin
        state_held[1] <= in_state;
        cand_held[1] <= in_cand;
      end
    end else begin : g_select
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

    assign state_q[stage] = state_held[stage] ^ {2{EVEN}};
    assign cand_q[stage] = cand_held[stage] ^ {2{EVEN}};

    if (stage > CAND_IN) begin : g_sign_view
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
    .qs      (in_op.qs),
    .q_shift (in_op.q_shift),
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
    .ls      (in_op.ls),
    .shift   (in_op.dq_shift),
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

  // rebuilt planes (stage 10)
  logic [1:0]  mode;
  logic        csign;
  logic [15:0] half_rebuilt;
  logic [15:0] minor_rebuilt;

  assign mode = in_op.mode;
  assign csign = in_op.csign;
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

  logic clk_rebuilt;

  rdoq_clkgate u_gate_rebuilt (.clk(clk), .en((~stall & valid[REBUILD_IN]) | rst), .scan_en(scan_en), .gclk(clk_rebuilt));

  always_ff @(posedge clk_rebuilt) begin
    out_cb <= (mode == 2'd3) ? minor_rebuilt : rebuilt_level;
    out_cr <= (mode == 2'd3) ? rebuilt_level : minor_rebuilt;
  end

  assign out_valid = valid[LAST];
  assign out_level = level_out;

endmodule
