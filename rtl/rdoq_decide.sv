// Mode decision. At load we take lambda, and a shift-and-add multiplier forms
// lambda*R for the three modes in sixteen cycles. Then one shifter and one
// adder give J = (D >> cost_shift) + ((lambda*R + 16) >> 5), one mode a
// cycle. The least J wins, ties to the lower mode, and the record is valid
// while done is high, DECIDE_DEPTH cycles after load. The rates, distortions
// and cost shift are read where they are held upstream, so they must stay
// unchanged from load until done.
module rdoq_decide
  import rdoq_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             stall,
  input  logic             scan_en,

  input  logic             load,
  input  logic [15:0]      lambda,
  input  logic [4:0]       cost_shift,
  input  logic [2:0][20:0] rate,
  input  logic [2:0][42:0] distortion,

  output logic             done,
  output logic [1:0]       mode,
  output logic [42:0]      win_dist,
  output logic [20:0]      win_rate,
  output logic [2:0][43:0] cost
);

  localparam int PRODUCT_STEPS = 16;

  logic             clk_control;
  logic             clk_product;
  logic             clk_shift;
  logic             clk_cost;
  logic             clk_mode;

  logic [4:0]       steps_left;
  logic             start;
  logic [3:0]       phase;

  logic [15:0]      lambda_bits;
  logic [2:0][20:0] product_high;
  logic [2:0][11:0] product_low;

  logic [42:0]      distortion_pick;
  logic [42:0]      shifted;
  logic [31:0]      lambda_rate_pick;
  logic             round_pick;
  logic [31:0]      lambda_rate;
  logic             round;

  logic             mode2_below1;
  logic             mode3_below1;
  logic             mode3_below2;

  // clock gates
  rdoq_clkgate u_gate_control (
    .clk     (clk),
    .en      (~stall | rst),
    .scan_en (scan_en),
    .gclk    (clk_control)
  );

  rdoq_clkgate u_gate_product (
    .clk     (clk),
    .en      ((~stall & (load | (steps_left != 5'd0))) | rst),
    .scan_en (scan_en),
    .gclk    (clk_product)
  );

  rdoq_clkgate u_gate_shift (
    .clk     (clk),
    .en      ((~stall & (start | phase[0] | phase[1])) | rst),
    .scan_en (scan_en),
    .gclk    (clk_shift)
  );

  rdoq_clkgate u_gate_cost (
    .clk     (clk),
    .en      ((~stall & (phase[0] | phase[1] | phase[2])) | rst),
    .scan_en (scan_en),
    .gclk    (clk_cost)
  );

  rdoq_clkgate u_gate_mode (
    .clk     (clk),
    .en      ((~stall & phase[3]) | rst),
    .scan_en (scan_en),
    .gclk    (clk_mode)
  );

  // control
  always_ff @(posedge clk_control) begin
    if (rst) begin
      steps_left <= 5'd0;
      start <= 1'b0;
      phase <= 4'd0;
      done <= 1'b0;
    end else begin
      if (load) begin
        steps_left <= 5'(PRODUCT_STEPS);
      end else if (steps_left != 5'd0) begin
        steps_left <= steps_left - 5'd1;
      end
      start <= (steps_left == 5'd1);
      phase <= {phase[2:0], start};
      done <= phase[3];
    end
  end

  // lambda*R, least significant lambda bit first. Product bits 0 to 3 shift
  // out of low, and bit 4 stays for the rounding.
  always_ff @(posedge clk_product) begin
    if (load) begin
      lambda_bits <= lambda;
    end else begin
      lambda_bits <= lambda_bits >> 1;
    end
  end

  for (genvar m = 0; m < 3; m++) begin : g_product
    logic [21:0] partial;
    logic [20:0] high;
    logic [11:0] low;

    assign partial = {1'b0, high} + (lambda_bits[0] ? {1'b0, rate[m]} : 22'd0);

    always_ff @(posedge clk_product) begin
      if (load) begin
        high <= 21'd0;
      end else begin
        high <= partial[21:1];
        low <= {partial[0], low[11:1]};
      end
    end

    assign product_high[m] = high;
    assign product_low[m] = low;
  end

  // D >> cost_shift and (lambda*R + 16) >> 5, modes 1, 2, 3 in successive
  // cycles
  always_comb begin
    if (start) begin
      distortion_pick = distortion[0];
      lambda_rate_pick = {product_high[0], product_low[0][11:1]};
      round_pick = product_low[0][0];
    end else if (phase[0]) begin
      distortion_pick = distortion[1];
      lambda_rate_pick = {product_high[1], product_low[1][11:1]};
      round_pick = product_low[1][0];
    end else begin
      distortion_pick = distortion[2];
      lambda_rate_pick = {product_high[2], product_low[2][11:1]};
      round_pick = product_low[2][0];
    end
  end

  always_ff @(posedge clk_shift) begin
    shifted <= distortion_pick >> cost_shift;
    lambda_rate <= lambda_rate_pick;
    round <= round_pick;
  end

  // J, shifted into cost[2] so that cost[0] ends up holding mode 1
  always_ff @(posedge clk_cost) begin
    cost[2] <= {1'b0, shifted} + {12'd0, lambda_rate} + {43'd0, round};
    cost[1] <= cost[2];
    cost[0] <= cost[1];
  end

  // least J, ties to the lower mode
  assign mode2_below1 = cost[1] < cost[0];
  assign mode3_below1 = cost[2] < cost[0];
  assign mode3_below2 = cost[2] < cost[1];

  always_ff @(posedge clk_mode) begin
    if (mode3_below1 & mode3_below2) begin
      mode <= 2'd3;
    end else if (mode2_below1) begin
      mode <= 2'd2;
    end else begin
      mode <= 2'd1;
    end
  end

  // record of the winner
  always_comb begin
    case (mode)
      2'd2: begin
        win_dist = distortion[1];
        win_rate = rate[1];
      end
      2'd3: begin
        win_dist = distortion[2];
        win_rate = rate[2];
      end
      default: begin
        win_dist = distortion[0];
        win_rate = rate[0];
      end
    endcase
  end

  // The product must be complete before the first J uses it
  assert property (@(posedge clk) disable iff (rst) !start || steps_left == 5'd0)
    else $error("lambda*R not complete at the first cost");

  // The schedule of the backtrace counts on this depth.
  assert property (@(posedge clk) disable iff (rst) !done || DECIDE_DEPTH == PRODUCT_STEPS + 6)
    else $error("DECIDE_DEPTH does not match the decision pipeline");

  // the operands read upstream hold still over the decision
  assert property (@(posedge clk) disable iff (rst)
    !(steps_left != 5'd0 || start || phase != 4'd0 || done)
    || ($stable(rate) && $stable(distortion) && $stable(cost_shift)))
    else $error("decision operands changed before done");

  // A new TU must not load before the record has left
  assert property (@(posedge clk) disable iff (rst)
    !(load && !stall && (steps_left != 5'd0 || start || phase != 4'd0 || done)))
    else $error("load while a decision is in progress");

endmodule
