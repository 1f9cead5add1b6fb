`timescale 1ns/1ps

// Enabled accesses of the SRAM macros, read by the testbench
package rdoq_sram_counts;

  longint coef_reads = 0;
  longint coef_writes = 0;
  longint surv_reads = 0;
  longint surv_writes = 0;

endpackage

// Bench models of the two SRAM macros. They behave as the kit's models do in
// sign-off simulation (read data is X after a cycle without an enabled read,
// and a write stores the word as given) and also count each enabled access.
// The netlists instantiate the macros by these names, so the counts come out
// the same on RTL and gates.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        rdoq_sram_counts::coef_writes++;
      end else begin
        rdoq_sram_counts::coef_reads++;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [256];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        rdoq_sram_counts::surv_writes++;
      end else begin
        rdoq_sram_counts::surv_reads++;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
