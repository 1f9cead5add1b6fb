// Candidate levels of both quantizers from the joint coefficient magnitude.
// The product a * qs leaves the first stage as a sum and a carry word of a
// carry-save tree, and the second stage adds them. Every candidate but index 0
// is base plus an offset of 0 to 2, which lets the dequantizer share one
// multiply. Q0 index 1 is base itself, and offset holds Q0 index 2, Q1 index 1
// and Q1 index 2 in that order.
module rdoq_cand (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 stall,
  input  logic                 scan_en,
  input  logic [2:0]           valid,
  input  logic [15:0]          mag,
  input  logic [14:0]          qs,
  input  logic [5:0]           q_shift,
  output logic [14:0]          base,
  output logic [2:0][1:0]      offset
);

  // Full adders of the carry-save tree. The tree has no carry chain, and a
  // plain '*' here would end in a carry-propagate adder that does not fit
  // beside the operand select.
  function automatic logic [1:0][29:0] compress(input logic [29:0] a, input logic [29:0] b, input logic [29:0] c);
    logic [29:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {majority[28:0], 1'b0, a ^ b ^ c};
  endfunction

  // partial products, 15 rows in six levels of full adders
  logic [14:0][29:0] row;
  logic [9:0][29:0]  level1;
  logic [6:0][29:0]  level2;
  logic [4:0][29:0]  level3;
  logic [3:0][29:0]  level4;
  logic [2:0][29:0]  level5;
  logic [1:0][29:0]  level6;

  for (genvar i = 0; i < 15; i++) begin : g_row
    assign row[i] = qs[i] ? 30'(mag) << i : 30'd0;
  end

  assign level1[1:0] = compress(row[0], row[1], row[2]);
  assign level1[3:2] = compress(row[3], row[4], row[5]);
  assign level1[5:4] = compress(row[6], row[7], row[8]);
  assign level1[7:6] = compress(row[9], row[10], row[11]);
  assign level1[9:8] = compress(row[12], row[13], row[14]);

  assign level2[1:0] = compress(level1[0], level1[1], level1[2]);
  assign level2[3:2] = compress(level1[3], level1[4], level1[5]);
  assign level2[5:4] = compress(level1[6], level1[7], level1[8]);
  assign level2[6] = level1[9];

  assign level3[1:0] = compress(level2[0], level2[1], level2[2]);
  assign level3[3:2] = compress(level2[3], level2[4], level2[5]);
  assign level3[4] = level2[6];

  assign level4[1:0] = compress(level3[0], level3[1], level3[2]);
  assign level4[3:2] = level3[4:3];

  assign level5[1:0] = compress(level4[0], level4[1], level4[2]);
  assign level5[2] = level4[3];

  assign level6 = compress(level5[0], level5[1], level5[2]);

  logic        clk_stage1;
  logic [29:0] sum_q;
  logic [29:0] carry_q;
  logic [5:0]  q_shift_q1;

  rdoq_clkgate u_gate_stage1 (.clk(clk), .en((~stall & valid[0]) | rst), .scan_en(scan_en), .gclk(clk_stage1));

  always_ff @(posedge clk_stage1) begin
    sum_q <= level6[0];
    carry_q <= level6[1];
    q_shift_q1 <= q_shift;
  end

  // a * qs, below 2^30
  logic        clk_stage2;
  logic [29:0] product_q;
  logic [5:0]  q_shift_q2;

  rdoq_clkgate u_gate_stage2 (.clk(clk), .en((~stall & valid[1]) | rst), .scan_en(scan_en), .gclk(clk_stage2));

  always_ff @(posedge clk_stage2) begin
    product_q <= sum_q + carry_q;
    q_shift_q2 <= q_shift_q1;
  end

  // z >> 1 and (z + 1) >> 1, clipped
  logic [17:0] z;
  logic [16:0] half;
  logic        odd;
  logic        full;
  logic        near_full;

  assign z = 18'(product_q >> q_shift_q2);
  assign half = z[17:1];
  assign odd = z[0];
  assign full = (half >= 17'd32767);
  assign near_full = (half == 17'd32766);

  logic clk_stage3;

  rdoq_clkgate u_gate_stage3 (.clk(clk), .en((~stall & valid[2]) | rst), .scan_en(scan_en), .gclk(clk_stage3));

  always_ff @(posedge clk_stage3) begin
    base <= full ? 15'd32767 : half[14:0];
    offset[0] <= full ? 2'd0 : 2'd1;
    offset[1] <= (odd & ~full) ? 2'd1 : 2'd0;
    offset[2] <= full ? 2'd0 : (near_full | ~odd) ? 2'd1 : 2'd2;
  end

endmodule
