// Core reset synchronizer, reset crossings and the clearing wait after a core reset.
module ffn_reset (
  input  logic clk,
  input  logic hclk,
  input  logic rst_n,
  input  logic hresetn,
  input  logic test_mode,
  output logic core_reset_n,
  output logic stream_reset_n,
  output logic load_reset_n,
  output logic core_ready,
  output logic bridge_reset_n,
  output logic core_reset_hclk_n
);

  // The slices clear their partial-output SRAMs for this many cycles after reset.
  localparam int CLEAR_CYCLES = 64;

  // Edges of core reset before the weight write path is cleared. The last beat is taken at the
  // third edge after rst_n falls, and a predictor beat's eighth row reaches the SRAM nine edges
  // later, at the twelfth; the load reset acts from the fourteenth.
  localparam int LOAD_DRAIN = 10;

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
    core_reset_n <= stream_reset_n;
  end

  // STREAM STOP
  // The stream handshake registers take the reset register's input, so that ready and valid are
  // low after the third edge, one edge ahead of the rest of the core.
  assign stream_reset_n = test_mode ? rst_n : rst_sync_n;

  // LOAD RESET
  // The weight write path runs on through a core reset until every accepted beat is written, and
  // leaves reset with the core.
  logic [LOAD_DRAIN-1:0] load_history;

  always_ff @(posedge clk) begin
    load_history <= {load_history[LOAD_DRAIN-2:0], core_reset_n};
  end

  assign load_reset_n = core_reset_n | (|load_history);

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
