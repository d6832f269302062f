// Latch-based clock gate with scan test enable
module clock_gate (
  input  logic clk,
  input  logic reset_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The gate is open while the reset is asserted, so the registers behind it also take their reset value at a
  // clock edge. A simulation that starts with the reset synchronizer already asserted gives their
  // asynchronous clears no edge, and a closed gate would leave them at their start values.
  // The cell keeps synthesis from inverting the reset net for the gates, which would put the flip-flops'
  // reset pins behind an inverter of the reset tree.
  logic open;

  sg13g2_nand2b_1 u_open (
    .A_N(enable),
    .B(reset_n),
    .Y(open)
  );

  sg13g2_slgcp_1 u_cell (
    .CLK(clk),
    .GATE(open),
    .SCE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
