// Clock half of the register bridge.
module ffn_bridge_core (
  input  logic        clk,
  input  logic        bridge_reset_n,
  input  logic        core_ready,
  input  logic        request,             // hclk domain
  input  logic        access_write,        // hclk domain, stable while request is high
  input  logic [31:0] register_data,
  output logic        ack,
  output logic        write_strobe,
  output logic [31:0] read_data
);

  logic request_clk;
  logic access;

  ffn_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_clk)
  );

  // HANDSHAKE
  always_ff @(posedge clk) begin
    if (!bridge_reset_n) begin
      access <= 1'b0;
      ack <= 1'b0;
    end else begin
      access <= request_clk && !ack && !access && core_ready;
      if (access) begin
        ack <= 1'b1;
      end else if (!request_clk) begin
        ack <= 1'b0;
      end
    end
  end

  assign write_strobe = access & access_write;

  // READ DATA
  always_ff @(posedge clk) begin
    if (access && !access_write) begin
      read_data <= register_data;
    end
  end

endmodule
