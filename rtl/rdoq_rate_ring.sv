// Rate ring: shadow table and commit request, on ring_clk
module rdoq_rate_ring (
  input  logic         ring_clk,
  input  logic         ring_rst,
  input  logic         scan_en,

  input  logic         ring_in,
  input  logic         ring_shift,
  input  logic         ring_commit,
  output logic         ring_out,

  output logic [639:0] shadow,
  output logic         commit_req,
  input  logic         commit_ack
);

  logic shift_en;
  logic shadow_clk;
  logic ack_seen;
  logic commit_take;
  logic req_en;
  logic req_clk;

  // Shadow table. Its gate leaves out the reset so that the table keeps its
  // contents through a ring reset.
  assign shift_en = ring_shift & ~ring_rst;

  rdoq_clkgate u_shadow_gate (
    .clk     (ring_clk),
    .en      (shift_en),
    .scan_en (scan_en),
    .gclk    (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow <= {shadow[638:0], ring_in};
  end

  assign ring_out = shadow[639];

  // Four-phase commit handshake with the clk domain
  rdoq_sync u_ack_sync (
    .clk (ring_clk),
    .d   (commit_ack),
    .q   (ack_seen)
  );

  assign commit_take = ring_commit & ~ring_shift & ~ring_rst & ~commit_req & ~ack_seen;
  assign req_en = commit_take | (commit_req & ack_seen) | ring_rst;

  rdoq_clkgate u_req_gate (
    .clk     (ring_clk),
    .en      (req_en),
    .scan_en (scan_en),
    .gclk    (req_clk)
  );

  always_ff @(posedge req_clk) begin
    if (ring_rst) begin
      commit_req <= 1'b0;
    end else begin
      commit_req <= commit_take;
    end
  end

endmodule
