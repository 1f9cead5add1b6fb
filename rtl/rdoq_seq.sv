// Sequencer: header decode, buffer rotation, trellis schedule and broadcast
//
// A header claims the next of the three coefficient buffers and a lambda*R
// bank, and its decoded operands stay beside that buffer until the backtrace
// is done with it. Once a TU's last beat has crossed the port, the reader
// walks the buffer from position N-1 down to 0 and broadcasts one pair a
// cycle, and the lanes' done starts the backtrace. Every step after the last
// beat sits at a fixed offset, and the down-counters let the port take a last
// beat only when each of those steps will find its resource free.
module rdoq_seq
  import rdoq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   stall,
  input  logic                   scan_en,

  input  logic                   head_valid,
  input  logic                   head_hdr,
  input  logic [127:0]           head_data,
  input  logic                   last_go,
  output logic                   hdr_ok,
  output logic                   last_ok,

  output logic [2:0]             buf_wr_en,
  output logic [7:0]             buf_wr_addr,
  output logic [127:0]           buf_wr_data,
  output logic [2:0]             buf_rd_en,
  output logic [2:0][7:0]        buf_rd_addr,
  input  logic [2:0][127:0]      buf_rd_data,

  output logic                   build_start,
  output logic                   build_bank,
  output logic [15:0]            build_lambda,
  input  logic [4:0]             build_left,
  output logic                   lookup_valid,
  output logic [1:0]             lookup_class,
  output logic                   lookup_bank,

  output logic                   bc_valid,
  output logic                   bc_first,
  output logic                   bc_last,
  output logic [9:0]             bc_pos,
  output logic [1:0]             bc_pclass,
  output logic [15:0]            bc_cb,
  output logic [15:0]            bc_cr,
  output logic                   bc_set,
  output logic                   op_load,
  output logic                   op_set,
  output logic                   op_bank,
  output mode_op_t [2:0]         op_mode,
  input  logic [2:0]             lane_done,

  output logic                   bt_start,
  output bt_desc_t               bt_desc,
  output logic                   bt_busy,
  input  logic                   bt_coef_re,
  input  logic [7:0]             bt_coef_addr,
  output logic [127:0]           bt_coef_rdata
);

  typedef struct packed {
    logic [6:0]        ls;
    logic [14:0]       qs;
    logic signed [5:0] dq_shift;
    logic [5:0]        q_shift;
  } quant_t;

  typedef struct packed {
    logic [1:0]   log2w_m2;
    logic [1:0]   log2h_m2;
    logic         csign;
    logic [4:0]   cost_shift;
    logic [15:0]  lambda;
    quant_t [2:0] quant;
  } tu_desc_t;

  function automatic logic [1:0] next_buf(input logic [1:0] ptr);
    return (ptr == 2'd2) ? 2'd0 : ptr + 2'd1;
  endfunction

  // Counter loads, in unstalled cycles from the cycle after go: the op set
  // is free once the TU's last pair has left the lanes, and the survivor
  // banks, the buffer and the backtrace once the backtrace takes its next start
  localparam int OPS_HOLD = LANE_DEPTH + 1;
  localparam int BT_HOLD = LANE_DEPTH + BT_BUSY0 + 2;

  logic            hdr_pop;
  logic            data_pop;
  logic [1:0]      fill_ptr;
  logic [1:0]      fill_next;
  logic            fill_parity;
  logic [7:0]      beat_addr;
  logic [2:0]      buf_busy;
  logic [1:0]      bank_busy;
  logic            fill_clk;
  tu_desc_t        header;
  tu_desc_t        desc [3];
  tu_desc_t        next_tu;
  tu_desc_t        read_tu;

  logic            go;
  logic            read_active;
  logic            read_first;
  logic [9:0]      read_pos;
  logic [1:0]      read_ptr;
  logic            read_parity;
  logic            read_req;
  logic [1:0]      next_ptr;
  logic            next_parity;
  logic [2:0]      next_size;
  logic            reader_clk;

  logic            pair_valid;
  logic            pair_first;
  logic            pair_last;
  logic [9:0]      pair_pos;
  logic [1:0]      pair_ptr;
  logic            pair_set;
  logic            pair_clk;
  logic [127:0]    pair_word;
  logic            bc_ctl_clk;
  logic            bc_data_clk;

  logic [1:0][10:0] ops_left;
  logic [1:0][11:0] surv_left;
  logic [11:0]      bt_next_left;
  logic             timers_running;
  logic             timer_clk;

  logic [1:0]      bt_ptr;
  logic            bt_parity;
  logic [10:0]     bt_left;
  logic            bt_release;
  logic            bt_clk;
  tu_desc_t        bt_tu;
  logic [2:0]      bt_size;

  logic            lookup_last;

  // Header decode
  // The stall reaches only gate enables here, since every register below
  // sits behind a gate that closes in a stalled cycle.
  assign hdr_pop = head_valid & head_hdr;
  assign data_pop = head_valid & ~head_hdr;
  assign fill_next = next_buf(fill_ptr);

  assign header.log2w_m2 = head_data[1:0];
  assign header.log2h_m2 = head_data[3:2];
  assign header.csign = head_data[6];
  assign header.cost_shift = head_data[32:28];
  assign header.lambda = head_data[48:33];

  for (genvar m = 0; m < 3; m++) begin : g_qparams
    logic [6:0]        ls;
    logic [14:0]       qs;
    logic signed [5:0] dq_shift;
    logic [5:0]        q_shift;

    rdoq_qparams u_qparams (
      .qp          (head_data[7*m+7 +: 7]),
      .log2w_m2    (head_data[1:0]),
      .log2h_m2    (head_data[3:2]),
      .bitdepth_m8 (head_data[5:4]),
      .ls          (ls),
      .qs          (qs),
      .dq_shift    (dq_shift),
      .q_shift     (q_shift)
    );

    assign header.quant[m] = {ls, qs, dq_shift, q_shift};
  end

  // Input side: buffer and bank claims, beat address
  rdoq_clkgate u_fill_gate (
    .clk     (clk),
    .en      ((~stall & (head_valid | bt_release | (lookup_valid & lookup_last))) | rst),
    .scan_en (scan_en),
    .gclk    (fill_clk)
  );

  // Each pointer names the buffer of its latest TU, so the first TU after a
  // reset takes buffer 0 and bank 0.
  always_ff @(posedge fill_clk) begin
    if (rst) begin
      fill_ptr <= 2'd2;
      fill_parity <= 1'b1;
      beat_addr <= 8'd0;
      buf_busy <= 3'b000;
      bank_busy <= 2'b00;
    end else begin
      if (hdr_pop) begin
        fill_ptr <= fill_next;
        fill_parity <= ~fill_parity;
        beat_addr <= 8'd0;
      end else if (data_pop) begin
        beat_addr <= beat_addr + 8'd1;
      end
      for (int b = 0; b < 3; b++) begin
        if (hdr_pop && fill_next == 2'(b)) begin
          buf_busy[b] <= 1'b1;
        end else if (bt_release && bt_ptr == 2'(b)) begin
          buf_busy[b] <= 1'b0;
        end
      end
      for (int k = 0; k < 2; k++) begin
        if (hdr_pop && fill_parity != 1'(k)) begin
          bank_busy[k] <= 1'b1;
        end else if (lookup_valid && lookup_last && lookup_bank == 1'(k)) begin
          bank_busy[k] <= 1'b0;
        end
      end
    end
  end

  assign hdr_ok = ~buf_busy[fill_next] & ~bank_busy[~fill_parity] & (build_left == 5'd0);

  assign build_start = hdr_pop;
  assign build_bank = ~fill_parity;
  assign build_lambda = header.lambda;

  // Operands of each buffer's TU
  for (genvar b = 0; b < 3; b++) begin : g_desc
    logic     desc_clk;
    tu_desc_t stored;

    rdoq_clkgate u_desc_gate (
      .clk     (clk),
      .en      ((~stall & hdr_pop & (fill_next == 2'(b))) | rst),
      .scan_en (scan_en),
      .gclk    (desc_clk)
    );

    always_ff @(posedge desc_clk) begin
      stored <= header;
    end

    assign desc[b] = stored;
  end

  // Buffer write port
  for (genvar b = 0; b < 3; b++) begin : g_buf_write
    assign buf_wr_en[b] = head_valid & ~head_hdr & (fill_ptr == 2'(b));
  end

  assign buf_wr_addr = beat_addr;
  assign buf_wr_data = head_data;

  // Reader: loads one cycle after go, reads a word every fourth pair
  assign next_ptr = next_buf(read_ptr);
  assign next_parity = ~read_parity;
  assign next_tu = desc[next_ptr];
  assign next_size = 3'(next_tu.log2w_m2) + 3'(next_tu.log2h_m2);

  rdoq_clkgate u_reader_gate (
    .clk     (clk),
    .en      ((~stall & (last_go | go | read_active)) | rst),
    .scan_en (scan_en),
    .gclk    (reader_clk)
  );

  always_ff @(posedge reader_clk) begin
    if (rst) begin
      go <= 1'b0;
      read_active <= 1'b0;
      read_ptr <= 2'd2;
      read_parity <= 1'b1;
      op_load <= 1'b0;
    end else begin
      go <= last_go;
      op_load <= go;
      if (go) begin
        read_active <= 1'b1;
        read_ptr <= next_ptr;
        read_parity <= next_parity;
      end else if (read_pos == 10'd0) begin
        read_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge reader_clk) begin
    if (go) begin
      read_pos <= 10'((11'd16 << next_size) - 11'd1);
      read_first <= 1'b1;
    end else begin
      read_pos <= read_pos - 10'd1;
      read_first <= 1'b0;
    end
  end

  assign read_req = read_active & (read_pos[1:0] == 2'd3);

  assign op_set = read_parity;
  assign op_bank = read_parity;
  assign read_tu = desc[read_ptr];

  for (genvar m = 0; m < 3; m++) begin : g_op_mode
    assign op_mode[m] = {2'(m + 1), read_tu.csign, read_tu.cost_shift, read_tu.lambda, read_tu.quant[m]};
  end

  // Buffer read ports: the reader's buffer or the backtrace's
  for (genvar b = 0; b < 3; b++) begin : g_buf_read
    logic reader_owns;

    assign reader_owns = read_active & (read_ptr == 2'(b));
    assign buf_rd_en[b] = (read_req & reader_owns) | (bt_coef_re & (bt_ptr == 2'(b)));
    assign buf_rd_addr[b] = reader_owns ? read_pos[9:2] : bt_coef_addr;
  end

  // Pair stage: the word arrives from the buffer
  rdoq_clkgate u_pair_gate (
    .clk     (clk),
    .en      ((~stall & (read_active | pair_valid)) | rst),
    .scan_en (scan_en),
    .gclk    (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= read_active;
    end
  end

  always_ff @(posedge pair_clk) begin
    pair_first <= read_first;
    pair_last <= read_pos == 10'd0;
    pair_pos <= read_pos;
    pair_ptr <= read_ptr;
    pair_set <= read_parity;
  end

  assign pair_word = buf_rd_data[pair_ptr];

  // Broadcast register
  rdoq_clkgate u_bc_ctl_gate (
    .clk     (clk),
    .en      ((~stall & (pair_valid | bc_valid)) | rst),
    .scan_en (scan_en),
    .gclk    (bc_ctl_clk)
  );

  always_ff @(posedge bc_ctl_clk) begin
    if (rst) begin
      bc_valid <= 1'b0;
    end else begin
      bc_valid <= pair_valid;
    end
  end

  rdoq_clkgate u_bc_data_gate (
    .clk     (clk),
    .en      ((~stall & pair_valid) | rst),
    .scan_en (scan_en),
    .gclk    (bc_data_clk)
  );

  always_ff @(posedge bc_data_clk) begin
    bc_first <= pair_first;
    bc_last <= pair_last;
    bc_pos <= pair_pos;
    bc_set <= pair_set;
    bc_cb <= pair_word[32*pair_pos[1:0] +: 16];
    bc_cr <= pair_word[32*pair_pos[1:0]+16 +: 16];
    if (pair_pos[9:4] == 6'd0) begin
      bc_pclass <= (pair_pos[3:0] < 4'd3) ? 2'd0 : 2'd1;
    end else begin
      bc_pclass <= (pair_pos[3:0] < 4'd6) ? 2'd2 : 2'd3;
    end
  end

  // Rate lookup, RATE_LEAD - 1 cycles behind the broadcast
  if (RATE_LEAD > 1) begin : g_lookup
    logic [RATE_LEAD-1:1]      line_valid;
    logic [RATE_LEAD-1:1]      line_last;
    logic [RATE_LEAD-1:1]      line_bank;
    logic [RATE_LEAD-1:1][1:0] line_class;
    logic                      line_clk;

    rdoq_clkgate u_line_gate (
      .clk     (clk),
      .en      ((~stall & (bc_valid | (|line_valid))) | rst),
      .scan_en (scan_en),
      .gclk    (line_clk)
    );

    always_ff @(posedge line_clk) begin
      if (rst) begin
        line_valid <= '0;
      end else begin
        line_valid[1] <= bc_valid;
        for (int k = 2; k < RATE_LEAD; k++) begin
          line_valid[k] <= line_valid[k-1];
        end
      end
    end

    always_ff @(posedge line_clk) begin
      line_last[1] <= bc_last;
      line_bank[1] <= bc_set;
      line_class[1] <= bc_pclass;
      for (int k = 2; k < RATE_LEAD; k++) begin
        line_last[k] <= line_last[k-1];
        line_bank[k] <= line_bank[k-1];
        line_class[k] <= line_class[k-1];
      end
    end

    assign lookup_valid = line_valid[RATE_LEAD-1];
    assign lookup_last = line_last[RATE_LEAD-1];
    assign lookup_bank = line_bank[RATE_LEAD-1];
    assign lookup_class = line_class[RATE_LEAD-1];
  end else begin : g_lookup_direct
    assign lookup_valid = bc_valid;
    assign lookup_last = bc_last;
    assign lookup_bank = bc_set;
    assign lookup_class = bc_pclass;
  end

  // Schedule counters, loaded at go
  assign timers_running = (|ops_left) | (|surv_left) | (|bt_next_left);

  rdoq_clkgate u_timer_gate (
    .clk     (clk),
    .en      ((~stall & (go | timers_running)) | rst),
    .scan_en (scan_en),
    .gclk    (timer_clk)
  );

  always_ff @(posedge timer_clk) begin
    if (rst) begin
      ops_left <= '0;
      surv_left <= '0;
      bt_next_left <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (go && next_parity == 1'(k)) begin
          ops_left[k] <= 11'((16 << next_size) + OPS_HOLD);
          surv_left[k] <= 12'((24 << next_size) + BT_HOLD);
        end else begin
          ops_left[k] <= ops_left[k] - 11'(ops_left[k] != 11'd0);
          surv_left[k] <= surv_left[k] - 12'(surv_left[k] != 12'd0);
        end
      end
      if (go) begin
        bt_next_left <= 12'((24 << next_size) + BT_HOLD);
      end else begin
        bt_next_left <= bt_next_left - 12'(bt_next_left != 12'd0);
      end
    end
  end

  // A last beat crossing at the end of the next cycle starts go in the
  // first unstalled cycle after it at the earliest. Counted from now, the
  // reader then loads in the second unstalled cycle, the first pair reaches
  // the lanes in the fourth, and its rate row is read in the (RATE_LEAD + 3)th.
  assign last_ok = (~read_active | (read_pos <= 10'd1))
                 & (ops_left[next_parity] <= 11'd2)
                 & (build_left <= 5'(RATE_LEAD + 3))
                 & (surv_left[next_parity] <= 12'd4)
                 & (bt_next_left <= 12'((16 << next_size) + LANE_DEPTH + 4));

  // Backtrace start, one cycle after the lanes' done
  assign bt_tu = desc[bt_ptr];
  assign bt_size = 3'(bt_tu.log2w_m2) + 3'(bt_tu.log2h_m2);
  assign bt_release = bt_left == 11'd1;

  rdoq_clkgate u_bt_gate (
    .clk     (clk),
    .en      ((~stall & (lane_done[0] | bt_start | (bt_left != 11'd0))) | rst),
    .scan_en (scan_en),
    .gclk    (bt_clk)
  );

  always_ff @(posedge bt_clk) begin
    if (rst) begin
      bt_start <= 1'b0;
      bt_ptr <= 2'd2;
      bt_parity <= 1'b1;
      bt_left <= 11'd0;
    end else begin
      bt_start <= lane_done[0];
      if (lane_done[0]) begin
        bt_ptr <= next_buf(bt_ptr);
        bt_parity <= ~bt_parity;
      end
      if (bt_start) begin
        bt_left <= 11'((8 << bt_size) + BT_BUSY0 - 1);
      end else if (bt_left != 11'd0) begin
        bt_left <= bt_left - 11'd1;
      end
    end
  end

  assign bt_busy = bt_start | (bt_left != 11'd0);

  assign bt_desc.log2w_m2 = bt_tu.log2w_m2;
  assign bt_desc.log2h_m2 = bt_tu.log2h_m2;
  assign bt_desc.coef_buf = bt_ptr;
  assign bt_desc.bank = bt_parity;

  for (genvar m = 0; m < 3; m++) begin : g_bt_op
    assign bt_desc.op[m] = {2'(m + 1), bt_tu.csign, bt_tu.cost_shift, bt_tu.lambda, bt_tu.quant[m]};
  end

  // The backtrace has read its last word before it takes the next start
  assign bt_coef_rdata = buf_rd_data[bt_ptr];

  // Resources are never claimed twice
  assert property (@(posedge clk) disable iff (rst)
    !(hdr_pop && !stall) || (!buf_busy[fill_next] && !bank_busy[~fill_parity] && build_left == 5'd0));

  assert property (@(posedge clk) disable iff (rst)
    !(hdr_pop && !stall) || (!(read_active && read_ptr == fill_next) && !(bt_busy && bt_ptr == fill_next)));

  assert property (@(posedge clk) disable iff (rst)
    !(go && !stall) || ((!read_active || read_pos == 10'd0) && ops_left[next_parity] <= 11'd1
                        && surv_left[next_parity] <= 12'd3 && buf_busy[next_ptr]));

  assert property (@(posedge clk) disable iff (rst)
    !(lane_done[0] && !stall) || (bt_left <= 11'd1 && !bt_start));

  assert property (@(posedge clk) disable iff (rst)
    lane_done == 3'b000 || lane_done == 3'b111);

  assert property (@(posedge clk) disable iff (rst)
    !(lookup_valid && !stall) || bank_busy[lookup_bank]);

endmodule
