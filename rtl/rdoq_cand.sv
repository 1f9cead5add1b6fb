// Candidate levels of both quantizers from the joint coefficient magnitude.
// The product a * qs is spread over two stages by three 5-bit slices of qs.
// Every candidate but index 0 is base plus an offset of 0 to 2, which lets the
// dequantizer share one multiply. Q0 index 1 is base itself, and offset holds
// Q0 index 2, Q1 index 1 and Q1 index 2 in that order.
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

  // partial products
  logic        clk_stage1;
  logic [20:0] low_q;
  logic [20:0] middle_q;
  logic [20:0] high_q;
  logic [5:0]  q_shift_q1;

  rdoq_clkgate u_gate_stage1 (.clk(clk), .en((~stall & valid[0]) | rst), .scan_en(scan_en), .gclk(clk_stage1));

  always_ff @(posedge clk_stage1) begin
    low_q <= mag * qs[4:0];
    middle_q <= mag * qs[9:5];
    high_q <= mag * qs[14:10];
    q_shift_q1 <= q_shift;
  end

  // a * qs, below 2^30
  logic        clk_stage2;
  logic [29:0] product_q;
  logic [5:0]  q_shift_q2;

  rdoq_clkgate u_gate_stage2 (.clk(clk), .en((~stall & valid[1]) | rst), .scan_en(scan_en), .gclk(clk_stage2));

  always_ff @(posedge clk_stage2) begin
    product_q <= 30'(low_q) + (30'(middle_q) << 5) + (30'(high_q) << 10);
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
