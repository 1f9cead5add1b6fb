// Dequantization and clip of COUNT levels that differ from a common base by a
// small offset. Each level is base + offset in quantizer Q0 or Q1, or zero.
// Since dz = 2 * level - q differs from 2 * base by at most 4, the one product
// base * ls serves every level and each adds its own small multiple of ls.
module rdoq_dequant #(
  parameter int COUNT = 1
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          stall,
  input  logic                          scan_en,
  input  logic [2:0]                    valid,
  input  logic [14:0]                   base,
  input  logic [COUNT-1:0][1:0]         offset,
  input  logic [COUNT-1:0]              quant1,
  input  logic [COUNT-1:0]              zero,
  input  logic                          neg,
  input  logic [6:0]                    ls,
  input  logic signed [5:0]             shift,
  output logic [COUNT-1:0][15:0]        level
);

  // stage 1: base * ls and (dz - 2 * base) * ls
  logic               base_nonzero;
  logic signed [3:0]  step [COUNT];

  assign base_nonzero = (base != 15'd0);

  always_comb begin
    for (int i = 0; i < COUNT; i++)
      step[i] = 4'(2 * offset[i]) - 4'(quant1[i] && (base_nonzero || offset[i] != 2'd0));
  end

  logic                           clk_s1;
  logic [21:0]                    scaled_q;
  logic signed [10:0]             step_scaled_q [COUNT];
  logic [COUNT-1:0]               keep_q1;
  logic                           neg_q1;
  logic signed [5:0]              shift_q1;

  rdoq_clkgate u_gate_s1 (.clk(clk), .en((~stall & valid[0]) | rst), .scan_en(scan_en), .gclk(clk_s1));

  always_ff @(posedge clk_s1) begin
    scaled_q <= base * ls;
    for (int i = 0; i < COUNT; i++)
      step_scaled_q[i] <= step[i] * $signed({1'b0, ls});
    keep_q1 <= ~zero;
    neg_q1 <= neg;
    shift_q1 <= shift;
  end

  // stage 2: sign and rounding, using -(a + b) = ~a + ~b + 2
  logic signed [24:0] rounding;
  logic signed [24:0] sign_mask;
  logic signed [24:0] value [COUNT];

  assign rounding = (shift_q1 > 6'sd0) ? (25'sd1 <<< (shift_q1 - 6'sd1)) : 25'sd0;
  assign sign_mask = {25{neg_q1}};

  always_comb begin
    for (int i = 0; i < COUNT; i++) begin
      logic signed [24:0] doubled;
      logic signed [24:0] extra;
      doubled = keep_q1[i] ? 25'({scaled_q, 1'b0}) : 25'sd0;
      extra = keep_q1[i] ? 25'(step_scaled_q[i]) : 25'sd0;
      value[i] = (doubled ^ sign_mask) + (extra ^ sign_mask) + rounding + (neg_q1 ? 25'sd2 : 25'sd0);
    end
  end

  logic                     clk_s2;
  logic signed [24:0]       value_q [COUNT];
  logic signed [5:0]        shift_q2;

  rdoq_clkgate u_gate_s2 (.clk(clk), .en((~stall & valid[1]) | rst), .scan_en(scan_en), .gclk(clk_s2));

  always_ff @(posedge clk_s2) begin
    value_q <= value;
    shift_q2 <= shift_q1;
  end

  // stage 3: shift right by dq_shift, or left by -dq_shift, and clip
  logic [3:0]         right_amount;
  logic [4:0]         left_amount;
  logic signed [15:0] clipped [COUNT];

  assign right_amount = (shift_q2 > 6'sd0) ? 4'(shift_q2) : 4'd0;
  assign left_amount = (shift_q2 > 6'sd0) ? 5'd0 : 5'(-shift_q2);

  always_comb begin
    for (int i = 0; i < COUNT; i++) begin
      logic signed [44:0] wide;
      wide = 45'(value_q[i] >>> right_amount) <<< left_amount;
      if (wide > 45'sd32767)
        clipped[i] = 16'sd32767;
      else if (wide < -45'sd32768)
        clipped[i] = -16'sd32768;
      else
        clipped[i] = wide[15:0];
    end
  end

  logic clk_s3;

  rdoq_clkgate u_gate_s3 (.clk(clk), .en((~stall & valid[2]) | rst), .scan_en(scan_en), .gclk(clk_s3));

  always_ff @(posedge clk_s3) begin
    for (int i = 0; i < COUNT; i++)
      level[i] <= clipped[i];
  end

endmodule
