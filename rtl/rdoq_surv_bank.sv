// Survivor bank: lane write port and backtrace read port on one 256x64 SRAM
module rdoq_surv_bank (
  input  logic        clk,
  input  logic        stall,
  input  logic        scan_en,

  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [63:0] wr_data,

  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [63:0] rd_data
);

  logic [7:0] addr;

  assign addr = wr_en ? wr_addr : rd_addr;

  rdoq_sram_256x64 u_sram (
    .clk     (clk),
    .stall   (stall),
    .scan_en (scan_en),
    .req     (wr_en | rd_en),
    .we      (wr_en),
    .addr    (addr),
    .wdata   (wr_data),
    .rdata   (rd_data)
  );

  // The lane writes one bank of a pair while the backtrace reads the other
  assert property (@(posedge clk) !(wr_en && rd_en))
    else $error("survivor bank written and read in one cycle");

endmodule
