// Issue picker: pairs the two oldest listed neurons onto the up lanes.
module ffn_picker (
  input  logic       clk,
  input  logic       reset_n,
  // Entry 2 is weighed only by the ECO A picker.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0] head_valid,
  input  logic [7:0] head_entry [3],        // {marker, neuron[4:0], slot[1:0]}
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic       record_room,
  output logic [1:0] head_shift,
  output logic [1:0] tail_shift,
  output logic       pick_issue,
  output logic       pick_marker,
  output logic       pick_pair,
  output logic [4:0] pick_neuron_a,
  output logic [4:0] pick_neuron_b,
  output logic [1:0] pick_slot,
  output logic       conflict_issue,
  output logic       lone_issue,
  output logic       lanes_free_next
);

  logic       parity;
  logic [4:0] lane_wait;
  logic       oldest_neuron;
  logic       oldest_marker;
  logic       same_token;
  logic       pair;
  logic       conflict;
  logic       issue;
  logic       marker_pop;
  logic [1:0] shift;

  // PARITY AND LANE TIMER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      parity <= 1'b0;
      lane_wait <= '0;
    end else begin
      parity <= !parity;
      if (issue) begin
        lane_wait <= 5'd31;
      end else if (lane_wait != 5'd0) begin
        lane_wait <= lane_wait - 5'd1;
      end
    end
  end

  assign lanes_free_next = lane_wait <= 5'd1;

  // HEAD COMPARE
  // ECO A adds entry 2 here and gives position 0 a select of its own.
  assign oldest_neuron = head_valid[0] && !head_entry[0][7];
  assign oldest_marker = head_valid[0] && head_entry[0][7];
  assign same_token = head_valid[1] && !head_entry[1][7] && head_entry[1][1:0] == head_entry[0][1:0];
  assign pair = same_token && head_entry[1][3:2] != head_entry[0][3:2];
  assign conflict = same_token && head_entry[1][3:2] == head_entry[0][3:2];

  // PICK
  assign issue = oldest_neuron && lane_wait == 5'd0 && !parity && record_room;
  assign marker_pop = oldest_marker && record_room;

  always_comb begin
    if (issue) begin
      shift = pair ? 2'd2 : 2'd1;
    end else if (marker_pop) begin
      shift = 2'd1;
    end else begin
      shift = 2'd0;
    end
  end

  assign head_shift = shift;
  assign tail_shift = shift;

  // PICK REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pick_issue <= 1'b0;
      pick_marker <= 1'b0;
      conflict_issue <= 1'b0;
      lone_issue <= 1'b0;
    end else begin
      pick_issue <= issue;
      pick_marker <= marker_pop;
      conflict_issue <= issue && conflict;
      lone_issue <= issue && !pair && !conflict;
    end
  end

  always_ff @(posedge clk) begin
    if (issue || marker_pop) begin
      pick_pair <= issue && pair;
      pick_neuron_a <= issue ? head_entry[0][6:2] : 5'd0;
      pick_neuron_b <= issue && pair ? head_entry[1][6:2] : 5'd0;
      pick_slot <= head_entry[0][1:0];
    end
  end

  // ASSERTIONS
  // The checks start two edges after the first reset edge, because the synchronous reset
  // is random until then and some checks look two edges back. The history is cleared by
  // its declaration, so a random start cannot arm them, and synthesis drops it.
  bit [2:0] reset_history = '0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[1:0], reset_history[0] || !reset_n};
  end

  assert property (@(posedge clk) disable iff (!reset_n || !reset_history[2]) !(issue && parity));

endmodule
