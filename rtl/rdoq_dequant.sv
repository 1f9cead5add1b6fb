// Dequantization and clip of COUNT levels that differ from a common base by a
// small offset. Each level is base + offset in quantizer Q0 or Q1, or zero.
// Since dz = 2 * level - q lies within 4 of 2 * base, the one product base * ls
// serves every level, and each adds its own small multiple of ls.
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

  // products and rounding constant
  logic                  base_nonzero;
  logic [COUNT-1:0][9:0] step_scaled;
  logic [COUNT-1:0]      step_neg;

  assign base_nonzero = (base != 15'd0);

  // (dz - 2 * base) * ls, with dz - 2 * base from -1 to 4
  for (genvar i = 0; i < COUNT; i++) begin : g_step
    logic quant_step;

    assign quant_step = quant1[i] && (base_nonzero || offset[i] != 2'd0);
    assign step_neg[i] = quant_step && offset[i] == 2'd0;

    always_comb begin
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

  // 2 * base * ls as a sum and a carry word, from seven rows in four levels
  // of full adders, so that the first stage holds no carry chain
  function automatic logic [1:0][24:0] compress(input logic [24:0] a, input logic [24:0] b, input logic [24:0] c);
    logic [24:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {majority[23:0], 1'b0, a ^ b ^ c};
  endfunction

  logic [6:0][24:0] row;
  logic [4:0][24:0] level1;
  logic [3:0][24:0] level2;
  logic [2:0][24:0] level3;
  logic [1:0][24:0] level4;

  for (genvar i = 0; i < 7; i++) begin : g_row
    assign row[i] = ls[i] ? 25'(base) << (i + 1) : 25'd0;
  end

  assign level1[1:0] = compress(row[0], row[1], row[2]);
  assign level1[3:2] = compress(row[3], row[4], row[5]);
  assign level1[4] = row[6];

  assign level2[1:0] = compress(level1[0], level1[1], level1[2]);
  assign level2[3:2] = level1[4:3];

  assign level3[1:0] = compress(level2[0], level2[1], level2[2]);
  assign level3[2] = level2[3];

  assign level4 = compress(level3[0], level3[1], level3[2]);

  logic                  clk_stage1;
  logic [24:0]           scaled_low_q;
  logic [24:0]           scaled_high_q;
  logic [COUNT-1:0][9:0] step_scaled_q;
  logic [COUNT-1:0]      step_minus_q;
  logic [COUNT-1:0]      keep_q1;
  logic                  neg_q1;
  logic [7:0]            rounding_q;
  logic signed [5:0]     shift_q1;

  rdoq_clkgate u_gate_stage1 (.clk(clk), .en((~stall & valid[0]) | rst), .scan_en(scan_en), .gclk(clk_stage1));

  // A negative level inverts both words here and adds the +2 of their
  // negation in the next stage, to keep the inversion out of the adder.
  always_ff @(posedge clk_stage1) begin
    scaled_low_q <= level4[0] ^ {25{neg}};
    scaled_high_q <= level4[1] ^ {25{neg}};
    step_scaled_q <= step_scaled;
    step_minus_q <= step_neg ^ {COUNT{neg}};
    keep_q1 <= ~zero;
    neg_q1 <= neg;
    rounding_q <= (shift > 6'sd0) ? 8'd1 << (shift - 6'sd1) : 8'd0;
    shift_q1 <= shift;
  end

  // signed product plus rounding
  logic [COUNT-1:0][24:0] value;

  for (genvar i = 0; i < COUNT; i++) begin : g_value
    logic [24:0] keep_mask;
    logic [24:0] step_term;
    logic [24:0] carries;

    assign keep_mask = {25{keep_q1[i]}};
    assign step_term = (25'(step_scaled_q[i]) ^ {25{step_minus_q[i]}}) & keep_mask;
    assign carries = keep_q1[i] ? 25'(neg_q1) + 25'(neg_q1) + 25'(step_minus_q[i]) : 25'd0;
    assign value[i] = (scaled_low_q & keep_mask) + (scaled_high_q & keep_mask) + step_term + 25'(rounding_q) + carries;
  end

  logic                   clk_stage2;
  logic [COUNT-1:0][24:0] value_q;
  logic signed [5:0]      shift_q2;

  rdoq_clkgate u_gate_stage2 (.clk(clk), .en((~stall & valid[1]) | rst), .scan_en(scan_en), .gclk(clk_stage2));

  always_ff @(posedge clk_stage2) begin
    value_q <= value;
    shift_q2 <= shift_q1;
  end

  // Shift right by dq_shift or left by -dq_shift, then clip. A left shift by
  // s keeps the value only when bits 24 down to 15 - s all equal the sign, and
  // beyond 15 only zero is kept.
  logic [3:0]             right_amount;
  logic [4:0]             left_amount;
  logic [24:0]            kept_bits;
  logic [COUNT-1:0][15:0] clipped;

  assign right_amount = (shift_q2 > 6'sd0) ? 4'(shift_q2) : 4'd0;
  assign left_amount = (shift_q2 > 6'sd0) ? 5'd0 : 5'(-shift_q2);
  assign kept_bits = (left_amount > 5'd15) ? 25'd0 : ~(25'h1ffffff << (5'd15 - left_amount));

  for (genvar i = 0; i < COUNT; i++) begin : g_clip
    logic [24:0] right;
    logic        sign;
    logic        fits;

    assign right = $signed(value_q[i]) >>> right_amount;
    assign sign = right[24];
    assign fits = (((right ^ {25{sign}}) & ~kept_bits) == 25'd0) && !(sign && left_amount > 5'd15);
    assign clipped[i] = fits ? right[15:0] << left_amount : (sign ? 16'h8000 : 16'h7fff);
  end

  // levels are held inverted, so that their users read them from QN
  logic                   clk_stage3;
  logic [COUNT-1:0][15:0] level_n;

  rdoq_clkgate u_gate_stage3 (.clk(clk), .en((~stall & valid[2]) | rst), .scan_en(scan_en), .gclk(clk_stage3));

  always_ff @(posedge clk_stage3)
    level_n <= ~clipped;

  assign level = ~level_n;

endmodule
