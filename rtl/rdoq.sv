// Rapakivi-RDOQ: joint Cb-Cr trellis quantizer, top level
module rdoq
  import rdoq_pkg::*;
#(
  parameter int NUM_LANES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_hdr,
  input  logic [127:0] in_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_last,
  output logic [191:0] out_data,
  output logic [1:0]   out_tu_mode,
  output logic [42:0]  out_tu_dist,
  output logic [20:0]  out_tu_rate,
  output logic [43:0]  out_tu_cost1,
  output logic [43:0]  out_tu_cost2,
  output logic [43:0]  out_tu_cost3,

  input  logic         ring_in,
  input  logic         ring_shift,
  input  logic         ring_commit,
  output logic         ring_out,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out,

  output logic         err_proto
);

  logic                   rst_n_sync;
  logic                   ring_rst_n_sync;
  logic                   rst;
  logic                   ring_rst;

  logic                   stall_front;
  logic [2:0]             stall_lane;
  logic                   stall_back;
  logic                   stall_east;

  logic                   tu_open;
  logic                   table_load;
  logic                   last_go;
  logic                   hdr_ok;
  logic                   last_ok;
  logic                   head_valid;
  logic                   head_hdr;
  logic [127:0]           head_data;

  logic [2:0]             buf_wr_en;
  logic [7:0]             buf_wr_addr;
  logic [127:0]           buf_wr_data;
  logic [2:0]             buf_rd_en;
  logic [2:0][7:0]        buf_rd_addr;
  logic [2:0][127:0]      buf_rd_data;

  logic [639:0]           shadow;
  logic                   commit_req;
  logic                   commit_ack;
  logic                   build_start;
  logic                   build_bank;
  logic [15:0]            build_lambda;
  logic [4:0]             build_left;
  logic                   lookup_valid;
  logic [1:0]             lookup_class;
  logic                   lookup_bank;
  rate_entry_t [15:0]     rate_row;

  logic                   bc_valid;
  logic                   bc_first;
  logic                   bc_last;
  logic [9:0]             bc_pos;
  logic [1:0]             bc_pclass;
  logic [15:0]            bc_cb;
  logic [15:0]            bc_cr;
  logic                   bc_set;
  logic                   op_load;
  logic                   op_set;
  logic                   op_bank;
  mode_op_t [2:0]         op_mode;

  logic [2:0]             surv_we;
  logic [2:0]             surv_wr_bank;
  logic [2:0][7:0]        surv_wr_addr;
  logic [2:0][63:0]       surv_wdata;
  logic [2:0]             lane_done;
  logic [2:0][1:0]        done_state;
  logic [2:0][20:0]       done_rate;
  logic [2:0][42:0]       done_dist;
  logic [2:0][24:0]       zero_partial;
  logic [2:0][32:0]       zero_error;
  logic [2:0][1:0][15:0]  lane_pair;

  logic                   bt_start;
  bt_desc_t               bt_desc;
  logic                   bt_busy;
  logic                   coef_re;
  logic [7:0]             coef_addr;
  logic [127:0]           coef_rdata;
  logic                   surv_rd_bank;
  logic [2:0]             surv_re;
  logic [7:0]             surv_rd_addr;
  logic [2:0][63:0]       surv_rdata;
  logic [2:0][1:0][63:0]  surv_bank_rdata;

  logic                   beat_valid;
  logic                   beat_last;
  logic [191:0]           beat_data;
  logic                   rec_valid;
  logic [1:0]             rec_mode;
  logic [42:0]            rec_dist;
  logic [20:0]            rec_rate;
  logic [2:0][43:0]       rec_cost;

  // Resets, synchronised in their own domains and bypassed for scan
  rdoq_sync u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  rdoq_sync u_ring_rst_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_rst_n_sync)
  );

  assign rst = test_mode ? ~rst_n : ~rst_n_sync;
  assign ring_rst = test_mode ? ~ring_rst_n : ~ring_rst_n_sync;

  // Scan chains are stitched by the layout flow
  assign scan_out = '0;

  // Stall
  rdoq_stall u_stall (
    .clk         (clk),
    .rst         (rst),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_tu_open  (tu_open),
    .stall_front (stall_front),
    .stall_lane  (stall_lane),
    .stall_back  (stall_back),
    .stall_east  (stall_east)
  );

  // West interface and sequencer
  rdoq_in_skid u_in_skid (
    .clk        (clk),
    .rst        (rst),
    .stall      (stall_front),
    .scan_en    (scan_en),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_hdr     (in_hdr),
    .in_data    (in_data),
    .err_proto  (err_proto),
    .tu_open    (tu_open),
    .table_load (table_load),
    .last_go    (last_go),
    .hdr_ok     (hdr_ok),
    .last_ok    (last_ok),
    .head_valid (head_valid),
    .head_hdr   (head_hdr),
    .head_data  (head_data)
  );

  rdoq_seq u_seq (
    .clk           (clk),
    .rst           (rst),
    .stall         (stall_front),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_hdr      (head_hdr),
    .head_data     (head_data),
    .last_go       (last_go),
    .hdr_ok        (hdr_ok),
    .last_ok       (last_ok),
    .buf_wr_en     (buf_wr_en),
    .buf_wr_addr   (buf_wr_addr),
    .buf_wr_data   (buf_wr_data),
    .buf_rd_en     (buf_rd_en),
    .buf_rd_addr   (buf_rd_addr),
    .buf_rd_data   (buf_rd_data),
    .build_start   (build_start),
    .build_bank    (build_bank),
    .build_lambda  (build_lambda),
    .build_left    (build_left),
    .lookup_valid  (lookup_valid),
    .lookup_class  (lookup_class),
    .lookup_bank   (lookup_bank),
    .bc_valid      (bc_valid),
    .bc_first      (bc_first),
    .bc_last       (bc_last),
    .bc_pos        (bc_pos),
    .bc_pclass     (bc_pclass),
    .bc_cb         (bc_cb),
    .bc_cr         (bc_cr),
    .bc_set        (bc_set),
    .op_load       (op_load),
    .op_set        (op_set),
    .op_bank       (op_bank),
    .op_mode       (op_mode),
    .lane_done     (lane_done),
    .bt_start      (bt_start),
    .bt_desc       (bt_desc),
    .bt_busy       (bt_busy),
    .bt_coef_re    (coef_re),
    .bt_coef_addr  (coef_addr),
    .bt_coef_rdata (coef_rdata)
  );

  for (genvar b = 0; b < 3; b++) begin : g_coef
    rdoq_coef_buf u_coef_buf (
      .clk     (clk),
      .stall   (stall_front),
      .scan_en (scan_en),
      .wr_en   (buf_wr_en[b]),
      .wr_addr (buf_wr_addr),
      .wr_data (buf_wr_data),
      .rd_en   (buf_rd_en[b]),
      .rd_addr (buf_rd_addr[b]),
      .rd_data (buf_rd_data[b])
    );
  end

  // Rate ring and tables
  rdoq_rate_ring u_rate_ring (
    .ring_clk    (ring_clk),
    .ring_rst    (ring_rst),
    .scan_en     (scan_en),
    .ring_in     (ring_in),
    .ring_shift  (ring_shift),
    .ring_commit (ring_commit),
    .ring_out    (ring_out),
    .shadow      (shadow),
    .commit_req  (commit_req),
    .commit_ack  (commit_ack)
  );

  rdoq_rate_table u_rate_table (
    .clk          (clk),
    .rst          (rst),
    .stall        (stall_front),
    .scan_en      (scan_en),
    .commit_req   (commit_req),
    .commit_ack   (commit_ack),
    .shadow       (shadow),
    .table_load   (table_load),
    .build_start  (build_start),
    .build_bank   (build_bank),
    .build_lambda (build_lambda),
    .build_left   (build_left),
    .lookup_valid (lookup_valid),
    .lookup_class (lookup_class),
    .lookup_bank  (lookup_bank),
    .rate_row     (rate_row)
  );

  // Trellis lanes, one per mode, each with its pair of survivor banks. The
  // lanes of modes 2 and 3 take the error of level zero, and the pair at the
  // branch stages, from the lane of mode 1.
  for (genvar m = 0; m < NUM_LANES; m++) begin : g_lane
    rdoq_lane #(
      .MODE (m + 1)
    ) u_lane (
      .clk             (clk),
      .rst             (rst),
      .stall           (stall_lane[m]),
      .scan_en         (scan_en),
      .bc_valid        (bc_valid),
      .bc_first        (bc_first),
      .bc_last         (bc_last),
      .bc_pos          (bc_pos),
      .bc_pclass       (bc_pclass),
      .bc_cb           (bc_cb),
      .bc_cr           (bc_cr),
      .bc_set          (bc_set),
      .op_load         (op_load),
      .op_set          (op_set),
      .op_bank         (op_bank),
      .op_mode         (op_mode),
      .rate_row        (rate_row),
      .zero_partial_in (zero_partial[0]),
      .zero_error_in   (zero_error[0]),
      .pair_in         (lane_pair[0]),
      .zero_partial    (zero_partial[m]),
      .zero_error      (zero_error[m]),
      .pair_out        (lane_pair[m]),
      .surv_we         (surv_we[m]),
      .surv_bank       (surv_wr_bank[m]),
      .surv_addr       (surv_wr_addr[m]),
      .surv_wdata      (surv_wdata[m]),
      .done            (lane_done[m]),
      .done_state      (done_state[m]),
      .done_rate       (done_rate[m]),
      .done_dist       (done_dist[m])
    );

    for (genvar k = 0; k < 2; k++) begin : g_surv
      rdoq_surv_bank u_surv_bank (
        .clk     (clk),
        .stall   (stall_back),
        .scan_en (scan_en),
        .wr_en   (surv_we[m] & (surv_wr_bank[m] == 1'(k))),
        .wr_addr (surv_wr_addr[m]),
        .wr_data (surv_wdata[m]),
        .rd_en   (surv_re[m] & (surv_rd_bank == 1'(k))),
        .rd_addr (surv_rd_addr),
        .rd_data (surv_bank_rdata[m][k])
      );
    end

    assign surv_rdata[m] = surv_bank_rdata[m][surv_rd_bank];

    // The lane never writes the bank pair that the backtrace still reads
    assert property (@(posedge clk) disable iff (rst)
      !(surv_we[m] && bt_busy && surv_wr_bank[m] == bt_desc.bank));
  end

  // Backtrace, decision and east interface
  rdoq_backtrace u_backtrace (
    .clk        (clk),
    .rst        (rst),
    .stall      (stall_back),
    .scan_en    (scan_en),
    .bt_start   (bt_start),
    .bt_desc    (bt_desc),
    .done_state (done_state),
    .done_rate  (done_rate),
    .done_dist  (done_dist),
    .coef_re    (coef_re),
    .coef_addr  (coef_addr),
    .coef_rdata (coef_rdata),
    .surv_bank  (surv_rd_bank),
    .surv_re    (surv_re),
    .surv_addr  (surv_rd_addr),
    .surv_rdata (surv_rdata),
    .beat_valid (beat_valid),
    .beat_last  (beat_last),
    .beat_data  (beat_data),
    .rec_valid  (rec_valid),
    .rec_mode   (rec_mode),
    .rec_dist   (rec_dist),
    .rec_rate   (rec_rate),
    .rec_cost   (rec_cost)
  );

  rdoq_out u_out (
    .clk          (clk),
    .rst          (rst),
    .stall        (stall_east),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_last    (beat_last),
    .beat_data    (beat_data),
    .rec_valid    (rec_valid),
    .rec_mode     (rec_mode),
    .rec_dist     (rec_dist),
    .rec_rate     (rec_rate),
    .rec_cost     (rec_cost),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_last     (out_last),
    .out_data     (out_data),
    .out_tu_mode  (out_tu_mode),
    .out_tu_dist  (out_tu_dist),
    .out_tu_rate  (out_tu_rate),
    .out_tu_cost1 (out_tu_cost1),
    .out_tu_cost2 (out_tu_cost2),
    .out_tu_cost3 (out_tu_cost3)
  );

endmodule
