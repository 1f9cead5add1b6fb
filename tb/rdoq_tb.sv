`timescale 1ns/1ps

// Top-level testbench of rdoq against the reference model's case files
module rdoq_tb;

  localparam int MAX_ERRORS = 10;
  localparam int RESET_CYCLES = 4;
  localparam int RING_RESET_CYCLES = 4;
  localparam int RING_BITS = 640;
  localparam int LANES = 3;
  localparam int MAX_LATENCY_1024 = 2150;
  localparam int MAX_TU_CYCLES_1024 = 1040;
  localparam int DRAIN_CYCLES = 10000;
  localparam real SAMPLE_LEAD_NS = 0.010;
  localparam real RING_GUARD_NS = 0.2;

  localparam int CHANGE_PLAIN = 0;
  localparam int CHANGE_RING_MID_LOAD = 1;
  localparam int CHANGE_RING_IN_COMMIT = 2;
  localparam int CHANGE_CLK_IN_COMMIT = 3;
  localparam int CHANGE_BOTH_IN_COMMIT = 4;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic in_hdr = 1'b0;
  logic [127:0] in_data = '0;
  logic out_valid;
  logic out_ready = 1'b1;
  logic out_last;
  logic [191:0] out_data;
  logic [1:0] out_tu_mode;
  logic [42:0] out_tu_dist;
  logic [20:0] out_tu_rate;
  logic [43:0] out_tu_cost1;
  logic [43:0] out_tu_cost2;
  logic [43:0] out_tu_cost3;
  logic ring_in = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_commit = 1'b0;
  logic ring_out;
  logic err_proto;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  rdoq dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_hdr(in_hdr),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_last(out_last),
    .out_data(out_data),
    .out_tu_mode(out_tu_mode),
    .out_tu_dist(out_tu_dist),
    .out_tu_rate(out_tu_rate),
    .out_tu_cost1(out_tu_cost1),
    .out_tu_cost2(out_tu_cost2),
    .out_tu_cost3(out_tu_cost3),
    .ring_in(ring_in),
    .ring_shift(ring_shift),
    .ring_commit(ring_commit),
    .ring_out(ring_out),
    .err_proto(err_proto),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "";
  string case_name = "";
  int seed = 1;
  real period_ns = 0.909;
  real clk_high_ns;
  real clk_low_ns;
  real ring_period_ns;
  real ring_offset_ns;
  realtime ring_next_rise = 0.0;
  realtime watchdog_ns = 100000.0;
  event clk_sample;
  event ring_sample;
  int error_count = 0;

  // Case data
  logic [407:0] hex_rows[$];
  logic [155:0] beats[$];
  logic [407:0] expected[$];
  logic [639:0] tables[$];
  int tu_header_line[$];
  int tu_size[$];
  int tu_width[$];
  int tu_height[$];
  int tu_first_expected[$];

  // Stimulus state
  int send_list[$];
  int send_pos = 0;
  int release_pos = 0;
  bit offering = 1'b0;
  int drive_line = 0;
  int gap_inside_percent = 0;
  int gap_between_percent = 0;
  int reset_request = 0;
  int reset_left = 0;
  bit offer_in_reset = 1'b0;
  int ready_percent = 100;
  bit ready_regimes = 1'b0;
  int regime_left = 0;
  int ready_low_left = 0;

  // Port monitor state
  longint edge_count = 0;
  longint stall_count = 0;
  bit last_stall_event = 1'b0;
  longint stall_base = 0;
  int rst_low_edges = 0;
  int rst_high_edges = 0;
  bit ready_after_reset = 1'b0;
  bit powered_up = 1'b0;
  bit west_taken = 1'b0;
  bit west_open = 1'b0;
  int west_tu = 0;
  int west_left = 0;
  longint header_cross_edge = 0;
  realtime header_cross_time = 0.0;
  int tus_in = 0;
  int tus_out = 0;
  int beats_checked = 0;
  int misplaced_count = 0;
  int resets_seen = 0;
  int resets_confirmed = 0;
  bit reset_unconfirmed = 1'b0;
  bit err_expected = 1'b0;
  bit err_rising = 1'b0;
  bit err_reported = 1'b0;
  bit extra_reported = 1'b0;
  bit held_valid = 1'b0;
  logic [390:0] held_beat;
  int due_tu[$];
  longint due_edge[$];
  longint due_stalls[$];
  int due_beat = 0;
  bit due_offered = 1'b0;
  bit east_known = 1'b0;
  logic [192:0] east_before;

  // SRAM accesses since the clk domain last left reset
  longint coef_reads_base = 0;
  longint coef_writes_base = 0;
  longint surv_reads_base = 0;
  longint surv_writes_base = 0;
  int words_since_reset = 0;

  // Latency and throughput
  int latency_by_size[int];
  bit offset_known = 1'b0;
  int latency_offset = 0;
  longint first_beat_edges[$];

  // Ring and table state
  logic [639:0] shadow = '0;
  int shadow_known = 0;
  int ring_low_edges = 0;
  int ring_high_edges = 0;
  int ring_edges_since_commit = 1000;
  int ring_edges_since_clk_reset = 1000;
  bit clk_reset_fell = 1'b0;
  int commit_count = 0;
  realtime commit_time = 0.0;
  int commit_table = -1;
  int commit_seen = 0;
  bit commit_lost = 1'b0;
  int table_wait = -1;
  int table_candidate = -1;
  int pending_table = -1;
  bit table_ready = 1'b0;
  int change_last_pos[$];
  int change_next_pos[$];
  int change_table[$];

  // Messages
  task automatic fail(input string message);
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    error_count++;
    if (error_count >= MAX_ERRORS) begin
      $display("stopping after %0d errors", error_count);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic abort(input string message);
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  // Random numbers
  int unsigned random_state = 32'h2545f491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  // Case files
  function automatic int hex_value(input byte character);
    if (character >= "0" && character <= "9") return character - "0";
    if (character >= "a" && character <= "f") return character - "a" + 10;
    if (character >= "A" && character <= "F") return character - "A" + 10;
    return -1;
  endfunction

  task automatic read_hex(input string path, input int digits);
    int file;
    int line_number;
    int digit;
    string text;
    logic [407:0] value;

    hex_rows.delete();
    file = $fopen(path, "r");
    if (file == 0) abort($sformatf("cannot open %s", path));
    line_number = 0;
    while ($fgets(text, file) > 0) begin
      line_number++;
      while (text.len() > 0 && (text.getc(text.len() - 1) == 8'd10 || text.getc(text.len() - 1) == 8'd13))
        text = text.substr(0, text.len() - 2);
      if (text.len() >= 2 && text.substr(0, 1) == "//") continue;
      if (text.len() != digits)
        abort($sformatf("%s line %0d is not %0d hex digits: \"%s\"", path, line_number, digits, text));
      value = '0;
      for (int i = 0; i < digits; i++) begin
        digit = hex_value(text.getc(i));
        if (digit < 0) abort($sformatf("%s line %0d has a character that is not hex: \"%s\"", path, line_number, text));
        value = (value << 4) | 408'(digit);
      end
      hex_rows.push_back(value);
    end
    $fclose(file);
    if (hex_rows.size() == 0) abort($sformatf("%s holds no data", path));
  endtask

  function automatic bit line_is_header(input int line);
    return beats[line][128];
  endfunction

  function automatic int line_tu(input int line);
    return int'(beats[line][147:132]);
  endfunction

  function automatic int line_table(input int line);
    return int'(beats[line][155:148]);
  endfunction

  function automatic bit line_opens_tu(input int line);
    return beats[line][128] && beats[line][147:132] != 16'hffff;
  endfunction

  task automatic load_case();
    string base;
    int next;
    int tu;
    logic [639:0] bits;

    base = {"tests/cases/", case_name};
    read_hex({base, ".beats.hex"}, 39);
    foreach (hex_rows[i]) beats.push_back(hex_rows[i][155:0]);
    read_hex({base, ".expect.hex"}, 102);
    foreach (hex_rows[i]) expected.push_back(hex_rows[i]);
    read_hex({base, ".tables.hex"}, 3);
    if (hex_rows.size() % 64 != 0) abort($sformatf("%s.tables.hex has %0d entries, not a multiple of 64", base, hex_rows.size()));
    for (int t = 0; t < hex_rows.size() / 64; t++) begin
      bits = '0;
      for (int e = 0; e < 64; e++) begin
        if (hex_rows[64 * t + e] > 1023) abort($sformatf("%s.tables.hex entry %0d of table %0d exceeds 10 bits", base, e, t));
        bits[10 * e +: 10] = hex_rows[64 * t + e][9:0];
      end
      tables.push_back(bits);
    end

    // Headers
    foreach (beats[line]) begin
      if (beats[line][131:129] != 3'b000) abort($sformatf("%s.beats.hex beat %0d has bits 131:129 set", base, line));
      if (line_opens_tu(line)) begin
        tu = line_tu(line);
        if (tu != tu_header_line.size()) abort($sformatf("%s.beats.hex beat %0d opens TU %0d out of order", base, line, tu));
        if (line_table(line) >= tables.size()) abort($sformatf("%s.beats.hex beat %0d names table %0d of %0d", base, line, line_table(line), tables.size()));
        tu_header_line.push_back(line);
        tu_width.push_back(4 << beats[line][1:0]);
        tu_height.push_back(4 << beats[line][3:2]);
        tu_size.push_back((4 << beats[line][1:0]) * (4 << beats[line][3:2]));
      end
    end
    if (tu_header_line.size() == 0) abort($sformatf("%s.beats.hex opens no TU", base));
    if (line_table(tu_header_line[0]) != 0) abort($sformatf("%s.beats.hex: the first TU does not use table 0", base));

    // Expected beats
    next = 0;
    for (tu = 0; tu < tu_header_line.size(); tu++) begin
      tu_first_expected.push_back(next);
      for (int beat = 0; beat < tu_size[tu] / 4; beat++) begin
        if (next >= expected.size()) abort($sformatf("%s.expect.hex ends inside TU %0d", base, tu));
        if (int'(expected[next][407:392]) != tu || expected[next][391] || expected[next][390] != (beat == tu_size[tu] / 4 - 1))
          abort($sformatf("%s.expect.hex line %0d does not fit TU %0d beat %0d", base, next, tu, beat));
        next++;
      end
    end
    if (next != expected.size()) abort($sformatf("%s.expect.hex has %0d beats beyond the last TU", base, expected.size() - next));
  endtask

  // Clocks
  task automatic start_clocks();
    int period_ps;
    int ring_ps;

    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk_high_ns = (period_ps / 2) / 1000.0;
    clk_low_ns = (period_ps - period_ps / 2) / 1000.0;

    // The ring runs a few ps slow, so its phase drifts against clk by seed.
    ring_ps = 10000 + 5 + random_below(36);
    ring_period_ns = ring_ps / 1000.0;
    ring_offset_ns = (300 + random_below(9400)) / 1000.0;
    ring_next_rise = ring_offset_ns + SAMPLE_LEAD_NS;
    $display("clk period %0.3f ns, ring_clk period %0.3f ns from %0.3f ns", period_ps / 1000.0, ring_period_ns, ring_offset_ns);

    fork
      forever begin
        #(clk_low_ns - SAMPLE_LEAD_NS);
        -> clk_sample;
        #(SAMPLE_LEAD_NS);
        clk = 1'b1;
        #(clk_high_ns);
        clk = 1'b0;
      end
      begin
        #(ring_offset_ns);
        forever begin
          -> ring_sample;
          #(SAMPLE_LEAD_NS);
          ring_clk = 1'b1;
          ring_next_rise = $realtime + ring_period_ns;
          #(ring_period_ns / 2);
          ring_clk = 1'b0;
          #(ring_period_ns / 2 - SAMPLE_LEAD_NS);
        end
      end
    join_none
  endtask

  // West and east drivers
  function automatic bit may_offer();
    int line;
    if (send_pos >= send_list.size() || send_pos >= release_pos) return 1'b0;
    if (!rst_n && !(offer_in_reset && reset_left == 1)) return 1'b0;
    line = send_list[send_pos];
    if (line_opens_tu(line) && !(table_ready && pending_table == line_table(line))) return 1'b0;
    return 1'b1;
  endfunction

  task automatic skip_to_header();
    while (send_pos < send_list.size() && !line_opens_tu(send_list[send_pos])) send_pos++;
  endtask

  always @(negedge clk) begin : port_driver
    int line;

    if (west_taken) begin
      send_pos++;
      offering = 1'b0;
    end

    if (reset_request > 0) begin
      rst_n = 1'b0;
      reset_left = reset_request;
      reset_request = 0;
      offering = 1'b0;
      skip_to_header();
    end else if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) rst_n = 1'b1;
    end

    if (!offering && may_offer()) begin
      line = send_list[send_pos];
      if (random_below(100) >= (line_is_header(line) ? gap_between_percent : gap_inside_percent)) offering = 1'b1;
    end

    if (offering) begin
      line = send_list[send_pos];
      in_valid = 1'b1;
      in_hdr = line_is_header(line);
      in_data = beats[line][127:0];
      drive_line = line;
    end else begin
      in_valid = 1'b0;
      in_hdr = random_word() % 2 == 1;
      in_data = {random_word(), random_word(), random_word(), random_word()};
    end

    if (ready_low_left > 0) begin
      out_ready = 1'b0;
      ready_low_left--;
    end else if (ready_regimes) begin
      if (regime_left == 0) begin
        case (random_below(5))
          0: ready_percent = 100;
          1: ready_percent = 90;
          2: ready_percent = 60;
          3: ready_percent = 30;
          default: ready_percent = 0;
        endcase
        regime_left = ready_percent == 0 ? 1 + random_below(40) : 20 + random_below(200);
      end
      regime_left--;
      out_ready = random_below(100) < ready_percent;
    end else begin
      out_ready = ready_percent >= 100 || random_below(100) < ready_percent;
    end
  end

  // Port monitor, sampled just before each rising edge of clk
  task automatic report_beat(input int tu, input int beat, input logic [390:0] want, input logic [390:0] seen);
    string text;
    int base;

    text = $sformatf("case %s TU %0d (%0dx%0d) beat %0d of %0d:", case_name, tu, tu_width[tu], tu_height[tu], beat, tu_size[tu] / 4);
    if (want[390] !== seen[390]) text = {text, $sformatf(" out_last expected %0d seen %0d;", want[390], seen[390])};
    for (int j = 0; j < 4; j++) begin
      base = 198 + 48 * j;
      if (want[base +: 16] !== seen[base +: 16])
        text = {text, $sformatf(" position %0d level expected %0d seen %0d;", 4 * beat + j, $signed(want[base +: 16]), $signed(seen[base +: 16]))};
      if (want[base + 16 +: 16] !== seen[base + 16 +: 16])
        text = {text, $sformatf(" position %0d Cb' expected %0d seen %0d;", 4 * beat + j, $signed(want[base + 16 +: 16]), $signed(seen[base + 16 +: 16]))};
      if (want[base + 32 +: 16] !== seen[base + 32 +: 16])
        text = {text, $sformatf(" position %0d Cr' expected %0d seen %0d;", 4 * beat + j, $signed(want[base + 32 +: 16]), $signed(seen[base + 32 +: 16]))};
    end
    if (want[197:196] !== seen[197:196]) text = {text, $sformatf(" out_tu_mode expected %0d seen %0d;", want[197:196], seen[197:196])};
    if (want[195:153] !== seen[195:153]) text = {text, $sformatf(" out_tu_dist expected %0d seen %0d;", want[195:153], seen[195:153])};
    if (want[152:132] !== seen[152:132]) text = {text, $sformatf(" out_tu_rate expected %0d seen %0d;", want[152:132], seen[152:132])};
    if (want[131:88] !== seen[131:88]) text = {text, $sformatf(" out_tu_cost1 expected %0d seen %0d;", want[131:88], seen[131:88])};
    if (want[87:44] !== seen[87:44]) text = {text, $sformatf(" out_tu_cost2 expected %0d seen %0d;", want[87:44], seen[87:44])};
    if (want[43:0] !== seen[43:0]) text = {text, $sformatf(" out_tu_cost3 expected %0d seen %0d;", want[43:0], seen[43:0])};
    fail(text);
  endtask

  // Each coefficient word is written once and read twice (trellis and backtrace). Each lane writes
  // its survivors once, and the backtrace reads only the winner's bank, once per word.
  task automatic check_sram_accesses(input string when);
    longint coef_reads;
    longint coef_writes;
    longint surv_reads;
    longint surv_writes;

    coef_reads = rdoq_sram_counts::coef_reads - coef_reads_base;
    coef_writes = rdoq_sram_counts::coef_writes - coef_writes_base;
    surv_reads = rdoq_sram_counts::surv_reads - surv_reads_base;
    surv_writes = rdoq_sram_counts::surv_writes - surv_writes_base;
    $display("SRAM accesses %s for %0d words of TUs: coefficient buffers %0d writes and %0d reads, survivor banks %0d writes and %0d reads",
             when, words_since_reset, coef_writes, coef_reads, surv_writes, surv_reads);
    if (coef_writes != words_since_reset)
      fail($sformatf("case %s: %0d coefficient-buffer writes %s, expected one per data beat, %0d", case_name, coef_writes, when, words_since_reset));
    if (coef_reads != 2 * words_since_reset)
      fail($sformatf("case %s: %0d coefficient-buffer reads %s, expected two per word, %0d", case_name, coef_reads, when, 2 * words_since_reset));
    if (surv_writes != LANES * words_since_reset)
      fail($sformatf("case %s: %0d survivor-bank writes %s, expected one per word and lane, %0d", case_name, surv_writes, when, LANES * words_since_reset));
    if (surv_reads != words_since_reset)
      fail($sformatf("case %s: %0d survivor-bank reads %s, expected one per word of the winner, %0d", case_name, surv_reads, when, words_since_reset));
  endtask

  task automatic check_latency(input int tu, input longint latency);
    int size;
    int offset;

    size = tu_size[tu];
    offset = int'(latency) - size;
    if (!latency_by_size.exists(size)) begin
      latency_by_size[size] = int'(latency);
    end else if (latency_by_size[size] != latency) begin
      fail($sformatf("case %s TU %0d (%0dx%0d): latency %0d unstalled cycles, earlier TUs of %0d coefficients took %0d",
                     case_name, tu, tu_width[tu], tu_height[tu], latency, size, latency_by_size[size]));
    end
    if (!offset_known) begin
      offset_known = 1'b1;
      latency_offset = offset;
    end else if (offset != latency_offset) begin
      fail($sformatf("case %s TU %0d (%0dx%0d): latency %0d is not N + L0 with L0 = %0d from earlier TUs",
                     case_name, tu, tu_width[tu], tu_height[tu], latency, latency_offset));
    end
    if (size == 1024 && latency > MAX_LATENCY_1024)
      fail($sformatf("case %s TU %0d: 32x32 latency %0d exceeds %0d cycles", case_name, tu, latency, MAX_LATENCY_1024));
  endtask

  always @(clk_sample) begin : port_monitor
    logic [390:0] seen;
    logic [390:0] want;
    bit stall_event;
    bit misplaced;
    logic [192:0] east_now;
    realtime edge_time;
    int line;
    int tu;

    edge_count++;
    edge_time = $realtime + SAMPLE_LEAD_NS;
    seen = {out_last, out_data, out_tu_mode, out_tu_dist, out_tu_rate, out_tu_cost1, out_tu_cost2, out_tu_cost3};
    misplaced = 1'b0;

    // Reset tracking
    if (!rst_n) begin
      rst_low_edges++;
      rst_high_edges = 0;
      if (rst_low_edges == 1 && powered_up && !west_open && due_tu.size() == 0) check_sram_accesses("before a reset of the idle block");
      coef_reads_base = rdoq_sram_counts::coef_reads;
      coef_writes_base = rdoq_sram_counts::coef_writes;
      surv_reads_base = rdoq_sram_counts::surv_reads;
      surv_writes_base = rdoq_sram_counts::surv_writes;
      words_since_reset = 0;
      if (rst_low_edges == 1) begin
        west_open = 1'b0;
        err_expected = 1'b0;
        err_rising = 1'b0;
        resets_seen++;
        reset_unconfirmed = 1'b1;
      end
    end else begin
      if (rst_high_edges == 0) begin
        due_tu.delete();
        due_edge.delete();
        due_stalls.delete();
        due_beat = 0;
        due_offered = 1'b0;
        held_valid = 1'b0;
        extra_reported = 1'b0;
        ready_after_reset = 1'b0;
        powered_up = 1'b1;
      end
      rst_high_edges++;
      rst_low_edges = 0;
    end

    // Reset behaviour at the ports
    if (!rst_n && rst_low_edges >= RESET_CYCLES) begin
      if (in_ready) fail($sformatf("in_ready is high at edge %0d after rst_n fell", rst_low_edges));
      if (out_valid) fail($sformatf("out_valid is high at edge %0d after rst_n fell", rst_low_edges));
      if (err_proto) fail($sformatf("err_proto is high at edge %0d after rst_n fell", rst_low_edges));
      if (out_last) fail($sformatf("out_last is high at edge %0d after rst_n fell", rst_low_edges));
    end
    if (rst_n && rst_high_edges <= 2 && in_ready)
      fail($sformatf("in_ready is high at edge %0d after rst_n rose, before 2 edges have passed", rst_high_edges));
    if (rst_n && rst_high_edges >= 3 && rst_high_edges <= 5 && in_ready) ready_after_reset = 1'b1;
    if (rst_n && rst_high_edges == 5 && !ready_after_reset)
      fail("in_ready has not risen within 4 edges after rst_n rose");

    // Protocol error flag, which rises at the edge after the one where the misplaced beat crossed
    if (rst_n) begin
      if (err_proto !== err_expected && !err_reported) begin
        fail(err_expected ? "err_proto is low after a protocol error" : "err_proto is high with no protocol error since reset");
        err_reported = 1'b1;
      end
      if (err_proto === err_expected) err_reported = 1'b0;
      if (err_rising) err_expected = 1'b1;
      err_rising = 1'b0;
    end

    // A stall event stops the pipeline at the next edge. A TU's latency is the number of edges at which
    // the pipeline moves, from the edge where its last beat crosses to the edge before its first output
    // beat is offered, because the east skid runs in every cycle.
    stall_event = (out_valid && !out_ready) || (west_open && in_ready && !in_valid);
    stall_base = stall_count - last_stall_event;

    // West port
    west_taken = in_valid && in_ready;
    if (west_taken && !rst_n) begin
      fail("a beat crossed the west port with rst_n low");
    end else if (west_taken) begin
      line = drive_line;
      tu = line_tu(line);
      if (!west_open && line_is_header(line)) begin
        if (tu == 16'hffff) abort($sformatf("case %s beat %0d: a header where one is due is marked as dropped", case_name, line));
        if (line_table(line) != pending_table)
          abort($sformatf("testbench sent a header for table %0d while table %0d is pending", line_table(line), pending_table));
        west_open = 1'b1;
        west_tu = tu;
        west_left = tu_size[tu] / 4;
        header_cross_edge = edge_count;
        header_cross_time = edge_time;
      end else if (!west_open || line_is_header(line)) begin
        misplaced = 1'b1;
      end else begin
        if (tu != west_tu) abort($sformatf("case %s beat %0d belongs to TU %0d, but the port takes it into TU %0d", case_name, line, tu, west_tu));
        west_left--;
        if (west_left == 0) begin
          west_open = 1'b0;
          due_tu.push_back(west_tu);
          due_edge.push_back(edge_count);
          due_stalls.push_back(stall_base);
          tus_in++;
        end
      end
      if (misplaced) begin
        if (tu != 16'hffff) abort($sformatf("case %s beat %0d is misplaced at the port but marked for TU %0d", case_name, line, tu));
        err_rising = 1'b1;
        misplaced_count++;
      end
    end

    // East port. A beat in flight may still leave in the first edges of a reset, but never at power-up.
    if (out_valid && (rst_n || (powered_up && rst_low_edges < RESET_CYCLES))) begin
      if (due_tu.size() == 0) begin
        if (!extra_reported) fail($sformatf("case %s: out_valid is high after %0d TUs with no TU due (extra beat)", case_name, tus_out));
        extra_reported = 1'b1;
      end else begin
        tu = due_tu[0];
        if (due_beat == 0 && rst_n && !due_offered) begin
          check_latency(tu, edge_count - due_edge[0] - (stall_base - due_stalls[0]));
          first_beat_edges.push_back(edge_count);
          due_offered = 1'b1;
        end
        if (out_ready) begin
          want = expected[tu_first_expected[tu] + due_beat][390:0];
          if (seen !== want) report_beat(tu, due_beat, want, seen);
          beats_checked++;
          due_beat++;
          if (due_beat == tu_size[tu] / 4) begin
            void'(due_tu.pop_front());
            void'(due_edge.pop_front());
            void'(due_stalls.pop_front());
            due_beat = 0;
            due_offered = 1'b0;
            tus_out++;
            if (rst_n) words_since_reset += tu_size[tu] / 4;
            if (rst_n && reset_unconfirmed) begin
              resets_confirmed++;
              reset_unconfirmed = 1'b0;
            end
          end
        end
      end
    end

    // out_data and out_last change only with a beat that is offered at once or hidden by a stall. The
    // pipeline runs on for two edges after rst_n falls, with stalls that the port no longer shows.
    east_now = {out_last, out_data};
    if (east_known && (rst_n || rst_low_edges > 3) && !out_valid && !last_stall_event && east_now !== east_before) begin
      if (out_data !== east_before[191:0])
        fail($sformatf("case %s: out_data changed with out_valid low and no stall%s", case_name, rst_n ? "" : ", in reset"));
      else if (!(out_last === 1'b0 && (!rst_n || rst_high_edges <= 2)))
        fail($sformatf("case %s: out_last changed with out_valid low and no stall", case_name));
    end
    east_known = powered_up;
    east_before = east_now;

    // Held beat
    if (held_valid && rst_n) begin
      if (!out_valid) fail($sformatf("case %s: out_valid fell while a beat waited for out_ready", case_name));
      else if (seen !== held_beat) fail($sformatf("case %s: east outputs changed while a beat waited for out_ready", case_name));
    end
    held_valid = out_valid && !out_ready && rst_n;
    held_beat = seen;

    stall_count += stall_event;
    last_stall_event = stall_event;

    // Pending table as the ring timing rules define it. A commit held by rst_n counts its 5 edges from the
    // 4th edge after rst_n rises, the latest at which in_ready may rise.
    if (commit_seen != commit_count && edge_time > commit_time) begin
      commit_seen = commit_count;
      table_candidate = commit_table;
      table_wait = 4;
      table_ready = 1'b0;
    end
    if (commit_lost) begin
      commit_lost = 1'b0;
      commit_seen = commit_count;
      table_wait = -1;
      pending_table = -1;
      table_ready = 1'b0;
    end
    if (table_wait >= 0) begin
      if (!rst_n || rst_high_edges <= 4) table_wait = 4;
      else table_wait--;
      if (table_wait == 0) begin
        pending_table = table_candidate;
        table_ready = table_candidate >= 0;
        table_wait = -1;
      end
    end
  end

  // Ring monitor, sampled just before each rising edge of ring_clk
  function automatic int shadow_table();
    if (shadow_known < RING_BITS) return -1;
    foreach (tables[t]) if (tables[t] == shadow) return t;
    return -1;
  endfunction

  always @(negedge rst_n) clk_reset_fell = 1'b1;

  // A ring reset before the new table is certain in the clk domain may lose the commit.
  always @(negedge ring_rst_n) if (commit_seen != commit_count || table_wait >= 0) commit_lost = 1'b1;

  always @(ring_sample) begin : ring_monitor
    if (!ring_rst_n) begin
      ring_low_edges++;
      ring_high_edges = 0;
    end else begin
      ring_high_edges++;
      ring_low_edges = 0;
    end
    ring_edges_since_commit++;
    if (!rst_n || clk_reset_fell) begin
      ring_edges_since_clk_reset = 0;
      clk_reset_fell = 1'b0;
    end else begin
      ring_edges_since_clk_reset++;
    end

    if (shadow_known >= RING_BITS && ring_out !== shadow[RING_BITS - 1])
      fail($sformatf("ring_out is %0b, the shadow register's bit 639 is %0b", ring_out, shadow[RING_BITS - 1]));

    if (ring_rst_n && ring_high_edges >= 3) begin
      if (ring_shift) begin
        shadow = {shadow[RING_BITS - 2:0], ring_in};
        if (shadow_known < RING_BITS) shadow_known++;
      end else if (ring_commit) begin
        commit_count++;
        commit_time = $realtime + SAMPLE_LEAD_NS;
        commit_table = shadow_table();
        ring_edges_since_commit = 0;
      end
    end else if ((ring_shift || ring_commit) && !ring_rst_n && ring_low_edges <= 2) begin
      abort("testbench drove ring_shift or ring_commit in the first two ring_clk edges of ring_rst_n");
    end
  end

  // Sequencing helpers
  task automatic tick(input int cycles);
    repeat (cycles) @(posedge clk);
    #(period_ns / 4);
  endtask

  task automatic wait_position(input int position, input int limit);
    int waited;
    int last_pos;
    waited = 0;
    last_pos = send_pos;
    while (send_pos < position) begin
      tick(1);
      waited = send_pos == last_pos ? waited + 1 : 0;
      last_pos = send_pos;
      if (waited > limit)
        abort($sformatf("case %s: stimulus stuck before beat %0d of %0d for %0d cycles (in_ready %0b, pending table %0d)",
                        case_name, send_pos, send_list.size(), limit, in_ready, pending_table));
    end
  endtask

  task automatic wait_drained();
    int waited;
    int last_count;
    wait_position(send_list.size(), DRAIN_CYCLES);
    waited = 0;
    last_count = beats_checked;
    while (due_tu.size() > 0 || west_open) begin
      tick(1);
      waited = beats_checked == last_count ? waited + 1 : 0;
      last_count = beats_checked;
      if (waited > DRAIN_CYCLES) begin
        if (west_open) abort($sformatf("case %s: TU %0d never completed at the west port", case_name, west_tu));
        abort($sformatf("case %s TU %0d (%0dx%0d): output beat %0d of %0d missing, nothing crossed for %0d cycles",
                        case_name, due_tu[0], tu_width[due_tu[0]], tu_height[due_tu[0]], due_beat, tu_size[due_tu[0]] / 4, DRAIN_CYCLES));
      end
    end
  endtask

  // The first TU after a reset must come out in full before anything else happens
  task automatic wait_confirmed();
    int waited;
    waited = 0;
    while (reset_unconfirmed) begin
      tick(1);
      waited++;
      if (waited > DRAIN_CYCLES) abort($sformatf("case %s: no TU came out in full within %0d cycles after reset %0d", case_name, DRAIN_CYCLES, resets_seen));
    end
  endtask

  task automatic wait_tus_in(input int count);
    int target;
    target = tus_in + count;
    while (tus_in < target) begin
      if (send_pos >= send_list.size()) abort($sformatf("case %s: stimulus ran out while waiting for %0d more TUs", case_name, count));
      tick(1);
    end
  endtask

  // Lets the TUs up to and including the next whole one in, and holds the header after it
  task automatic let_one_tu_in();
    int position;
    ensure_tus(3);
    position = next_header(next_header(send_pos) + 1);
    release_pos = position;
    wait_position(position, DRAIN_CYCLES);
  endtask

  task automatic wait_table(input int table_index);
    int waited;
    waited = 0;
    while (!(table_ready && pending_table == table_index)) begin
      tick(1);
      waited++;
      if (waited > 5000) abort($sformatf("table %0d never became the pending table", table_index));
    end
  endtask

  task automatic send_all();
    foreach (beats[line]) send_list.push_back(line);
    release_pos = send_list.size();
  endtask

  task automatic append_tu(input int tu);
    int line;
    line = tu_header_line[tu];
    for (int beat = 0; beat <= tu_size[tu] / 4; beat++) begin
      if (line + beat >= beats.size() || line_tu(line + beat) != tu || line_is_header(line + beat) != (beat == 0))
        abort($sformatf("case %s TU %0d is not one header and %0d data beats in a row, so it cannot be repeated", case_name, tu, tu_size[tu] / 4));
      send_list.push_back(line + beat);
    end
  endtask

  function automatic int next_header(input int position);
    while (position < send_list.size() && !line_opens_tu(send_list[position])) position++;
    return position;
  endfunction

  // Repeats the TUs of the pending table when the stream runs short
  task automatic ensure_tus(input int count);
    int remaining;
    int position;
    remaining = 0;
    position = next_header(send_pos);
    while (position < send_list.size()) begin
      remaining++;
      position = next_header(position + 1);
    end
    if (remaining >= count) return;
    foreach (tu_header_line[tu]) if (line_table(tu_header_line[tu]) == pending_table) append_tu(tu);
    if (release_pos < send_list.size() && release_pos >= position) release_pos = send_list.size();
  endtask

  task automatic clk_reset(input bit offer_early);
    offer_in_reset = offer_early;
    reset_request = RESET_CYCLES;
    wait_clk_reset();
    offer_in_reset = 1'b0;
  endtask

  task automatic wait_clk_reset();
    while (reset_request != 0 || reset_left != 0) tick(1);
  endtask

  // Ring drivers
  // After a commit, ring_shift stays low for 4 ring_clk edges, and for 4 edges after rst_n rises.
  task automatic wait_shift_allowed();
    @(negedge ring_clk);
    while (!(ring_rst_n && ring_high_edges >= 2 && ring_edges_since_commit >= 4
             && (commit_count == 0 || (rst_n && ring_edges_since_clk_reset >= 4))))
      @(negedge ring_clk);
  endtask

  task automatic ring_load(input int table_index, input int bit_count);
    wait_shift_allowed();
    for (int i = 0; i < bit_count; i++) begin
      ring_shift = 1'b1;
      ring_in = tables[table_index][RING_BITS - 1 - i];
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    ring_in = random_word() % 2 == 1;
  endtask

  // Keeps ring inputs away from the sampling edge, since they may change at any time.
  task automatic ring_guard();
    while (ring_next_rise - $realtime < RING_GUARD_NS) begin
      @(posedge ring_clk);
      #(RING_GUARD_NS);
    end
  endtask

  // A positive reset lead also asserts rst_n that many clk cycles before the commit edge
  task automatic ring_commit_pulse(input real reset_lead = 0.0);
    int count_before;
    forever begin
      ring_guard();
      if (ring_next_rise - $realtime < reset_lead * period_ns + RING_GUARD_NS) begin
        @(posedge ring_clk);
        #(RING_GUARD_NS);
      end else if (ring_rst_n && ring_high_edges >= 2 && ring_edges_since_commit >= 7 && !ring_shift) begin
        break;
      end else begin
        @(negedge ring_clk);
      end
    end
    count_before = commit_count;
    ring_commit = 1'b1;
    if (reset_lead > 0.0) begin
      #(ring_next_rise - $realtime - reset_lead * period_ns);
      reset_request = RESET_CYCLES;
    end
    @(posedge ring_clk);
    #(0.05);
    ring_commit = 1'b0;
    if (commit_count != count_before + 1) abort("testbench: a commit that follows the ring rules was not counted");
  endtask

  task automatic ring_reset_now();
    ring_guard();
    ring_rst_n = 1'b0;
    #(RING_RESET_CYCLES * ring_period_ns);
    ring_guard();
    ring_rst_n = 1'b1;
  endtask

  // Commit again when a ring reset may have lost the last commit
  task automatic recover_table(input int table_index);
    tick(2);
    if (pending_table != table_index && table_wait < 0 && commit_seen == commit_count) ring_commit_pulse();
    wait_table(table_index);
  endtask

  // Both resets at their minimum length, in the given order and close together
  task automatic reset_both(input int order);
    fork
      begin
        if (order == 1) #(2.0 * period_ns);
        clk_reset(1'b0);
      end
      begin
        if (order == 0) #(1.5 * period_ns);
        if (order == 2) @(negedge clk);
        ring_reset_now();
      end
    join
  endtask

  // Shifts part of a table, resets the ring in the middle and pokes shift and commit while it must ignore them
  task automatic ring_load_interrupted(input int table_index);
    ring_load(table_index, 100 + random_below(440));
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES - 2) @(negedge ring_clk);
    ring_shift = 1'b1;
    ring_in = random_word() % 2 == 1;
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_commit = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_commit = 1'b0;
    ring_shift = 1'b1;
    ring_in = random_word() % 2 == 1;
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_commit = 1'b1;
    @(negedge ring_clk);
    ring_commit = 1'b0;
  endtask

  // Run phases
  task automatic start_run(input bit hold_reset);
    if (!hold_reset) reset_left = 20;
    repeat (RING_RESET_CYCLES + 1) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_load(0, RING_BITS);
    ring_commit_pulse();

    // A commit taken in reset is held until the clk domain comes out of it.
    if (hold_reset) begin
      repeat (3) @(negedge ring_clk);
      tick(1);
      reset_left = 1;
    end
    wait_table(0);
  endtask

  task automatic finish_run();
    int worst;

    wait_drained();
    tick(300);
    check_sram_accesses("since the last reset");

    if (test_name == "workload") begin
      if (first_beat_edges.size() < 6) fail($sformatf("only %0d TUs reached the east port; the interval needs six", first_beat_edges.size()));
      worst = 0;
      for (int k = 3; k < first_beat_edges.size(); k++)
        if (first_beat_edges[k] - first_beat_edges[k - 1] > worst) worst = int'(first_beat_edges[k] - first_beat_edges[k - 1]);
      $display("FIGURE tu_cycles %0d", worst);
      if (worst > MAX_TU_CYCLES_1024) fail($sformatf("32x32 TUs leave every %0d cycles, above %0d", worst, MAX_TU_CYCLES_1024));
      if (!latency_by_size.exists(1024)) fail("no 32x32 latency was measured");
    end
    if (latency_by_size.exists(1024)) $display("FIGURE latency_cycles %0d", latency_by_size[1024]);
    if (offset_known) $display("FIGURE latency_l0_cycles %0d", latency_offset);
    foreach (latency_by_size[size]) $display("latency of %0d coefficients: %0d unstalled cycles", size, latency_by_size[size]);
    $display("case %s: %0d TUs in, %0d TUs and %0d beats checked, %0d misplaced beats, %0d stall cycles, %0d commits, %0d resets of clk",
             case_name, tus_in, tus_out, beats_checked, misplaced_count, stall_count, commit_count, resets_seen);
    if (tus_out == 0) fail("no TU was checked");
    if (resets_confirmed != resets_seen)
      fail($sformatf("only %0d of %0d resets were followed by a TU checked in full", resets_confirmed, resets_seen));
    if (error_count > 0) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  task automatic plan_changes();
    int previous_table;
    int previous_pos;
    int line;
    previous_table = -1;
    previous_pos = -1;
    foreach (send_list[position]) begin
      line = send_list[position];
      if (!line_opens_tu(line)) continue;
      if (previous_table >= 0 && line_table(line) != previous_table) begin
        change_last_pos.push_back(previous_pos);
        change_next_pos.push_back(position);
        change_table.push_back(line_table(line));
      end
      previous_table = line_table(line);
      previous_pos = position;
    end
  endtask

  // Cycles from the last header of the old table to the commit, by phase of that TU
  function automatic int commit_delay(input int change, input int size);
    case (change % 7)
      0: return 0;
      1: return 4 + random_below(4);
      2: return size / 8 + random_below(size / 8 + 1);
      3: return size / 4 + random_below(size);
      4: return size / 4 + size + random_below(size / 2 + 1);
      5: return random_below(3);
      default: return 2 * size + random_below(size);
    endcase
  endfunction

  task automatic walk_table_changes(input bit with_resets);
    int kinds[7] = '{CHANGE_RING_MID_LOAD, CHANGE_CLK_IN_COMMIT, CHANGE_RING_IN_COMMIT, CHANGE_CLK_IN_COMMIT,
                     CHANGE_BOTH_IN_COMMIT, CHANGE_CLK_IN_COMMIT, CHANGE_BOTH_IN_COMMIT};
    real offsets[7] = '{0.0, -2.5, 0.0, -0.5, -1.5, 1.0, 0.0};
    int kind;
    int table_index;
    int last_pos;
    int size;
    longint target;

    plan_changes();
    release_pos = change_table.size() > 0 ? change_last_pos[0] : send_list.size();
    for (int change = 0; change < change_table.size(); change++) begin
      table_index = change_table[change];
      last_pos = change_last_pos[change];
      size = tu_size[line_tu(send_list[last_pos])];
      kind = with_resets ? kinds[change % 7] : CHANGE_PLAIN;

      // Load the new table while the old one is in use
      if (kind == CHANGE_RING_MID_LOAD) ring_load_interrupted(table_index);
      ring_load(table_index, RING_BITS);

      // Commit at the chosen phase of the last TU of the old table
      release_pos = change_next_pos[change];
      wait_position(last_pos + 1, DRAIN_CYCLES);
      target = header_cross_edge + commit_delay(change, size);
      while (edge_count < target) tick(1);
      ring_commit_pulse(kind == CHANGE_PLAIN || kind == CHANGE_RING_MID_LOAD ? 0.0 : -offsets[change % 7]);
      $display("table %0d committed %0d cycles after the header of TU %0d crossed",
               table_index, $rtoi((commit_time - header_cross_time) / period_ns + 0.5), line_tu(send_list[last_pos]));

      case (kind)
        CHANGE_RING_IN_COMMIT: begin
          #(0.3 + 0.9 * random_below(5));
          ring_reset_now();
        end
        CHANGE_CLK_IN_COMMIT: begin
          if (offsets[change % 7] >= 0.0) begin
            tick($rtoi(offsets[change % 7]));
            clk_reset(1'b0);
          end
          wait_clk_reset();
        end
        CHANGE_BOTH_IN_COMMIT: begin
          if (offsets[change % 7] >= 0.0) begin
            reset_both(random_below(3));
          end else begin
            #(0.3 + 0.9 * random_below(3));
            ring_reset_now();
            wait_clk_reset();
          end
        end
        default: ;
      endcase
      if (kind != CHANGE_PLAIN) recover_table(table_index);
      release_pos = change + 1 < change_table.size() ? change_last_pos[change + 1] : send_list.size();
    end
  endtask

  // Lets one TU in, holds the next header, and commits the shadow again with a reset in the transfer
  task automatic sweep_commit_resets(input int mode, input int steps);
    int table_index;
    table_index = pending_table;
    for (int step = 0; step < steps; step++) begin
      let_one_tu_in();
      wait_confirmed();
      let_one_tu_in();
      tick(random_below(40));
      ring_commit_pulse(mode == 0 && step < 4 ? 3.5 - step : 0.0);
      case (mode)
        0: begin
          if (step >= 4) begin
            tick(step - 4);
            clk_reset(1'b0);
          end
          wait_clk_reset();
        end
        1: begin
          if (step < 5) #(0.3 + 0.9 * step);
          else #(ring_period_ns * (step - 4.5));
          ring_reset_now();
        end
        default: begin
          tick(step / 3);
          reset_both(step % 3);
        end
      endcase
      recover_table(table_index);
    end
    release_pos = send_list.size();
  endtask

  // Tests
  task automatic run_plain();
    start_run(1'b0);
    send_all();
  endtask

  task automatic run_workload();
    start_run(1'b1);
    send_all();
  endtask

  task automatic run_backpressure();
    int waited;
    int burst[$];

    start_run(1'b0);
    gap_inside_percent = 15;
    gap_between_percent = 30;
    ready_regimes = 1'b1;
    send_all();
    wait_drained();

    // A burst of 4x4 TUs with out_ready held low for 40 cycles
    foreach (tu_size[tu]) if (tu_size[tu] == 16) burst.push_back(tu);
    if (burst.size() == 0) abort($sformatf("case %s has no 4x4 TU for the burst", case_name));
    gap_inside_percent = 0;
    gap_between_percent = 0;
    ready_regimes = 1'b0;
    ready_percent = 100;
    for (int k = 0; k < 8; k++) append_tu(burst[k % burst.size()]);
    release_pos = send_list.size();
    waited = 0;
    while (!(out_valid && tus_out == tu_size.size())) begin
      tick(1);
      waited++;
      if (waited > DRAIN_CYCLES) abort("the 4x4 burst never reached the east port");
    end
    ready_low_left = 40;
    wait_drained();
    ready_regimes = 1'b1;
  endtask

  task automatic run_proto();
    start_run(1'b0);
    gap_inside_percent = 10;
    gap_between_percent = 10;
    ready_regimes = 1'b1;
    send_all();
    wait_drained();
    if (misplaced_count == 0) fail($sformatf("case %s has no misplaced beat", case_name));

    // err_proto clears only with rst_n, and the block works again after it
    tick(20);
    if (!err_proto) fail("err_proto fell before rst_n");
    append_tu(0);
    release_pos = send_list.size();
    clk_reset(1'b0);
  endtask

  task automatic run_ring();
    start_run(1'b0);
    send_all();
    walk_table_changes(1'b0);
  endtask

  task automatic run_reset_clk();
    int position;
    int waited;

    start_run(1'b0);
    gap_inside_percent = 8;
    gap_between_percent = 20;
    send_all();
    release_pos = send_list.size();

    // Mid-traffic, with a TU offered from the first cycle after each reset
    for (int round = 0; round < 3; round++) begin
      wait_confirmed();
      ensure_tus(6);
      wait_tus_in(2);
      while (!out_valid) tick(1);
      tick(random_below(60));
      clk_reset(1'b0);
    end

    // During an input gap inside a TU
    wait_confirmed();
    ensure_tus(6);
    position = next_header(send_pos) + 2 + random_below(3);
    release_pos = position;
    wait_position(position, DRAIN_CYCLES);
    tick(3);
    if (!west_open || in_valid) abort("testbench: no input gap inside a TU before the reset");
    clk_reset(1'b0);
    release_pos = send_list.size();

    // During backpressure
    wait_confirmed();
    ensure_tus(6);
    ready_low_left = 100000;
    waited = 0;
    while (!(out_valid && !out_ready)) begin
      tick(1);
      waited++;
      if (waited > DRAIN_CYCLES) abort("no output beat arrived to hold");
    end
    tick(3 + random_below(10));
    clk_reset(1'b0);
    ready_low_left = 0;

    // A header offered in the last cycle of the reset must wait for in_ready
    wait_confirmed();
    ensure_tus(6);
    wait_tus_in(1);
    tick(random_below(30));
    clk_reset(1'b1);

    // While the mode decision runs, between a TU's trellis and its first
    // output beat (L(N) = N + 64 splits as 5 + N + 22, then 22 cycles of
    // decision)
    for (int round = 0; round < 3; round++) begin
      wait_confirmed();
      ensure_tus(6);
      wait_tus_in(1);
      tick(tu_size[due_tu[$]] + 27 + random_below(22));
      clk_reset(1'b0);
    end

    // With backpressure and gaps, at random points
    ready_regimes = 1'b1;
    for (int round = 0; round < 4; round++) begin
      wait_confirmed();
      ensure_tus(6);
      tick(random_below(400));
      clk_reset(1'b0);
    end
    ready_regimes = 1'b0;
    ready_percent = 100;

    // In an idle block
    wait_drained();
    clk_reset(1'b0);

    // In each cycle of a commit transfer
    sweep_commit_resets(0, 8);
    ensure_tus(2);
  endtask

  task automatic run_reset_ring();
    start_run(1'b0);
    send_all();
    walk_table_changes(1'b1);
    sweep_commit_resets(1, 8);
    sweep_commit_resets(2, 9);
    ensure_tus(2);
  endtask

  // Main
  initial begin : main
    string text;

    if (!$value$plusargs("test=%s", test_name)) abort("no +test= given");
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%s", text)) period_ns = text.atoreal();
    if (period_ns <= 0.1) abort($sformatf("+period_ns=%s is not a usable clock period", text));
    random_state = 32'h2545f491 ^ (32'(seed) * 32'h9e3779b9);
    for (int i = 0; i < test_name.len(); i++) random_state = random_state * 33 + 32'(test_name.getc(i));
    if (random_state == 0) random_state = 32'h2545f491;

    case (test_name)
      "workload", "mixed", "backpressure", "operands", "ring", "proto", "saturation", "small": case_name = test_name;
      "reset_clk": case_name = "reset";
      "reset_ring": case_name = "ring";
      default: abort($sformatf("unknown test %s", test_name));
    endcase
    watchdog_ns = (case_name == "ring") ? 250000.0 : 120000.0;
    $display("test %s, case %s, seed %0d", test_name, case_name, seed);
    load_case();
    start_clocks();

    fork
      begin
        #(watchdog_ns);
        abort($sformatf("watchdog: test %s still running after %0.0f ns (beat %0d of %0d, hold at %0d, %0d TUs due, %0d out, table %0d, in_ready %0b, out_valid %0b, out_ready %0b)",
                        test_name, watchdog_ns, send_pos, send_list.size(), release_pos, due_tu.size(), tus_out, pending_table, in_ready, out_valid, out_ready));
      end
    join_none

    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "proto": run_proto();
      "ring": run_ring();
      "reset_clk": run_reset_clk();
      "reset_ring": run_reset_ring();
      default: run_plain();
    endcase
    finish_run();
  end

endmodule
