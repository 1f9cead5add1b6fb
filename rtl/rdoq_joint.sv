// Joint coefficient of one mode as magnitude and sign, in three stages. We
// carry |t| rather than t so that the candidates never need a negation. For a
// negative t the rounding constant is one less, which gives the same floor as
// the signed formula. Modes 1 and 3 scale |t| by 13107 = 51 * 257.
module rdoq_joint #(
  parameter int MODE = 0
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               stall,
  input  logic               scan_en,
  input  logic [2:0]         valid,
  input  logic [1:0]         mode,
  input  logic               csign,
  input  logic signed [15:0] cb,
  input  logic signed [15:0] cr,
  output logic [15:0]        mag,
  output logic               neg
);

  // t and -t
  logic signed [18:0] major;
  logic signed [18:0] minor;
  logic signed [18:0] minor_term;
  logic signed [18:0] t_pos;
  logic signed [18:0] t_neg;
  logic [1:0]         joint_mode;
  logic               pair_mode;

  // a lane fixes its mode by parameter, and MODE 0 takes it from the port
  assign joint_mode = (MODE == 0) ? mode : 2'(MODE);
  assign pair_mode = (joint_mode == 2'd2);

  always_comb begin
    if (pair_mode) begin
      major = 19'(cb);
      minor = 19'(cr);
    end else if (joint_mode == 2'd3) begin
      major = 19'(cr) <<< 2;
      minor = 19'(cb) <<< 1;
    end else begin
      major = 19'(cb) <<< 2;
      minor = 19'(cr) <<< 1;
    end
  end

  // -t is formed beside t as ~a + ~b + 2 - c, where c is the carry of s = -1
  assign minor_term = minor ^ {19{csign}};
  assign t_pos = major + minor_term + 19'(csign);
  assign t_neg = ~major + ~minor_term + 19'(2 - 32'(csign));

  logic               clk_stage1;
  logic [17:0]        t_mag_q;
  logic               t_neg_q;
  logic               pair_mode_q1;

  rdoq_clkgate u_gate_stage1 (.clk(clk), .en((~stall & valid[0]) | rst), .scan_en(scan_en), .gclk(clk_stage1));

  always_ff @(posedge clk_stage1) begin
    t_neg_q <= t_pos[18];
    t_mag_q <= t_pos[18] ? t_neg[17:0] : t_pos[17:0];
    pair_mode_q1 <= pair_mode;
  end

  // 51 * |t|, or the mode 2 magnitude
  logic [23:0] times51;
  logic [17:0] pair_round;
  logic [15:0] pair_mag;
  logic        level_neg;

  assign times51 = (24'(t_mag_q) << 5) + (24'(t_mag_q) << 4) + (24'(t_mag_q) << 1) + 24'(t_mag_q);
  assign pair_round = t_mag_q + 18'(!t_neg_q);
  assign pair_mag = (!t_neg_q && pair_round[17:16] != 2'd0) ? 16'd32767 : pair_round[16:1];

  // a negative t that rounds to zero still gives a positive level
  assign level_neg = t_neg_q & (t_mag_q >= (pair_mode_q1 ? 18'd2 : 18'd3));

  logic        clk_stage2;
  logic [23:0] partial_q;
  logic        t_neg_q2;
  logic        level_neg_q2;
  logic        pair_mode_q2;

  rdoq_clkgate u_gate_stage2 (.clk(clk), .en((~stall & valid[1]) | rst), .scan_en(scan_en), .gclk(clk_stage2));

  always_ff @(posedge clk_stage2) begin
    partial_q <= pair_mode_q1 ? 24'(pair_mag) : times51;
    t_neg_q2 <= t_neg_q;
    level_neg_q2 <= level_neg;
    pair_mode_q2 <= pair_mode_q1;
  end

  // times 257, round and clip
  logic [31:0] scaled;
  logic [15:0] limit;
  logic [15:0] joint_mag;

  assign scaled = (32'(partial_q) << 8) + 32'(partial_q) + (t_neg_q2 ? 32'd32767 : 32'd32768);
  assign limit = t_neg_q2 ? 16'd32768 : 16'd32767;
  assign joint_mag = (scaled[31:16] > limit) ? limit : scaled[31:16];

  logic clk_stage3;

  rdoq_clkgate u_gate_stage3 (.clk(clk), .en((~stall & valid[2]) | rst), .scan_en(scan_en), .gclk(clk_stage3));

  always_ff @(posedge clk_stage3) begin
    mag <= pair_mode_q2 ? partial_q[15:0] : joint_mag;
    neg <= level_neg_q2;
  end

endmodule
