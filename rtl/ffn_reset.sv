// Core reset synchronizer, reset crossings and the clearing wait after a core reset.
module ffn_reset (
  input  logic clk,
  input  logic hclk,
  input  logic rst_n,
  input  logic hresetn,
  input  logic test_mode,
  output logic core_reset_n,
  output logic core_ready,
  output logic bridge_reset_n,
  output logic core_reset_hclk_n
);

  // The slices clear their partial-output SRAMs for this many cycles after reset.
  localparam int CLEAR_CYCLES = 64;

  logic       rst_sync_n;
  logic       hresetn_clk_n;
  logic [6:0] clear_count;

  // SYNCHRONIZERS
  ffn_sync u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_sync_n)
  );

  ffn_sync u_hresetn_sync (
    .clk (clk),
    .d   (hresetn),
    .q   (hresetn_clk_n)
  );

  ffn_sync u_core_reset_sync (
    .clk (hclk),
    .d   (core_reset_n),
    .q   (core_reset_hclk_n)
  );

  // CORE RESET REGISTER
  // This one register resets the top and drives the slices' rst_n, so both
  // leave reset on the same edge and the clearing count below lines up.
  always_ff @(posedge clk) begin
    core_reset_n <= test_mode ? rst_n : rst_sync_n;
  end

  // BRIDGE RESET
  always_ff @(posedge clk) begin
    bridge_reset_n <= core_reset_n & hresetn_clk_n;
  end

  // CLEARING
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      clear_count <= '0;
      core_ready <= 1'b0;
    end else if (!core_ready) begin
      clear_count <= clear_count + 7'd1;
      core_ready <= clear_count == 7'(CLEAR_CYCLES - 1);
    end
  end

endmodule
