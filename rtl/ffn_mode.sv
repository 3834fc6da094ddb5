// Switching between load mode and run mode at token and weight boundaries.
module ffn_mode (
  input  logic clk,
  input  logic reset_n,
  input  logic ctrl_run,
  input  logic tok_ready,
  input  logic in_token,
  input  logic slots_empty,
  input  logic weight_idle,
  output logic run_enable,
  output logic load_enable,
  output logic load_active
);

  // The switch to load mode also waits for tok_ready to be low, because a
  // beat 0 may still be taken in the cycle after RUN is cleared.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_active <= 1'b1;
    end else if (load_active) begin
      if (ctrl_run && weight_idle) begin
        load_active <= 1'b0;
      end
    end else if (!ctrl_run && !tok_ready && !in_token && slots_empty) begin
      load_active <= 1'b1;
    end
  end

  assign run_enable = ctrl_run & !load_active;
  assign load_enable = !ctrl_run & load_active;

endmodule
