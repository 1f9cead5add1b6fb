// Add-compare-select of the four trellis states, one position a cycle. The
// lower predecessor a wins over b when P[a] - P[b] <= Bn[b] - Bn[a]. We pass
// P[a], ~P[b] and Bn[a] - Bn[b] through one carry-save row, so the decision is
// the sign of one sum, which a tree of two-bit magnitude compares finds beside
// the two path sums. The rate sum and the exact distortion sum of each
// survivor path follow a cycle later from the registered picks, so they add
// no load to the compare.
module rdoq_acs (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  stall,
  input  logic                  scan_en,
  input  logic                  in_valid,
  input  logic                  in_first,
  input  logic                  sum_valid,
  input  logic                  sum_first,
  input  logic [3:0][1:0][20:0] in_branch,
  input  logic [3:0][21:0]      in_diff,
  input  logic [3:0][1:0][10:0] in_rate,
  input  logic [3:0][1:0][1:0]  in_cand,
  input  logic [4:0][32:0]      in_error,
  input  logic [1:0]            result_state,
  output logic [3:0][23:0]      cost,
  output logic [20:0]           result_rate,
  output logic [42:0]           result_dist,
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

  assign all_high = cost[0][23] & cost[1][23] & cost[2][23] & cost[3][23];

  for (genvar state = 0; state < 4; state++) begin : g_input
    localparam logic [23:0] START = (state == 0) ? 24'd0 : 24'd1 << 22;

    assign cost_in[state] = in_first ? START : {cost[state][23] & ~all_high, cost[state][22:0]};
  end

  logic [3:0][23:0] next_cost;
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
    assign next_cand[next] = lower_wins[next] ? in_cand[LOWER][LOWER_PARITY] : in_cand[UPPER][UPPER_PARITY];
  end

  // Costs are held inverted, so that the loop reads them from QN without an
  // inverter.
  logic                  clk_acs;
  logic [3:0][23:0]      cost_n;
  logic [3:0][1:0][10:0] rate_q;
  logic [4:0][32:0]      error_q;

  rdoq_clkgate u_gate (.clk(clk), .en((~stall & in_valid) | rst), .scan_en(scan_en), .gclk(clk_acs));

  always_ff @(posedge clk_acs) begin
    cost_n <= ~next_cost;
    pick <= ~lower_wins;
    cand <= next_cand;
    rate_q <= in_rate;
    error_q <= in_error;
  end

  assign cost = ~cost_n;

  // Rate and distortion sums, one cycle behind the picks. Each is kept as a
  // sum and a carry word, so the loop is a select and one row of full adders,
  // and the pair of the lane's final state is added once per TU.

  // Error of a transition's candidate. Index 0 is level zero in slot 4, and
  // index 1 or 2 of quantizer q is slot 2q or 2q + 1.
  function automatic logic [32:0] transition_error(input logic [1:0] index, input logic [32:0] zero,
                                                   input logic [32:0] first, input logic [32:0] second);
    case (index)
      2'd1: return first;
      2'd2: return second;
      default: return zero;
    endcase
  endfunction

  logic [3:0][1:0][20:0] rate_sum;
  logic [3:0][1:0][42:0] dist_sum;
  logic [3:0][1:0][20:0] next_rate;
  logic [3:0][1:0][42:0] next_dist;

  for (genvar next = 0; next < 4; next++) begin : g_sum
    localparam int LOWER = 2 * (next & 1);
    localparam int UPPER = LOWER + 1;
    localparam int LOWER_PARITY = next >> 1;
    localparam int UPPER_PARITY = 1 - LOWER_PARITY;

    logic [1:0][20:0] rate_from;
    logic [1:0][42:0] dist_from;
    logic [20:0]      rate_step;
    logic [42:0]      error_step;

    assign rate_from = sum_first ? '0 : (pick[next] ? rate_sum[UPPER] : rate_sum[LOWER]);
    assign dist_from = sum_first ? '0 : (pick[next] ? dist_sum[UPPER] : dist_sum[LOWER]);
    assign rate_step = 21'(pick[next] ? rate_q[UPPER][UPPER_PARITY] : rate_q[LOWER][LOWER_PARITY]);

    // Both predecessors use quantizer next & 1, so the slots do not depend
    // on the pick.
    assign error_step = 43'(transition_error(cand[next], error_q[4], error_q[2 * (next & 1)], error_q[2 * (next & 1) + 1]));

    assign next_rate[next][0] = rate_from[0] ^ rate_from[1] ^ rate_step;
    assign next_rate[next][1] = ((rate_from[0] & rate_from[1]) | (rate_from[0] & rate_step) | (rate_from[1] & rate_step)) << 1;
    assign next_dist[next][0] = dist_from[0] ^ dist_from[1] ^ error_step;
    assign next_dist[next][1] = ((dist_from[0] & dist_from[1]) | (dist_from[0] & error_step) | (dist_from[1] & error_step)) << 1;
  end

  // The sums are held inverted, so that their loop reads them from QN.
  logic                  clk_sum;
  logic [3:0][1:0][20:0] rate_sum_n;
  logic [3:0][1:0][42:0] dist_sum_n;

  rdoq_clkgate u_gate_sum (.clk(clk), .en((~stall & sum_valid) | rst), .scan_en(scan_en), .gclk(clk_sum));

  always_ff @(posedge clk_sum) begin
    rate_sum_n <= ~next_rate;
    dist_sum_n <= ~next_dist;
  end

  assign rate_sum = ~rate_sum_n;
  assign dist_sum = ~dist_sum_n;

  // sums of the final state
  logic [1:0][20:0] final_rate;
  logic [1:0][42:0] final_dist;

  assign final_rate = rate_sum[result_state];
  assign final_dist = dist_sum[result_state];
  assign result_rate = final_rate[0] + final_rate[1];
  assign result_dist = final_dist[0] + final_dist[1];

endmodule
