// Result stream: joins the slices' drain shares and presents them on res_.
module ffn_result_stage (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         stream_reset_n,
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
  logic         pop;
  logic         skid_valid;
  logic         skid_valid_next;
  logic         write_entry;                // entry the next drain beat goes to
  logic         read_entry;                 // entry on res_data
  logic [1:0]   entry_last;
  logic [1:0][511:0] entry_data;
  logic [1:0]   entry_clk;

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

  // ENTRIES
  // The stage holds two entries and res_data is the selected one, so res_ready only steers
  // the read pointer and a few flags beside the pins. With an output register, res_ready
  // gated all 512 output registers across the die, and the path missed setup by 140 ps.
  assign pop = res_valid && res_ready;
  assign skid_valid_next = res_valid && !res_ready && (skid_valid || transfer);

  for (genvar e = 0; e < 2; e++) begin : g_entry
    ffn_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (transfer && write_entry == 1'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      entry_data[e] <= drn_data;
    end
  end

  assign res_data = entry_data[read_entry];
  assign res_last = entry_last[read_entry];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
      skid_valid <= 1'b0;
      drn_ready <= 1'b0;
      token_done <= 1'b0;
      write_entry <= 1'b0;
      read_entry <= 1'b0;
      entry_last <= 2'b00;
    end else begin
      res_valid <= stream_reset_n && (skid_valid || transfer || (res_valid && !res_ready));
      skid_valid <= skid_valid_next;
      drn_ready <= core_ready && !skid_valid_next;
      token_done <= pop && res_last;
      if (transfer) begin
        write_entry <= !write_entry;
        entry_last[write_entry] <= drn_last[0];
      end
      if (pop) begin
        read_entry <= !read_entry;
      end
    end
  end

endmodule
