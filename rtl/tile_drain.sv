// ============================================================================
// tile_drain.sv : result holding registers and credited result port
// ============================================================================

module tile_drain
  import whitby_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               copy,
  input  logic [ROWS-1:0][RES_BITS-1:0]      acc,
  input  logic                               res_credit,
  output logic                               occupied,
  output logic                               res_valid,
  output logic [RES_BITS-1:0]                res_data
);

  logic                            hold_clk;
  logic [ROWS-1:0][RES_BITS-1:0]   hold;
  logic [ROWS-1:0]                 pending;
  logic [ROWS-1:0]                 next_row;
  logic [RES_BITS-1:0]             next_word;
  logic                            credit_q;
  logic [RES_CREDIT_MAX-1:0]       credits;
  logic                            send;

  // ---------------------------------------------------------------- holding registers
  // The holding registers take a copy once per layer, so their clock is gated
  // on the copy.
  whitby_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= acc;
  end

  // ---------------------------------------------------------------- row order
  // pending marks the rows not yet sent. Rows leave from row 0 upward, so
  // pending is always a run of ones at the top and shifts left on each send.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (copy) begin
      pending <= '1;
    end else if (send) begin
      pending <= {pending[ROWS-2:0], 1'b0};
    end
  end

  assign occupied    = pending[ROWS-1];
  assign next_row[0] = pending[0];

  for (genvar r = 1; r < ROWS; r++) begin : g_next
    assign next_row[r] = pending[r] && !pending[r-1];
  end

  always_comb begin
    next_word = '0;
    for (int r = 0; r < ROWS; r++) begin
      next_word = next_word | (hold[r] & {RES_BITS{next_row[r]}});
    end
  end

  // ---------------------------------------------------------------- drain credits
  // credits is a thermometer count that saturates at RES_CREDIT_MAX.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= res_credit;
    end
  end

  assign send = occupied && credits[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
    end else if (credit_q && !send) begin
      credits <= {credits[RES_CREDIT_MAX-2:0], 1'b1};
    end else if (send && !credit_q) begin
      credits <= {1'b0, credits[RES_CREDIT_MAX-1:1]};
    end
  end

  // ---------------------------------------------------------------- result port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      res_data <= next_word;
    end
  end

endmodule
