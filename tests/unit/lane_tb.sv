`timescale 1ns/1ps

// Unit bench of rdoq_lane against the model's survivors, final states, rates
// and distortions
module lane_tb;
  import rdoq_pkg::*;

  parameter int MODE = 1;

  localparam int MAX_PAIRS = 1 << 16;
  localparam int MAX_TUS = 1 << 10;
  localparam int MAX_WORDS = 1 << 14;
  localparam int TIMEOUT = 1 << 22;

  // stimulus and expectations, written by test_datapath.py
  logic [57:0] pairs [MAX_PAIRS];
  logic [58:0] ops [MAX_TUS];
  logic [30:0] rates [MAX_TUS * 64];
  logic [84:0] words [MAX_WORDS];
  logic [65:0] results [MAX_TUS];

  int pair_count;
  int tu_count;
  int word_count;
  int stall_percent;
  int gap_percent;
  int seed;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic stall = 1'b0;
  logic scan_en = 1'b0;
  logic bc_valid = 1'b0;
  logic bc_first = 1'b0;
  logic bc_last = 1'b0;
  logic [9:0] bc_pos = '0;
  logic [1:0] bc_pclass = '0;
  logic [15:0] bc_cb = '0;
  logic [15:0] bc_cr = '0;
  logic bc_set = 1'b0;
  logic op_load = 1'b0;
  logic op_set = 1'b0;
  logic op_bank = 1'b0;
  mode_op_t [2:0] op_mode = '0;
  rate_entry_t [15:0] rate_row = '0;
  logic surv_we;
  logic surv_bank;
  logic [7:0] surv_addr;
  logic [63:0] surv_wdata;
  logic done;
  logic [1:0] done_state;
  logic [20:0] done_rate;
  logic [42:0] done_dist;
  logic [24:0] zero_partial_in;
  logic [32:0] zero_error_in;
  logic [24:0] zero_partial;
  logic [32:0] zero_error;
  logic [1:0][15:0] pair_in;
  logic [1:0][15:0] pair_out;

  rdoq_lane #(.MODE(MODE)) dut (.*);

  // The lanes of modes 2 and 3 take the error of level zero from a lane of
  // mode 1 that runs beside them with the same cost shift.
  logic        helper_surv_we;
  logic        helper_surv_bank;
  logic [7:0]  helper_surv_addr;
  logic [63:0] helper_surv_wdata;
  logic        helper_done;
  logic [1:0]  helper_done_state;
  logic [20:0] helper_done_rate;
  logic [42:0] helper_done_dist;
  logic [24:0] helper_zero_partial;
  logic [32:0] helper_zero_error;
  logic [1:0][15:0] helper_pair;

  rdoq_lane #(.MODE(1)) helper (
    .clk             (clk),
    .rst             (rst),
    .stall           (stall),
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
    .zero_partial_in (25'd0),
    .zero_error_in   (33'd0),
    .pair_in         (32'd0),
    .zero_partial    (helper_zero_partial),
    .zero_error      (helper_zero_error),
    .pair_out        (helper_pair),
    .surv_we         (helper_surv_we),
    .surv_bank       (helper_surv_bank),
    .surv_addr       (helper_surv_addr),
    .surv_wdata      (helper_surv_wdata),
    .done            (helper_done),
    .done_state      (helper_done_state),
    .done_rate       (helper_done_rate),
    .done_dist       (helper_done_dist)
  );

  assign zero_partial_in = helper_zero_partial;
  assign zero_error_in = helper_zero_error;
  assign pair_in = helper_pair;

  always #0.5 clk = ~clk;

  // bench state, all counted in unstalled cycles
  int unstalled;
  int next_pair;
  int loaded_tu;
  int loaded_at [MAX_TUS];
  int set_free_at [2];
  int sent_at [MAX_PAIRS];
  int tu_first_pair [MAX_TUS];
  int tu_last_pair [MAX_TUS];
  int rate_pipe [RATE_LEAD];
  int words_seen;
  int results_seen;
  int errors;

  function automatic int field_tu(int index);
    return int'(pairs[index][57:46]);
  endfunction

  // a row of the TU's bank for the pair's class, or noise for an empty slot
  function automatic rate_entry_t [15:0] row_of(int index);
    rate_entry_t [15:0] row;
    for (int e = 0; e < 16; e++) begin
      if (index < 0) begin
        row[e] = rate_entry_t'($urandom);
      end else begin
        int tu;
        int pclass;
        tu = field_tu(index);
        pclass = int'(pairs[index][33:32]);
        row[e] = rate_entry_t'(rates[tu * 64 + 16 * (e / 4) + 4 * pclass + e % 4]);
      end
    end
    return row;
  endfunction

  task automatic fail(string what);
    errors++;
    $display("FAIL %s", what);
    if (errors > 10)
      $fatal(1, "too many errors");
  endtask

  initial begin
    if (!$value$plusargs("pairs=%d", pair_count)
        || !$value$plusargs("tus=%d", tu_count)
        || !$value$plusargs("words=%d", word_count)
        || !$value$plusargs("stall=%d", stall_percent)
        || !$value$plusargs("gap=%d", gap_percent)
        || !$value$plusargs("seed=%d", seed))
      $fatal(1, "missing plusargs");
    $readmemh("lane_pairs.hex", pairs, 0, pair_count - 1);
    $readmemh("lane_ops.hex", ops, 0, tu_count - 1);
    $readmemh("lane_rates.hex", rates, 0, tu_count * 64 - 1);
    $readmemh("lane_words.hex", words, 0, word_count - 1);
    $readmemh("lane_results.hex", results, 0, tu_count - 1);
    void'($urandom(seed));
    for (int i = 0; i < pair_count; i++) begin
      int tu;
      tu = field_tu(i);
      if (pairs[i][45])
        tu_first_pair[tu] = i;
      if (pairs[i][44])
        tu_last_pair[tu] = i;
    end
    for (int k = 0; k < RATE_LEAD; k++)
      rate_pipe[k] = -1;
    set_free_at[0] = 0;
    set_free_at[1] = 0;
    loaded_tu = -1;
    repeat (3) @(posedge clk);
    rst <= 1'b0;
  end

  // drive and check, one step per clock edge
  always @(posedge clk) begin
    if (!rst) begin
      logic taken;
      taken = !stall;

      if (taken) begin
        // outputs of the cycle that ends here
        if (surv_we) begin
          int tu;
          int pos;
          tu = int'(words[words_seen][84:73]);
          pos = 4 * int'(words[words_seen][71:64]);
          if (words_seen >= word_count)
            fail("survivor write beyond the expected words");
          else if ({surv_bank, surv_addr, surv_wdata} != words[words_seen][72:0])
            fail($sformatf("word %0d of TU %0d: got bank %0d addr %0d data %h, expected %h", words_seen, tu, surv_bank, surv_addr, surv_wdata, words[words_seen][72:0]));
          else if (unstalled != sent_at[tu_first_pair[tu] + (int'(pairs[tu_first_pair[tu]][43:34]) - pos)] + LANE_DEPTH - 1)
            fail($sformatf("word %0d written at the wrong cycle", words_seen));
          words_seen++;
        end
        if (done) begin
          if (results_seen >= tu_count)
            fail("done beyond the last TU");
          else if ({done_dist, done_state, done_rate} != results[results_seen])
            fail($sformatf("TU %0d: final state %0d rate %0d distortion %0d, expected %0d %0d %0d", results_seen, done_state, done_rate, done_dist,
                           results[results_seen][22:21], results[results_seen][20:0], results[results_seen][65:23]));
          else if (unstalled != sent_at[tu_last_pair[results_seen]] + LANE_DEPTH)
            fail($sformatf("TU %0d: done at the wrong cycle", results_seen));
          results_seen++;
        end

        // the broadcast of the cycle that ends here
        for (int k = RATE_LEAD - 1; k > 0; k--)
          rate_pipe[k] = rate_pipe[k-1];
        rate_pipe[0] = bc_valid ? next_pair - 1 : -1;
        if (bc_valid && bc_last)
          set_free_at[bc_set] = unstalled + LANE_DEPTH;
        unstalled++;

        // Load the next TU's operand set once the TU two back, which used
        // the same set, has left the lane, and at most one TU ahead.
        op_load <= 1'b0;
        op_mode <= {6{$urandom}};
        if (loaded_tu + 1 < tu_count) begin
          int tu;
          int current;
          tu = loaded_tu + 1;
          current = (next_pair < pair_count) ? field_tu(next_pair) : tu_count;
          if (tu <= current + 1 && unstalled >= set_free_at[tu % 2]) begin
            mode_op_t [2:0] modes;
            modes = {6{$urandom}};
            modes[MODE-1] = mode_op_t'(ops[tu][58:1]);
            modes[0] = mode_op_t'(ops[tu][58:1]);
            op_load <= 1'b1;
            op_set <= 1'(tu % 2);
            op_bank <= ops[tu][0];
            op_mode <= modes;
            loaded_at[tu] = unstalled;
            loaded_tu = tu;
            set_free_at[tu % 2] = TIMEOUT;
          end
        end

        // next pair, in a cycle after its TU's operand load
        bc_valid <= 1'b0;
        bc_first <= 1'($urandom);
        bc_last <= 1'($urandom);
        bc_cb <= 16'($urandom);
        bc_cr <= 16'($urandom);
        bc_pos <= 10'($urandom);
        bc_pclass <= 2'($urandom);
        bc_set <= 1'($urandom);
        if (next_pair < pair_count && field_tu(next_pair) <= loaded_tu
            && unstalled > loaded_at[field_tu(next_pair)]
            && ($urandom % 100) >= gap_percent) begin
          bc_valid <= 1'b1;
          bc_first <= pairs[next_pair][45];
          bc_last <= pairs[next_pair][44];
          bc_pos <= pairs[next_pair][43:34];
          bc_pclass <= pairs[next_pair][33:32];
          bc_cb <= pairs[next_pair][31:16];
          bc_cr <= pairs[next_pair][15:0];
          bc_set <= 1'(field_tu(next_pair) % 2);
          sent_at[next_pair] = unstalled;
          next_pair++;
        end
        rate_row <= row_of(rate_pipe[RATE_LEAD-1]);
      end

      stall <= (($urandom % 100) < stall_percent);

      if (results_seen == tu_count && words_seen == word_count) begin
        if (errors == 0)
          $display("PASS lane mode %0d: %0d TUs, %0d words", MODE, tu_count, word_count);
        $finish;
      end
    end
  end

  initial begin
    #(TIMEOUT);
    $fatal(1, "timeout: %0d of %0d TUs, %0d of %0d words", results_seen, tu_count, words_seen, word_count);
  end

endmodule
