// Stall flops, one copy per region
module rdoq_stall (
  input  logic       clk,
  input  logic       rst,

  input  logic       out_valid,
  input  logic       out_ready,
  input  logic       in_valid,
  input  logic       in_ready,
  input  logic       in_tu_open,

  output logic       stall_front,
  output logic [2:0] stall_lane,
  output logic       stall_back,
  output logic       stall_east
);

  logic stall_next;

  // Port events of this cycle freeze the pipeline in the next one
  assign stall_next = ~rst & ((out_valid & ~out_ready) | (in_tu_open & in_ready & ~in_valid));

  // The copies run in every cycle and must not be merged by synthesis, since
  // each one drives the enables of its own region only.
  (* keep *)
  always_ff @(posedge clk) begin
    stall_front <= stall_next;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    stall_lane[0] <= stall_next;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    stall_lane[1] <= stall_next;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    stall_lane[2] <= stall_next;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    stall_back <= stall_next;
  end

  // The east skid's copy gates out_valid, so it sits by the east port
  (* keep *)
  always_ff @(posedge clk) begin
    stall_east <= stall_next;
  end

endmodule
