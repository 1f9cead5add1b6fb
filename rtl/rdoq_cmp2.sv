// Two-bit magnitude compare cell of the ACS compare tree, after "Floating-Point
// Comparator with ReLU Operator for Machine Learning Enhancement", Section 2.0.2
module rdoq_cmp2 #(
  parameter bit MERGE = 1'b0
) (
  input  logic [1:0] op1,
  input  logic [1:0] op2,
  output logic       gt,
  output logic       lt
);

  if (MERGE) begin : g_merge
    // Equations 2.3 and 2.4. Here op1 holds the GT flags and op2 the LT flags
    // of the upper and lower halves, and a GT and LT pair is never both set.
    assign gt = op1[1] | (op1[0] & ~op2[1]);
    assign lt = op2[1] | (~op1[1] & op2[0]);
  end else begin : g_leaf
    // equations 2.1 and 2.2
    assign gt = (op1[1] & ~op2[1]) | (op1[1] & op1[0] & ~op2[0]) | (op1[0] & ~op2[1] & ~op2[0]);
    assign lt = (~op1[1] & op2[1]) | (~op1[1] & ~op1[0] & op2[0]) | (~op1[0] & op2[1] & op2[0]);
  end

endmodule
