// ============================================================================
// whitby_tile.sv : hardened sparse codebook GEMM tile
// ============================================================================

module whitby_tile
  import whitby_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     act_in_valid,
  input  logic [2:0]               act_in_ahead,
  input  logic                     act_in_last,
  input  logic                     act_in_swap,
  input  logic [8*ACTS-1:0]        act_in_data,
  output logic                     act_out_valid,
  output logic [2:0]               act_out_ahead,
  output logic                     act_out_last,
  output logic                     act_out_swap,
  output logic [8*ACTS-1:0]        act_out_data,

  input  logic                     stall,
  output logic                     hold_req,
  output logic                     cb_full,

  input  logic                     wgt_valid,
  input  logic                     wgt_kind,
  input  logic [WGT_BITS-1:0]      wgt_data,
  output logic                     wgt_credit,
  output logic                     wgt_cb_credit,

  output logic                     res_valid,
  output logic [RES_BITS-1:0]      res_data,
  input  logic                     res_credit,

  // Scan chains are stitched after placement, so the RTL leaves them open.
  input  logic                     scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                     test_mode,
  input  logic [TILE_CHAINS-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_CHAINS-1:0]   scan_out
);

  logic                                  tile_rst_n;
  logic                                  advance;
  logic                                  pop;
  logic                                  swap;
  logic [WGT_BITS-1:0]                   pop_word;
  logic                                  pop_bank;
  logic [3:0]                            held_at_least;
  logic                                  load_valid;
  logic [WGT_BITS-1:0]                   load_word;
  logic [1:0][CB_ENTRIES*ROWS-1:0][7:0]  codebook;
  logic [ACTS-1:0][7:0]                  act_data;
  logic [ROWS-1:0][SLOTS-1:0][7:0]       weight_operand;
  logic [ROWS-1:0][SLOTS-1:0][7:0]       act_operand;
  logic                                  datapath_enable;
  logic                                  layer_start;
  logic [ROWS-1:0][RES_BITS-1:0]         acc;
  logic                                  copy;
  logic                                  occupied;

  // ---------------------------------------------------------------- control
  tile_control u_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .stall           (stall),
    .act_in_valid    (act_in_valid),
    .act_in_ahead    (act_in_ahead),
    .act_in_last     (act_in_last),
    .act_in_swap     (act_in_swap),
    .act_in_data     (act_in_data),
    .held_at_least   (held_at_least),
    .occupied        (occupied),
    .tile_rst_n      (tile_rst_n),
    .act_out_valid   (act_out_valid),
    .act_out_ahead   (act_out_ahead),
    .act_out_last    (act_out_last),
    .act_out_swap    (act_out_swap),
    .act_out_data    (act_data),
    .advance         (advance),
    .pop             (pop),
    .swap            (swap),
    .datapath_enable (datapath_enable),
    .layer_start     (layer_start),
    .copy            (copy),
    .hold_req        (hold_req)
  );

  assign act_out_data = act_data;

  // ---------------------------------------------------------------- weight port
  tile_weight_port u_weight_port (
    .clk           (clk),
    .rst_n         (tile_rst_n),
    .scan_en       (scan_en),
    .wgt_valid     (wgt_valid),
    .wgt_kind      (wgt_kind),
    .wgt_data      (wgt_data),
    .pop           (pop),
    .swap          (swap),
    .pop_word      (pop_word),
    .held_at_least (held_at_least),
    .load_valid    (load_valid),
    .load_word     (load_word),
    .wgt_credit    (wgt_credit),
    .wgt_cb_credit (wgt_cb_credit)
  );

  // ---------------------------------------------------------------- codebook
  tile_codebook u_codebook (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .scan_en    (scan_en),
    .load_valid (load_valid),
    .load_word  (load_word),
    .swap       (swap),
    .pop_bank   (pop_bank),
    .cb_full    (cb_full),
    .codebook   (codebook)
  );

  // ---------------------------------------------------------------- lookup
  tile_lookup u_lookup (
    .clk            (clk),
    .advance        (advance),
    .pop_word       (pop_word),
    .pop_bank       (pop_bank),
    .act_valid      (act_out_valid),
    .act_data       (act_data),
    .codebook       (codebook),
    .weight_operand (weight_operand),
    .act_operand    (act_operand)
  );

  // ---------------------------------------------------------------- MAC rows
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    tile_mac_row u_mac_row (
      .clk             (clk),
      .datapath_enable (datapath_enable),
      .scan_en         (scan_en),
      .weight_operand  (weight_operand[r]),
      .act_operand     (act_operand[r]),
      .layer_start     (layer_start),
      .acc             (acc[r])
    );
  end

  // ---------------------------------------------------------------- drain
  tile_drain u_drain (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .scan_en    (scan_en),
    .copy       (copy),
    .acc        (acc),
    .res_credit (res_credit),
    .occupied   (occupied),
    .res_valid  (res_valid),
    .res_data   (res_data)
  );

  // ---------------------------------------------------------------- scan
  assign scan_out = '0;

endmodule
