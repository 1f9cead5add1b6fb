// Add-compare-select of the four trellis states, one position a cycle, with
// the rate sum of each survivor path moved by the same select. The lower
// predecessor a wins over b when P[a] - P[b] <= Bn[b] - Bn[a]. We pass P[a],
// ~P[b] and Bn[a] - Bn[b] through one carry-save row, so the decision is the
// sign of one sum, which a tree of two-bit magnitude compares finds beside the
// two path sums.
module rdoq_acs (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  stall,
  input  logic                  scan_en,
  input  logic                  in_valid,
  input  logic                  in_first,
  input  logic [3:0][1:0][20:0] in_branch,
  input  logic [3:0][21:0]      in_diff,
  input  logic [3:0][1:0][10:0] in_rate,
  input  logic [3:0][1:0][1:0]  in_cand,
  output logic [3:0][23:0]      cost,
  output logic [3:0][20:0]      rate_sum,
  output logic [3:0]            pick,
  output logic [3:0][1:0]       cand
);

  localparam int WIDTH = 26;
  localparam int LEAVES = WIDTH / 2;
  localparam int LEVELS = $clog2(LEAVES);

  // The start of a TU and the renormalisation act on the adder inputs.
  // Clearing bit 23 of all four costs leaves their differences unchanged.
  logic              all_high;
  logic [3:0][23:0]  cost_in;
  logic [3:0][20:0]  rate_in;

  assign all_high = cost[0][23] & cost[1][23] & cost[2][23] & cost[3][23];

  for (genvar state = 0; state < 4; state++) begin : g_input
    localparam logic [23:0] START = (state == 0) ? 24'd0 : 24'd1 << 22;

    assign cost_in[state] = in_first ? START : {cost[state][23] & ~all_high, cost[state][22:0]};
    assign rate_in[state] = in_first ? 21'd0 : rate_sum[state];
  end

  logic [3:0][23:0] next_cost;
  logic [3:0][20:0] next_rate;
  logic [3:0]       lower_wins;
  logic [3:0][1:0]  next_cand;

  for (genvar next = 0; next < 4; next++) begin : g_state
    localparam int LOWER = 2 * (next & 1);
    localparam int UPPER = LOWER + 1;
    localparam int LOWER_PARITY = next >> 1;
    localparam int UPPER_PARITY = 1 - LOWER_PARITY;

    // carry-save row
    logic [WIDTH-1:0] row_a;
    logic [WIDTH-1:0] row_b;
    logic [WIDTH-1:0] row_c;
    logic [WIDTH-1:0] sum_bits;
    logic [WIDTH-1:0] carry_bits;

    assign row_a = WIDTH'(cost_in[LOWER]);
    assign row_b = ~WIDTH'(cost_in[UPPER]);
    assign row_c = WIDTH'($signed(in_diff[next]));
    assign sum_bits = row_a ^ row_b ^ row_c;
    assign carry_bits = (row_a & row_b) | (row_a & row_c) | (row_b & row_c);

    // The carry into the sign bit of sum + 2 * carry is set exactly when
    // sum[24:0] > ~{carry[23:0], 0}. That is an unsigned compare, so no sign
    // bits are flipped, and the sign follows from the top bits by XOR.
    logic [WIDTH-1:0] op1;
    logic [WIDTH-1:0] op2;

    assign op1 = {1'b0, sum_bits[WIDTH-2:0]};
    assign op2 = {1'b0, ~carry_bits[WIDTH-3:0], 1'b1};

    // compare tree
    logic [LEVELS:0][LEAVES-1:0] gt_node;
    logic [LEVELS:0][LEAVES-1:0] lt_node;

    for (genvar i = 0; i < LEAVES; i++) begin : g_leaf
      rdoq_cmp2 u_leaf (
        .op1 (op1[2*i+1:2*i]),
        .op2 (op2[2*i+1:2*i]),
        .gt  (gt_node[0][i]),
        .lt  (lt_node[0][i])
      );
    end

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int COUNT = (LEAVES + (1 << level) - 1) >> level;
      localparam int NEXT_COUNT = (COUNT + 1) / 2;

      for (genvar i = 0; i < NEXT_COUNT; i++) begin : g_node
        if (2 * i + 1 < COUNT) begin : g_merge
          rdoq_cmp2 #(.MERGE(1'b1)) u_merge (
            .op1 ({gt_node[level][2*i+1], gt_node[level][2*i]}),
            .op2 ({lt_node[level][2*i+1], lt_node[level][2*i]}),
            .gt  (gt_node[level+1][i]),
            .lt  (lt_node[level+1][i])
          );
        end else begin : g_pass
          assign gt_node[level+1][i] = gt_node[level][2*i];
          assign lt_node[level+1][i] = lt_node[level][2*i];
        end
      end

      if (NEXT_COUNT < LEAVES) begin : g_unused
        assign gt_node[level+1][LEAVES-1:NEXT_COUNT] = '0;
        assign lt_node[level+1][LEAVES-1:NEXT_COUNT] = '0;
      end
    end

    assign lower_wins[next] = sum_bits[WIDTH-1] ^ carry_bits[WIDTH-2] ^ gt_node[LEVELS][0];

    // path sums and select
    logic [23:0] sum_lower;
    logic [23:0] sum_upper;

    assign sum_lower = cost_in[LOWER] + 24'(in_branch[LOWER][LOWER_PARITY]);
    assign sum_upper = cost_in[UPPER] + 24'(in_branch[UPPER][UPPER_PARITY]);
    assign next_cost[next] = lower_wins[next] ? sum_lower : sum_upper;
    assign next_rate[next] = lower_wins[next] ? rate_in[LOWER] + 21'(in_rate[LOWER][LOWER_PARITY]) : rate_in[UPPER] + 21'(in_rate[UPPER][UPPER_PARITY]);
    assign next_cand[next] = lower_wins[next] ? in_cand[LOWER][LOWER_PARITY] : in_cand[UPPER][UPPER_PARITY];
  end

  // Costs and rate sums are held inverted, so that the loop and the lane
  // read them from QN without an inverter.
  logic             clk_acs;
  logic [3:0][23:0] cost_n;
  logic [3:0][20:0] rate_sum_n;

  rdoq_clkgate u_gate (.clk(clk), .en((~stall & in_valid) | rst), .scan_en(scan_en), .gclk(clk_acs));

  always_ff @(posedge clk_acs) begin
    cost_n <= ~next_cost;
    rate_sum_n <= ~next_rate;
    pick <= ~lower_wins;
    cand <= next_cand;
  end

  assign cost = ~cost_n;
  assign rate_sum = ~rate_sum_n;

endmodule
