// Result stream: joins the slices' drain shares and presents them on res_.
module ffn_result_stage (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         core_ready,
  input  logic [3:0]   drn_valid,
  input  logic [3:0]   drn_last,
  input  logic [511:0] drn_data,            // slice s share in [128s+127:128s]
  output logic         drn_ready,
  output logic         res_valid,
  input  logic         res_ready,
  output logic         res_last,
  output logic [511:0] res_data,
  output logic         token_done
);

  logic         transfer;
  logic         output_load;
  logic         skid_valid;
  logic         skid_valid_next;
  logic         skid_last;
  logic [511:0] skid_data;
  logic         skid_clk;
  logic         output_clk;

  assign transfer = drn_valid[0] & drn_ready;

  // ASSERTIONS
  // The checks start two edges after the first reset edge, because the synchronous reset
  // is random until then and some checks look two edges back. The history is cleared by
  // its declaration, so a random start cannot arm them, and synthesis drops it.
  bit [2:0] reset_history = '0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[1:0], reset_history[0] || !reset_n};
  end

  assert property (@(posedge clk) disable iff (!reset_n || !reset_history[2])
    drn_valid == 4'b0000 || drn_valid == 4'b1111);
  assert property (@(posedge clk) disable iff (!reset_n || !reset_history[2])
    drn_valid == 4'b0000 || drn_last == 4'b0000 || drn_last == 4'b1111);

  // SKID STAGE
  // The skid register loads every drain beat while it is empty, so its
  // enable does not wait for the late res_ready.
  ffn_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (transfer && !skid_valid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= drn_data;
    skid_last <= drn_last[0];
  end

  assign skid_valid_next = res_valid && !res_ready && (skid_valid || transfer);

  // OUTPUT REGISTER
  assign output_load = (!res_valid || res_ready) && (skid_valid || transfer);

  ffn_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!reset_n) begin
      res_last <= 1'b0;
    end else if (output_load) begin
      res_last <= skid_valid ? skid_last : drn_last[0];
    end
  end

  always_ff @(posedge output_clk) begin
    if (output_load) begin
      res_data <= skid_valid ? skid_data : drn_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
      skid_valid <= 1'b0;
      drn_ready <= 1'b0;
      token_done <= 1'b0;
    end else begin
      res_valid <= skid_valid || transfer || (res_valid && !res_ready);
      skid_valid <= skid_valid_next;
      drn_ready <= core_ready && !skid_valid_next;
      token_done <= res_valid && res_ready && res_last;
    end
  end

endmodule
