// Rate tables on clk: pending, working, and the two R and lambda*R banks
//
// A commit copies the shadow table into the pending table once the request
// from the ring has crossed, and the working table takes the pending one at
// the cycle after each header crosses the west port. A header pop then builds
// its TU's bank from the working table, four entries a cycle over 16 cycles
// through a three-stage pipeline. The lanes read the bank as one row of 16
// entries per pair.
module rdoq_rate_table
  import rdoq_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    stall,
  input  logic                    scan_en,

  input  logic                    commit_req,
  output logic                    commit_ack,
  input  logic [639:0]            shadow,
  input  logic                    table_load,

  input  logic                    build_start,
  input  logic                    build_bank,
  input  logic [15:0]             build_lambda,
  output logic [4:0]              build_left,

  input  logic                    lookup_valid,
  input  logic [1:0]              lookup_class,
  input  logic                    lookup_bank,
  output rate_entry_t [15:0]      rate_row
);

  localparam logic [4:0] BUILD_CYCLES = 5'd18;

  logic                 req_seen;
  logic                 pending_load;
  logic                 ack_clk;
  logic                 pending_clk;
  logic                 working_clk;
  logic [639:0]         pending;
  logic [639:0]         working;
  logic [639:0]         working_n;
  logic                 build_clk;
  logic                 shift_bank;
  logic [15:0]          lambda;
  logic                 select_valid;
  logic [3:0]           select_group;
  logic                 select_clk;
  logic [3:0][9:0]      selected;
  logic                 product_valid;
  logic                 product_clk;
  logic [3:0][9:0]      product_rate;
  logic [3:0][20:0]     part_high;
  logic [3:0][20:0]     part_low;
  logic                 shift_valid;
  rate_entry_t [3:0]    new_group;
  rate_entry_t [15:0][3:0] bank [2];
  logic                 row_clk;

  // Commit crossing. The pending table and the acknowledge ignore the stall,
  // and the acknowledge stays low in reset so that a commit seen then is held.
  rdoq_sync u_req_sync (
    .clk (clk),
    .d   (commit_req),
    .q   (req_seen)
  );

  assign pending_load = req_seen & ~commit_ack & ~rst;

  rdoq_clkgate u_ack_gate (
    .clk     (clk),
    .en      ((req_seen ^ commit_ack) | rst),
    .scan_en (scan_en),
    .gclk    (ack_clk)
  );

  always_ff @(posedge ack_clk) begin
    if (rst) begin
      commit_ack <= 1'b0;
    end else begin
      commit_ack <= req_seen;
    end
  end

  // The two tables keep their contents through either reset, so their gates
  // leave the reset out.
  rdoq_clkgate u_pending_gate (
    .clk     (clk),
    .en      (pending_load),
    .scan_en (scan_en),
    .gclk    (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending <= shadow;
  end

  rdoq_clkgate u_working_gate (
    .clk     (clk),
    .en      (table_load),
    .scan_en (scan_en),
    .gclk    (working_clk)
  );

  always_ff @(posedge working_clk) begin
    working_n <= ~pending;
  end

  // The working table is held inverted, so that it takes the pending one
  // straight from QN and the select reads it from QN.
  assign working = ~working_n;

  // Build control: select in cycles 1 to 16, multiply one cycle later and
  // shift into the bank the cycle after that
  rdoq_clkgate u_build_gate (
    .clk     (clk),
    .en      ((~stall & (build_start | build_left != 5'd0)) | rst),
    .scan_en (scan_en),
    .gclk    (build_clk)
  );

  always_ff @(posedge build_clk) begin
    if (rst) begin
      build_left <= 5'd0;
      select_valid <= 1'b0;
      product_valid <= 1'b0;
      shift_valid <= 1'b0;
    end else begin
      build_left <= build_start ? BUILD_CYCLES : build_left - 5'd1;
      select_valid <= build_start | (build_left > 5'd3);
      product_valid <= select_valid;
      shift_valid <= product_valid;
    end
  end

  always_ff @(posedge build_clk) begin
    if (build_start) begin
      shift_bank <= build_bank;
      lambda <= build_lambda;
      select_group <= 4'd0;
    end else begin
      select_group <= select_group + 4'd1;
    end
  end

  // Four entries of the working table a cycle
  rdoq_clkgate u_select_gate (
    .clk     (clk),
    .en      ((~stall & select_valid) | rst),
    .scan_en (scan_en),
    .gclk    (select_clk)
  );

  always_ff @(posedge select_clk) begin
    selected <= working[select_group*40 +: 40];
  end

  // LR = (lambda*T + 16) >> 5, from two 16x5 partial products so that each
  // stage fits the cycle: LR = lambda*T[9:5] + (lambda*T[4:0] + 16) >> 5
  rdoq_clkgate u_product_gate (
    .clk     (clk),
    .en      ((~stall & product_valid) | rst),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  // value * bits as five rows, three full-adder levels and one adder, which
  // is smaller and faster here than the Booth multiplier
  function automatic logic [20:0] scale(input logic [15:0] value, input logic [4:0] bits);
    logic [4:0][20:0] row;
    logic [20:0]      sum1;
    logic [20:0]      carry1;
    logic [20:0]      sum2;
    logic [20:0]      carry2;
    logic [20:0]      sum3;
    logic [20:0]      carry3;
    for (int k = 0; k < 5; k++)
      row[k] = bits[k] ? 21'(value) << k : 21'd0;
    sum1 = row[0] ^ row[1] ^ row[2];
    carry1 = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
    sum2 = sum1 ^ carry1 ^ row[3];
    carry2 = ((sum1 & carry1) | (sum1 & row[3]) | (carry1 & row[3])) << 1;
    sum3 = sum2 ^ carry2 ^ row[4];
    carry3 = ((sum2 & carry2) | (sum2 & row[4]) | (carry2 & row[4])) << 1;
    return sum3 + carry3;
  endfunction

  for (genvar j = 0; j < 4; j++) begin : g_product
    logic [9:0] entry;

    assign entry = selected[j];

    always_ff @(posedge product_clk) begin
      product_rate[j] <= entry;
      part_high[j] <= scale(lambda, entry[9:5]);
      part_low[j] <= scale(lambda, entry[4:0]);
    end

    assign new_group[j].rate = product_rate[j];
    assign new_group[j].lrate = part_high[j] + 21'(part_low[j][20:5]) + 21'(part_low[j][4]);
  end

  // Bank shift registers: group 15 takes the new entries, so after 16
  // shifts group g holds entries 4g to 4g+3. The flops have only a QN
  // output, so each group holds the inverse of the group above it, which
  // leaves no inverter in the shift. Odd groups are the inverted ones.
  logic [1:0] bank_clk;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    rdoq_clkgate u_bank_gate (
      .clk     (clk),
      .en      ((~stall & shift_valid & (shift_bank == 1'(b))) | rst),
      .scan_en (scan_en),
      .gclk    (bank_clk[b])
    );

    rate_entry_t [15:0][3:0] groups_held;

    always_ff @(posedge bank_clk[b]) begin
      groups_held <= ~{new_group, groups_held[15:1]};
    end

    for (genvar g = 0; g < 16; g++) begin : g_group
      assign bank[b][g] = groups_held[g] ^ {$bits(rate_entry_t [3:0]){1'(g % 2)}};
    end
  end

  // Row of a pair: entry 16*state + 4*class + level class goes to 4*state + level class
  rdoq_clkgate u_row_gate (
    .clk     (clk),
    .en      ((~stall & lookup_valid) | rst),
    .scan_en (scan_en),
    .gclk    (row_clk)
  );

  for (genvar s = 0; s < 4; s++) begin : g_row_state
    for (genvar l = 0; l < 4; l++) begin : g_row_level
      rate_entry_t choice [8];

      for (genvar c = 0; c < 8; c++) begin : g_choice
        assign choice[c] = bank[c / 4][4*s + c % 4][l];
      end

      always_ff @(posedge row_clk) begin
        rate_row[4*s + l] <= choice[{lookup_bank, lookup_class}];
      end
    end
  end

  // A lane never reads a bank that is being rebuilt
  assert property (@(posedge clk) disable iff (rst)
    !(lookup_valid && shift_valid && lookup_bank == shift_bank));

endmodule
