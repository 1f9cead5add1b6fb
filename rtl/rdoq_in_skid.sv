// West interface: two-entry skid buffer, TU tracking at the port, in_ready
//
// The port side runs in every cycle, follows the TU at the port, drops
// misplaced beats before they enter the buffer and forms the input half of
// the stall. The sequencer pops the head in unstalled cycles, and the second
// entry takes the beat in flight when a stall starts. in_ready for a header
// or for a TU's last data beat also waits for the sequencer's go-ahead.
module rdoq_in_skid (
  input  logic         clk,
  input  logic         rst,
  input  logic         stall,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_hdr,
  input  logic [127:0] in_data,

  output logic         err_proto,
  output logic         tu_open,
  output logic         table_load,
  output logic         last_go,

  input  logic         hdr_ok,
  input  logic         last_ok,

  output logic         head_valid,
  output logic         head_hdr,
  output logic [127:0] head_data
);

  logic         take;
  logic         misplaced;
  logic         push;
  logic         pop;
  logic         take_last;
  logic         port_clk;
  logic [8:0]   beats_left;
  logic         tu_open_next;
  logic [8:0]   beats_left_next;
  logic [8:0]   tu_beats;
  logic         err_seen;
  logic         last_seen;
  logic         last_wait;
  logic         second_valid;
  logic         head_valid_next;
  logic         second_valid_next;
  logic         head_load;
  logic         second_load;
  logic         head_clk;
  logic         second_clk;
  logic         second_hdr;
  logic [127:0] second_data;

  // Port events
  assign take = in_valid & in_ready;
  assign misplaced = tu_open ? in_hdr : ~in_hdr;
  assign push = take & ~misplaced;
  assign pop = head_valid & ~stall;
  assign take_last = push & ~in_hdr & (beats_left == 9'd1);
  assign tu_beats = 9'd4 << (3'(in_data[1:0]) + 3'(in_data[3:2]));

  // TU at the port
  always_comb begin
    tu_open_next = tu_open;
    beats_left_next = beats_left;
    if (push && in_hdr) begin
      tu_open_next = 1'b1;
      beats_left_next = tu_beats;
    end else if (push) begin
      tu_open_next = (beats_left != 9'd1);
      beats_left_next = beats_left - 9'd1;
    end
  end

  rdoq_clkgate u_port_gate (
    .clk     (clk),
    .en      (take | rst),
    .scan_en (scan_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (rst) begin
      tu_open <= 1'b0;
      beats_left <= 9'd0;
    end else begin
      tu_open <= tu_open_next;
      beats_left <= beats_left_next;
    end
  end

  // Buffer occupancy
  assign head_valid_next = pop ? (second_valid | push) : (head_valid | push);
  assign second_valid_next = pop ? (second_valid & push) : (second_valid | (head_valid & push));
  assign head_load = pop ? (second_valid | push) : (push & ~head_valid);
  assign second_load = push & (pop ? second_valid : head_valid);

  // Flags, in_ready and the error flop run in every cycle because they
  // form the stall event and answer the port while the pipeline is frozen.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
      in_ready <= 1'b0;
      table_load <= 1'b0;
      last_seen <= 1'b0;
      last_wait <= 1'b0;
      err_seen <= 1'b0;
      err_proto <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      second_valid <= second_valid_next;
      in_ready <= ~second_valid_next & (tu_open_next ? (last_ok | (beats_left_next != 9'd1)) : hdr_ok);
      table_load <= push & in_hdr;
      last_seen <= take_last | (last_seen & (stall | last_wait));
      last_wait <= take_last ? stall : (last_wait & stall);
      err_seen <= take & misplaced;
      err_proto <= err_proto | err_seen;
    end
  end

  // A last beat that crosses in a stalled cycle counts from the next
  // unstalled one, so the sequencer's go waits one unstalled cycle more.
  assign last_go = last_seen & ~last_wait;

  // Entries
  rdoq_clkgate u_head_gate (
    .clk     (clk),
    .en      (head_load | rst),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (pop && second_valid) begin
      head_hdr <= second_hdr;
      head_data <= second_data;
    end else begin
      head_hdr <= in_hdr;
      head_data <= in_data;
    end
  end

  rdoq_clkgate u_second_gate (
    .clk     (clk),
    .en      (second_load | rst),
    .scan_en (scan_en),
    .gclk    (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_hdr <= in_hdr;
    second_data <= in_data;
  end

  assert property (@(posedge clk) disable iff (rst) !(push && second_valid && !pop));

  // The schedule has taken the previous TU before its successor's last beat
  assert property (@(posedge clk) disable iff (rst) !(take_last && last_seen));

endmodule
