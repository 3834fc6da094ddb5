// Hidden-vector share of a slice, four token slots in two register files.
module ffn_slice_hidden_store (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             hid_valid,
  input  logic [1:0]       hid_slot,
  input  logic [3:0]       hid_beat,
  input  logic [127:0]     hid_data,

  input  logic [1:0]       read_enable,
  input  logic [5:0]       read_addr,
  output logic [1:0][63:0] read_data
);

  // WRITE REGISTERS
  logic         write_enable;
  logic [5:0]   write_addr;
  logic [127:0] write_data;
  logic         write_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= hid_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (hid_valid) begin
      write_addr <= {hid_slot, hid_beat};
    end
  end

  ffn_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (hid_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= hid_data;
  end

  // REGISTER FILES
  for (genvar h = 0; h < 2; h++) begin : gen_hidden
    ffn_regfile_64x64 u_regfile (
      .clk   (clk),
      .ren   (read_enable[h]),
      .raddr (read_addr),
      .rdata (read_data[h]),
      .wen   (write_enable),
      .waddr (write_addr),
      .wdata (write_data[64*h +: 64])
    );
  end

  // ASSERTIONS
  // The checks start two edges after the first reset edge, because the synchronous reset
  // is random until then and some checks look two edges back. The history is cleared by
  // its declaration, so a random start cannot arm them, and synthesis drops it.
  bit [2:0] reset_history = '0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[1:0], reset_history[0] || !rst_n};
  end

  hidden_no_read_write_clash: assert property (@(posedge clk) disable iff (!rst_n || !reset_history[2])
    !(write_enable && read_enable != 2'b0 && read_addr == write_addr));

endmodule
