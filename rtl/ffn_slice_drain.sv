// Drain of finished slots from the partial outputs onto the slice's result share.
module ffn_slice_drain (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              end_valid,
  input  logic [1:0]        end_slot,
  input  logic              pass_start,
  input  logic [1:0]        pass_slot,
  input  logic [3:0]        slot_busy,

  input  logic              down_read_valid,
  input  logic              down_read_set,
  input  logic              down_write_valid,
  input  logic              down_write_set,

  output logic              read_valid,
  output logic              read_set,
  output logic [5:0]        read_addr,
  output logic [1:0]        clear_valid,
  output logic [1:0][5:0]   clear_addr,
  input  logic [1:0][255:0] partial_rdata,

  output logic              drn_valid,
  input  logic              drn_ready,
  output logic              drn_last,
  output logic [127:0]      drn_data
);

  // SLOT ORDER
  logic [3:0] end_pending;
  logic [1:0] slot;
  logic [4:0] group;
  logic       active;
  logic       slot_ready;

  assign slot_ready = end_pending[slot] && !slot_busy[slot];

  // SET ARBITRATION
  // The down pass owns its set at every edge, and the drain takes only the other one.
  logic [1:0] set_taken;

  always_comb begin
    set_taken = '0;
    if (down_read_valid) begin
      set_taken[down_read_set] = 1'b1;
    end
    if (down_write_valid) begin
      set_taken[down_write_set] = 1'b1;
    end
  end

  // BUFFER SPACE
  // Output register and four buffer entries hold five beats. A group read is
  // started only if its two beats fit even when drn_ready stays low.
  logic       request_valid;
  logic       request_last;
  logic       request_set;
  logic       capture_valid;
  logic       capture_last;
  logic       capture_set;
  logic [2:0] count;
  logic [3:0] held;
  logic       space;

  assign held = 4'(count) + 4'(drn_valid && !drn_ready) + {2'd0, request_valid, 1'b0}
              + {2'd0, capture_valid, 1'b0};
  assign space = held <= 4'd3;

  // GROUP READS
  assign read_set = group[0];
  assign read_addr = {slot, group[4:1]};
  assign read_valid = (active || slot_ready) && !set_taken[group[0]] && space;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_pending <= '0;
      slot <= '0;
      group <= '0;
      active <= 1'b0;
    end else begin
      if (read_valid) begin
        group <= group + 5'd1;
        if (!active) begin
          active <= 1'b1;
          end_pending[slot] <= 1'b0;
        end
        if (group == 5'd31) begin
          active <= 1'b0;
          slot <= slot + 2'd1;
        end
      end
      if (end_valid) begin
        end_pending[end_slot] <= 1'b1;
      end
    end
  end

  // GROUP CLEARS
  logic [1:0] clear_pending;

  assign clear_valid = clear_pending & ~set_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (read_valid && read_set == 1'(s)) begin
          clear_pending[s] <= 1'b1;
        end else if (clear_valid[s]) begin
          clear_pending[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (read_valid && read_set == 1'(s)) begin
        clear_addr[s] <= read_addr;
      end
    end
  end

  // CAPTURE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      request_valid <= read_valid;
      capture_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_last <= (group == 5'd31);
    request_set <= group[0];
    capture_last <= request_last;
    capture_set <= request_set;
  end

  logic [255:0] capture_group;
  logic [127:0] capture_low;
  logic [127:0] capture_high;

  assign capture_group = partial_rdata[capture_set];
  assign capture_low = capture_group[127:0];
  assign capture_high = capture_group[255:128];

  // BEAT BUFFER
  logic             out_free;
  logic             pop;
  logic             bypass;
  logic [1:0]       write_ptr;
  logic [1:0]       read_ptr;
  logic [3:0]       load_low;
  logic [3:0]       load_high;
  logic [3:0]       entry_clk;
  logic [3:0][127:0] entry;
  logic [3:0]       entry_last;
  logic [2:0]       pushed;

  assign out_free = !drn_valid || drn_ready;
  assign pop = out_free && count != 3'd0;
  assign bypass = out_free && count == 3'd0 && capture_valid;
  assign pushed = capture_valid ? (bypass ? 3'd1 : 3'd2) : 3'd0;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      load_low[i] = capture_valid && !bypass && write_ptr == 2'(i);
      load_high[i] = capture_valid && (bypass ? write_ptr == 2'(i) : write_ptr + 2'd1 == 2'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      write_ptr <= write_ptr + pushed[1:0];
      read_ptr <= read_ptr + 2'(pop);
      count <= count + pushed - 3'(pop);
    end
  end

  for (genvar i = 0; i < 4; i++) begin : gen_entry
    ffn_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (load_low[i] || load_high[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [127:0] beat;
    logic         last;

    always_ff @(posedge entry_clk[i]) begin
      beat <= load_low[i] ? capture_low : capture_high;
      last <= load_high[i] && capture_last;
    end

    assign entry[i] = beat;
    assign entry_last[i] = last;
  end

  // RESULT REGISTER
  logic drn_clk;

  ffn_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (pop || bypass),
    .test_enable (scan_en),
    .gated_clk   (drn_clk)
  );

  always_ff @(posedge drn_clk) begin
    drn_data <= pop ? entry[read_ptr] : capture_low;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drn_valid <= 1'b0;
      drn_last <= 1'b0;
    end else if (out_free) begin
      drn_valid <= pop || bypass;
      drn_last <= pop && entry_last[read_ptr];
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

  drain_buffer_bound: assert property (@(posedge clk) disable iff (!rst_n || !reset_history[2])
    count + pushed - 3'(pop) <= 3'd4);

  drain_end_once: assert property (@(posedge clk) disable iff (!rst_n || !reset_history[2])
    !end_valid || !end_pending[end_slot]);

  drain_no_pass_after_end: assert property (@(posedge clk) disable iff (!rst_n || !reset_history[2])
    !pass_start || !end_pending[pass_slot]);

endmodule
