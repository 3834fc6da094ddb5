// Collapsing queue of listed neurons and end markers, oldest at position 0.
module ffn_neuron_queue (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       push,
  input  logic [7:0] push_entry,            // {marker, neuron[4:0], slot[1:0]}
  input  logic [1:0] head_shift,            // entries removed ahead of position 0
  input  logic [1:0] tail_shift,            // entries removed ahead of positions 1 to 31
  output logic [2:0] head_valid,
  output logic [7:0] head_entry [3],
  output logic       empty,
  output logic       room
);

  localparam int DEPTH = 32;

  logic [DEPTH-1:0] valid;
  logic [7:0]       entry [DEPTH];
  logic [DEPTH-1:0] shifted_valid;
  logic [7:0]       shifted_entry [DEPTH];
  logic [DEPTH-1:0] insert;

  // COLLAPSE
  // Every position takes from itself, the next or the one after. Position 0
  // has its own select so that a pair of entries 0 and 2 can be removed.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      int from;
      from = i + (i == 0 ? int'(head_shift) : int'(tail_shift));
      if (from < DEPTH) begin
        shifted_valid[i] = valid[from];
        shifted_entry[i] = entry[from];
      end else begin
        shifted_valid[i] = 1'b0;
        shifted_entry[i] = entry[DEPTH-1];
      end
    end
  end

  // APPEND
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      insert[i] = push && !shifted_valid[i] && (i == 0 || shifted_valid[i == 0 ? 0 : i - 1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
    end else begin
      valid <= shifted_valid | insert;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      entry[i] <= insert[i] ? push_entry : shifted_entry[i];
    end
  end

  assign head_valid = valid[2:0];
  assign head_entry[0] = entry[0];
  assign head_entry[1] = entry[1];
  assign head_entry[2] = entry[2];
  assign empty = !valid[0];

  // The predictor keeps seven entries free for what is already in its pipeline.
  assign room = !valid[DEPTH-7];

  // ASSERTIONS
  // The checks start two edges after the first reset edge, because the synchronous reset
  // is random until then and some checks look two edges back. The history is cleared by
  // its declaration, so a random start cannot arm them, and synthesis drops it.
  bit [2:0] reset_history = '0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[1:0], reset_history[0] || !reset_n};
  end

  assert property (@(posedge clk) disable iff (!reset_n || !reset_history[2])
    !(push && shifted_valid[DEPTH-1]));

endmodule
