// ============================================================================
// power_ports.sv : tile port record for the power replay
// ============================================================================

`timescale 1ns/1ps

module power_ports
  import whitby_pkg::*;
(
  input logic                    clk,
  input logic                    rst_n,
  input logic                    act_in_valid,
  input logic [2:0]              act_in_ahead,
  input logic                    act_in_last,
  input logic                    act_in_swap,
  input logic [8*ACTS-1:0]       act_in_data,
  input logic                    stall,
  input logic                    wgt_valid,
  input logic                    wgt_kind,
  input logic [WGT_BITS-1:0]     wgt_data,
  input logic                    res_credit,
  input logic                    scan_en,
  input logic                    test_mode,
  input logic [TILE_CHAINS-1:0]  scan_in,
  input logic                    act_out_valid,
  input logic [2:0]              act_out_ahead,
  input logic                    act_out_last,
  input logic                    act_out_swap,
  input logic [8*ACTS-1:0]       act_out_data,
  input logic                    hold_req,
  input logic                    cb_full,
  input logic                    wgt_credit,
  input logic                    wgt_cb_credit,
  input logic                    res_valid,
  input logic [RES_BITS-1:0]     res_data
);

  int    file = 0;
  string folder;
  string path;
  int    tile;

  // One file per tile, named after its index in g_tile. The header lists
  // each port with its width in the order of the values on every line.
  initial begin
    path = $sformatf("%m");
    if ($value$plusargs("power_ports=%s", folder) && $sscanf(path, "whitby_tb.dut.g_tile[%d]", tile) == 1) begin
      file = $fopen($sformatf("%s/tile_%0d.txt", folder, tile), "w");
      $fdisplay(file, "in rst_n:1 act_in_valid:1 act_in_ahead:3 act_in_last:1 act_in_swap:1 act_in_data:%0d stall:1",
                8 * ACTS);
      $fdisplay(file, "in wgt_valid:1 wgt_kind:1 wgt_data:%0d res_credit:1 scan_en:1 test_mode:1 scan_in:%0d",
                WGT_BITS, TILE_CHAINS);
      $fdisplay(file, "out act_out_valid:1 act_out_ahead:3 act_out_last:1 act_out_swap:1 act_out_data:%0d", 8 * ACTS);
      $fdisplay(file, "out hold_req:1 cb_full:1 wgt_credit:1 wgt_cb_credit:1 res_valid:1 res_data:%0d", RES_BITS);
      $fdisplay(file, "values");
    end
  end

  // Values just ahead of each rising edge: the inputs that the edge takes
  // and the outputs of the cycle that it ends
  always @(posedge clk) begin
    if (file != 0) begin
      $fdisplay(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                rst_n, act_in_valid, act_in_ahead, act_in_last, act_in_swap, act_in_data, stall,
                wgt_valid, wgt_kind, wgt_data, res_credit, scan_en, test_mode, scan_in,
                act_out_valid, act_out_ahead, act_out_last, act_out_swap, act_out_data,
                hold_req, cb_full, wgt_credit, wgt_cb_credit, res_valid, res_data);
    end
  end

  final begin
    if (file != 0) $fclose(file);
  end

endmodule

bind whitby_tile power_ports u_power_ports (.*);
