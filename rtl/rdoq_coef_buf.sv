// Coefficient buffer: one 128-bit word per data beat, addressed by beat index
module rdoq_coef_buf (
  input  logic         clk,
  input  logic         stall,
  input  logic         scan_en,

  input  logic         wr_en,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data,

  input  logic         rd_en,
  input  logic [7:0]   rd_addr,
  output logic [127:0] rd_data
);

  rdoq_sram_256x128 u_sram (
    .clk     (clk),
    .stall   (stall),
    .scan_en (scan_en),
    .req     (wr_en | rd_en),
    .we      (wr_en),
    .addr    (wr_en ? wr_addr : rd_addr),
    .wdata   (wr_data),
    .rdata   (rd_data)
  );

  // The input fills a buffer that neither the trellis nor the backtrace owns
  assert property (@(posedge clk) !(wr_en && rd_en));

endmodule
