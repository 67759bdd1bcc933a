// ============================================================================
// clock_gates.sv : edge count of the tile's FIFO write and copy gates
// ============================================================================

`timescale 1ns/1ps

package clock_gates_pkg;

  localparam int GATES_MAX = 1024;

  int     gates = 0;
  string  gate_names [GATES_MAX];
  logic   gate_writes [GATES_MAX];
  longint gate_edges [GATES_MAX] = '{default: 0};

  // The monitor is bound to hundreds of cells, so these functions are kept
  // out of line to keep the build short.
  function automatic logic holds(input string path, input string part);
    /*verilator no_inline_task*/
    for (int i = 0; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  // the path up to the last occurrence of part
  function automatic string leading_part(input string path, input string part);
    /*verilator no_inline_task*/
    for (int i = path.len() - part.len(); i > 0; i--) begin
      if (path.substr(i, i + part.len() - 1) == part) return path.substr(0, i - 1);
    end
    return path;
  endfunction

  // the gate's number, or -1 for a gate that is not counted
  function automatic int register_gate(input string path);
    automatic logic write = holds(path, "u_write_gate");
    if (!(write || holds(path, "u_copy_gate")) || gates >= GATES_MAX) return -1;
    gate_names[gates]  = leading_part(path, ".u_clock_edges");
    gate_writes[gates] = write;
    gates++;
    return gates - 1;
  endfunction

endpackage

// ---------------------------------------------------------------- gate cell
// Bound to every gate cell of the kit, it keeps the write and copy gates by
// instance name and counts every edge that they pass.
module clock_gate_edges (
  input logic gated_clk
);

  import clock_gates_pkg::*;

  int number = -1;

  initial number = register_gate($sformatf("%m"));

  always @(posedge gated_clk) begin
    if (number >= 0) gate_edges[number]++;
  end

endmodule

// ---------------------------------------------------------------- tile
// Bound to every tile, it predicts from the tile's pins which cycles must
// clock a write gate and the copy gate, and compares the gates' edges cycle
// by cycle. Cycle x is judged at the falling edge after its ending edge, when
// every gated edge has settled, so the run's last rising edge is not judged.
module tile_clock_gates
  import whitby_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic stall,
  input logic wgt_valid,
  input logic wgt_kind,
  input logic act_in_valid,
  input logic act_out_valid,
  input logic act_out_last,
  input logic res_valid
);

  import clock_gates_pkg::*;

  localparam int ENTRIES = WGT_DEPTH + 1;

  string  self_path;
  string  tile;
  int     members [ENTRIES + 1];
  int     write_gates = 0;
  int     copy_gates = 0;
  int     copy_gate = -1;
  longint seen [ENTRIES + 1];
  longint write_total [ENTRIES + 1];
  logic   found = 1'b0;
  logic   complete = 1'b0;

  // pins in the cycle before
  logic   sampled = 1'b0;
  logic   rst_n_q;
  logic   stall_q;
  logic   scan_q;
  logic   word_q;
  logic   act_valid_q;
  logic   r0_last_q;

  // model of the cycle before, valid once a reset cycle has been seen
  logic   known = 1'b0;
  logic   in_reset = 1'b0;
  logic   port_word = 1'b0;
  logic   advance = 1'b0;
  logic   [4:1] last = '0;
  int     fill = 0;

  // figures
  longint judged = 0;
  longint words = 0;
  longint writes = 0;
  longint through = 0;
  int     late = 0;
  longint write_edges = 0;
  longint write_extra = 0;
  longint write_double = 0;
  longint write_missing = 0;
  longint copies = 0;
  longint copy_edges = 0;
  longint copy_extra = 0;
  longint copy_missing = 0;
  longint results = 0;
  longint rows_pending = 0;
  longint rows_dropped = 0;
  longint rows_short = 0;
  longint rows_over = 0;
  int     epochs = 0;
  int     epochs_short = 0;
  int     pushes = 0;
  int     pushes_max = 0;
  logic   [ENTRIES-1:0] epoch_written = '0;
  string  first_write_extra = "";
  string  first_write_missing = "";
  string  first_copy_extra = "";
  string  first_copy_missing = "";
  string  first_rows = "";
  string  first_epoch = "";

  initial self_path = $sformatf("%m");

  function automatic string gate_list(input longint edges [ENTRIES + 1], input int count);
    string text = "";
    for (int i = 0; i < count; i++) begin
      if (edges[i] != 0) text = {text, text == "" ? "" : ", ", gate_names[members[i]]};
    end
    return text;
  endfunction

  function automatic string silent_list();
    string text = "";
    for (int i = 0; i < ENTRIES && i < write_gates; i++) begin
      if (write_total[i] == 0) text = {text, text == "" ? "" : ", ", gate_names[members[i]]};
    end
    return text;
  endfunction

  // ---------------------------------------------------------------- gates of this tile
  function automatic void find_gates();
    tile = leading_part(self_path, ".u_clock_gates");
    for (int g = 0; g < gates; g++) begin
      /*verilator unroll_disable*/
      if (gate_names[g].len() > tile.len() && gate_names[g].substr(0, tile.len()) == {tile, "."}) begin
        if (gate_writes[g]) begin
          if (write_gates < ENTRIES) members[write_gates] = g;
          write_gates++;
        end else begin
          copy_gate = g;
          copy_gates++;
        end
      end
    end
    complete = write_gates == ENTRIES && copy_gates == 1;
    if (complete) members[ENTRIES] = copy_gate;
    for (int i = 0; i <= ENTRIES; i++) begin
      seen[i]        = complete ? gate_edges[members[i]] : 0;
      write_total[i] = 0;
    end
    found = 1'b1;
  endfunction

  function automatic void close_epoch();
    automatic int written = $countones(epoch_written);
    automatic int least   = pushes < ENTRIES ? pushes : ENTRIES;
    if (pushes == 0 && written == 0) return;
    if (written < least) begin
      if (epochs_short == 0)
        first_epoch = $sformatf("%0d pushes between resets wrote through %0d write gates (%0t)",
                                pushes, written, $time);
      epochs_short++;
    end
    if (pushes > pushes_max) pushes_max = pushes;
    epochs++;
    pushes        = 0;
    epoch_written = '0;
  endfunction

  // ---------------------------------------------------------------- cycle
  always @(negedge clk) begin
    automatic longint delta [ENTRIES + 1];
    automatic int     write_count = 0;
    automatic logic   judge;
    automatic logic   pop;
    automatic logic   pop_fifo;
    automatic logic   pop_port;
    automatic logic   push;
    automatic logic   write_due;

    if (!found) find_gates();
    judge = known && sampled && !scan_q && complete;

    // edges at the end of the cycle before
    for (int i = 0; i <= ENTRIES; i++) begin
      /*verilator unroll_disable*/
      delta[i] = 0;
      if (complete) begin
        delta[i] = gate_edges[members[i]] - seen[i];
        seen[i]  = gate_edges[members[i]];
      end
      if (i < ENTRIES && delta[i] != 0) write_count++;
    end

    // A weight word in the port register writes an entry unless it leaves at
    // once, with the FIFO empty and a valid vector advancing.
    pop       = advance && act_valid_q;
    pop_fifo  = pop && fill > 0;
    pop_port  = pop && fill == 0 && port_word;
    push      = port_word && !pop_port && (fill < WGT_DEPTH || pop_fifo);
    write_due = port_word && !pop_port;

    if (judge) begin
      judged++;
      words       += longint'(port_word);
      writes      += longint'(write_due);
      through     += longint'(pop_port);
      write_edges += write_count;
      for (int i = 0; i < ENTRIES; i++) begin
        write_total[i] += delta[i];
        if (delta[i] != 0) epoch_written[i] = 1'b1;
      end
      if (write_count > int'(write_due)) begin
        if (first_write_extra == "")
          first_write_extra = $sformatf("%0d write gate edges for %0d weight words to write (%s, %0t)",
                                        write_count, write_due, gate_list(delta, ENTRIES), $time);
        if (write_due) write_double++;
        else write_extra++;
      end
      if (write_count < int'(write_due)) begin
        if (first_write_missing == "")
          first_write_missing = $sformatf("no write gate edge for a weight word to write (%0t)", $time);
        write_missing++;
      end

      copies     += longint'(advance && last[4]);
      copy_edges += delta[ENTRIES];
      if (delta[ENTRIES] > longint'(advance && last[4])) begin
        if (first_copy_extra == "") first_copy_extra = $sformatf("copy gate edge with no copy due (%0t)", $time);
        copy_extra++;
      end
      if (delta[ENTRIES] < longint'(advance && last[4])) begin
        if (first_copy_missing == "") first_copy_missing = $sformatf("no copy gate edge for a copy (%0t)", $time);
        copy_missing++;
      end

      // A copy gives ROWS results, and a reset drops the rows not yet sent.
      if (in_reset) begin
        rows_dropped += rows_pending + ROWS * delta[ENTRIES];
        rows_pending  = 0;
      end else begin
        rows_pending += ROWS * delta[ENTRIES] - longint'(res_valid);
      end
      results += longint'(res_valid);
      if (rows_pending < 0 || rows_pending > ROWS) begin
        if (first_rows == "")
          first_rows = $sformatf("%0d rows pending after %0d copy gate edges and %0d results (%0t)",
                                 rows_pending, copy_edges, results, $time);
        if (rows_pending < 0) rows_short++;
        else rows_over++;
        rows_pending = rows_pending < 0 ? 0 : ROWS;
      end
    end

    // model, from the cycle before to this one
    if (judge) begin
      pushes += int'(push);
      if (in_reset) close_epoch();
    end
    if (sampled) begin
      if (in_reset) begin
        fill = 0;
        last = '0;
      end else begin
        fill = fill + int'(push) - int'(pop_fifo);
        if (advance) last = {last[3:1], r0_last_q};
      end
      port_word = word_q && !in_reset;
      known     = (known || in_reset) && !scan_q;
      in_reset  = !rst_n_q;
      advance   = !stall_q;
    end

    // Words whose edge is still to come when the run ends: the one in the
    // port register and the one accepted at the pins in this cycle.
    late = known ? int'(port_word) + int'(wgt_valid && !wgt_kind && !in_reset) : 0;

    // pins of this cycle
    rst_n_q     = rst_n;
    stall_q     = stall;
    scan_q      = scan_en;
    word_q      = wgt_valid && !wgt_kind;
    act_valid_q = act_in_valid;
    r0_last_q   = act_out_valid && act_out_last;
    sampled     = 1'b1;
  end

  // ---------------------------------------------------------------- figures
  final begin
    automatic longint low  = -1;
    automatic longint high = 0;
    automatic int     silent = 0;
    close_epoch();
    for (int i = 0; i < ENTRIES && i < write_gates; i++) begin
      if (low < 0 || write_total[i] < low) low = write_total[i];
      if (write_total[i] > high) high = write_total[i];
      if (write_total[i] == 0) silent++;
    end
    $display({$sformatf("CLOCK GATES TILE %s rows=%0d write_gates=%0d copy_gates=%0d judged=%0d words=%0d writes=%0d",
                        tile, ROWS, write_gates, copy_gates, judged, words, writes),
              $sformatf(" through=%0d late=%0d", through, late),
              $sformatf(" write_edges=%0d gate_low=%0d gate_high=%0d silent_gates=%0d pushes_max=%0d epochs=%0d",
                        write_edges, low, high, silent, pushes_max, epochs),
              $sformatf(" epochs_short=%0d write_extra=%0d write_double=%0d write_missing=%0d",
                        epochs_short, write_extra, write_double, write_missing),
              $sformatf(" copies=%0d copy_edges=%0d copy_extra=%0d copy_missing=%0d",
                        copies, copy_edges, copy_extra, copy_missing),
              $sformatf(" results=%0d rows_pending=%0d rows_dropped=%0d rows_short=%0d rows_over=%0d",
                        results, rows_pending, rows_dropped, rows_short, rows_over)});
    if (first_write_extra != "")   $display("CLOCK GATES FAULT %s: %s", tile, first_write_extra);
    if (first_write_missing != "") $display("CLOCK GATES FAULT %s: %s", tile, first_write_missing);
    if (first_epoch != "")         $display("CLOCK GATES FAULT %s: %s", tile, first_epoch);
    if (first_copy_extra != "")    $display("CLOCK GATES FAULT %s: %s", tile, first_copy_extra);
    if (first_copy_missing != "")  $display("CLOCK GATES FAULT %s: %s", tile, first_copy_missing);
    if (first_rows != "")          $display("CLOCK GATES FAULT %s: %s", tile, first_rows);
    if (silent != 0)
      $display("CLOCK GATES FAULT %s: write gates without an edge: %s", tile, silent_list());
  end

endmodule

bind ICGx1_ASAP7_75t_R clock_gate_edges u_clock_edges (.gated_clk(GCLK));

bind whitby_tile tile_clock_gates u_clock_gates (
  .clk           (clk),
  .rst_n         (rst_n),
  .scan_en       (scan_en),
  .stall         (stall),
  .wgt_valid     (wgt_valid),
  .wgt_kind      (wgt_kind),
  .act_in_valid  (act_in_valid),
  .act_out_valid (act_out_valid),
  .act_out_last  (act_out_last),
  .res_valid     (res_valid)
);
