// ============================================================================
// whitby_tb_pkg.sv : bench sizes and reference arithmetic
// ============================================================================

`timescale 1ns/1ps

package whitby_tb_pkg;

  import whitby_pkg::*;

  // ---------------------------------------------------------------- sizes
  localparam int STREAM_WORDS   = 4096;               // stream storage, indices wrap
  localparam int STREAM_BOOKS   = 256;
  localparam int PLAN_LAYERS    = 16384;
  localparam int CASE_WORDS     = 16384;
  localparam int CORE_RESET_MIN = 32;                 // clk cycles
  localparam int RING_RESET_MIN = 4;                  // ring_clk cycles
  localparam int CASE_MAGIC     = 32'h5748_5442;

  // ---------------------------------------------------------------- ring map
  localparam logic [7:0] ADDR_COUNT    = 8'h08;
  localparam logic [7:0] ADDR_CONTROL  = 8'h09;
  localparam logic [7:0] ADDR_STATUS   = 8'h0A;
  localparam logic [7:0] ADDR_SNAPSHOT = 8'h0B;
  localparam logic [7:0] ADDR_VECTORS  = 8'h0C;
  localparam logic [7:0] ADDR_LAYERS   = 8'h0D;
  localparam logic [7:0] ADDR_STALLS   = 8'h0E;
  localparam logic [7:0] ADDR_BUBBLES  = 8'h0F;

  typedef logic [WGT_BITS-1:0]          word_t;
  typedef logic [CB_WORDS*WGT_BITS-1:0] book_t;
  typedef logic [ROWS*CB_ENTRIES*8-1:0] entries_t;    // entry 16r+e in byte 16r+e
  typedef logic [ROWS*32-1:0]           sums_t;

  // ---------------------------------------------------------------- codebook
  function automatic entries_t decode_codebook(input book_t book);
    entries_t entries;
    int number;
    entries = '0;
    for (int n = 0; n < CB_WORDS; n++) begin
      /*verilator unroll_disable*/
      for (int j = 0; j < CB_PER_WORD; j++) begin
        /*verilator unroll_disable*/
        number = CB_PER_WORD * n + j;
        if (number < ROWS * CB_ENTRIES)
          entries[8*number +: 8] = book[n*WGT_BITS + 8*j +: 8];
      end
    end
    return entries;
  endfunction

  // ---------------------------------------------------------------- row sum
  function automatic int row_sum(input word_t word, input logic [63:0] vector,
                                 input entries_t entries, input int row);
    int total;
    logic [5:0] field;
    logic signed [7:0] weight;
    logic signed [7:0] activation;
    total = 0;
    for (int group = 0; group < 2; group++) begin
      for (int slot = 0; slot < 2; slot++) begin
        field      = word[24*row + 12*group + 6*slot +: 6];
        weight     = entries[8*(CB_ENTRIES*row + int'(field[5:2])) +: 8];
        activation = vector[8*(4*group + int'(field[1:0])) +: 8];
        total      = total + int'(weight) * int'(activation);
      end
    end
    return total;
  endfunction

  // ---------------------------------------------------------------- idle gates
  localparam int GATES_MAX = 256;

  int     row_gates = 0;
  string  row_gate_names [GATES_MAX];
  longint row_gate_edges [GATES_MAX] = '{default: 0};

  function automatic logic names_row_gate(input string path);
    for (int i = 0; i + 11 <= path.len(); i++) begin
      if (path.substr(i, i + 10) == "u_idle_gate") return 1'b1;
    end
    return 1'b0;
  endfunction

endpackage
