`timescale 1ns/1ps

// Unit bench of rdoq_qparams over every input
module qparams_tb;

  logic [33:0] expected [8192];

  logic [6:0] qp;
  logic [1:0] log2w_m2;
  logic [1:0] log2h_m2;
  logic [1:0] bitdepth_m8;
  logic [6:0] ls;
  logic [14:0] qs;
  logic signed [5:0] dq_shift;
  logic [5:0] q_shift;

  rdoq_qparams dut (.*);

  int errors;

  initial begin
    $readmemh("qparams_expected.hex", expected);
    for (int i = 0; i < 8192; i++) begin
      {qp, log2w_m2, log2h_m2, bitdepth_m8} = 13'(i);
      #1;
      if ({ls, qs, dq_shift, q_shift} != expected[i]) begin
        errors++;
        $display("FAIL qp %0d size %0d %0d depth %0d: %h, expected %h", qp, log2w_m2, log2h_m2, bitdepth_m8, {ls, qs, dq_shift, q_shift}, expected[i]);
      end
    end
    if (errors == 0)
      $display("PASS qparams: 8192 inputs");
    $finish;
  end

endmodule
