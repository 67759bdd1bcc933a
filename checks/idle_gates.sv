// ============================================================================
// idle_gates.sv : edge count of the MAC rows' idle gates
// ============================================================================

`timescale 1ns/1ps

module idle_gates (
  input logic gated_clk
);

  import whitby_tb_pkg::*;

  int    number = -1;
  string path;

  // Bound to every gate cell of the kit, it keeps the MAC rows' idle gates
  // by instance name, which flattened and synthesized netlists keep as well.
  initial begin
    path = $sformatf("%m");
    if (names_row_gate(path) && row_gates < GATES_MAX) begin
      number = row_gates;
      row_gate_names[number] = path;
      row_gates++;
    end
  end

  always @(posedge gated_clk) begin
    if (number >= 0) row_gate_edges[number]++;
  end

endmodule

bind ICGx1_ASAP7_75t_R idle_gates u_edges (.gated_clk(GCLK));
