// Predictor: scores the 32 neurons of a token and lists the winners.
module ffn_predictor (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         load_reset_n,
  input  logic         scan_en,
  input  logic         code_write,
  input  logic [1:0]   code_slot,
  input  logic [255:0] code_data,
  input  logic         row_write,
  input  logic [6:0]   row_addr,
  input  logic [63:0]  row_data,
  input  logic [20:0]  threshold,
  input  logic [4:0]   cap,
  input  logic         queue_room,
  output logic         list_push,
  output logic [7:0]   list_entry,          // {marker, neuron[4:0], slot[1:0]}
  output logic         list_neuron
);

  logic [3:0]          code_present;
  logic [3:0]          code_clk;
  logic [255:0]        code_store [4];
  logic [1:0]          score_slot;
  logic [6:0]          row;
  logic                row_issue;
  logic                token_start;

  logic                sram_ce;
  logic                sram_we;
  logic [6:0]          sram_addr;
  logic [63:0]         sram_wdata;
  logic [63:0]         sram_rdata;

  logic                issue_valid;
  logic [6:0]          issue_row;
  logic [1:0]          issue_slot;
  logic                read_valid;
  logic [6:0]          read_row;
  logic [1:0]          read_slot;
  logic                data_valid;
  logic [6:0]          data_row;
  logic [1:0]          data_slot;
  logic [63:0]         data_word;
  logic [63:0]         code_word;
  logic                product_valid;
  logic [6:0]          product_row;
  logic [1:0]          product_slot;
  logic signed [16:0]  pair_sum [4];
  logic                sum_valid;
  logic [6:0]          sum_row;
  logic [1:0]          sum_slot;
  logic signed [18:0]  row_sum;
  logic signed [20:0]  score;
  logic                score_valid;
  logic [4:0]          score_neuron;
  logic [1:0]          score_slot_done;

  logic signed [20:0]  threshold_start;
  logic [4:0]          cap_start;
  logic signed [20:0]  threshold_token;
  logic [4:0]          cap_token;
  logic [4:0]          listed;
  logic                first_neuron;
  logic signed [20:0]  threshold_now;
  logic [4:0]          cap_now;
  logic [4:0]          listed_now;
  logic                winner;
  logic                marker_pending;
  logic [1:0]          marker_slot;

  // CODE STORE
  for (genvar k = 0; k < 4; k++) begin : g_code
    ffn_clock_gate u_code_gate (
      .clk         (clk),
      .enable      (code_write && code_slot == 2'(k)),
      .test_enable (scan_en),
      .gated_clk   (code_clk[k])
    );

    logic [255:0] stored;

    always_ff @(posedge code_clk[k]) begin
      stored <= code_data;
    end

    assign code_store[k] = stored;
  end

  // ROW ISSUE
  // Rows stop while the queue is nearly full. The margin covers the neurons
  // already in the pipeline and the end marker.
  assign row_issue = queue_room && (row != 7'd0 || code_present[score_slot]);
  assign token_start = row_issue && row == 7'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      code_present <= '0;
      score_slot <= '0;
      row <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (code_write && code_slot == 2'(k)) begin
          code_present[k] <= 1'b1;
        end else if (token_start && score_slot == 2'(k)) begin
          code_present[k] <= 1'b0;
        end
      end
      if (row_issue) begin
        row <= row + 7'd1;
        if (row == 7'd127) begin
          score_slot <= score_slot + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (token_start) begin
      threshold_start <= threshold;
      cap_start <= cap;
    end
  end

  // SRAM PORT
  always_ff @(posedge clk) begin
    if (!load_reset_n) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end else begin
      sram_ce <= row_write | row_issue;
      sram_we <= row_write;
    end
  end

  always_ff @(posedge clk) begin
    if (row_write) begin
      sram_addr <= row_addr;
      sram_wdata <= row_data;
    end else if (row_issue) begin
      sram_addr <= row;
    end
  end

  ffn_sram_128x64 u_matrix (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // ASSERTIONS
  // The checks start two edges after the first reset edge, because the synchronous reset
  // is random until then and some checks look two edges back. The history is cleared by
  // its declaration, so a random start cannot arm them, and synthesis drops it.
  bit [2:0] reset_history = '0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[1:0], reset_history[0] || !reset_n};
  end

  assert property (@(posedge clk) disable iff (!reset_n || !reset_history[2])
    !(row_write && row_issue));

  // SCORING PIPELINE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      score_valid <= 1'b0;
    end else begin
      issue_valid <= row_issue;
      read_valid <= issue_valid;
      data_valid <= read_valid;
      product_valid <= data_valid;
      sum_valid <= product_valid;
      score_valid <= sum_valid && sum_row[1:0] == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    issue_row <= row;
    issue_slot <= score_slot;
    read_row <= issue_row;
    read_slot <= issue_slot;
    data_row <= read_row;
    data_slot <= read_slot;
    product_row <= data_row;
    product_slot <= data_slot;
    sum_row <= product_row;
    sum_slot <= product_slot;
  end

  // Row 4n+q meets code entries 8q to 8q+7.
  always_ff @(posedge clk) begin
    if (read_valid) begin
      data_word <= sram_rdata;
      code_word <= code_store[read_slot][64 * read_row[1:0] +: 64];
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      for (int k = 0; k < 4; k++) begin
        pair_sum[k] <= 17'($signed(data_word[16 * k +: 8]) * $signed(code_word[16 * k +: 8])) +
                       17'($signed(data_word[16 * k + 8 +: 8]) * $signed(code_word[16 * k + 8 +: 8]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      row_sum <= 19'(pair_sum[0]) + 19'(pair_sum[1]) + 19'(pair_sum[2]) + 19'(pair_sum[3]);
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      score <= (sum_row[1:0] == 2'd0 ? 21'sd0 : score) + 21'(row_sum);
      score_neuron <= sum_row[6:2];
      score_slot_done <= sum_slot;
    end
  end

  // SELECTION
  // THRESHOLD and CAP were sampled at the token's first row. The previous
  // token's last neurons still use their own copy, so neuron 0 takes the
  // sampled values directly.
  assign first_neuron = score_neuron == 5'd0;
  assign threshold_now = first_neuron ? threshold_start : threshold_token;
  assign cap_now = first_neuron ? cap_start : cap_token;
  assign listed_now = first_neuron ? 5'd0 : listed;
  assign winner = score_valid && score > threshold_now && listed_now < cap_now;

  always_ff @(posedge clk) begin
    if (score_valid && first_neuron) begin
      threshold_token <= threshold_start;
      cap_token <= cap_start;
    end
    if (score_valid) begin
      listed <= listed_now + 5'(winner);
    end
  end

  // END MARKER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      marker_pending <= 1'b0;
    end else begin
      marker_pending <= score_valid && score_neuron == 5'd31;
    end
    marker_slot <= score_slot_done;
  end

  assert property (@(posedge clk) disable iff (!reset_n || !reset_history[2])
    !(marker_pending && score_valid));

  assign list_push = winner | marker_pending;
  assign list_neuron = winner;
  assign list_entry = marker_pending ? {1'b1, 5'd0, marker_slot} : {1'b0, score_neuron, score_slot_done};

endmodule
