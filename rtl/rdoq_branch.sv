// Branch costs of the eight trellis transitions at one position, normalised,
// with the candidate index and rate of each. The distortion of the four
// candidate levels and of level zero is rebuilt, squared and summed first;
// the rate table row joins at the fifth stage. Then each transition keeps its
// cheaper candidate, the least branch is subtracted and the branch
// differences that the ACS compares are formed.
module rdoq_branch
  import rdoq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  stall,
  input  logic                  scan_en,
  input  logic [8:0]            valid,
  input  logic [1:0]            mode,
  input  logic                  csign,
  input  logic [4:0]            cost_shift,
  input  logic [15:0]           lambda,
  input  logic [15:0]           cb,
  input  logic [15:0]           cr,
  input  logic [3:0][15:0]      level,
  input  logic [14:0]           base,
  input  logic [2:0][1:0]       offset,
  input  rate_entry_t [15:0]    rate_row,
  output logic [3:0][1:0][20:0] branch,
  output logic [3:0][21:0]      diff,
  output logic [3:0][1:0][10:0] rate,
  output logic [3:0][1:0][1:0]  cand
);

  localparam int SAT_BRANCH = (1 << 21) - 1;
  localparam int SAT_COST = (1 << 24) - 1;

  // Candidates 0 to 3 are Q0 index 1, Q0 index 2, Q1 index 1 and Q1 index 2.
  // Error slot 4 holds level zero.

  // stage 1: rate classes of the candidates
  logic [14:0]       magnitude [4];
  logic signed [15:0] excess [4];
  logic [1:0]        level_class [4];
  logic [3:0]        escape [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      magnitude[i] = base + ((i == 0) ? 15'd0 : 15'(offset[i-1]));
      excess[i] = 16'(magnitude[i]) - 16'sd2;
      level_class[i] = (magnitude[i] >= 15'd3) ? 2'd3 : magnitude[i][1:0];
      escape[i] = 4'd0;
      if (excess[i] > 16'sd0) begin
        for (int b = 0; b < 15; b++)
          if (excess[i][b])
            escape[i] = 4'(b);
      end
    end
  end

  // stage 1: errors of both planes, each negated beside itself for |e|
  logic signed [17:0] major;
  logic signed [17:0] minor;
  logic [15:0]        abs_major [5];
  logic [15:0]        abs_minor [5];

  assign major = (mode == 2'd3) ? 18'($signed(cr)) : 18'($signed(cb));
  assign minor = (mode == 2'd3) ? 18'($signed(cb)) : 18'($signed(cr));

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      logic signed [17:0] rebuilt;
      logic signed [17:0] half_term;
      logic signed [17:0] term;
      logic               carry;
      logic signed [17:0] major_pos;
      logic signed [17:0] major_neg;
      logic signed [17:0] minor_pos;
      logic signed [17:0] minor_neg;
      rebuilt = (i == 4) ? 18'sd0 : 18'($signed(level[i]));
      half_term = (mode == 2'd2) ? rebuilt : (rebuilt >>> 1);

      // minor - ((s * d) >> 1) is minor + ceil(d / 2) for s = -1, and in mode
      // 2 the clip of -(-32768) adds one
      term = csign ? half_term : ~half_term;
      if (!csign)
        carry = 1'b1;
      else if (mode == 2'd2)
        carry = (rebuilt == -18'sd32768);
      else
        carry = rebuilt[0];

      major_pos = major + ~rebuilt + 18'sd1;
      major_neg = rebuilt + ~major + 18'sd1;
      minor_pos = minor + term + 18'(carry);
      minor_neg = ~minor + ~term + 18'(2 - 32'(carry));
      abs_major[i] = major_pos[17] ? major_neg[15:0] : major_pos[15:0];
      abs_minor[i] = minor_pos[17] ? minor_neg[15:0] : minor_pos[15:0];
    end
  end

  logic        clk_s1;
  logic [15:0] abs_major_q [5];
  logic [15:0] abs_minor_q [5];
  logic [1:0]  level_class_q1 [4];
  logic [3:0]  parity_q1;
  logic [3:0]  escape_q1 [4];
  logic [15:0] lambda_q1;
  logic [4:0]  cost_shift_q1;

  rdoq_clkgate u_gate_s1 (.clk(clk), .en((~stall & valid[0]) | rst), .scan_en(scan_en), .gclk(clk_s1));

  always_ff @(posedge clk_s1) begin
    abs_major_q <= abs_major;
    abs_minor_q <= abs_minor;
    level_class_q1 <= level_class;
    for (int i = 0; i < 4; i++)
      parity_q1[i] <= magnitude[i][0];
    escape_q1 <= escape;
    lambda_q1 <= lambda;
    cost_shift_q1 <= cost_shift;
  end

  // stage 2: squares
  // Each cross product x[i] * x[j] occurs twice in x * x, so it is added once
  // one place higher, which halves the partial products of a plain multiply.
  function automatic logic [31:0] square(input logic [15:0] x);
    logic [31:0] sum;
    sum = 32'd0;
    for (int i = 0; i < 16; i++) begin
      logic [31:0] row;
      row = 32'(x[i]) << (2 * i);
      for (int j = i + 1; j < 16; j++)
        row = row | (32'(x[i] & x[j]) << (i + j + 1));
      sum = sum + row;
    end
    return sum;
  endfunction

  logic        clk_s2;
  logic [31:0] square_major_q [5];
  logic [31:0] square_minor_q [5];
  logic [1:0]  level_class_q2 [4];
  logic [3:0]  parity_q2;
  logic [3:0]  escape_q2 [4];
  logic [15:0] lambda_q2;
  logic [4:0]  cost_shift_q2;

  rdoq_clkgate u_gate_s2 (.clk(clk), .en((~stall & valid[1]) | rst), .scan_en(scan_en), .gclk(clk_s2));

  always_ff @(posedge clk_s2) begin
    for (int i = 0; i < 5; i++) begin
      square_major_q[i] <= square(abs_major_q[i]);
      square_minor_q[i] <= square(abs_minor_q[i]);
    end
    level_class_q2 <= level_class_q1;
    parity_q2 <= parity_q1;
    escape_q2 <= escape_q1;
    lambda_q2 <= lambda_q1;
    cost_shift_q2 <= cost_shift_q1;
  end

  // stage 3: distortion E and the escape cost 2 * lambda * floor(log2(k - 2))
  logic        clk_s3;
  logic [32:0] distortion_q [5];
  logic [20:0] escape_cost_q [4];
  logic [1:0]  level_class_q3 [4];
  logic [3:0]  parity_q3;
  logic [3:0]  escape_q3 [4];
  logic [4:0]  cost_shift_q3;

  rdoq_clkgate u_gate_s3 (.clk(clk), .en((~stall & valid[2]) | rst), .scan_en(scan_en), .gclk(clk_s3));

  always_ff @(posedge clk_s3) begin
    for (int i = 0; i < 5; i++)
      distortion_q[i] <= 33'(square_major_q[i]) + 33'(square_minor_q[i]);
    for (int i = 0; i < 4; i++)
      escape_cost_q[i] <= (21'(lambda_q2) * 21'(escape_q2[i])) << 1;
    level_class_q3 <= level_class_q2;
    parity_q3 <= parity_q2;
    escape_q3 <= escape_q2;
    cost_shift_q3 <= cost_shift_q2;
  end

  // stage 4: (E >> cs) plus the escape cost, all ones once it passes 2^24
  logic [24:0] partial [5];

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      logic [32:0] shifted;
      shifted = distortion_q[i] >> cost_shift_q3;
      if (shifted[32:24] != 9'd0)
        partial[i] = '1;
      else if (i == 4)
        partial[i] = 25'(shifted[23:0]);
      else
        partial[i] = 25'(shifted[23:0]) + 25'(escape_cost_q[i]);
    end
  end

  logic        clk_s4;
  logic [24:0] partial_q [5];
  logic [1:0]  level_class_q4 [4];
  logic [3:0]  parity_q4;
  logic [3:0]  escape_q4 [4];

  rdoq_clkgate u_gate_s4 (.clk(clk), .en((~stall & valid[3]) | rst), .scan_en(scan_en), .gclk(clk_s4));

  always_ff @(posedge clk_s4) begin
    partial_q <= partial;
    level_class_q4 <= level_class_q3;
    parity_q4 <= parity_q3;
    escape_q4 <= escape_q3;
  end

  // stage 5: lambda * R and R from the rate row, cost C(state, index)
  logic [23:0] cost [4][3];
  logic [10:0] cand_rate [4][3];

  always_comb begin
    for (int state = 0; state < 4; state++) begin
      for (int index = 0; index < 3; index++) begin
        int          slot;
        rate_entry_t entry;
        logic [25:0] total;
        slot = 2 * (state >> 1) + index - 1;
        if (index == 0)
          entry = rate_row[4 * state];
        else
          entry = rate_row[4 * state + level_class_q4[slot]];
        total = 26'(partial_q[(index == 0) ? 4 : slot]) + 26'(entry.lrate);
        cost[state][index] = (total > 26'(SAT_COST)) ? 24'(SAT_COST) : total[23:0];
        if (index == 0)
          cand_rate[state][index] = 11'(entry.rate);
        else
          cand_rate[state][index] = 11'(entry.rate) + (11'(escape_q4[slot]) << 6);
      end
    end
  end

  logic        clk_s5;
  logic [23:0] cost_q [4][3];
  logic [10:0] cand_rate_q [4][3];
  logic [3:0]  parity_q5;

  rdoq_clkgate u_gate_s5 (.clk(clk), .en((~stall & valid[4]) | rst), .scan_en(scan_en), .gclk(clk_s5));

  always_ff @(posedge clk_s5) begin
    cost_q <= cost;
    cand_rate_q <= cand_rate;
    parity_q5 <= parity_q4;
  end

  // stage 6: the cheaper candidate of each (state, parity), ties to the lower
  // index. Index 1 and 2 are consecutive magnitudes, or both 32767.
  logic [23:0] branch_cost [4][2];
  logic [10:0] branch_rate [4][2];
  logic [1:0]  branch_cand [4][2];
  logic [23:0] least_of_state [4];

  always_comb begin
    for (int state = 0; state < 4; state++) begin
      logic       odd_first;
      logic       has_even;
      logic [1:0] even_index;
      logic [1:0] odd_index;
      logic       take_even;
      logic       le01;
      logic       le02;
      logic       le12;
      odd_first = parity_q5[2 * (state >> 1)];
      has_even = ~odd_first | ~parity_q5[2 * (state >> 1) + 1];
      even_index = odd_first ? 2'd2 : 2'd1;
      odd_index = odd_first ? 2'd1 : 2'd2;
      take_even = has_even & (cost_q[state][even_index] < cost_q[state][0]);
      branch_cost[state][0] = take_even ? cost_q[state][even_index] : cost_q[state][0];
      branch_rate[state][0] = take_even ? cand_rate_q[state][even_index] : cand_rate_q[state][0];
      branch_cand[state][0] = take_even ? even_index : 2'd0;
      branch_cost[state][1] = cost_q[state][odd_index];
      branch_rate[state][1] = cand_rate_q[state][odd_index];
      branch_cand[state][1] = odd_index;

      le01 = (cost_q[state][0] <= cost_q[state][1]);
      le02 = (cost_q[state][0] <= cost_q[state][2]);
      le12 = (cost_q[state][1] <= cost_q[state][2]);
      if (le01 & le02)
        least_of_state[state] = cost_q[state][0];
      else if (le12)
        least_of_state[state] = cost_q[state][1];
      else
        least_of_state[state] = cost_q[state][2];
    end
  end

  logic        clk_s6;
  logic [23:0] branch_cost_q6 [4][2];
  logic [10:0] branch_rate_q6 [4][2];
  logic [1:0]  branch_cand_q6 [4][2];
  logic [23:0] least_of_state_q [4];

  rdoq_clkgate u_gate_s6 (.clk(clk), .en((~stall & valid[5]) | rst), .scan_en(scan_en), .gclk(clk_s6));

  always_ff @(posedge clk_s6) begin
    branch_cost_q6 <= branch_cost;
    branch_rate_q6 <= branch_rate;
    branch_cand_q6 <= branch_cand;
    least_of_state_q <= least_of_state;
  end

  // stage 7: least branch of the position, from all six compares at once
  logic [23:0] least;

  always_comb begin
    logic le [4][4];
    least = 24'd0;
    for (int a = 0; a < 4; a++)
      for (int b = a + 1; b < 4; b++)
        le[a][b] = (least_of_state_q[a] <= least_of_state_q[b]);
    for (int a = 0; a < 4; a++) begin
      logic chosen;
      chosen = 1'b1;
      for (int b = 0; b < 4; b++) begin
        if (b < a)
          chosen = chosen & ~le[b][a];
        else if (b > a)
          chosen = chosen & le[a][b];
      end
      least = least | (chosen ? least_of_state_q[a] : 24'd0);
    end
  end

  logic        clk_s7;
  logic [23:0] branch_cost_q7 [4][2];
  logic [10:0] branch_rate_q7 [4][2];
  logic [1:0]  branch_cand_q7 [4][2];
  logic [23:0] least_q;

  rdoq_clkgate u_gate_s7 (.clk(clk), .en((~stall & valid[6]) | rst), .scan_en(scan_en), .gclk(clk_s7));

  always_ff @(posedge clk_s7) begin
    branch_cost_q7 <= branch_cost_q6;
    branch_rate_q7 <= branch_rate_q6;
    branch_cand_q7 <= branch_cand_q6;
    least_q <= least;
  end

  // stage 8: normalise
  logic [20:0] normal [4][2];

  always_comb begin
    for (int state = 0; state < 4; state++) begin
      for (int parity = 0; parity < 2; parity++) begin
        logic [23:0] excess_cost;
        excess_cost = branch_cost_q7[state][parity] - least_q;
        normal[state][parity] = (excess_cost > 24'(SAT_BRANCH)) ? 21'(SAT_BRANCH) : excess_cost[20:0];
      end
    end
  end

  logic        clk_s8;
  logic [20:0] normal_q8 [4][2];
  logic [10:0] branch_rate_q8 [4][2];
  logic [1:0]  branch_cand_q8 [4][2];

  rdoq_clkgate u_gate_s8 (.clk(clk), .en((~stall & valid[7]) | rst), .scan_en(scan_en), .gclk(clk_s8));

  always_ff @(posedge clk_s8) begin
    normal_q8 <= normal;
    branch_rate_q8 <= branch_rate_q7;
    branch_cand_q8 <= branch_cand_q7;
  end

  // stage 9: Bn(lower) - Bn(upper) for each next state. Next state n is
  // reached from state 2 * (n & 1) with parity n >> 1 and from the state
  // above it with the other parity.
  logic clk_s9;

  rdoq_clkgate u_gate_s9 (.clk(clk), .en((~stall & valid[8]) | rst), .scan_en(scan_en), .gclk(clk_s9));

  always_ff @(posedge clk_s9) begin
    for (int state = 0; state < 4; state++) begin
      for (int parity = 0; parity < 2; parity++) begin
        branch[state][parity] <= normal_q8[state][parity];
        rate[state][parity] <= branch_rate_q8[state][parity];
        cand[state][parity] <= branch_cand_q8[state][parity];
      end
    end
    for (int next = 0; next < 4; next++)
      diff[next] <= 22'(normal_q8[2 * (next & 1)][next >> 1]) - 22'(normal_q8[2 * (next & 1) + 1][1 - (next >> 1)]);
  end

endmodule
