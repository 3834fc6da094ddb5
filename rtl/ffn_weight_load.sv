// Weight stream: predictor row writes and weight beats to the slices.
module ffn_weight_load (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         stream_reset_n,
  input  logic         load_reset_n,
  input  logic         scan_en,
  input  logic         core_ready,
  input  logic         load_enable,
  input  logic         wgt_valid,
  output logic         wgt_ready,
  input  logic [10:0]  wgt_addr,
  input  logic [511:0] wgt_data,
  output logic         wld_valid,
  output logic [4:0]   wld_neuron,
  output logic [4:0]   wld_word,
  output logic [511:0] wld_data,            // slice s share in [128s+127:128s]
  output logic         row_write,
  output logic [6:0]   row_addr,
  output logic [63:0]  row_data,
  output logic         weight_idle
);

  logic        transfer;
  logic        predictor_beat;
  logic        slice_beat;
  logic [9:0]  slice_offset;
  logic        data_clk;
  logic [3:0]  row_base;
  logic [2:0]  row_index;

  assign transfer = wgt_valid & wgt_ready;
  assign predictor_beat = wgt_addr[10:4] == 7'd0;
  assign slice_beat = !predictor_beat && wgt_addr < 11'd1040;
  assign slice_offset = 10'(wgt_addr - 11'd16);

  // BEAT REGISTER
  // The same pin register feeds the slices and the eight predictor rows.
  ffn_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    wld_data <= wgt_data;
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      wld_neuron <= slice_offset[9:5];
      wld_word <= slice_offset[4:0];
    end
    if (transfer && predictor_beat) begin
      row_base <= wgt_addr[3:0];
    end
  end

  // PREDICTOR ROWS
  // A beat that the port took is written whole, also when a core reset follows.
  always_ff @(posedge clk) begin
    if (!load_reset_n) begin
      wld_valid <= 1'b0;
      row_write <= 1'b0;
      row_index <= '0;
    end else begin
      wld_valid <= transfer & slice_beat;
      if (transfer && predictor_beat) begin
        row_write <= 1'b1;
        row_index <= '0;
      end else if (row_write) begin
        row_write <= row_index != 3'd7;
        row_index <= row_index + 3'd1;
      end
    end
  end

  assign row_addr = {row_base, row_index};
  assign row_data = wld_data[64 * row_index +: 64];

  // READY
  // A predictor beat holds wgt_ready low for the seven cycles after it.
  always_ff @(posedge clk) begin
    if (!reset_n || !stream_reset_n) begin
      wgt_ready <= 1'b0;
    end else begin
      wgt_ready <= core_ready && load_enable && !(transfer && predictor_beat) &&
                   !(row_write && row_index < 3'd6);
    end
  end

  assign weight_idle = !wgt_ready && !row_write && !wld_valid;

endmodule
