// ============================================================================
// tile_weight_port.sv : weight port, weight FIFO and credit return
// ============================================================================

module tile_weight_port
  import whitby_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  wgt_valid,
  input  logic                  wgt_kind,
  input  logic [WGT_BITS-1:0]   wgt_data,
  input  logic                  pop,
  input  logic                  swap,
  output logic [WGT_BITS-1:0]   pop_word,
  output logic [3:0]            held_at_least,
  output logic                  load_valid,
  output logic [WGT_BITS-1:0]   load_word,
  output logic                  wgt_credit,
  output logic                  wgt_cb_credit
);

  localparam int FIFO_ENTRIES = WGT_DEPTH + 1;

  logic                                 port_valid;
  logic                                 port_kind;
  logic [WGT_BITS-1:0]                  port_data;
  logic                                 port_weight;

  logic [FIFO_ENTRIES-1:0][WGT_BITS-1:0] entry;
  logic [FIFO_ENTRIES-1:0]              write_ptr;
  logic [FIFO_ENTRIES-1:0]              read_ptr;
  logic [WGT_DEPTH-1:0]                 fill;
  logic [WGT_BITS-1:0]                  head;
  logic                                 empty;
  logic                                 full;
  logic                                 pop_fifo;
  logic                                 pop_port;
  logic                                 push;
  logic                                 entry_load;
  logic                                 word_left;

  logic [CREDIT_WAIT-2:0]               wait_q;
  logic                                 credit_open;
  logic [WGT_DEPTH-1:0]                 owed;
  logic                                 send_credit;
  logic [CB_WORDS-1:0]                  cb_owed;
  logic                                 send_cb_credit;

  // ---------------------------------------------------------------- port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= wgt_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_kind <= wgt_kind;
    port_data <= wgt_data;
  end

  assign port_weight = port_valid && !port_kind;
  assign load_valid  = port_valid && port_kind;

  // The port data changes in every cycle, words or not, and reaches the data
  // pins of all 1,280 codebook flops. Forcing it to zero outside codebook
  // words keeps that branch still in all other cycles.
  assign load_word = port_data & {WGT_BITS{load_valid}};

  // ---------------------------------------------------------------- pop and push
  // A word that arrives with the FIFO full and no pop is dropped: the weight
  // buffer sent it without a credit.
  assign empty      = !fill[0];
  assign full       = fill[WGT_DEPTH-1];
  assign pop_fifo   = pop && !empty;
  assign pop_port   = pop && empty && port_weight;
  assign push       = port_weight && !pop_port && (!full || pop_fifo);
  assign word_left  = pop_fifo || pop_port;

  // The FIFO has one spare entry beyond WGT_DEPTH, so the entry under the
  // write pointer is always free and is written with every weight word in the
  // port register that does not fall through. A word that arrives with the
  // FIFO full breaks the credit rule, and its entry is the spare.
  assign entry_load = port_weight && !(pop && empty);

  // ---------------------------------------------------------------- FIFO pointers
  // Both pointers are one-hot, and fill is a thermometer of the entries in use.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= FIFO_ENTRIES'(1);
      read_ptr  <= FIFO_ENTRIES'(1);
      fill      <= '0;
    end else begin
      if (push) begin
        write_ptr <= {write_ptr[FIFO_ENTRIES-2:0], write_ptr[FIFO_ENTRIES-1]};
      end
      if (pop_fifo) begin
        read_ptr <= {read_ptr[FIFO_ENTRIES-2:0], read_ptr[FIFO_ENTRIES-1]};
      end
      if (push && !pop_fifo) begin
        fill <= {fill[WGT_DEPTH-2:0], 1'b1};
      end else if (pop_fifo && !push) begin
        fill <= {1'b0, fill[WGT_DEPTH-1:1]};
      end
    end
  end

  // ---------------------------------------------------------------- FIFO entries
  // Each entry has its own clock gate, open only in the cycle that writes it,
  // so an entry is clocked once per word it holds and carries no hold mux.
  for (genvar i = 0; i < FIFO_ENTRIES; i++) begin : g_entry
    logic                write;
    logic                entry_clk;
    logic [WGT_BITS-1:0] word;

    assign write = entry_load && write_ptr[i];

    whitby_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= port_data;
    end

    assign entry[i] = word;
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < FIFO_ENTRIES; i++) begin
      head = head | (entry[i] & {WGT_BITS{read_ptr[i]}});
    end
  end

  // Fall-through takes only a weight word. An empty FIFO with no weight word
  // in the port gives the last head, so that bubbles leave the index register
  // still.
  assign pop_word = (empty && port_weight) ? port_data : head;

  // ---------------------------------------------------------------- words held
  assign held_at_least[0] = fill[0] || port_weight;

  for (genvar k = 1; k < 4; k++) begin : g_held
    assign held_at_least[k] = fill[k] || (port_weight && fill[k-1]);
  end

  // ---------------------------------------------------------------- credit wait
  // The credit register is the last stage of the wait, so the first credit
  // is on the pin CREDIT_WAIT cycles after the first cycle out of reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_q <= '0;
    end else begin
      wait_q <= {wait_q[CREDIT_WAIT-3:0], 1'b1};
    end
  end

  assign credit_open = wait_q[CREDIT_WAIT-2];

  // ---------------------------------------------------------------- weight credits
  // owed is a thermometer count of credits still to return, WGT_DEPTH at reset.
  // A word that leaves is credited in the same cycle, so its credit is on the
  // pin in the next one.
  assign send_credit = credit_open && (owed[0] || word_left);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '1;
    end else if (word_left && !send_credit) begin
      owed <= {owed[WGT_DEPTH-2:0], 1'b1};
    end else if (send_credit && !word_left) begin
      owed <= {1'b0, owed[WGT_DEPTH-1:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wgt_credit <= 1'b0;
    end else begin
      wgt_credit <= send_credit;
    end
  end

  // ---------------------------------------------------------------- codebook credits
  // The first credit of a swap is sent in the swap cycle itself.
  assign send_cb_credit = credit_open && (cb_owed[0] || swap);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cb_owed <= '1;
    end else if (swap && send_cb_credit) begin
      cb_owed <= {1'b0, {(CB_WORDS-1){1'b1}}};
    end else if (swap) begin
      cb_owed <= '1;
    end else if (send_cb_credit) begin
      cb_owed <= {1'b0, cb_owed[CB_WORDS-1:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wgt_cb_credit <= 1'b0;
    end else begin
      wgt_cb_credit <= send_cb_credit;
    end
  end

endmodule
