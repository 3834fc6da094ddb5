// AHB-Lite slave and the hclk half of the register bridge.
module ffn_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic        htrans_active,       // htrans[1], NONSEQ or SEQ
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,
  input  logic        core_reset_hclk_n,
  input  logic        core_ready,          // clk domain
  input  logic        ack,                 // clk domain
  input  logic [31:0] read_data,           // clk domain, stable while ack is high
  input  logic        irq_core,            // clk domain
  output logic        request,
  output logic [9:0]  access_addr,
  output logic        access_write,
  output logic [31:0] access_wdata
);

  logic core_ready_hclk;
  logic ack_hclk;
  logic core_alive;
  logic start;
  logic bad_format;
  logic pending;
  logic capture;

  // SYNCHRONIZERS
  // None of these is reset by hresetn, so the core-ready level is already
  // valid in the first cycle after hresetn rises.
  ffn_sync u_core_ready_sync (
    .clk (hclk),
    .d   (core_ready),
    .q   (core_ready_hclk)
  );

  ffn_sync u_ack_sync (
    .clk (hclk),
    .d   (ack),
    .q   (ack_hclk)
  );

  ffn_sync u_irq_sync (
    .clk (hclk),
    .d   (irq_core),
    .q   (irq)
  );

  assign core_alive = core_ready_hclk & core_reset_hclk_n;
  assign start = hresetn & hsel & htrans_active & hready & hreadyout;
  assign bad_format = hsize != 3'b010 || haddr[1:0] != 2'b00;

  // ACCESS CAPTURE
  // These registers are not reset, so a write cut by hresetn reaches the core
  // with its own address and data or not at all.
  always_ff @(posedge hclk) begin
    if (start) begin
      access_addr <= haddr[11:2];
      access_write <= hwrite;
    end
    if (capture) begin
      access_wdata <= hwdata;
    end
  end

  // TRANSFER STATE
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      pending <= 1'b0;
      capture <= 1'b0;
      request <= 1'b0;
      hrdata <= '0;
    end else begin
      capture <= 1'b0;
      if (pending) begin
        if (!core_alive) begin
          pending <= 1'b0;
          request <= 1'b0;
          hresp <= 1'b1;
        end else if (request && ack_hclk) begin
          pending <= 1'b0;
          request <= 1'b0;
          hreadyout <= 1'b1;
          if (!access_write) begin
            hrdata <= read_data;
          end
        end else if (!request && !ack_hclk) begin
          request <= 1'b1;
        end
      end else if (hresp && !hreadyout) begin
        hreadyout <= 1'b1;
      end else if (start) begin
        hreadyout <= 1'b0;
        hresp <= bad_format || !core_alive;
        pending <= !bad_format && core_alive;
        capture <= !bad_format && core_alive && hwrite;
      end else begin
        hresp <= 1'b0;
      end
      if (!core_reset_hclk_n) begin
        request <= 1'b0;
      end
    end
  end

endmodule
