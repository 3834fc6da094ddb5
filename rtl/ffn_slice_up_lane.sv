// Up pass of one or two neurons against the hidden vector of a slot.
module ffn_slice_up_lane (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             iss_valid,
  input  logic             iss_pair,
  input  logic [4:0]       iss_neuron_a,
  input  logic [4:0]       iss_neuron_b,
  input  logic [1:0]       iss_slot,

  output logic [3:0]       bank_ce,
  output logic [3:0][7:0]  bank_addr,
  input  logic [3:0][63:0] bank_rdata,

  output logic [1:0]       hidden_ren,
  output logic [5:0]       hidden_raddr,
  input  logic [1:0][63:0] hidden_rdata,

  output logic             ups_valid,
  output logic [23:0]      ups_sum_a,
  output logic [23:0]      ups_sum_b
);

  // PASS STATE
  logic       busy;
  logic [4:0] word;
  logic       pair;
  logic [4:0] neuron_a;
  logic [4:0] neuron_b;
  logic [1:0] slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      word <= '0;
    end else if (iss_valid) begin
      busy <= 1'b1;
      word <= '0;
    end else if (busy) begin
      busy <= (word != 5'd31);
      word <= word + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (iss_valid) begin
      pair <= iss_pair;
      neuron_a <= iss_neuron_a;
      neuron_b <= iss_neuron_b;
      slot <= iss_slot;
    end
  end

  // ADDRESS STAGE
  logic [1:0] bank_a;
  logic [1:0] bank_b;

  assign bank_a = neuron_a[1:0] + word[1:0];
  assign bank_b = neuron_b[1:0] + word[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce <= '0;
      hidden_ren <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        bank_ce[i] <= busy && (bank_a == 2'(i) || (pair && bank_b == 2'(i)));
      end
      hidden_ren[0] <= busy && !word[0];
      hidden_ren[1] <= busy && word[0];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      bank_addr[i] <= (bank_a == 2'(i)) ? {neuron_a, word[4:2]} : {neuron_b, word[4:2]};
    end
    hidden_raddr <= {slot, word[4:1]};
  end

  logic       stage1_valid;
  logic       stage1_first;
  logic       stage1_last;
  logic       stage1_pair;
  logic       stage1_odd;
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
    stage1_first <= (word == 5'd0);
    stage1_last <= (word == 5'd31);
    stage1_pair <= pair;
    stage1_odd <= word[0];
    stage1_bank_a <= bank_a;
    stage1_bank_b <= bank_b;
  end

  // READ STAGE
  logic       stage2_valid;
  logic       stage2_first;
  logic       stage2_last;
  logic       stage2_pair;
  logic       stage2_odd;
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
    stage2_first <= stage1_first;
    stage2_last <= stage1_last;
    stage2_pair <= stage1_pair;
    stage2_odd <= stage1_odd;
    stage2_bank_a <= stage1_bank_a;
    stage2_bank_b <= stage1_bank_b;
  end

  // DATA STAGE
  logic        stage3_valid;
  logic        stage3_first;
  logic        stage3_last;
  logic        stage3_pair;
  logic [63:0] weight_a;
  logic [63:0] weight_b;
  logic [63:0] hidden;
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

  // Neuron b is forced to zero on a single issue because its banks were not read.
  always_ff @(posedge data_clk) begin
    stage3_first <= stage2_first;
    stage3_last <= stage2_last;
    stage3_pair <= stage2_pair;
    weight_a <= bank_rdata[stage2_bank_a];
    weight_b <= stage2_pair ? bank_rdata[stage2_bank_b] : 64'd0;
    hidden <= hidden_rdata[stage2_odd];
  end

  // PRODUCT STAGE
  logic                     stage4_valid;
  logic                     stage4_first;
  logic                     stage4_last;
  logic                     stage4_pair;
  logic signed [7:0][15:0]  product_a;
  logic signed [7:0][15:0]  product_b;
  logic                     product_clk;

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
    stage4_first <= stage3_first;
    stage4_last <= stage3_last;
    stage4_pair <= stage3_pair;
    for (int i = 0; i < 8; i++) begin
      product_a[i] <= $signed(weight_a[8*i +: 8]) * $signed(hidden[8*i +: 8]);
      product_b[i] <= $signed(weight_b[8*i +: 8]) * $signed(hidden[8*i +: 8]);
    end
  end

  // TREE STAGE
  logic               stage5_valid;
  logic               stage5_first;
  logic               stage5_last;
  logic               stage5_pair;
  logic signed [18:0] tree_next_a;
  logic signed [18:0] tree_next_b;
  logic signed [18:0] tree_a;
  logic signed [18:0] tree_b;

  always_comb begin
    tree_next_a = '0;
    tree_next_b = '0;
    for (int i = 0; i < 8; i++) begin
      tree_next_a = tree_next_a + 19'($signed(product_a[i]));
      tree_next_b = tree_next_b + 19'($signed(product_b[i]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage5_valid <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage4_valid) begin
      stage5_first <= stage4_first;
      stage5_last <= stage4_last;
      stage5_pair <= stage4_pair;
      tree_a <= tree_next_a;
      tree_b <= tree_next_b;
    end
  end

  // ACCUMULATE STAGE
  logic signed [23:0] acc_a;
  logic signed [23:0] acc_b;
  logic signed [23:0] acc_next_a;
  logic signed [23:0] acc_next_b;

  assign acc_next_a = (stage5_first ? 24'sd0 : acc_a) + 24'(tree_a);
  assign acc_next_b = (stage5_first ? 24'sd0 : acc_b) + 24'(tree_b);

  always_ff @(posedge clk) begin
    if (stage5_valid) begin
      acc_a <= acc_next_a;
      acc_b <= acc_next_b;
    end
  end

  // ups_valid comes exactly 38 cycles after iss_valid (issue, address, read, data,
  // product, tree and accumulate stages for word 0, then 31 more words).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ups_valid <= 1'b0;
    end else begin
      ups_valid <= stage5_valid && stage5_last;
    end
  end

  always_ff @(posedge clk) begin
    if (stage5_valid && stage5_last) begin
      ups_sum_a <= acc_next_a;
      ups_sum_b <= stage5_pair ? acc_next_b : 24'd0;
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

  up_issue_spacing: assert property (@(posedge clk) disable iff (!rst_n || !reset_history[2])
    !iss_valid || !busy || word == 5'd31);

  up_pair_banks_differ: assert property (@(posedge clk) disable iff (!rst_n || !reset_history[2])
    !(iss_valid && iss_pair) || iss_neuron_a[1:0] != iss_neuron_b[1:0]);

  up_first_read_two_edges: assert property (@(posedge clk) disable iff (!rst_n || !reset_history[2])
    !$past(iss_valid, 2)
    || (bank_ce[$past(iss_neuron_a[1:0], 2)]
        && bank_addr[$past(iss_neuron_a[1:0], 2)] == {$past(iss_neuron_a, 2), 3'd0}
        && hidden_ren == 2'b01
        && hidden_raddr == {$past(iss_slot, 2), 4'd0}));

endmodule
