// Clock gate, the kit's integrated clock-gating cell.
module ffn_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The cell is instantiated rather than inferred, so that a zero-delay simulation
  // clocks the gated flops in the same step as the free-running ones.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
