// Four-state reset test of rdoq: control outputs known from reset on
`timescale 1ns/100fs

module four_state_tb;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;

  logic         in_valid = 1'b0;
  logic         in_ready;
  logic         in_hdr = 1'b0;
  logic [127:0] in_data = '0;

  logic         out_valid;
  logic         out_ready = 1'b1;
  logic         out_last;
  logic [191:0] out_data;
  logic [1:0]   out_tu_mode;
  logic [42:0]  out_tu_dist;
  logic [20:0]  out_tu_rate;
  logic [43:0]  out_tu_cost1;
  logic [43:0]  out_tu_cost2;
  logic [43:0]  out_tu_cost3;

  logic         ring_in = 1'b0;
  logic         ring_shift = 1'b0;
  logic         ring_commit = 1'b0;
  logic         ring_out;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  logic         err_proto;

  rdoq dut (.*);

  // Clocks at their functional periods
  always #0.4545 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  // Minimum reset lengths (interface.rst), both from time zero
  localparam int RESET_CYCLES = 4;
  localparam int OUTPUT_TIMEOUT = 3000;

  logic [128:0] beats [0:4];
  string        beats_file;
  bit           checking = 1'b0;
  int           cycles_checked = 0;
  int           unknown_cycles = 0;
  int           beats_out = 0;
  int           lasts_out = 0;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  end

  // Control outputs, sampled mid-cycle
  string names [4] = '{"in_ready", "out_valid", "out_last", "err_proto"};
  int    unknown_count [4] = '{0, 0, 0, 0};
  real   first_unknown [4];
  real   last_unknown [4];

  always @(negedge clk) begin
    logic [3:0] control;
    bit         any_unknown;
    if (checking) begin
      control = {in_ready, out_valid, out_last, err_proto};
      cycles_checked++;
      any_unknown = 1'b0;
      // Icarus 13 gives $isunknown of a concatenation as 1, so X and Z are
      // found bit by bit with a reduction.
      for (int i = 0; i < 4; i++) begin
        if ((^control[3 - i]) === 1'bx) begin
          if (unknown_count[i] == 0)
            first_unknown[i] = $realtime;
          last_unknown[i] = $realtime;
          unknown_count[i]++;
          any_unknown = 1'b1;
        end
      end
      if (any_unknown)
        unknown_cycles++;
    end
  end

  // Output beats and a short hold of the first one
  always @(posedge clk) begin
    if (checking && out_valid === 1'b1 && out_ready === 1'b1) begin
      beats_out++;
      if (out_last === 1'b1)
        lasts_out++;
    end
  end

  initial begin
    wait (checking);
    while (out_valid !== 1'b1)
      @(negedge clk);
    out_ready = 1'b0;
    repeat (2) @(negedge clk);
    out_ready = 1'b1;
  end

  // Called at a falling edge. in_ready comes from a flop, so it is read mid-cycle.
  task automatic send(input logic [128:0] beat);
    bit taken;
    in_valid = 1'b1;
    in_hdr = beat[128];
    in_data = beat[127:0];
    taken = 1'b0;
    while (!taken) begin
      taken = (in_ready === 1'b1);
      @(negedge clk);
    end
    in_valid = 1'b0;
    in_hdr = 1'b0;
    in_data = '0;
  endtask

  initial begin
    if (!$value$plusargs("beats=%s", beats_file)) begin
      $display("BENCH FAIL: no +beats=FILE");
      $finish;
    end
    $readmemh(beats_file, beats);
    for (int i = 0; i < 5; i++) begin
      if ((^beats[i]) === 1'bx) begin
        $display("BENCH FAIL: %s has no beat %0d", beats_file, i);
        $finish;
      end
    end

    // Traffic once both resets are over
    wait (rst_n && ring_rst_n);
    @(negedge clk);
    send(beats[0]);
    send(beats[1]);
    send(beats[2]);
    // A gap inside the TU stalls the pipeline for a cycle.
    @(negedge clk);
    send(beats[3]);
    send(beats[4]);

    fork
      wait (lasts_out == 1);
      repeat (OUTPUT_TIMEOUT) @(posedge clk);
    join_any
    repeat (20) @(posedge clk);
    @(negedge clk);

    for (int i = 0; i < 4; i++)
      if (unknown_count[i] != 0)
        $display("UNKNOWN %s in %0d cycles, from %.3f ns to %.3f ns",
                 names[i], unknown_count[i], first_unknown[i], last_unknown[i]);
    $display("cycles checked %0d, cycles with an unknown control output %0d, output beats %0d",
             cycles_checked, unknown_cycles, beats_out);
    if (unknown_cycles != 0)
      $display("BENCH FAIL: control output unknown in %0d cycles", unknown_cycles);
    else if (beats_out != 4 || lasts_out != 1)
      $display("BENCH FAIL: expected 4 output beats ending with out_last, saw %0d beats and %0d last",
               beats_out, lasts_out);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
