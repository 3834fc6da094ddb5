// Up and down weight banks of a slice with their load path.
module ffn_slice_weight_banks (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            wld_valid,
  input  logic [4:0]      wld_neuron,
  input  logic [4:0]      wld_word,
  input  logic [127:0]    wld_data,

  input  logic [3:0]      up_ce,
  input  logic [3:0][7:0] up_addr,
  output logic [3:0][63:0] up_rdata,

  input  logic [3:0]      down_ce,
  input  logic [3:0][7:0] down_addr,
  output logic [3:0][63:0] down_rdata
);

  // LOAD REGISTERS
  logic [1:0]   load_bank;
  logic [3:0]   load_ce;       // one bank of each kind
  logic [7:0]   load_addr;
  logic [127:0] load_data;
  logic         load_clk;

  assign load_bank = wld_neuron[1:0] + wld_word[1:0];

  // The load enables have no reset of their own, so that a beat in wld_valid is written also when
  // rst_n falls. They follow wld_valid, which the top clears once its last accepted beat is out.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      load_ce[i] <= wld_valid && (load_bank == 2'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (wld_valid) begin
      load_addr <= {wld_neuron, wld_word[4:2]};
    end
  end

  ffn_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (wld_valid),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_data <= wld_data;
  end

  // BANKS
  for (genvar i = 0; i < 4; i++) begin : gen_up_bank
    ffn_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (up_ce[i] | load_ce[i]),
      .we    (load_ce[i]),
      .addr  (load_ce[i] ? load_addr : up_addr[i]),
      .wdata (load_data[63:0]),
      .rdata (up_rdata[i])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : gen_down_bank
    ffn_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (down_ce[i] | load_ce[i]),
      .we    (load_ce[i]),
      .addr  (load_ce[i] ? load_addr : down_addr[i]),
      .wdata (load_data[127:64]),
      .rdata (down_rdata[i])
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

  weight_load_alone: assert property (@(posedge clk) disable iff (!rst_n || !reset_history[2])
    load_ce == 4'b0 || (up_ce == 4'b0 && down_ce == 4'b0));

endmodule
