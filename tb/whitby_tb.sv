// ============================================================================
// whitby_tb.sv : self-checking slice testbench
// ============================================================================

`timescale 1ns/1ps

module whitby_tb;

  import whitby_pkg::*;
  import whitby_tb_pkg::*;

  // ==========================================================================
  // Run options
  // ==========================================================================

  string test_name = "workload";
  string case_path = "tests/cases/mixed_layers.hex";
  int    seed = 1;
  int    max_errors = 1;
  real   period_ns = 1.0;
  real   ring_period_ns = 5.0;
  real   watchdog_us = 0.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_path));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    void'($urandom(seed));
  end

  // ---------------------------------------------------------------- clocks
  // The ring clock starts at an odd phase so that its edges fall between
  // core edges.
  initial begin
    #(0.001);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(1.3);
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Slice
  // ==========================================================================

  logic                      rst_n = 1'b0;
  logic                      ring_rst_n;
  logic                      act_valid;
  logic [63:0]               act_data;
  logic                      act_ready;
  logic [TILES-1:0]          wgt_valid;
  logic [TILES-1:0]          wgt_kind;
  logic [TILES*WGT_BITS-1:0] wgt_data;
  logic [TILES-1:0]          wgt_credit;
  logic [TILES-1:0]          wgt_cb_credit;
  logic [TILES-1:0]          res_valid;
  logic [TILES*32-1:0]       res_data;
  logic [TILES-1:0]          res_credit;
  logic                      ring_in_valid;
  logic [7:0]                ring_in_data;
  logic                      ring_out_valid;
  logic [7:0]                ring_out_data;
  logic                      scan_en = 1'b0;
  logic                      test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0]    scan_in = '0;
  logic [SCAN_CHAINS-1:0]    scan_out;

  whitby_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .act_valid      (act_valid),
    .act_data       (act_data),
    .act_ready      (act_ready),
    .wgt_valid      (wgt_valid),
    .wgt_kind       (wgt_kind),
    .wgt_data       (wgt_data),
    .wgt_credit     (wgt_credit),
    .wgt_cb_credit  (wgt_cb_credit),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_credit     (res_credit),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  int   errors = 0;
  logic model_error;
  logic model_error_seen = 1'b0;

  function automatic void fail(input string text);
    $display("BENCH FAIL %s (%0t)", text, $time);
    errors++;
  endfunction

  task automatic finish_run();
    repeat (4) @(posedge clk);
    gate_summary();
    if (errors == 0 && !model_error) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failed checks in test %s", errors + int'(model_error), test_name);
    end
    $finish;
  endtask

  always @(posedge clk) begin
    if (model_error && !model_error_seen) begin
      model_error_seen <= 1'b1;
      errors++;
    end
    if (errors >= max_errors) begin
      $display("BENCH FAIL %0d failed checks in test %s", errors, test_name);
      $finish;
    end
  end

  // ==========================================================================
  // Streams
  // ==========================================================================

  logic [63:0] vector_mem [STREAM_WORDS];
  word_t       weight_mem [TILES][STREAM_WORDS];
  word_t       book_mem [TILES][STREAM_BOOKS][CB_WORDS];
  int          book_after_mem [STREAM_BOOKS];

  function automatic logic [7:0] stream_byte(input int style);
    case (style)
      3: return 8'h80;
      2: return $urandom_range(3) == 0 ? 8'h80 : $urandom_range(1) ? 8'h7F : 8'($urandom);
      default: return 8'($urandom);
    endcase
  endfunction

  // Style 0 is random and 2 favours extremes. Style 3 makes the products of
  // even rows about +16384 and of odd rows about -16256, so a layer of
  // 65,536 vectors takes every row past 2^31 and 2^32 with a result that is
  // not zero. Loops that run once per test are kept rolled to hold down the
  // build.
  function automatic void fill_streams(input int style);
    for (int v = 0; v < STREAM_WORDS; v++) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < 8; i++) begin
        /*verilator unroll_disable*/
        vector_mem[v][8*i +: 8] = style == 3 && i == 7 ? 8'h81 : stream_byte(style);
      end
      for (int k = 0; k < TILES; k++) begin
        /*verilator unroll_disable*/
        weight_mem[k][v] = word_t'({$urandom, $urandom, $urandom, $urandom, $urandom});
      end
    end
    for (int k = 0; k < TILES; k++) begin
      /*verilator unroll_disable*/
      for (int c = 0; c < STREAM_BOOKS; c++) begin
        for (int w = 0; w < CB_WORDS; w++) begin
          /*verilator unroll_disable*/
          for (int j = 0; j < WGT_BITS / 8; j++) begin
            /*verilator unroll_disable*/
            book_mem[k][c][w][8*j +: 8] = style != 3 ? stream_byte(style)
                : ((CB_PER_WORD * w + j) / CB_ENTRIES) % 2 == 0 ? 8'h80 : 8'h7F;
          end
        end
      end
    end
  endfunction

  // ==========================================================================
  // Neighbours
  // ==========================================================================

  // ---------------------------------------------------------------- controls
  int gather_depth = 2;
  int gather_gap = 0;
  int gather_limit = 0;
  int gather_index;
  int gather_fetch;

  int weight_limit = 0;
  int book_limit = 0;
  int buffer_depth [TILES];
  int buffer_send [TILES];
  int buffer_priority [TILES];
  int buffer_delay [TILES];
  int junk_weight [TILES];
  int junk_book [TILES];
  int beyond_weight [TILES];
  int beyond_book [TILES];
  int buffer_weight_fetch [TILES];
  int buffer_book_fetch [TILES];
  int buffer_book_word [TILES];
  int buffer_weight_credits [TILES];
  int buffer_book_credits [TILES];
  int buffer_weight_total [TILES];
  int buffer_book_total [TILES];
  int buffer_weights_sent [TILES];
  int buffer_book_sent [TILES];
  logic [TILES-1:0] buffer_error;

  int vector_depth [TILES];
  int vector_wait [TILES];
  int vector_capacity [TILES];
  int vector_delay_min [TILES];
  int vector_delay_max [TILES];
  int vector_extra [TILES];
  int vector_outstanding [TILES];
  int vector_words [TILES];
  logic [TILES-1:0] vector_hold = '0;
  logic [TILES-1:0] vector_error;

  logic checks_on = 1'b0;
  logic ring_error;

  assign model_error = ring_error || |buffer_error || |vector_error;

  initial begin
    for (int k = 0; k < TILES; k++) begin
      buffer_depth[k] = 2;
      buffer_send[k] = 100;
      buffer_priority[k] = 1;
      buffer_delay[k] = 0;
      junk_weight[k] = 0;
      junk_book[k] = 0;
      beyond_weight[k] = 0;
      beyond_book[k] = 0;
      vector_depth[k] = 2;
      vector_wait[k] = CREDIT_WAIT;
      vector_capacity[k] = 8;
      vector_delay_min[k] = 0;
      vector_delay_max[k] = 1;
      vector_extra[k] = 0;
    end
  end

  // ---------------------------------------------------------------- gather
  whitby_gather u_gather (
    .clk         (clk),
    .rst_n       (rst_n),
    .sync_depth  (gather_depth),
    .limit       (gather_limit),
    .gap_percent (gather_gap),
    .fetch_data  (vector_mem[gather_fetch % STREAM_WORDS]),
    .fetch_index (gather_fetch),
    .index       (gather_index),
    .act_valid   (act_valid),
    .act_data    (act_data),
    .act_ready   (act_ready)
  );

  // ---------------------------------------------------------------- tiles
  for (genvar k = 0; k < TILES; k++) begin : g_bench
    word_t weight_word;
    word_t book_word;

    assign weight_word = weight_mem[k][buffer_weight_fetch[k] % STREAM_WORDS];
    assign book_word   = book_mem[k][buffer_book_fetch[k] % STREAM_BOOKS][buffer_book_word[k]];

    whitby_weight_buffer u_buffer (
      .tile                   (k),
      .clk                    (clk),
      .rst_n                  (rst_n),
      .checks_on              (checks_on),
      .sync_depth             (buffer_depth[k]),
      .weight_limit           (weight_limit),
      .book_limit             (book_limit),
      .book_after             (book_after_mem[buffer_book_fetch[k] % STREAM_BOOKS]),
      .send_percent           (buffer_send[k]),
      .priority_mode          (buffer_priority[k]),
      .credit_delay           (buffer_delay[k]),
      .junk_weight_requests   (junk_weight[k]),
      .junk_book_requests     (junk_book[k]),
      .beyond_weight_requests (beyond_weight[k]),
      .beyond_book_requests   (beyond_book[k]),
      .weight_data            (weight_word),
      .book_data              (book_word),
      .weight_fetch           (buffer_weight_fetch[k]),
      .book_fetch             (buffer_book_fetch[k]),
      .book_word              (buffer_book_word[k]),
      .wgt_valid              (wgt_valid[k]),
      .wgt_kind               (wgt_kind[k]),
      .wgt_data               (wgt_data[k*WGT_BITS +: WGT_BITS]),
      .wgt_credit             (wgt_credit[k]),
      .wgt_cb_credit          (wgt_cb_credit[k]),
      .weight_credits         (buffer_weight_credits[k]),
      .book_credits           (buffer_book_credits[k]),
      .weight_credit_total    (buffer_weight_total[k]),
      .book_credit_total      (buffer_book_total[k]),
      .weights_sent           (buffer_weights_sent[k]),
      .book_words_sent        (buffer_book_sent[k]),
      .error                  (buffer_error[k])
    );

    whitby_vector_unit u_vector (
      .tile           (k),
      .clk            (clk),
      .rst_n          (rst_n),
      .checks_on      (checks_on),
      .sync_depth     (vector_depth[k]),
      .wait_cycles    (vector_wait[k]),
      .capacity       (vector_capacity[k]),
      .delay_min      (vector_delay_min[k]),
      .delay_max      (vector_delay_max[k]),
      .withhold       (vector_hold[k]),
      .extra_requests (vector_extra[k]),
      .res_valid      (res_valid[k]),
      .res_credit     (res_credit[k]),
      .outstanding    (vector_outstanding[k]),
      .words          (vector_words[k]),
      .error          (vector_error[k])
    );
  end

  // ---------------------------------------------------------------- ring
  whitby_ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .error          (ring_error)
  );

  // ==========================================================================
  // Core reset windows and port checks
  // ==========================================================================

  // Synchronizer and tile pin register of the core reset: the core is in
  // reset in a cycle when the model's last stage is low, its outputs hold
  // reset values one cycle later, and core_phase counts cycles from F.
  logic [2:0]  core_sync = 3'b111;
  logic        core_active;
  logic        core_quiet = 1'b0;
  int          core_phase = 1 << 20;
  int          transfers = 0;
  logic [31:0] last_result [TILES];
  logic [TILES-1:0] result_known = '0;

  assign core_active = !core_sync[2];

  always @(posedge clk) begin
    if (checks_on) begin
      // ports in reset
      if (core_quiet && (act_ready || |wgt_credit || |wgt_cb_credit || |res_valid))
        fail($sformatf("port active during core reset: act_ready %b wgt_credit %h wgt_cb_credit %h res_valid %h",
                       act_ready, wgt_credit, wgt_cb_credit, res_valid));

      // unknown control outputs
      if (!core_quiet && ($isunknown(act_ready) || $isunknown(wgt_credit) || $isunknown(wgt_cb_credit)
                          || $isunknown(res_valid)))
        fail("control output unknown after reset");

      // ready and credits after F
      if (core_phase == 1 && !act_ready)
        fail("act_ready low in cycle F+1");
      if (core_phase >= 0 && core_phase <= 2 * CREDIT_WAIT + WGT_DEPTH) begin
        automatic logic weight_due = core_phase >= CREDIT_WAIT && core_phase < CREDIT_WAIT + WGT_DEPTH;
        automatic logic book_due   = core_phase >= CREDIT_WAIT && core_phase < CREDIT_WAIT + CB_WORDS;
        if (wgt_credit != {TILES{weight_due}})
          fail($sformatf("wgt_credit %h in cycle F+%0d after reset, expected %h",
                         wgt_credit, core_phase, {TILES{weight_due}}));
        if (wgt_cb_credit != {TILES{book_due}})
          fail($sformatf("wgt_cb_credit %h in cycle F+%0d after reset, expected %h",
                         wgt_cb_credit, core_phase, {TILES{book_due}}));
      end

      // result data holds between words
      for (int k = 0; k < TILES; k++) begin
        if (!core_quiet && result_known[k] && !res_valid[k] && res_data[32*k +: 32] !== last_result[k])
          fail($sformatf("tile %0d: res_data changed to %h without res_valid", k, res_data[32*k +: 32]));
        if (!core_quiet && res_valid[k] && $isunknown(res_data[32*k +: 32]))
          fail($sformatf("tile %0d: res_data unknown with res_valid", k));
      end
    end

    for (int k = 0; k < TILES; k++) begin
      if (core_quiet) result_known[k] <= 1'b0;
      else if (res_valid[k]) begin
        result_known[k] <= 1'b1;
        last_result[k]  <= res_data[32*k +: 32];
      end
    end

    if (act_valid && act_ready && !core_quiet) transfers <= transfers + 1;

    if (core_active) checks_on <= 1'b1;
    core_quiet <= core_active;
    core_sync  <= {core_sync[1:0], rst_n};
    if (!core_sync[1]) core_phase <= -1;
    else if (core_active) core_phase <= 0;
    else if (core_phase >= 0 && core_phase < (1 << 20)) core_phase <= core_phase + 1;
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  int    plan_start [PLAN_LAYERS];
  int    plan_length [PLAN_LAYERS];
  int    plan_book [PLAN_LAYERS];
  int    plan_size = 0;
  int    stream_vectors = 0;
  int    stream_books = 0;
  int    next_entry = 0;
  int    last_swap_start = 0;
  int    book_policy = 0;          // 0 at once, 1 random, 2 sweep
  int    book_sweep = 0;
  int    sb_layer [TILES];
  int    sb_row [TILES];
  int    sb_cached [TILES];
  sums_t sb_sums [TILES];

  function automatic sums_t layer_sums(input int tile, input int layer);
    book_t    book;
    entries_t entries;
    sums_t    sums;
    int       first;
    first = plan_book[layer] % STREAM_BOOKS;
    for (int w = 0; w < CB_WORDS; w++) book[w*WGT_BITS +: WGT_BITS] = book_mem[tile][first][w];
    entries = decode_codebook(book);
    sums = '0;
    for (int v = plan_start[layer]; v < plan_start[layer] + plan_length[layer]; v++) begin
      for (int r = 0; r < ROWS; r++) begin
        sums[32*r +: 32] = sums[32*r +: 32]
            + 32'(row_sum(weight_mem[tile][v % STREAM_WORDS], vector_mem[v % STREAM_WORDS], entries, r));
      end
    end
    return sums;
  endfunction

  function automatic void check_word(input int tile, input logic [31:0] word);
    logic [31:0] expected;
    if (sb_layer[tile] >= plan_size) begin
      fail($sformatf("tile %0d: result word %h beyond the %0d planned layers", tile, word, plan_size));
      return;
    end
    if (sb_cached[tile] != sb_layer[tile]) begin
      sb_sums[tile]   = layer_sums(tile, sb_layer[tile]);
      sb_cached[tile] = sb_layer[tile];
    end
    expected = sb_sums[tile][32*sb_row[tile] +: 32];
    if (word !== expected)
      fail($sformatf("tile %0d layer %0d row %0d: result %h, expected %h (layer of %0d vectors from %0d, codebook %0d)",
                     tile, sb_layer[tile], sb_row[tile], word, expected, plan_length[sb_layer[tile]],
                     plan_start[sb_layer[tile]], plan_book[sb_layer[tile]]));
    if (sb_row[tile] == ROWS - 1) begin
      sb_row[tile] = 0;
      sb_layer[tile]++;
    end else begin
      sb_row[tile]++;
    end
  endfunction

  initial begin
    for (int k = 0; k < TILES; k++) begin
      sb_layer[k]  = 0;
      sb_row[k]    = 0;
      sb_cached[k] = -1;
    end
  end

  always @(posedge clk) begin
    for (int k = 0; k < TILES; k++) begin
      /*verilator unroll_disable*/
      if (core_quiet) begin
        sb_layer[k]  = 0;
        sb_row[k]    = 0;
        sb_cached[k] = -1;
      end else if (checks_on && res_valid[k]) begin
        check_word(k, res_data[32*k +: 32]);
      end
    end
  end

  // ==========================================================================
  // Idle gates
  // ==========================================================================

  // A row's idle gate passes an edge in each cycle in which a valid vector is
  // in S0 to S3 and the pipeline advances. Each vector holds it open for four
  // such cycles, so a span of work with N vectors gives every gate between
  // N + 3 and 4N edges, and a span with none, such as an idle slice, gives no
  // edge. A span starts when the core leaves reset or a quiet check ends, and
  // a core reset drops the one under way.
  //
  // The edges are counted by monitors that the project's idle gate check binds
  // into the design and requires with +idle_gates. The bench alone never
  // reaches inside the design, so its sign-off runs find no gates to judge.
  logic   idle_gates_on = 1'b0;
  longint gate_base [GATES_MAX];
  logic   gate_span_on = 1'b0;
  int     gate_span_vectors = 0;
  int     gate_quiet_spans = 0;
  int     gate_work_spans = 0;

  initial idle_gates_on = $test$plusargs("idle_gates");

  function automatic void gate_span_begin(input int vectors);
    for (int g = 0; g < row_gates; g++) gate_base[g] = row_gate_edges[g];
    gate_span_vectors = vectors;
    gate_span_on      = 1'b1;
  endfunction

  function automatic void gate_span_end(input string where);
    automatic int     vectors = stream_vectors - gate_span_vectors;
    automatic longint low     = vectors > 0 ? longint'(vectors) + 3 : 0;
    automatic longint high    = 4 * longint'(vectors);
    automatic int     outside = 0;
    automatic string  example = "";
    longint           edges;
    if (!gate_span_on) return;
    gate_span_on = 1'b0;
    for (int g = 0; g < row_gates; g++) begin
      /*verilator unroll_disable*/
      edges = row_gate_edges[g] - gate_base[g];
      if (edges < low || edges > high) begin
        if (outside == 0) example = $sformatf("%s with %0d", row_gate_names[g], edges);
        outside++;
      end
    end
    if (outside > 0)
      fail($sformatf("%s: %0d of %0d idle gates outside %0d to %0d edges for %0d vectors, %s",
                     where, outside, row_gates, low, high, vectors, example));
    if (vectors > 0) gate_work_spans++;
    else gate_quiet_spans++;
  endfunction

  function automatic void gate_summary();
    if (!idle_gates_on) return;
    if (row_gates != TILES * ROWS)
      fail($sformatf("bench: %0d MAC row idle gates found, expected %0d", row_gates, TILES * ROWS));
    if (gate_quiet_spans == 0 || gate_work_spans == 0)
      fail($sformatf("bench: idle gates checked over %0d quiet spans and %0d spans of work",
                     gate_quiet_spans, gate_work_spans));
    $display("INFO idle gates: %0d gates, %0d quiet spans and %0d spans of work checked",
             row_gates, gate_quiet_spans, gate_work_spans);
  endfunction

  // ==========================================================================
  // Plan of layers
  // ==========================================================================

  // Layers follow the ring's master copy of the table, which the core holds
  // whenever STATUS reports no transfer pending.
  function automatic void plan_layers(input int layers);
    for (int i = 0; i < layers; i++) begin
      automatic int   entry  = next_entry;
      automatic int   length = int'(u_ring.regs[entry][15:0]) + 1;
      automatic logic swap   = u_ring.regs[entry][16];
      automatic int   count  = int'(u_ring.regs[ADDR_COUNT][2:0]);
      if (plan_size >= PLAN_LAYERS) begin
        fail("bench: plan full");
        return;
      end
      plan_start[plan_size]  = stream_vectors;
      plan_length[plan_size] = length;
      if (swap) begin
        automatic int low  = last_swap_start;
        automatic int high = stream_vectors + (length < WGT_DEPTH ? length : WGT_DEPTH);
        case (book_policy)
          0:       book_after_mem[stream_books % STREAM_BOOKS] = 0;
          1:       book_after_mem[stream_books % STREAM_BOOKS] = low + $urandom_range(high - low);
          default: begin
            book_after_mem[stream_books % STREAM_BOOKS] = low + book_sweep % (high - low + 1);
            book_sweep++;
          end
        endcase
        plan_book[plan_size] = stream_books;
        stream_books++;
        last_swap_start = stream_vectors;
      end else begin
        if (stream_books == 0) fail("bench: a layer without a codebook after reset");
        plan_book[plan_size] = stream_books - 1;
      end
      stream_vectors += length;
      plan_size++;
      next_entry = entry >= count ? 0 : entry + 1;
    end
  endfunction

  function automatic void clear_plan();
    plan_size       = 0;
    stream_vectors  = 0;
    stream_books    = 0;
    next_entry      = 0;
    last_swap_start = 0;
    gather_limit    = 0;
    weight_limit    = 0;
    book_limit      = 0;
  endfunction

  // The gather stage holds back the last planned vector so that a stop can
  // be placed before the final layer ends.
  function automatic void set_limits();
    weight_limit = stream_vectors;
    book_limit   = stream_books;
    gather_limit = stream_vectors - 1;
  endfunction

  function automatic void release_limits();
    weight_limit = stream_vectors;
    book_limit   = stream_books;
    gather_limit = stream_vectors;
  endfunction

  // Layers of a run cut short by the ring reset: the drains show how many the
  // core completed, and the streams go on from there.
  function automatic void truncate_plan(input int layers);
    plan_size      = layers;
    stream_vectors = layers == 0 ? 0 : plan_start[layers-1] + plan_length[layers-1];
    stream_books   = layers == 0 ? 0 : plan_book[layers-1] + 1;
    last_swap_start = 0;
    for (int i = 0; i < layers; i++) begin
      if (i == 0 || plan_book[i] != plan_book[i-1]) last_swap_start = plan_start[i];
    end
    next_entry = 0;
  endfunction

  // ==========================================================================
  // Ring access
  // ==========================================================================

  task automatic ring_write(input logic [7:0] addr, input logic [31:0] data);
    u_ring.write(addr, data);
  endtask

  task automatic ring_read(input logic [7:0] addr, output logic [31:0] data);
    logic executed;
    u_ring.read(addr, data, executed);
    if (!executed) fail($sformatf("ring read of %02h not executed", addr));
  endtask

  task automatic write_layer(input int entry, input int length, input logic swap);
    ring_write(8'(entry), {15'd0, swap, 16'(length - 1)});
  endtask

  // ==========================================================================
  // Service
  // ==========================================================================

  // The long steps below run in one service process and are reached through
  // small wrappers, because the simulator expands a task at every call and
  // the bench would otherwise take many minutes to build.
  localparam int DO_WAIT_DRAINED = 1;
  localparam int DO_WAIT_GATHER  = 2;
  localparam int DO_WAIT_STATUS  = 3;
  localparam int DO_WAIT_CONFIG  = 4;
  localparam int DO_READ_BACK    = 5;
  localparam int DO_SNAPSHOT     = 6;
  localparam int DO_EPOCH_END    = 7;
  localparam int DO_CHECK_QUIET  = 8;
  localparam int DO_CORE_RESET   = 9;
  localparam int DO_POWER_UP     = 10;
  localparam int DO_FILL         = 11;

  int          service_op = 0;
  string       service_where = "";
  int          service_args [3];
  int          service_calls = 0;
  int          service_done = 0;
  logic [31:0] counters [4];
  logic [31:0] last_stalls = '0;
  logic [31:0] last_bubbles = '0;
  logic        side_done = 1'b1;

  task automatic service(input int op, input string where, input int a0, input int a1, input int a2);
    service_op      = op;
    service_where   = where;
    service_args[0] = a0;
    service_args[1] = a1;
    service_args[2] = a2;
    service_calls++;
    wait (service_done == service_calls);
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_side();
    wait (side_done);
  endtask

  task automatic wait_drained(input string where);
    service(DO_WAIT_DRAINED, where, 0, 0, 0);
  endtask

  task automatic wait_gather(input int vectors, input string where);
    service(DO_WAIT_GATHER, where, vectors, 0, 0);
  endtask

  task automatic wait_status(input int bit_index, input logic level, input string where);
    service(DO_WAIT_STATUS, where, bit_index, int'(level), 0);
  endtask

  task automatic wait_config(input string where);
    service(DO_WAIT_CONFIG, where, 0, 0, 0);
  endtask

  task automatic wait_stopped(input string where);
    service(DO_WAIT_STATUS, where, 1, 0, 0);
  endtask

  task automatic read_back(input string where);
    service(DO_READ_BACK, where, 0, 0, 0);
  endtask

  task automatic snapshot();
    service(DO_SNAPSHOT, "snapshot", 0, 0, 0);
  endtask

  task automatic epoch_end(input string where);
    service(DO_EPOCH_END, where, 0, 0, 0);
  endtask

  task automatic check_quiet(input string where);
    service(DO_CHECK_QUIET, where, 0, 0, 0);
  endtask

  task automatic core_reset(input int low_cycles, input int layers_after, input logic shuffle);
    service(DO_CORE_RESET, "core reset", low_cycles, layers_after, int'(shuffle));
  endtask

  task automatic power_up();
    service(DO_POWER_UP, "power-up", 0, 0, 0);
  endtask

  task automatic fill(input int style);
    service(DO_FILL, "fill", style, 0, 0);
  endtask

  // ---------------------------------------------------------------- waits
  function automatic logic all_drained();
    for (int k = 0; k < TILES; k++) begin
      if (sb_layer[k] != plan_size || sb_row[k] != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic do_wait_drained(input string where);
    automatic int limit = 20000 + 8 * (stream_vectors - (plan_size > 0 ? plan_start[0] : 0));
    automatic int waited = 0;
    while (!all_drained() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    for (int k = 0; k < TILES; k++) begin
      /*verilator unroll_disable*/
      if (sb_layer[k] != plan_size || sb_row[k] != 0)
        fail($sformatf("%s: tile %0d drained %0d layers and %0d rows of %0d layers (gather %0d of %0d vectors, buffer %0d)",
                       where, k, sb_layer[k], sb_row[k], plan_size, gather_index, stream_vectors,
                       buffer_weight_fetch[k]));
    end
  endtask

  task automatic do_wait_gather(input int vectors, input string where);
    automatic int waited = 0;
    while (gather_index < vectors && waited < 20000 + 8 * vectors) begin
      @(posedge clk);
      waited++;
    end
    if (gather_index < vectors)
      fail($sformatf("%s: only %0d of %0d vectors accepted", where, gather_index, vectors));
  endtask

  task automatic do_wait_status(input int bit_index, input logic level, input string where);
    logic [31:0] status;
    int          reads = 0;
    do begin
      ring_read(ADDR_STATUS, status);
      reads++;
    end while (status[bit_index] != level && reads < 400);
    if (status[bit_index] != level)
      fail($sformatf("%s: STATUS bit %0d stayed %b (STATUS %h)", where, bit_index, status[bit_index], status));
  endtask

  task automatic do_read_back();
    logic [31:0] value;
    for (int a = 0; a <= ADDR_CONTROL; a++) begin
      /*verilator unroll_disable*/
      ring_read(8'(a), value);
    end
  endtask

  task automatic do_snapshot();
    ring_write(ADDR_SNAPSHOT, $urandom);
    do_wait_status(3, 1'b0, "snapshot");
    for (int i = 0; i < 4; i++) begin
      /*verilator unroll_disable*/
      ring_read(ADDR_VECTORS + 8'(i), counters[i]);
    end
  endtask

  // ---------------------------------------------------------------- epochs
  // An epoch starts the sequencer from entry 0 and runs planned layers. Its
  // end places the stop at the last layer boundary, so the core is idle and
  // every check of a quiet slice can be made.
  task automatic epoch_begin(input int layers);
    next_entry = 0;
    plan_layers(layers);
    set_limits();
    ring_write(ADDR_CONTROL, 32'h1);
  endtask

  task automatic epoch_extend(input int layers);
    plan_layers(layers);
    set_limits();
  endtask

  task automatic do_epoch_end(input string where);
    automatic int guard = 0;
    while ((plan_length[plan_size-1] < 2 || stream_vectors - 1 < gather_index) && guard < 64) begin
      plan_layers(1);
      guard++;
    end
    if (guard == 64) fail($sformatf("%s: bench cannot place the stop", where));
    set_limits();
    do_wait_gather(stream_vectors - 1, where);

    // The final layer has started once its first vector is issued, and its
    // last vector is still held back, so the stop lands inside it.
    guard = 0;
    do begin
      ring_write(ADDR_SNAPSHOT, 32'h0);
      do_wait_status(3, 1'b0, where);
      ring_read(ADDR_VECTORS, counters[0]);
      guard++;
    end while (counters[0] <= 32'(plan_start[plan_size-1]) && guard < 200);
    if (counters[0] <= 32'(plan_start[plan_size-1]))
      fail($sformatf("%s: %0d vectors issued, the final layer from vector %0d never started",
                     where, counters[0], plan_start[plan_size-1]));
    ring_write(ADDR_CONTROL, 32'h0);
    do_wait_status(2, 1'b0, where);
    release_limits();
    do_wait_drained(where);
    do_wait_status(1, 1'b0, where);
    do_check_quiet(where);
    $display("INFO %s: %0d layers, %0d vectors, %0d codebooks since reset (%0t)",
             where, plan_size, stream_vectors, stream_books, $time);
  endtask

  task automatic do_check_quiet(input string where);
    wait_cycles(32);
    gate_span_end(where);
    gate_span_begin(stream_vectors);
    for (int k = 0; k < TILES; k++) begin
      /*verilator unroll_disable*/
      if (buffer_weight_total[k] != WGT_DEPTH + stream_vectors)
        fail($sformatf("%s: tile %0d returned %0d weight credits for %0d vectors",
                       where, k, buffer_weight_total[k], stream_vectors));
      if (buffer_book_total[k] != CB_WORDS * (stream_books + 1))
        fail($sformatf("%s: tile %0d returned %0d codebook credits for %0d swaps",
                       where, k, buffer_book_total[k], stream_books));
    end
    do_snapshot();
    if (counters[0] != 32'(stream_vectors))
      fail($sformatf("%s: VECTORS %0d, expected %0d", where, counters[0], stream_vectors));
    if (counters[1] != 32'(plan_size))
      fail($sformatf("%s: LAYERS %0d, expected %0d", where, counters[1], plan_size));
    if (counters[2] < last_stalls || counters[3] < last_bubbles)
      fail($sformatf("%s: STALLS %0d or BUBBLES %0d went back", where, counters[2], counters[3]));

    // a cycle is a freeze, a bubble or an issued vector at most
    if (64'(counters[0]) + 64'(counters[2]) + 64'(counters[3]) > 64'(core_phase))
      fail($sformatf("%s: VECTORS %0d, STALLS %0d and BUBBLES %0d add up to more than the %0d cycles since reset",
                     where, counters[0], counters[2], counters[3], core_phase));
    last_stalls  = counters[2];
    last_bubbles = counters[3];
    gate_span_end($sformatf("%s, idle", where));
    gate_span_begin(stream_vectors);
  endtask

  // ---------------------------------------------------------------- resets
  // A core reset restarts the neighbours and the plan: the table that the
  // ring replays runs again from entry 0 and vector 0, and the gather stage
  // offers its first vector in the first cycle it can.
  task automatic do_core_reset(input int low_cycles, input int layers_after, input logic shuffle);
    automatic int waited = 0;
    @(negedge clk);
    rst_n = 1'b0;
    gate_span_on = 1'b0;
    while (!core_quiet) begin
      @(posedge clk);
      waited++;
    end
    clear_plan();
    last_stalls  = '0;
    last_bubbles = '0;
    if (shuffle) begin
      gather_depth = $urandom_range(1, 10);
      for (int k = 0; k < TILES; k++) begin
        /*verilator unroll_disable*/
        buffer_depth[k] = $urandom_range(1, 10);
        vector_depth[k] = $urandom_range(1, 10);
        vector_wait[k]  = CREDIT_WAIT + $urandom_range(3);
      end
    end
    if (layers_after > 0) begin
      plan_layers(layers_after);
      set_limits();
    end
    if (low_cycles > waited) wait_cycles(low_cycles - waited);
    @(negedge clk);
    rst_n = 1'b1;
    gate_span_begin(0);
    @(posedge clk);
  endtask

  // The next frame starts in cycle F+1, the first that the node parses.
  task automatic ring_reset(input int low_cycles);
    u_ring.drive_reset(1'b0);
    repeat (low_cycles) @(negedge ring_clk);
    u_ring.ring_rst_n = 1'b1;
    @(negedge ring_clk);
  endtask

  task automatic do_power_up();
    u_ring.drive_reset(1'b0);
    @(negedge clk);
    rst_n = 1'b0;
    gate_span_on = 1'b0;
    wait_cycles(CORE_RESET_MIN + 8);
    u_ring.drive_reset(1'b1);
    @(negedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    gate_span_begin(0);
    do_wait_status(0, 1'b1, "power-up");
    do_wait_status(2, 1'b0, "power-up");
  endtask

  initial begin
    forever begin
      wait (service_calls != service_done);
      case (service_op)
        DO_WAIT_DRAINED: do_wait_drained(service_where);
        DO_WAIT_GATHER:  do_wait_gather(service_args[0], service_where);
        DO_WAIT_STATUS:  do_wait_status(service_args[0], service_args[1][0], service_where);
        DO_WAIT_CONFIG: begin
          do_wait_status(0, 1'b1, service_where);
          do_wait_status(2, 1'b0, service_where);
        end
        DO_READ_BACK:    do_read_back();
        DO_SNAPSHOT:     do_snapshot();
        DO_EPOCH_END:    do_epoch_end(service_where);
        DO_CHECK_QUIET:  do_check_quiet(service_where);
        DO_CORE_RESET:   do_core_reset(service_args[0], service_args[1], service_args[2][0]);
        DO_POWER_UP:     do_power_up();
        DO_FILL:         fill_streams(service_args[0]);
        default:         fail("bench: unknown service");
      endcase
      service_done++;
    end
  end

  // ==========================================================================
  // Background traffic
  // ==========================================================================

  logic withhold_on = 1'b0;
  int   withhold_max = 150;
  logic ring_noise_on = 1'b0;

  // random drain stalls on random tiles
  initial begin
    forever begin
      @(posedge clk);
      if (withhold_on && $urandom_range(99) < 2) begin
        automatic int tile = $urandom_range(TILES - 1);
        automatic int cycles = $urandom_range(withhold_max);
        vector_hold[tile] = 1'b1;
        wait_cycles(cycles);
        vector_hold[tile] = 1'b0;
      end
    end
  end

  // frames for other nodes, done frames and cut frames for this one
  initial begin
    forever begin
      @(posedge ring_clk);
      if (ring_noise_on && $urandom_range(99) < 10) begin
        automatic int          frame;
        automatic int          kind = $urandom_range(3);
        automatic logic [7:0]  command;
        automatic int          length = 6;
        case (kind)
          0: command = {1'($urandom), 2'b00, 5'($urandom_range(1, 31))};
          1: command = {1'($urandom), 1'b1, 1'($urandom), 5'($urandom)};
          2: command = {3'b001, 5'($urandom_range(1, 31))};
          default: begin
            command = 8'h00;
            length  = $urandom_range(1, 5);
            if ($urandom_range(1)) length = $urandom_range(7, 9);
          end
        endcase
        u_ring.send(command, 8'($urandom_range(15)), $urandom, length, $urandom_range(1, 3), frame);
      end
    end
  end

  // ==========================================================================
  // Tests
  // ==========================================================================

  // ---------------------------------------------------------------- workload
  task automatic measure(input string figure, input int start_vector, output int vectors);
    int first;
    wait_gather(start_vector, figure);
    first = transfers;
    wait_cycles(1000);
    vectors = transfers - first;
    $display("FIGURE %s %0d", figure, vectors);
  endtask

  task automatic test_workload();
    automatic int priority_mode = 4;
    int           vectors;
    void'($value$plusargs("priority=%d", priority_mode));
    fill(0);
    for (int k = 0; k < TILES; k++) begin
      buffer_priority[k] = priority_mode;
      vector_capacity[k] = 8;
      vector_delay_min[k] = 0;
      vector_delay_max[k] = 1;
    end
    power_up();
    write_layer(0, 32, 1'b1);
    ring_write(ADDR_COUNT, 0);
    epoch_begin(1);
    epoch_end("first slice");

    // resident codebooks
    write_layer(0, 32, 1'b0);
    epoch_begin(48);
    measure("vectors_per_kcycle", stream_vectors - 48 * 32 + 200, vectors);
    if (vectors != 1000) fail($sformatf("%0d vectors in 1,000 cycles with resident codebooks", vectors));
    epoch_end("resident slices");

    // a codebook for every slice
    write_layer(0, 32, 1'b1);
    book_policy = 0;
    epoch_begin(48);
    measure("vectors_per_kcycle_swapping", stream_vectors - 48 * 32 + 200, vectors);
    epoch_end("swapping slices");
  endtask

  // ---------------------------------------------------------------- random
  function automatic int random_length();
    automatic int pick = $urandom_range(99);
    if (pick < 40) return $urandom_range(1, 6);
    if (pick < 70) return $urandom_range(7, 20);
    if (pick < 92) return $urandom_range(21, 40);
    return $urandom_range(41, 120);
  endfunction

  task automatic random_neighbours(input int stress);
    gather_gap = stress > 0 ? $urandom_range(0, 60) : 0;
    book_policy = $urandom_range(2);
    for (int k = 0; k < TILES; k++) begin
      buffer_send[k]      = stress > 0 ? $urandom_range(40, 100) : 100;
      buffer_priority[k]  = $urandom_range(2);
      buffer_delay[k]     = stress > 0 ? $urandom_range(0, 12) : 0;
      vector_capacity[k]  = $urandom_range(1, 15);
      vector_delay_min[k] = stress > 0 ? $urandom_range(0, 3) : 0;
      vector_delay_max[k] = vector_delay_min[k] + (stress > 0 ? $urandom_range(0, 8) : 0);
    end
  endtask

  // One entry of two or more vectors lets an epoch end on a stop.
  task automatic random_table(input logic need_swap);
    automatic int count = $urandom_range(7);
    automatic int long_entry = $urandom_range(count);
    for (int e = 0; e <= count; e++) begin
      automatic int length = random_length();
      if (e == long_entry && length < 2) length = $urandom_range(2, 6);
      write_layer(e, length, (e == 0 && need_swap) || $urandom_range(2) == 0);
    end
    ring_write(ADDR_COUNT, count);
  endtask

  task automatic test_random();
    fill($urandom_range(1) ? 0 : 2);
    power_up();
    for (int epoch = 0; epoch < 10; epoch++) begin
      random_neighbours(1);
      random_table(epoch == 0);
      withhold_on   = 1'b1;
      ring_noise_on = 1'b1;
      epoch_begin($urandom_range(6, 28));
      withhold_on = 1'b0;
      epoch_end($sformatf("random epoch %0d", epoch));
      ring_noise_on = 1'b0;
    end
  endtask

  // ---------------------------------------------------------------- swaps
  task automatic uniform_swaps(input int length, input int layers, input string where);
    write_layer(0, length, 1'b1);
    write_layer(1, length < 2 ? 2 : length, 1'b1);
    ring_write(ADDR_COUNT, 1);
    book_sweep = 0;
    epoch_begin(layers);
    epoch_end(where);
  endtask

  task automatic test_swaps();
    fill(0);
    power_up();

    // every position of the codebook around every boundary
    book_policy = 2;
    uniform_swaps(1, 6, "one-vector swaps");
    uniform_swaps(2, 8, "two-vector swaps");
    uniform_swaps(5, 18, "five-vector swaps");
    for (int k = 0; k < TILES; k++) buffer_priority[k] = 0;
    uniform_swaps(17, 30, "seventeen-vector swaps");
    for (int k = 0; k < TILES; k++) buffer_priority[k] = 1;
    uniform_swaps(32, 45, "slice swaps");

    // delayed codebook credits and mixed lengths
    book_policy = 1;
    for (int k = 0; k < TILES; k++) begin
      buffer_delay[k]    = $urandom_range(8, 30);
      buffer_priority[k] = $urandom_range(2);
    end
    for (int e = 0; e < 8; e++) write_layer(e, e == 7 ? 32 : 1 + 2 * e, 1'b1);
    ring_write(ADDR_COUNT, 7);
    epoch_begin(24);
    epoch_end("delayed codebook credits");

    gather_gap = 20;
    for (int k = 0; k < TILES; k++) buffer_send[k] = $urandom_range(50, 100);
    epoch_begin(24);
    epoch_end("gaps and delayed credits");
  endtask

  // ---------------------------------------------------------------- short layers
  task automatic drain_settings(input int capacity, input int delay_min, input int delay_max);
    for (int k = 0; k < TILES; k++) begin
      vector_capacity[k]  = capacity;
      vector_delay_min[k] = delay_min;
      vector_delay_max[k] = delay_max;
    end
  endtask

  task automatic test_short_layers();
    logic [31:0] stalls_before;
    logic [31:0] bubbles_before;
    int          first_layer;
    int          spaced;
    fill(2);
    power_up();
    for (int e = 0; e < 6; e++) write_layer(e, e + 1, e == 0 || e == 3);
    ring_write(ADDR_COUNT, 5);

    // credits at once, then withheld for 0 to ROWS+2 cycles
    drain_settings(ROWS, 0, 0);
    epoch_begin(24);
    epoch_end("credits at once");
    for (int delay = 0; delay <= ROWS + 2; delay++) begin
      drain_settings(ROWS, delay, delay);
      epoch_begin(12);
      epoch_end($sformatf("credits withheld %0d cycles", delay));
    end
    drain_settings(1, 0, 2);
    epoch_begin(12);
    epoch_end("one drain credit");

    // back-to-back single vectors: the spacing of last vectors shows in BUBBLES
    for (int e = 0; e < 8; e++) write_layer(e, e == 7 ? 2 : 1, e == 0);
    ring_write(ADDR_COUNT, 7);
    drain_settings(ROWS, 0, 0);
    bubbles_before = last_bubbles;
    first_layer = plan_size;
    epoch_begin(24);
    epoch_end("single-vector layers");
    spaced = LAST_SPACING * (plan_size - first_layer - 1)
             - (stream_vectors - plan_start[first_layer] - plan_length[first_layer]);
    if (int'(last_bubbles - bubbles_before) < spaced)
      fail($sformatf("BUBBLES rose by %0d over %0d single-vector layers, fewer than the %0d that spacing needs",
                     last_bubbles - bubbles_before, plan_size - first_layer, spaced));

    // one tile blocked for 100 cycles
    for (int e = 0; e < 6; e++) write_layer(e, e + 1, e == 0);
    ring_write(ADDR_COUNT, 5);
    stalls_before = last_stalls;
    epoch_begin(30);
    wait_gather(stream_vectors - 90, "blocked tile");
    vector_hold[7] = 1'b1;
    wait_cycles(100);
    vector_hold[7] = 1'b0;
    epoch_end("one tile blocked");
    if (last_stalls - stalls_before < 60)
      fail($sformatf("STALLS rose by %0d while a drain was blocked for 100 cycles", last_stalls - stalls_before));

    // unequal release times
    epoch_begin(30);
    wait_gather(stream_vectors - 90, "unequal release");
    vector_hold = 16'h8204;
    wait_cycles(40);
    vector_hold[2] = 1'b0;
    wait_cycles(30);
    vector_hold[15] = 1'b0;
    wait_cycles(30);
    vector_hold[9] = 1'b0;
    epoch_end("unequal release");
  endtask

  // ---------------------------------------------------------------- runs
  task automatic test_runs();
    automatic int paused [4] = '{1, 5, 10, 15};

    // wraparound in both directions over the longest layer
    fill(3);
    power_up();
    write_layer(0, 65536, 1'b1);
    ring_write(ADDR_COUNT, 0);
    epoch_begin(1);
    epoch_end("wraparound layer");

    fill(0);

    // one layer, then idle
    write_layer(0, 32, 1'b1);
    epoch_begin(1);
    release_limits();
    wait_drained("single layer");
    wait_cycles(500);
    wait_drained("single layer and idle");
    epoch_extend(1);
    epoch_end("layer after idle");

    // runs of one to four vectors, each a layer, with the weights dry at its end
    for (int e = 0; e < 4; e++) write_layer(e, e + 1, e == 1);
    ring_write(ADDR_COUNT, 3);
    epoch_begin(0);
    for (int run = 0; run < 12; run++) begin
      epoch_extend(1);
      release_limits();
      wait_drained($sformatf("run %0d", run));
      wait_cycles($urandom_range(0, 60));
    end
    epoch_extend(2);
    epoch_end("short runs");

    // runs of one to four vectors inside 32-vector layers
    write_layer(0, 32, 1'b1);
    ring_write(ADDR_COUNT, 0);
    epoch_begin(3);
    gather_limit = plan_start[plan_size-3];
    weight_limit = gather_limit;
    while (gather_limit < stream_vectors - 1) begin
      automatic int run = $urandom_range(1, 4);
      gather_limit = gather_limit + run < stream_vectors - 1 ? gather_limit + run : stream_vectors - 1;
      weight_limit = gather_limit;
      wait_cycles($urandom_range(20, 60));
    end
    epoch_end("runs inside a layer");

    // Sparse vectors meet the paused weights of one tile at a time, so that
    // one slot of the window decides the hold. The paused tiles are behind
    // tile 0 and take their ahead bits from the tile in front.
    write_layer(0, 8, 1'b0);
    ring_write(ADDR_COUNT, 0);
    gather_gap = 75;
    epoch_begin(16);
    wait_cycles(60);
    foreach (paused[i]) begin
      buffer_send[paused[i]] = 0;
      wait_cycles(80);
      buffer_send[paused[i]] = 100;
    end
    gather_gap = 0;
    epoch_end("paused weights");
  endtask

  // ---------------------------------------------------------------- core reset
  task automatic test_core_reset();
    fill(0);
    power_up();
    write_layer(0, 32, 1'b1);
    write_layer(1, 20, 1'b0);
    write_layer(2, 5, 1'b1);
    ring_write(ADDR_COUNT, 2);
    random_neighbours(1);
    withhold_on = 1'b1;
    epoch_begin(12);

    // alone in mid-traffic, at the minimum length and longer, with the
    // neighbours leaving reset up to seven cycles from the slice
    for (int i = 0; i < 10; i++) begin
      wait_cycles($urandom_range(20, 700));
      side_done = 1'b0;
      fork
        begin
          logic [31:0] status;
          @(posedge rst_n);
          ring_read(ADDR_STATUS, status);
          side_done = 1'b1;
        end
      join_none
      core_reset(i % 2 == 0 ? CORE_RESET_MIN : $urandom_range(CORE_RESET_MIN, 80), 12, 1'b1);
      wait_side();
      read_back("after a core reset in traffic");
    end
    withhold_on = 1'b0;

    // STATUS and a snapshot while the core is in reset
    side_done = 1'b0;
    fork
      begin
        logic [31:0] status;
        wait (!rst_n);
        wait_cycles(20);
        ring_read(ADDR_STATUS, status);
        if (status[0]) fail("STATUS bit 0 high during a core reset");
        ring_write(ADDR_SNAPSHOT, 0);
        ring_read(ADDR_STATUS, status);
        if (!status[3]) fail("snapshot requested in a core reset completed before the core left it");
        side_done = 1'b1;
      end
    join_none
    core_reset(160, 12, 1'b1);
    wait_side();
    wait_status(3, 1'b0, "snapshot requested in a core reset");
    read_back("after a long core reset");
    epoch_end("core resets in traffic");

    // in each cycle of a configuration handshake
    random_neighbours(0);
    ring_write(ADDR_COUNT, 0);
    ring_write(ADDR_CONTROL, 1);
    for (int offset = 0; offset < 48; offset++) begin
      automatic int writes = u_ring.executed_writes;
      side_done = 1'b0;
      fork
        begin
          write_layer(0, 2 + offset % 5, 1'b1);
          side_done = 1'b1;
        end
      join_none
      while (u_ring.executed_writes == writes) @(posedge clk);
      wait_cycles(offset);
      core_reset(CORE_RESET_MIN, 3, 1'b1);
      release_limits();
      wait_side();
      wait_drained($sformatf("reset %0d cycles into a handshake", offset));
      read_back("after a reset in a handshake");
    end

    // a second reset while the replay of the first is under way
    for (int i = 0; i < 6; i++) begin
      core_reset(CORE_RESET_MIN, 3, 1'b1);
      wait_cycles($urandom_range(10, 400));
      core_reset(CORE_RESET_MIN, 3, 1'b1);
      release_limits();
      wait_drained($sformatf("second reset in a replay %0d", i));
      read_back("after a reset in a replay");
    end

    // in each cycle of a snapshot handshake
    for (int offset = 0; offset < 40; offset += 3) begin
      automatic int writes = u_ring.executed_writes;
      side_done = 1'b0;
      fork
        begin
          ring_write(ADDR_SNAPSHOT, 0);
          side_done = 1'b1;
        end
      join_none
      while (u_ring.executed_writes == writes) @(posedge clk);
      wait_cycles(offset);
      core_reset(CORE_RESET_MIN, 3, 1'b0);
      release_limits();
      wait_side();
      wait_status(3, 1'b0, $sformatf("reset %0d cycles into a snapshot", offset));
      wait_drained("after a reset in a snapshot");
    end
    epoch_end("resets in handshakes");
  endtask

  // ---------------------------------------------------------------- ring reset
  task automatic stopped_by_ring_reset(input string where);
    automatic int layers;
    automatic int stable = 0;
    wait_config(where);
    wait_stopped(where);
    while (stable < 200) begin
      automatic int previous = sb_layer[0];
      @(posedge clk);
      stable = sb_layer[0] == previous ? stable + 1 : 0;
    end
    layers = sb_layer[0];
    for (int k = 0; k < TILES; k++) begin
      if (sb_layer[k] != layers || sb_row[k] != 0)
        fail($sformatf("%s: tile %0d stopped at layer %0d row %0d, tile 0 at layer %0d",
                       where, k, sb_layer[k], sb_row[k], layers));
    end
    truncate_plan(layers);
    read_back(where);
    check_quiet(where);
  endtask

  task automatic release_at_byte(input int position, input logic [7:0] command, input string where);
    automatic int          low = 8;
    automatic int          last_seq;
    automatic int          frame;
    automatic logic [31:0] value;
    @(negedge ring_clk);
    u_ring.ring_rst_n = 1'b0;
    u_ring.pad(low + 1 - position);
    frame = u_ring.enqueue(command, 8'h03, $urandom, 6, 1, last_seq);
    frame = u_ring.enqueue(8'h00, 8'h04, $urandom, 6, 1, last_seq);
    repeat (low) @(negedge ring_clk);
    u_ring.ring_rst_n = 1'b1;
    u_ring.wait_seq(last_seq);
    ring_read(8'h04, value);
    ring_read(8'h03, value);
    wait_config(where);
  endtask

  task automatic test_ring_reset();
    logic [31:0] value;
    int          writes;
    fill(0);
    power_up();

    // alone while the core runs 32-vector layers
    write_layer(0, 32, 1'b1);
    ring_write(ADDR_COUNT, 0);
    for (int i = 0; i < 4; i++) begin
      epoch_begin(12);
      wait_cycles($urandom_range(40, 200));
      ring_reset(RING_RESET_MIN + i % 2);
      stopped_by_ring_reset($sformatf("ring reset %0d in a run", i));
      write_layer(0, 32, 1'b1);
    end

    // released at every byte of a frame, for this node and for others
    for (int position = -2; position <= 7; position++) begin
      release_at_byte(position, 8'h00, "write released mid-frame");
      release_at_byte(position, 8'h80, "read released mid-frame");
      release_at_byte(position, 8'h02, "frame for a later node");
      release_at_byte(position, 8'h40, "done frame");
    end

    // cut frames and bursts
    ring_write(8'h02, 32'h0001_2345);
    for (int length = 1; length <= 12; length++) begin
      automatic int frame;
      if (length == 6) continue;
      u_ring.send(8'h00, 8'h02, 32'h0000_0BAD, length, 1, frame);
      ring_read(8'h02, value);
      u_ring.send(8'h80, 8'h02, 32'h0, length, 1, frame);
    end
    ring_write(8'h02, 32'h0000_0777);
    ring_read(8'h02, value);

    // in each cycle of a snapshot handshake, then a snapshot that must work
    for (int offset = 0; offset < 14; offset++) begin
      writes = u_ring.executed_writes;
      side_done = 1'b0;
      fork
        begin
          ring_write(ADDR_SNAPSHOT, 0);
          side_done = 1'b1;
        end
      join_none
      while (u_ring.executed_writes == writes) @(posedge ring_clk);
      repeat (offset) @(posedge ring_clk);
      ring_reset(RING_RESET_MIN);
      wait_side();
      wait_config($sformatf("ring reset %0d cycles into a snapshot", offset));
      check_quiet($sformatf("snapshot after a ring reset %0d cycles into one", offset));
    end

    // in each cycle of a configuration handshake, then a run that uses the
    // cleared entry 1
    for (int offset = 0; offset < 16; offset++) begin
      automatic int writes = u_ring.executed_writes;
      side_done = 1'b0;
      fork
        begin
          write_layer(1, 9 + offset, 1'b1);
          side_done = 1'b1;
        end
      join_none
      while (u_ring.executed_writes == writes) @(posedge ring_clk);
      repeat (offset) @(posedge ring_clk);
      ring_reset(RING_RESET_MIN);
      wait_side();
      wait_config($sformatf("ring reset %0d cycles into a handshake", offset));
      read_back("after a ring reset in a handshake");
      if (offset == 0) begin
        ring_read(ADDR_SNAPSHOT, value);
        wait_cycles(100);
        for (int a = ADDR_VECTORS; a <= ADDR_BUBBLES; a++) ring_read(8'(a), value);
      end
      write_layer(0, 4, 1'b1);
      ring_write(ADDR_COUNT, 1);
      epoch_begin(3);
      epoch_end($sformatf("run after ring reset %0d cycles into a handshake", offset));
    end
  endtask

  // ---------------------------------------------------------------- both resets
  task automatic test_both_resets();
    fill(0);
    power_up();
    for (int i = 0; i < 8; i++) begin
      random_neighbours(1);
      random_table(1'b1);
      withhold_on = 1'b1;
      epoch_begin(20);
      wait_cycles($urandom_range(30, 400));
      withhold_on = 1'b0;
      fork
        begin
          repeat ($urandom_range(0, 3)) @(negedge ring_clk);
          ring_reset(RING_RESET_MIN);
        end
        begin
          wait_cycles($urandom_range(0, 12));
          core_reset(CORE_RESET_MIN, 0, 1'b1);
        end
      join
      wait_config($sformatf("both resets %0d", i));
      wait_stopped($sformatf("both resets %0d", i));
      read_back("after both resets");
      gather_limit = ACT_DEPTH / 2;
      wait_cycles(200);
      check_quiet("idle after both resets");
    end
    random_table(1'b1);
    epoch_begin(6);
    epoch_end("after both resets");
  endtask

  // ---------------------------------------------------------------- registers
  task automatic test_ring_regs();
    logic [31:0] value;
    logic [31:0] counters_old [4];
    logic [31:0] counters_new [4];
    int          frame;
    fill(0);
    power_up();

    // every address, with every bit written
    for (int a = 0; a < 32; a++) begin
      if (a == ADDR_CONTROL) continue;
      ring_write(8'(a), 32'hFFFF_FFFF);
      ring_read(8'(a), value);
      ring_write(8'(a), $urandom);
      ring_read(8'(a), value);
    end
    foreach (counters_old[i]) ring_read(ADDR_VECTORS + 8'(i), counters_old[i]);
    ring_write(ADDR_STATUS, 32'hFFFF_FFFF);
    for (int a = ADDR_VECTORS; a <= ADDR_BUBBLES; a++) ring_write(8'(a), $urandom);
    foreach (counters_new[i]) ring_read(ADDR_VECTORS + 8'(i), counters_new[i]);
    foreach (counters_old[i]) if (counters_old[i] != counters_new[i]) fail("a counter register took a write");
    for (int a = 32'h40; a <= 32'hFF; a += 32'h3F) begin
      ring_write(8'(a), $urandom);
      ring_read(8'(a), value);
    end
    ring_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    ring_read(ADDR_CONTROL, value);
    read_back("register map");

    // frames for later nodes and done frames pass without effect
    for (int hop = 0; hop < 32; hop++) begin
      u_ring.send(8'(hop == 0 ? 8'h40 : hop), 8'h05, $urandom, 6, 1, frame);
      u_ring.send(8'(8'hA0 | hop), 8'h05, $urandom, 6, 1, frame);
      u_ring.send(8'(8'h60 | hop), 8'h06, $urandom, 6, 1, frame);
    end
    ring_write(8'h20, 32'h1);
    read_back("hop counts");

    // table entries and COUNT written while layers run
    write_layer(0, 20, 1'b1);
    write_layer(1, 12, 1'b0);
    write_layer(2, 3, 1'b1);
    ring_write(ADDR_COUNT, 1);
    next_entry = 0;
    plan_layers(1);
    gather_limit = 10;
    weight_limit = stream_vectors;
    book_limit   = stream_books;
    ring_write(ADDR_CONTROL, 32'hFFFF_FFFF);
    wait_gather(10, "running write");
    write_layer(1, 7, 1'b1);
    wait_config("entry written in a layer");
    plan_layers(1);
    gather_limit = plan_start[1] + 3;
    weight_limit = stream_vectors;
    book_limit   = stream_books;
    wait_gather(plan_start[1] + 3, "second running write");
    write_layer(1, 9, 1'b0);
    write_layer(0, 5, 1'b0);
    wait_config("entries written in a layer of entry 1");
    plan_layers(1);
    gather_limit = plan_start[2] + 2;
    weight_limit = stream_vectors;
    wait_gather(plan_start[2] + 2, "count written");
    ring_write(ADDR_COUNT, 2);
    wait_config("COUNT written in a layer of entry 0");
    epoch_extend(5);
    epoch_end("configuration written while running");

    // an entry written again while its transfer is under way
    begin
      automatic int last_seq;
      @(negedge ring_clk);
      void'(u_ring.enqueue(8'h00, 8'h00, 32'h0001_0010, 6, 1, last_seq));
      void'(u_ring.enqueue(8'h00, 8'h00, 32'h0000_0006, 6, 1, last_seq));
      void'(u_ring.enqueue(8'h00, ADDR_COUNT, 32'h0, 6, 1, last_seq));
      void'(u_ring.enqueue(8'h00, 8'h00, 32'h0001_0008, 6, 1, last_seq));
      u_ring.wait_seq(last_seq);
    end
    wait_config("entry written twice");
    epoch_begin(3);
    epoch_end("entry written twice");

    // snapshot written while one is pending
    ring_write(ADDR_SNAPSHOT, 0);
    ring_write(ADDR_SNAPSHOT, 0);
    wait_status(3, 1'b0, "double snapshot");
    check_quiet("double snapshot");
  endtask

  // ---------------------------------------------------------------- protocol
  task automatic test_protocol();
    fill(0);
    power_up();
    write_layer(0, 4, 1'b1);
    ring_write(ADDR_COUNT, 0);

    // Junk words at the pins before F are discarded. With no synchronizer
    // stage the buffers leave reset in F-3 and send them in F-2 and F-1.
    for (int k = 0; k < TILES; k++) begin
      buffer_depth[k]    = 0;
      buffer_delay[k]    = 20;
      vector_capacity[k] = 0;
    end
    side_done = 1'b0;
    fork
      begin
        wait (!rst_n);
        @(negedge clk);
        for (int k = 0; k < TILES; k++) begin
          junk_weight[k]++;
          junk_book[k]++;
        end
        side_done = 1'b1;
      end
    join_none
    core_reset(CORE_RESET_MIN, 8, 1'b0);
    wait_side();

    // words beyond credit, the first of them in cycle F
    @(negedge clk);
    for (int i = 0; i < 8 && core_sync != 3'b011; i++) @(negedge clk);
    if (core_sync != 3'b011) fail("bench: cycle F-1 missed");
    for (int k = 0; k < TILES; k++) begin
      beyond_weight[k]++;
      beyond_book[k]++;
    end

    // then junk with the FIFO and the shadow full
    wait_cycles(80);
    for (int k = 0; k < TILES; k++) begin
      if (buffer_weights_sent[k] != WGT_DEPTH || buffer_book_sent[k] != CB_WORDS)
        fail($sformatf("tile %0d: buffer sent %0d weight and %0d codebook words before the run",
                       k, buffer_weights_sent[k], buffer_book_sent[k]));
      junk_weight[k]++;
      junk_book[k]++;
    end

    // the activation buffer fills to ACT_DEPTH while the core is idle
    wait_cycles(80);
    if (gather_index != ACT_DEPTH)
      fail($sformatf("%0d vectors accepted by an idle core, expected %0d", gather_index, ACT_DEPTH));

    // drain credits beyond RES_CREDIT_MAX are lost
    for (int k = 0; k < TILES; k++) vector_extra[k] += RES_CREDIT_MAX + 5;
    wait_cycles(60);
    ring_write(ADDR_CONTROL, 1);
    wait_cycles(400);
    for (int k = 0; k < TILES; k++) begin
      if (vector_words[k] != RES_CREDIT_MAX)
        fail($sformatf("tile %0d sent %0d words on %0d credits", k, vector_words[k], RES_CREDIT_MAX + 5));
      vector_capacity[k] = ROWS;
    end
    epoch_end("protocol violations");
    for (int k = 0; k < TILES; k++) buffer_delay[k] = 0;
  endtask

  // ---------------------------------------------------------------- case file
  logic [127:0] case_mem [CASE_WORDS];

  task automatic test_case();
    int vectors;
    int books;
    int words;
    int layers;
    int count;
    int act_base;
    int weight_base;
    int book_base;
    int expected_base;
    int disagreements = 0;

    for (int i = 0; i < CASE_WORDS; i++) case_mem[i] = '0;
    $readmemh(case_path, case_mem);
    if (case_mem[0][31:0] != CASE_MAGIC) begin
      fail($sformatf("%s is not a case file", case_path));
      return;
    end
    if (int'(case_mem[0][39:32]) != ROWS || int'(case_mem[0][47:40]) != TILES) begin
      fail($sformatf("%s was generated for ROWS %0d", case_path, case_mem[0][39:32]));
      return;
    end
    count         = int'(case_mem[0][50:48]);
    layers        = int'(case_mem[0][95:64]);
    vectors       = int'(case_mem[0][127:96]);
    act_base      = int'(case_mem[9][31:0]);
    weight_base   = int'(case_mem[10][31:0]);
    book_base     = int'(case_mem[11][31:0]);
    expected_base = int'(case_mem[12][31:0]);
    books         = int'(case_mem[13][31:0]);
    words         = int'(case_mem[13][63:32]);
    if (vectors > STREAM_WORDS || books > STREAM_BOOKS || expected_base + TILES * words > CASE_WORDS) begin
      fail($sformatf("%s is larger than the bench holds", case_path));
      return;
    end

    fill(0);
    for (int v = 0; v < vectors; v++) begin
      vector_mem[v] = case_mem[act_base + v][63:0];
      for (int k = 0; k < TILES; k++) weight_mem[k][v] = case_mem[weight_base + k * vectors + v][WGT_BITS-1:0];
    end
    for (int k = 0; k < TILES; k++) begin
      for (int c = 0; c < books; c++) begin
        for (int w = 0; w < CB_WORDS; w++)
          book_mem[k][c][w] = case_mem[book_base + (k * books + c) * CB_WORDS + w][WGT_BITS-1:0];
      end
    end

    power_up();
    for (int e = 0; e < LAYERS; e++) ring_write(8'(e), case_mem[1 + e][31:0]);
    ring_write(ADDR_COUNT, count);
    epoch_begin(layers);
    if (plan_size != layers || stream_vectors != vectors || stream_books != books || layers * ROWS != words)
      fail($sformatf("%s: plan of %0d layers, %0d vectors, %0d codebooks disagrees with the case",
                     case_path, plan_size, stream_vectors, stream_books));

    // the two models against each other
    for (int k = 0; k < TILES; k++) begin
      /*verilator unroll_disable*/
      for (int l = 0; l < layers; l++) begin
        automatic sums_t sums = layer_sums(k, l);
        for (int r = 0; r < ROWS; r++) begin
          if (sums[32*r +: 32] != case_mem[expected_base + k * words + l * ROWS + r][31:0]) begin
            disagreements++;
            if (disagreements <= 4)
              fail($sformatf("models disagree on tile %0d layer %0d row %0d: bench %h, case %h",
                             k, l, r, sums[32*r +: 32], case_mem[expected_base + k * words + l * ROWS + r][31:0]));
          end
        end
      end
    end
    $display("INFO %s: %0d drain words, bench and reference model agree on %0d",
             case_path, TILES * words, TILES * words - disagreements);
    epoch_end("case file");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    automatic real limit_us;
    #(0.01);
    case (test_name)
      "workload":     limit_us = 40.0;
      "random":       limit_us = 200.0;
      "swaps":        limit_us = 100.0;
      "short_layers": limit_us = 100.0;
      "runs":         limit_us = 300.0;
      "core_reset":   limit_us = 200.0;
      "ring_reset":   limit_us = 200.0;
      "both_resets":  limit_us = 100.0;
      "ring_regs":    limit_us = 100.0;
      "protocol":     limit_us = 50.0;
      "case":         limit_us = 50.0;
      default:        limit_us = 1.0;
    endcase
    if (watchdog_us > 0.0) limit_us = watchdog_us;
    #(limit_us * 1000.0 * period_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, limit_us * period_ns));
    $display("INFO plan %0d layers, %0d vectors, %0d codebooks; gather %0d of limit %0d, ready %b",
             plan_size, stream_vectors, stream_books, gather_index, gather_limit, act_ready);
    for (int k = 0; k < TILES; k++) begin
      /*verilator unroll_disable*/
      $display("INFO tile %0d: drained %0d.%0d, weights %0d sent, credits %0d, codebook %0d word %0d credits %0d, drain credits %0d",
               k, sb_layer[k], sb_row[k], buffer_weights_sent[k], buffer_weight_credits[k],
               buffer_book_fetch[k], buffer_book_word[k], buffer_book_credits[k], vector_outstanding[k]);
    end
    finish_run();
  end

  // Each test has its own process, which keeps each one small to build.
  initial begin
    #(0.01);
    $display("INFO test %s, seed %0d, clk %0.3f ns, ring_clk %0.3f ns", test_name, seed, period_ns, ring_period_ns);
    if (!(test_name inside {"workload", "random", "swaps", "short_layers", "runs", "core_reset", "ring_reset", "both_resets", "ring_regs", "protocol", "case"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  initial begin
    #(0.02);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    #(0.02);
    if (test_name == "random") begin
      test_random();
      finish_run();
    end
  end

  initial begin
    #(0.02);
    if (test_name == "swaps") begin
      test_swaps();
      finish_run();
    end
  end

  initial begin
    #(0.02);
    if (test_name == "short_layers") begin
      test_short_layers();
      finish_run();
    end
  end

  initial begin
    #(0.02);
    if (test_name == "runs") begin
      test_runs();
      finish_run();
    end
  end

  initial begin
    #(0.02);
    if (test_name == "core_reset") begin
      test_core_reset();
      finish_run();
    end
  end

  initial begin
    #(0.02);
    if (test_name == "ring_reset") begin
      test_ring_reset();
      finish_run();
    end
  end

  initial begin
    #(0.02);
    if (test_name == "both_resets") begin
      test_both_resets();
      finish_run();
    end
  end

  initial begin
    #(0.02);
    if (test_name == "ring_regs") begin
      test_ring_regs();
      finish_run();
    end
  end

  initial begin
    #(0.02);
    if (test_name == "protocol") begin
      test_protocol();
      finish_run();
    end
  end

  initial begin
    #(0.02);
    if (test_name == "case") begin
      test_case();
      finish_run();
    end
  end

endmodule
