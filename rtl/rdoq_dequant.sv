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

  // stage 1: base * ls in two parts, |dz - 2 * base| * ls, and the rounding
  logic       base_nonzero;
  logic [9:0] step_scaled [COUNT];
  logic       step_neg [COUNT];

  assign base_nonzero = (base != 15'd0);

  // dz - 2 * base = 2 * offset - q lies in -1 to 4
  always_comb begin
    for (int i = 0; i < COUNT; i++) begin
      logic quant_step;
      quant_step = quant1[i] && (base_nonzero || offset[i] != 2'd0);
      step_neg[i] = quant_step && offset[i] == 2'd0;
      case ({offset[i], quant_step})
        3'b000: step_scaled[i] = 10'd0;
        3'b001: step_scaled[i] = 10'(ls);
        3'b010: step_scaled[i] = 10'(ls) << 1;
        3'b011: step_scaled[i] = 10'(ls);
        3'b100: step_scaled[i] = 10'(ls) << 2;
        default: step_scaled[i] = (10'(ls) << 1) + 10'(ls);
      endcase
    end
  end

  logic              clk_s1;
  logic [24:0]       scaled_low_q;
  logic [24:0]       scaled_high_q;
  logic [24:0]       step_scaled_q [COUNT];
  logic [COUNT-1:0]  step_minus_q;
  logic [COUNT-1:0]  keep_q1;
  logic              neg_q1;
  logic [7:0]        rounding_q;
  logic signed [5:0] shift_q1;

  rdoq_clkgate u_gate_s1 (.clk(clk), .en((~stall & valid[0]) | rst), .scan_en(scan_en), .gclk(clk_s1));

  // the sign of the level is applied here as an inversion, its +1 later
  always_ff @(posedge clk_s1) begin
    scaled_low_q <= (25'(base * ls[3:0]) << 1) ^ {25{neg}};
    scaled_high_q <= (25'(base * ls[6:4]) << 5) ^ {25{neg}};
    for (int i = 0; i < COUNT; i++) begin
      step_scaled_q[i] <= 25'(step_scaled[i]) ^ {25{neg ^ step_neg[i]}};
      step_minus_q[i] <= neg ^ step_neg[i];
    end
    keep_q1 <= ~zero;
    neg_q1 <= neg;
    rounding_q <= (shift > 6'sd0) ? 8'd1 << (shift - 6'sd1) : 8'd0;
    shift_q1 <= shift;
  end

  // stage 2: +-(2 * base * ls +- step) + rounding
  logic signed [24:0] value [COUNT];

  always_comb begin
    for (int i = 0; i < COUNT; i++) begin
      logic [24:0] keep_mask;
      logic [24:0] carries;
      keep_mask = {25{keep_q1[i]}};
      carries = keep_q1[i] ? 25'(neg_q1) + 25'(neg_q1) + 25'(step_minus_q[i]) : 25'd0;
      value[i] = (scaled_low_q & keep_mask) + (scaled_high_q & keep_mask) + (step_scaled_q[i] & keep_mask)
               + 25'(rounding_q) + carries;
    end
  end

  logic               clk_s2;
  logic signed [24:0] value_q [COUNT];
  logic signed [5:0]  shift_q2;

  rdoq_clkgate u_gate_s2 (.clk(clk), .en((~stall & valid[1]) | rst), .scan_en(scan_en), .gclk(clk_s2));

  always_ff @(posedge clk_s2) begin
    value_q <= value;
    shift_q2 <= shift_q1;
  end

  // Stage 3: shift right by dq_shift, or left by -dq_shift, and clip. A left
  // shift by s keeps the value only when bits 24 to 15 - s all equal the
  // sign, and above 15 only zero is kept.
  logic [3:0]  right_amount;
  logic [4:0]  left_amount;
  logic [24:0] kept_bits;

  assign right_amount = (shift_q2 > 6'sd0) ? 4'(shift_q2) : 4'd0;
  assign left_amount = (shift_q2 > 6'sd0) ? 5'd0 : 5'(-shift_q2);
  assign kept_bits = (left_amount > 5'd15) ? 25'd0 : ~(25'h1ffffff << (5'd15 - left_amount));

  logic signed [15:0] clipped [COUNT];

  always_comb begin
    for (int i = 0; i < COUNT; i++) begin
      logic signed [24:0] right;
      logic               sign;
      logic               fits;
      right = value_q[i] >>> right_amount;
      sign = right[24];
      fits = (((right ^ {25{sign}}) & ~kept_bits) == 25'd0) && !(sign && left_amount > 5'd15);
      if (fits)
        clipped[i] = right[15:0] << left_amount;
      else
        clipped[i] = sign ? -16'sd32768 : 16'sd32767;
    end
  end

  logic clk_s3;

  rdoq_clkgate u_gate_s3 (.clk(clk), .en((~stall & valid[2]) | rst), .scan_en(scan_en), .gclk(clk_s3));

  always_ff @(posedge clk_s3) begin
    for (int i = 0; i < COUNT; i++)
      level[i] <= clipped[i];
  end

endmodule
