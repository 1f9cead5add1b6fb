// Branch costs of the eight trellis transitions at one position, normalised,
// with the candidate index and rate of each. The errors of the four candidate
// levels and of level zero are squared and summed first, and the rate table
// row joins at the fifth stage. Then each transition keeps its cheaper
// candidate, the least branch is subtracted, and the branch differences that
// the ACS compares are formed. The five exact errors travel beside the costs,
// so that the ACS can sum the distortion of every survivor path. The error of
// level zero, Cb^2 + Cr^2, is the same in every mode, so only the lane of
// mode 1 (OWN_ZERO) forms it. The other lanes take its cost term at stage 4
// and the error itself at the output.
module rdoq_branch
  import rdoq_pkg::*;
#(
  parameter int MODE = 1,
  parameter bit OWN_ZERO = 1'b1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  stall,
  input  logic                  scan_en,
  input  logic [8:0]            valid,
  input  logic                  csign,
  input  logic [4:0]            cost_shift,
  input  logic [15:0]           lambda,
  input  logic [15:0]           cb,
  input  logic [15:0]           cr,
  input  logic [3:0][15:0]      level,
  input  logic [14:0]           base,
  input  logic [2:0][1:0]       offset,
  input  rate_entry_t [15:0]    rate_row,
  input  logic [24:0]           zero_partial_in,
  input  logic [32:0]           zero_error_in,
  output logic [24:0]           zero_partial,
  output logic [32:0]           zero_error,
  output logic [3:0][1:0][20:0] branch,
  output logic [3:0][21:0]      diff,
  output logic [3:0][1:0][10:0] rate,
  output logic [3:0][1:0][1:0]  cand,
  output logic [4:0][32:0]      error
);

  localparam logic [20:0] SAT_BRANCH = 21'h1fffff;
  localparam logic [23:0] SAT_COST = 24'hffffff;

  // Candidates 0 to 3 are Q0 index 1, Q0 index 2, Q1 index 1 and Q1 index 2,
  // and error slot 4 holds level zero.

  // Registers named *_n hold the inverse of their value. The flops have only
  // a QN output, so a copy that alternates polarity needs no inverter.

  // rate classes of the candidates
  logic [3:0][1:0] level_class;
  logic [3:0]      parity;
  logic [3:0][3:0] escape_bits;

  for (genvar i = 0; i < 4; i++) begin : g_class
    logic [14:0] magnitude;
    logic [15:0] excess;

    assign magnitude = (i == 0) ? base : base + 15'(offset[(i == 0) ? 0 : i - 1]);
    assign excess = 16'(magnitude) - 16'd2;
    assign level_class[i] = (magnitude >= 15'd3) ? 2'd3 : magnitude[1:0];
    assign parity[i] = magnitude[0];

    // floor(log2(k - 2)) for k >= 3
    always_comb begin
      escape_bits[i] = 4'd0;
      if (magnitude >= 15'd3) begin
        for (int b = 0; b < 15; b++)
          if (excess[b])
            escape_bits[i] = 4'(b);
      end
    end
  end

  // Errors of both planes. Each is negated beside itself, so |e| costs a
  // select rather than a second adder.
  logic [17:0]      major;
  logic [17:0]      minor;
  logic [4:0][15:0] abs_major;
  logic [4:0][15:0] abs_minor;

  assign major = (MODE == 3) ? 18'($signed(cr)) : 18'($signed(cb));
  assign minor = (MODE == 3) ? 18'($signed(cb)) : 18'($signed(cr));

  for (genvar i = 0; i < 5; i++) begin : g_error
    logic [17:0] rebuilt;
    logic [17:0] half_term;
    logic [17:0] term;
    logic        carry;
    logic [17:0] major_pos;
    logic [17:0] major_neg;
    logic [17:0] minor_pos;
    logic [17:0] minor_neg;

    assign rebuilt = (i == 4) ? 18'd0 : 18'($signed(level[(i == 4) ? 0 : i]));
    assign half_term = (MODE == 2) ? rebuilt : 18'($signed(rebuilt) >>> 1);

    // For s = -1, minor - ((s * d) >> 1) is minor + ceil(d / 2), and in mode
    // 2 the clip of -(-32768) to 32767 adds one.
    assign term = csign ? half_term : ~half_term;
    assign carry = !csign || ((MODE == 2) ? (rebuilt == 18'h38000) : rebuilt[0]);

    assign major_pos = major + ~rebuilt + 18'd1;
    assign major_neg = rebuilt + ~major + 18'd1;
    assign minor_pos = minor + term + 18'(carry);
    assign minor_neg = ~minor + ~term + 18'(2 - 32'(carry));

    // A lane without its own zero slot leaves it at 0, and synthesis
    // removes the squares and registers behind it.
    if (i == 4 && !OWN_ZERO) begin : g_shared
      assign abs_major[i] = 16'd0;
      assign abs_minor[i] = 16'd0;
    end else begin : g_own
      assign abs_major[i] = major_pos[17] ? major_neg[15:0] : major_pos[15:0];
      assign abs_minor[i] = minor_pos[17] ? minor_neg[15:0] : minor_pos[15:0];
    end
  end

  logic             clk_stage1;
  logic [4:0][15:0] abs_major_q;
  logic [4:0][15:0] abs_minor_q;
  logic [3:0][1:0]  level_class_n1;
  logic [3:0]       parity_n1;
  logic [3:0][3:0]  escape_bits_n1;
  logic [15:0]      lambda_n1;
  logic [4:0]       cost_shift_n1;

  rdoq_clkgate u_gate_stage1 (.clk(clk), .en((~stall & valid[0]) | rst), .scan_en(scan_en), .gclk(clk_stage1));

  always_ff @(posedge clk_stage1) begin
    abs_major_q <= abs_major;
    abs_minor_q <= abs_minor;
    level_class_n1 <= ~level_class;
    parity_n1 <= ~parity;
    escape_bits_n1 <= ~escape_bits;
    lambda_n1 <= ~lambda;
    cost_shift_n1 <= ~cost_shift;
  end

  // square parts
  // x * x is split at bit 8 into xh * xh, xh * xl and xl * xl, each a small
  // product, and the next stage adds the six parts of both planes in one
  // expression. A 16-bit square in one stage does not fit the cycle after
  // placement. The 8-bit squares add each cross product x[i] * x[j] once,
  // one place higher, because it occurs twice.
  function automatic logic [15:0] square8(input logic [7:0] x);
    logic [127:0] rows;
    for (int i = 0; i < 8; i++) begin
      logic [15:0] row;
      row = 16'(x[i]) << (2 * i);
      for (int j = i + 1; j < 8; j++)
        row[i + j + 1] = x[i] & x[j];
      rows[16*i +: 16] = row;
    end
    return rows[0 +: 16] + rows[16 +: 16] + rows[32 +: 16] + rows[48 +: 16]
         + rows[64 +: 16] + rows[80 +: 16] + rows[96 +: 16] + rows[112 +: 16];
  endfunction

  // xh * xl as eight rows in four levels of full adders and one adder,
  // which is faster here than the Booth multiplier
  function automatic logic [15:0] cross8(input logic [7:0] a, input logic [7:0] b);
    logic [127:0] rows;
    logic [15:0]  sum1;
    logic [15:0]  carry1;
    logic [15:0]  sum2;
    logic [15:0]  carry2;
    logic [15:0]  sum3;
    logic [15:0]  carry3;
    logic [15:0]  sum4;
    logic [15:0]  carry4;
    logic [15:0]  sum5;
    logic [15:0]  carry5;
    logic [15:0]  sum6;
    logic [15:0]  carry6;
    for (int k = 0; k < 8; k++)
      rows[16*k +: 16] = b[k] ? 16'(a) << k : 16'd0;
    sum1 = rows[0 +: 16] ^ rows[16 +: 16] ^ rows[32 +: 16];
    carry1 = ((rows[0 +: 16] & rows[16 +: 16]) | (rows[0 +: 16] & rows[32 +: 16]) | (rows[16 +: 16] & rows[32 +: 16])) << 1;
    sum2 = rows[48 +: 16] ^ rows[64 +: 16] ^ rows[80 +: 16];
    carry2 = ((rows[48 +: 16] & rows[64 +: 16]) | (rows[48 +: 16] & rows[80 +: 16]) | (rows[64 +: 16] & rows[80 +: 16])) << 1;
    sum3 = sum1 ^ carry1 ^ sum2;
    carry3 = ((sum1 & carry1) | (sum1 & sum2) | (carry1 & sum2)) << 1;
    sum4 = carry2 ^ rows[96 +: 16] ^ rows[112 +: 16];
    carry4 = ((carry2 & rows[96 +: 16]) | (carry2 & rows[112 +: 16]) | (rows[96 +: 16] & rows[112 +: 16])) << 1;
    sum5 = sum3 ^ carry3 ^ sum4;
    carry5 = ((sum3 & carry3) | (sum3 & sum4) | (carry3 & sum4)) << 1;
    sum6 = sum5 ^ carry5 ^ carry4;
    carry6 = ((sum5 & carry5) | (sum5 & carry4) | (carry5 & carry4)) << 1;
    return sum6 + carry6;
  endfunction

  function automatic logic [2:0][15:0] square_parts(input logic [15:0] x);
    return {square8(x[15:8]), cross8(x[15:8], x[7:0]), square8(x[7:0])};
  endfunction

  logic                  clk_stage2;
  logic [4:0][2:0][15:0] parts_major_q;
  logic [4:0][2:0][15:0] parts_minor_q;
  logic [3:0][1:0]       level_class_q2;
  logic [3:0]            parity_q2;
  logic [3:0][3:0]       escape_bits_q2;
  logic [15:0]           lambda_q2;
  logic [4:0]            cost_shift_q2;

  rdoq_clkgate u_gate_stage2 (.clk(clk), .en((~stall & valid[1]) | rst), .scan_en(scan_en), .gclk(clk_stage2));

  for (genvar i = 0; i < 5; i++) begin : g_square
    always_ff @(posedge clk_stage2) begin
      parts_major_q[i] <= square_parts(abs_major_q[i]);
      parts_minor_q[i] <= square_parts(abs_minor_q[i]);
    end
  end

  always_ff @(posedge clk_stage2) begin
    level_class_q2 <= ~level_class_n1;
    parity_q2 <= ~parity_n1;
    escape_bits_q2 <= ~escape_bits_n1;
    lambda_q2 <= ~lambda_n1;
    cost_shift_q2 <= ~cost_shift_n1;
  end

  // errors E
  logic             clk_stage3;
  logic [4:0][32:0] error_q;
  logic [3:0][1:0]  level_class_n3;
  logic [3:0]       parity_n3;
  logic [3:0][3:0]  escape_bits_n3;
  logic [15:0]      lambda_n3;
  logic [4:0]       cost_shift_n3;
  logic [3:0][1:0]  level_class_q3;
  logic [3:0][3:0]  escape_bits_q3;
  logic [15:0]      lambda_q3;
  logic [4:0]       cost_shift_q3;

  rdoq_clkgate u_gate_stage3 (.clk(clk), .en((~stall & valid[2]) | rst), .scan_en(scan_en), .gclk(clk_stage3));

  for (genvar i = 0; i < 5; i++) begin : g_error_sum
    always_ff @(posedge clk_stage3)
      error_q[i] <= (33'(parts_major_q[i][2]) << 16) + (33'(parts_major_q[i][1]) << 9) + 33'(parts_major_q[i][0])
                  + (33'(parts_minor_q[i][2]) << 16) + (33'(parts_minor_q[i][1]) << 9) + 33'(parts_minor_q[i][0]);
  end

  always_ff @(posedge clk_stage3) begin
    level_class_n3 <= ~level_class_q2;
    parity_n3 <= ~parity_q2;
    escape_bits_n3 <= ~escape_bits_q2;
    lambda_n3 <= ~lambda_q2;
    cost_shift_n3 <= ~cost_shift_q2;
  end

  assign level_class_q3 = ~level_class_n3;
  assign escape_bits_q3 = ~escape_bits_n3;
  assign lambda_q3 = ~lambda_n3;
  assign cost_shift_q3 = ~cost_shift_n3;

  // E >> cs with bit 24 set from 2^24 on, and the escape cost
  // 2 * lambda * floor(log2(k - 2))
  logic [4:0][24:0] partial;

  for (genvar i = 0; i < 5; i++) begin : g_partial
    logic [32:0] shifted;

    assign shifted = error_q[i] >> cost_shift_q3;
    assign partial[i] = {shifted[32:24] != 9'd0, shifted[23:0]};
  end

  logic             clk_stage4;
  logic [4:0][24:0] partial_own;
  logic [4:0][24:0] partial_q;
  logic [4:0][32:0] error_n4;
  logic [3:0][20:0] escape_cost_q;
  logic [3:0][1:0]  level_class_q4;
  logic [3:0]       parity_q4;
  logic [3:0][3:0]  escape_bits_q4;

  rdoq_clkgate u_gate_stage4 (.clk(clk), .en((~stall & valid[3]) | rst), .scan_en(scan_en), .gclk(clk_stage4));

  // 2 * lambda * bits as four rows, two full-adder levels and one adder
  for (genvar i = 0; i < 4; i++) begin : g_escape
    logic [3:0][20:0] row;
    logic [20:0]      sum1;
    logic [20:0]      carry1;
    logic [20:0]      sum2;
    logic [20:0]      carry2;

    for (genvar k = 0; k < 4; k++) begin : g_row
      assign row[k] = escape_bits_q3[i][k] ? 21'(lambda_q3) << (k + 1) : 21'd0;
    end

    assign sum1 = row[0] ^ row[1] ^ row[2];
    assign carry1 = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
    assign sum2 = sum1 ^ carry1 ^ row[3];
    assign carry2 = ((sum1 & carry1) | (sum1 & row[3]) | (carry1 & row[3])) << 1;

    always_ff @(posedge clk_stage4)
      escape_cost_q[i] <= sum2 + carry2;
  end

  always_ff @(posedge clk_stage4) begin
    error_n4 <= ~error_q;
    partial_own <= partial;
    level_class_q4 <= level_class_q3;
    parity_q4 <= ~parity_n3;
    escape_bits_q4 <= escape_bits_q3;
  end

  // zero slot of this lane or of the lane of mode 1
  if (OWN_ZERO) begin : g_zero_own
    assign partial_q = partial_own;
  end else begin : g_zero_shared
    assign partial_q = {zero_partial_in, partial_own[3:0]};
  end

  assign zero_partial = partial_own[4];

  // Cost C(state, index) and R from the rate row. Only the saturation flag is
  // formed here, and the next stage applies it, to keep the wide select out
  // of the adder's stage.
  logic [3:0][2:0][24:0] cost;
  logic [3:0][2:0][10:0] cand_rate;

  for (genvar state = 0; state < 4; state++) begin : g_cost
    rate_entry_t zero_entry;
    logic [25:0] zero_total;

    assign zero_entry = rate_row[4 * state];
    assign zero_total = 26'(partial_q[4]) + 26'(zero_entry.lrate);
    assign cost[state][0] = {zero_total[25:24] != 2'd0, zero_total[23:0]};
    assign cand_rate[state][0] = 11'(zero_entry.rate);

    for (genvar index = 1; index < 3; index++) begin : g_index
      localparam int SLOT = 2 * (state >> 1) + index - 1;

      rate_entry_t entry;
      logic [25:0] total;

      assign entry = rate_row[4 * state + 32'(level_class_q4[SLOT])];
      assign total = 26'(partial_q[SLOT]) + 26'(escape_cost_q[SLOT]) + 26'(entry.lrate);
      assign cost[state][index] = {total[25:24] != 2'd0, total[23:0]};
      assign cand_rate[state][index] = 11'(entry.rate) + (11'(escape_bits_q4[SLOT]) << 6);
    end
  end

  logic                  clk_stage5;
  logic [3:0][2:0][24:0] cost_q;
  logic [3:0][2:0][10:0] cand_rate_q;
  logic [3:0]            parity_q5;
  logic [4:0][32:0]      error_q5;

  rdoq_clkgate u_gate_stage5 (.clk(clk), .en((~stall & valid[4]) | rst), .scan_en(scan_en), .gclk(clk_stage5));

  always_ff @(posedge clk_stage5) begin
    cost_q <= cost;
    cand_rate_q <= cand_rate;
    parity_q5 <= parity_q4;
    error_q5 <= ~error_n4;
  end

  // Cheaper candidate of each transition, ties to the lower index. Index 1
  // and 2 are consecutive magnitudes or both 32767, so one of them is odd.
  logic [3:0][1:0][23:0] branch_cost;
  logic [3:0][1:0][10:0] branch_rate;
  logic [3:0][1:0][1:0]  branch_cand;
  logic [3:0][23:0]      least_of_state;

  for (genvar state = 0; state < 4; state++) begin : g_choice
    logic [2:0][23:0] saturated;
    logic             odd_first;
    logic             has_even;
    logic             take_even;
    logic             first_le_second;
    logic             first_le_third;
    logic             second_le_third;

    for (genvar index = 0; index < 3; index++) begin : g_saturate
      assign saturated[index] = cost_q[state][index][24] ? SAT_COST : cost_q[state][index][23:0];
    end

    // three compares serve both the choice and the least of the state
    assign first_le_second = (saturated[0] <= saturated[1]);
    assign first_le_third = (saturated[0] <= saturated[2]);
    assign second_le_third = (saturated[1] <= saturated[2]);

    assign odd_first = parity_q5[2 * (state >> 1)];
    assign has_even = ~odd_first | ~parity_q5[2 * (state >> 1) + 1];
    assign take_even = has_even & (odd_first ? ~first_le_third : ~first_le_second);

    assign branch_cost[state][0] = take_even ? (odd_first ? saturated[2] : saturated[1]) : saturated[0];
    assign branch_rate[state][0] = take_even ? (odd_first ? cand_rate_q[state][2] : cand_rate_q[state][1]) : cand_rate_q[state][0];
    assign branch_cand[state][0] = take_even ? (odd_first ? 2'd2 : 2'd1) : 2'd0;
    assign branch_cost[state][1] = odd_first ? saturated[1] : saturated[2];
    assign branch_rate[state][1] = odd_first ? cand_rate_q[state][1] : cand_rate_q[state][2];
    assign branch_cand[state][1] = odd_first ? 2'd1 : 2'd2;

    always_comb begin
      if (first_le_second && first_le_third)
        least_of_state[state] = saturated[0];
      else if (second_le_third)
        least_of_state[state] = saturated[1];
      else
        least_of_state[state] = saturated[2];
    end
  end

  logic                  clk_stage6;
  logic [3:0][1:0][23:0] branch_cost_q6;
  logic [3:0][1:0][10:0] branch_rate_q6;
  logic [3:0][1:0][1:0]  branch_cand_q6;
  logic [3:0][23:0]      least_of_state_q;
  logic [4:0][32:0]      error_n6;

  rdoq_clkgate u_gate_stage6 (.clk(clk), .en((~stall & valid[5]) | rst), .scan_en(scan_en), .gclk(clk_stage6));

  always_ff @(posedge clk_stage6) begin
    branch_cost_q6 <= branch_cost;
    branch_rate_q6 <= branch_rate;
    branch_cand_q6 <= branch_cand;
    least_of_state_q <= least_of_state;
    error_n6 <= ~error_q5;
  end

  // least branch, six compares at once
  logic [3:0][23:0] least_choice;
  logic [23:0]      least;

  // the first of equal minima is chosen, so exactly one term is kept
  for (genvar a = 0; a < 4; a++) begin : g_least
    logic [3:0] below;

    for (genvar b = 0; b < 4; b++) begin : g_pair
      if (b < a) begin : g_before
        assign below[b] = (least_of_state_q[a] < least_of_state_q[b]);
      end else if (b > a) begin : g_after
        assign below[b] = (least_of_state_q[a] <= least_of_state_q[b]);
      end else begin : g_self
        assign below[b] = 1'b1;
      end
    end

    assign least_choice[a] = (&below) ? least_of_state_q[a] : 24'd0;
  end

  assign least = least_choice[0] | least_choice[1] | least_choice[2] | least_choice[3];

  logic                  clk_stage7;
  logic [3:0][1:0][23:0] branch_cost_n7;
  logic [3:0][1:0][10:0] branch_rate_n7;
  logic [3:0][1:0][1:0]  branch_cand_n7;
  logic [3:0][1:0][23:0] branch_cost_q7;
  logic [23:0]           least_q;
  logic [4:0][32:0]      error_q7;

  rdoq_clkgate u_gate_stage7 (.clk(clk), .en((~stall & valid[6]) | rst), .scan_en(scan_en), .gclk(clk_stage7));

  always_ff @(posedge clk_stage7) begin
    branch_cost_n7 <= ~branch_cost_q6;
    branch_rate_n7 <= ~branch_rate_q6;
    branch_cand_n7 <= ~branch_cand_q6;
    least_q <= least;
    error_q7 <= ~error_n6;
  end

  assign branch_cost_q7 = ~branch_cost_n7;

  // normalise
  logic [3:0][1:0][20:0] normal;

  for (genvar state = 0; state < 4; state++) begin : g_normal
    for (genvar parity_index = 0; parity_index < 2; parity_index++) begin : g_parity
      logic [23:0] excess_cost;

      assign excess_cost = branch_cost_q7[state][parity_index] - least_q;
      assign normal[state][parity_index] = (excess_cost > 24'(SAT_BRANCH)) ? SAT_BRANCH : excess_cost[20:0];
    end
  end

  logic                  clk_stage8;
  logic [3:0][1:0][20:0] normal_q8;
  logic [3:0][1:0][10:0] branch_rate_q8;
  logic [3:0][1:0][1:0]  branch_cand_q8;
  logic [4:0][32:0]      error_n8;

  rdoq_clkgate u_gate_stage8 (.clk(clk), .en((~stall & valid[7]) | rst), .scan_en(scan_en), .gclk(clk_stage8));

  always_ff @(posedge clk_stage8) begin
    normal_q8 <= normal;
    branch_rate_q8 <= ~branch_rate_n7;
    branch_cand_q8 <= ~branch_cand_n7;
    error_n8 <= ~error_q7;
  end

  // Bn(lower) - Bn(upper) for each next state. Next state n is reached from
  // state 2 * (n & 1) with parity n >> 1, and from the state above it with
  // the other parity.
  logic [3:0][21:0] difference;

  for (genvar next = 0; next < 4; next++) begin : g_difference
    localparam int LOWER = 2 * (next & 1);
    localparam int LOWER_PARITY = next >> 1;

    assign difference[next] = 22'(normal_q8[LOWER][LOWER_PARITY]) - 22'(normal_q8[LOWER + 1][1 - LOWER_PARITY]);
  end

  // The outputs are held inverted, so that the ACS reads them from QN.
  logic                  clk_stage9;
  logic [3:0][1:0][20:0] branch_n;
  logic [3:0][21:0]      diff_n;
  logic [3:0][1:0][10:0] rate_n;
  logic [3:0][1:0][1:0]  cand_n;
  logic [4:0][32:0]      error_q9;

  rdoq_clkgate u_gate_stage9 (.clk(clk), .en((~stall & valid[8]) | rst), .scan_en(scan_en), .gclk(clk_stage9));

  always_ff @(posedge clk_stage9) begin
    branch_n <= ~normal_q8;
    rate_n <= ~branch_rate_q8;
    cand_n <= ~branch_cand_q8;
    diff_n <= ~difference;
    error_q9 <= ~error_n8;
  end

  assign branch = ~branch_n;
  assign diff = ~diff_n;
  assign rate = ~rate_n;
  assign cand = ~cand_n;
  assign zero_error = error_q9[4];

  if (OWN_ZERO) begin : g_error_own
    assign error = error_q9;
  end else begin : g_error_shared
    assign error = {zero_error_in, error_q9[3:0]};
  end

endmodule
