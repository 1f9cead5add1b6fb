// 256x128 SRAM wrapper with read-data capture
module rdoq_sram_256x128 (
  input  logic         clk,
  input  logic         stall,
  input  logic         scan_en,
  input  logic         req,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic         enable;
  logic         read_done;
  logic [3:0]   select_macro;
  logic         capture_clk;
  logic [127:0] macro_rdata;
  logic [127:0] held_rdata;

  assign enable = req & ~stall & ~scan_en;

  fakeram_256x128 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (enable)
  );

  // The macro drives X after a cycle without an enabled read, so the word is
  // captured in the cycle after every read, whether or not that cycle stalls.
  always_ff @(posedge clk) begin
    read_done <= enable & ~we;
  end

  rdoq_clkgate u_capture_gate (
    .clk     (clk),
    .en      (read_done),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    held_rdata <= macro_rdata;
  end

  // The read-data select reaches every bit, so it comes from 4 copies of
  // read_done, one per 32 bits, kept apart in synthesis.
  for (genvar i = 0; i < 4; i++) begin : g_select
    (* keep *)
    always_ff @(posedge clk) begin
      select_macro[i] <= enable & ~we;
    end

    assign rdata[32*i +: 32] = select_macro[i] ? macro_rdata[32*i +: 32] : held_rdata[32*i +: 32];
  end

endmodule
