`timescale 1ns/1ps

// Unit bench of rdoq_recon against the model's levels, Cb' and Cr'
module recon_tb;
  import rdoq_pkg::*;

  localparam int MAX_INPUTS = 1 << 17;
  localparam int TIMEOUT = 1 << 23;

  logic [93:0] inputs [MAX_INPUTS];
  logic [47:0] expected [MAX_INPUTS];

  int input_count;
  int stall_percent;
  int gap_percent;
  int seed;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic stall = 1'b0;
  logic scan_en = 1'b0;
  logic in_valid = 1'b0;
  logic [15:0] in_cb = '0;
  logic [15:0] in_cr = '0;
  logic [1:0] in_state = '0;
  logic [1:0] in_cand = '0;
  mode_op_t in_op = '0;
  logic out_valid;
  logic [15:0] out_level;
  logic [15:0] out_cb;
  logic [15:0] out_cr;

  rdoq_recon dut (.*);

  always #0.5 clk = ~clk;

  int unstalled;
  int next_input;
  int outputs_seen;
  int sent_at [MAX_INPUTS];
  int errors;

  task automatic fail(string what);
    errors++;
    $display("FAIL %s", what);
    if (errors > 10)
      $fatal(1, "too many errors");
  endtask

  initial begin
    if (!$value$plusargs("inputs=%d", input_count)
        || !$value$plusargs("stall=%d", stall_percent)
        || !$value$plusargs("gap=%d", gap_percent)
        || !$value$plusargs("seed=%d", seed))
      $fatal(1, "missing plusargs");
    $readmemh("recon_inputs.hex", inputs, 0, input_count - 1);
    $readmemh("recon_expected.hex", expected, 0, input_count - 1);
    void'($urandom(seed));
    repeat (3) @(posedge clk);
    rst <= 1'b0;
  end

  always @(posedge clk) begin
    if (!rst) begin
      if (!stall) begin
        if (out_valid) begin
          if (outputs_seen >= input_count)
            fail("output beyond the last input");
          else if ({out_level, out_cb, out_cr} != expected[outputs_seen])
            fail($sformatf("input %0d: level %h cb %h cr %h, expected %h", outputs_seen, out_level, out_cb, out_cr, expected[outputs_seen]));
          else if (unstalled != sent_at[outputs_seen] + RECON_DEPTH)
            fail($sformatf("input %0d: output at the wrong cycle", outputs_seen));
          outputs_seen++;
        end
        unstalled++;

        // The operands belong to a TU, so they change only once every
        // earlier input has left the unit.
        in_valid <= 1'b0;
        in_cb <= 16'($urandom);
        in_cr <= 16'($urandom);
        in_state <= 2'($urandom);
        in_cand <= 2'($urandom);
        if (next_input < input_count && outputs_seen == next_input
            && mode_op_t'(inputs[next_input][93:36]) != in_op)
          in_op <= mode_op_t'(inputs[next_input][93:36]);
        else if (next_input < input_count && mode_op_t'(inputs[next_input][93:36]) == in_op
                 && ($urandom % 100) >= gap_percent) begin
          in_valid <= 1'b1;
          {in_cb, in_cr, in_state, in_cand} <= inputs[next_input][35:0];
          sent_at[next_input] = unstalled;
          next_input++;
        end
      end

      stall <= (($urandom % 100) < stall_percent);

      if (outputs_seen == input_count) begin
        if (errors == 0)
          $display("PASS recon: %0d inputs", input_count);
        $finish;
      end
    end
  end

  initial begin
    #(TIMEOUT);
    $fatal(1, "timeout: %0d of %0d outputs", outputs_seen, input_count);
  end

endmodule
