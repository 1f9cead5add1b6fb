// East interface: two-entry skid buffer and the per-TU record registers.
//
// The buffer runs in every cycle, so it drains to the port while the
// pipeline is frozen and takes the one beat that is in flight when the stall
// starts. Each entry carries the tag of the record register that belongs to
// its TU. A record is written at the decision, before its TU's first beat and
// possibly before the previous TU's last beat, so the beats count their own
// TUs to find the tag.
module rdoq_out (
  input  logic             clk,
  input  logic             rst,
  input  logic             stall,
  input  logic             scan_en,

  input  logic             beat_valid,
  input  logic             beat_last,
  input  logic [191:0]     beat_data,

  input  logic             rec_valid,
  input  logic [1:0]       rec_mode,
  input  logic [42:0]      rec_dist,
  input  logic [20:0]      rec_rate,
  input  logic [2:0][43:0] rec_cost,

  output logic             out_valid,
  input  logic             out_ready,
  output logic             out_last,
  output logic [191:0]     out_data,
  output logic [1:0]       out_tu_mode,
  output logic [42:0]      out_tu_dist,
  output logic [20:0]      out_tu_rate,
  output logic [43:0]      out_tu_cost1,
  output logic [43:0]      out_tu_cost2,
  output logic [43:0]      out_tu_cost3
);

  typedef struct packed {
    logic [1:0]       mode;
    logic [42:0]      distortion;
    logic [20:0]      rate;
    logic [2:0][43:0] cost;
  } record_t;

  logic             clk_control;
  logic             clk_head;
  logic             clk_spare;
  logic [1:0]       clk_record;

  logic             take;
  logic             leave;
  logic             head_free;
  logic             head_load;
  logic             spare_load;
  logic             record_load;

  logic             head_valid;
  logic             head_shown;
  logic             head_tag;
  logic             spare_valid;
  logic             spare_last;
  logic             spare_tag;
  logic [191:0]     spare_data;

  logic             next_record;
  logic             beat_record;
  record_t [1:0]    record;
  record_t          head_record;
  logic [1:0]       record_busy;

  // A head beat that has not been offered yet stays hidden in a stalled
  // cycle. Offering it there would let it cross in a cycle that the latency
  // count leaves out, and the first beat of a TU would arrive one counted
  // cycle early.
  assign out_valid = head_valid & (~stall | head_shown);

  assign take = beat_valid & ~stall;
  assign leave = out_valid & out_ready;
  assign head_free = ~head_valid | leave;
  assign head_load = head_free & (spare_valid | take);
  assign spare_load = ~head_free & take;
  assign record_load = rec_valid & ~stall;

  // clock gates
  // The stall does not close these gates, because the buffer must drain to
  // the port while the pipeline is frozen.
  rdoq_clkgate u_gate_control (
    .clk     (clk),
    .en      (head_free | spare_load | record_load | (out_valid & ~head_shown) | rst),
    .scan_en (scan_en),
    .gclk    (clk_control)
  );

  rdoq_clkgate u_gate_head (
    .clk     (clk),
    .en      (head_load | rst),
    .scan_en (scan_en),
    .gclk    (clk_head)
  );

  rdoq_clkgate u_gate_spare (
    .clk     (clk),
    .en      (spare_load | rst),
    .scan_en (scan_en),
    .gclk    (clk_spare)
  );

  for (genvar i = 0; i < 2; i++) begin : g_gate_record
    rdoq_clkgate u_gate_record (
      .clk     (clk),
      .en      ((record_load & (next_record == 1'(i))) | rst),
      .scan_en (scan_en),
      .gclk    (clk_record[i])
    );
  end

  // occupancy and the record pointer
  always_ff @(posedge clk_control) begin
    if (rst) begin
      head_valid <= 1'b0;
      head_shown <= 1'b0;
      spare_valid <= 1'b0;
      next_record <= 1'b0;
      beat_record <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= spare_valid | take;
        head_shown <= 1'b0;
        spare_valid <= 1'b0;
      end else begin
        head_shown <= head_shown | out_valid;
        if (spare_load) begin
          spare_valid <= 1'b1;
        end
      end
      if (record_load) begin
        next_record <= ~next_record;
      end
      if (take & beat_last) begin
        beat_record <= ~beat_record;
      end
    end
  end

  // head entry, fed from the spare entry first
  // out_last is a control output, so it is reset with the occupancy flags
  always_ff @(posedge clk_head) begin
    if (rst) begin
      out_last <= 1'b0;
    end else if (spare_valid) begin
      out_data <= spare_data;
      out_last <= spare_last;
      head_tag <= spare_tag;
    end else begin
      out_data <= beat_data;
      out_last <= beat_last;
      head_tag <= beat_record;
    end
  end

  // spare entry, filled only while the head waits
  always_ff @(posedge clk_spare) begin
    spare_data <= beat_data;
    spare_last <= beat_last;
    spare_tag <= beat_record;
  end

  // per-TU records
  for (genvar i = 0; i < 2; i++) begin : g_record
    record_t held;

    always_ff @(posedge clk_record[i]) begin
      held <= {rec_mode, rec_dist, rec_rate, rec_cost};
    end

    assign record[i] = held;
  end

  assign head_record = record[head_tag];
  assign out_tu_mode = head_record.mode;
  assign out_tu_dist = head_record.distortion;
  assign out_tu_rate = head_record.rate;
  assign out_tu_cost1 = head_record.cost[0];
  assign out_tu_cost2 = head_record.cost[1];
  assign out_tu_cost3 = head_record.cost[2];

  // A beat arrives only while the spare entry is empty, because a full
  // spare entry means the head waited in the previous cycle and froze the
  // pipeline.
  assert property (@(posedge clk) disable iff (rst) !(take && spare_valid))
    else $error("beat taken with both entries full");

  // A record register is busy from its write until its TU's last beat
  // leaves, and a record never lands on a busy register.
  always_ff @(posedge clk_control) begin
    if (rst) begin
      record_busy <= 2'b00;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (record_load && next_record == 1'(i)) begin
          record_busy[i] <= 1'b1;
        end else if (leave && out_last && head_tag == 1'(i)) begin
          record_busy[i] <= 1'b0;
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst) !(record_load && record_busy[next_record]))
    else $error("record written over a TU that still has beats to send");

endmodule
