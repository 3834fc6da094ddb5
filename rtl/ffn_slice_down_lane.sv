// Down pass of one or two activations into the partial outputs of a slot.
module ffn_slice_down_lane (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              act_valid,
  input  logic              act_end,
  input  logic              act_pair,
  input  logic [4:0]        act_neuron_a,
  input  logic [4:0]        act_neuron_b,
  input  logic [7:0]        act_value_a,
  input  logic [7:0]        act_value_b,
  input  logic [1:0]        act_slot,

  output logic [3:0]        bank_ce,
  output logic [3:0][7:0]   bank_addr,
  input  logic [3:0][63:0]  bank_rdata,

  output logic              read_valid,
  output logic              read_set,
  output logic [5:0]        read_addr,
  output logic              write_valid,
  output logic              write_set,
  output logic [5:0]        write_addr,
  output logic [255:0]      write_data,
  input  logic [1:0][255:0] partial_rdata,

  output logic [3:0]        slot_busy
);

  // PASS STATE
  logic       start;
  logic       busy;
  logic [4:0] word;
  logic       pair;
  logic [4:0] neuron_a;
  logic [4:0] neuron_b;
  logic [7:0] value_a;
  logic [7:0] value_b;
  logic [1:0] slot;
  logic       act_clk;

  assign start = act_valid && !act_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      word <= '0;
    end else if (start) begin
      busy <= 1'b1;
      word <= '0;
    end else if (busy) begin
      busy <= (word != 5'd31);
      word <= word + 5'd1;
    end
  end

  ffn_clock_gate u_act_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (act_clk)
  );

  always_ff @(posedge act_clk) begin
    pair <= act_pair;
    neuron_a <= act_neuron_a;
    neuron_b <= act_neuron_b;
    value_a <= act_value_a;
    value_b <= act_value_b;
    slot <= act_slot;
  end

  // ADDRESS STAGE
  logic [1:0] bank_a;
  logic [1:0] bank_b;

  assign bank_a = neuron_a[1:0] + word[1:0];
  assign bank_b = neuron_b[1:0] + word[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        bank_ce[i] <= busy && (bank_a == 2'(i) || (pair && bank_b == 2'(i)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      bank_addr[i] <= (bank_a == 2'(i)) ? {neuron_a, word[4:2]} : {neuron_b, word[4:2]};
    end
  end

  logic       stage1_valid;
  logic [4:0] stage1_word;
  logic [1:0] stage1_slot;
  logic       stage1_pair;
  logic [1:0] stage1_bank_a;
  logic [1:0] stage1_bank_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= busy;
    end
  end

  always_ff @(posedge clk) begin
    stage1_word <= word;
    stage1_slot <= slot;
    stage1_pair <= pair;
    stage1_bank_a <= bank_a;
    stage1_bank_b <= bank_b;
  end

  // Group w of the slot is read one edge after its weight words.
  assign read_valid = stage1_valid;
  assign read_set = stage1_word[0];
  assign read_addr = {stage1_slot, stage1_word[4:1]};

  // READ STAGE
  logic       stage2_valid;
  logic [4:0] stage2_word;
  logic [1:0] stage2_slot;
  logic       stage2_pair;
  logic [1:0] stage2_bank_a;
  logic [1:0] stage2_bank_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_word <= stage1_word;
    stage2_slot <= stage1_slot;
    stage2_pair <= stage1_pair;
    stage2_bank_a <= stage1_bank_a;
    stage2_bank_b <= stage1_bank_b;
  end

  // DATA STAGE
  logic        stage3_valid;
  logic [4:0]  stage3_word;
  logic [1:0]  stage3_slot;
  logic [63:0] weight_a;
  logic [63:0] weight_b;
  logic [7:0][7:0] scale_a;            // one copy per column
  logic [7:0][7:0] scale_b;
  logic        data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  ffn_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    stage3_word <= stage2_word;
    stage3_slot <= stage2_slot;
    weight_a <= bank_rdata[stage2_bank_a];
    weight_b <= stage2_pair ? bank_rdata[stage2_bank_b] : 64'd0;
  end

  // The activations are copied at word 0 because the next pass may load its own
  // while this one still has three words in the multipliers. Each column has its own
  // copy, kept apart in synthesis, because one register driving all eight multipliers
  // missed setup at SS after routing.
  (* keep *)
  always_ff @(posedge clk) begin
    if (stage2_valid && stage2_word == 5'd0) begin
      for (int i = 0; i < 8; i++) begin
        scale_a[i] <= value_a;
        scale_b[i] <= value_b;
      end
    end
  end

  // PRODUCT STAGE
  logic              stage4_valid;
  logic [4:0]        stage4_word;
  logic [1:0]        stage4_slot;
  logic [7:0][15:0]  product_a;
  logic [7:0][15:0]  product_b;
  logic [255:0]      partial;
  logic              product_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  ffn_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (stage3_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    stage4_word <= stage3_word;
    stage4_slot <= stage3_slot;
    for (int i = 0; i < 8; i++) begin
      product_a[i] <= 16'($signed(weight_a[8*i +: 8]) * $signed(scale_a[i]));
      product_b[i] <= 16'($signed(weight_b[8*i +: 8]) * $signed(scale_b[i]));
    end
    partial <= partial_rdata[stage3_word[0]];
  end

  // COLUMN SUM STAGE
  // The partial outputs wait here for one edge, so the write-back comes four edges after
  // the read. An odd distance would put the read and the write of one edge in different sets.
  logic              stage5_valid;
  logic [4:0]        stage5_word;
  logic [1:0]        stage5_slot;
  logic [7:0][16:0]  column_sum;
  logic [255:0]      partial_delay;
  logic              sum_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage5_valid <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid;
    end
  end

  ffn_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (stage4_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    stage5_word <= stage4_word;
    stage5_slot <= stage4_slot;
    for (int i = 0; i < 8; i++) begin
      column_sum[i] <= 17'($signed(product_a[i])) + 17'($signed(product_b[i]));
    end
    partial_delay <= partial;
  end

  assign write_valid = stage5_valid;
  assign write_set = stage5_word[0];
  assign write_addr = {stage5_slot, stage5_word[4:1]};

  // WRITE-BACK STAGE
  logic write_clk;

  ffn_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (stage5_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    for (int i = 0; i < 8; i++) begin
      write_data[32*i +: 32] <= partial_delay[32*i +: 32] + 32'($signed(column_sum[i]));
    end
  end

  // SLOTS IN FLIGHT
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      slot_busy[k] = (busy && slot == 2'(k))
                  || (stage1_valid && stage1_slot == 2'(k))
                  || (stage2_valid && stage2_slot == 2'(k))
                  || (stage3_valid && stage3_slot == 2'(k))
                  || (stage4_valid && stage4_slot == 2'(k))
                  || (stage5_valid && stage5_slot == 2'(k));
    end
  end

  // ASSERTIONS
  // The checks start two edges after the first reset edge, because the synchronous reset
  // is random until then and some checks look two edges back. The history is cleared by
  // its declaration, so a random start cannot arm them, and synthesis drops it.
  bit [2:0] reset_history = '0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[1:0], reset_history[0] || !rst_n};
  end

  down_pass_spacing: assert property (@(posedge clk) disable iff (!rst_n || !reset_history[2])
    !start || !busy || word == 5'd31);

  down_pair_banks_differ: assert property (@(posedge clk) disable iff (!rst_n || !reset_history[2])
    !(start && act_pair) || act_neuron_a[1:0] != act_neuron_b[1:0]);

  // Write-back comes 4 edges after the read, so a group is written well before the
  // next pass of the slot reads it 32 edges later.
  down_read_after_write: assert property (@(posedge clk) disable iff (!rst_n || !reset_history[2])
    !(read_valid && stage2_valid && {stage2_slot, stage2_word} == {stage1_slot, stage1_word})
    && !(read_valid && stage3_valid && {stage3_slot, stage3_word} == {stage1_slot, stage1_word})
    && !(read_valid && stage4_valid && {stage4_slot, stage4_word} == {stage1_slot, stage1_word})
    && !(read_valid && stage5_valid && {stage5_slot, stage5_word} == {stage1_slot, stage1_word}));

endmodule
