// Activation: adds the slices' up sums, applies ReLU and scale, returns the activations.
module ffn_activation (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         pick_issue,
  input  logic         pick_marker,
  input  logic         pick_pair,
  input  logic [4:0]   pick_neuron_a,
  input  logic [4:0]   pick_neuron_b,
  input  logic [1:0]   pick_slot,
  output logic         record_room,
  input  logic [3:0]   ups_valid,
  input  logic [95:0]  ups_sum_a,           // slice s in [24s+23:24s]
  input  logic [95:0]  ups_sum_b,
  input  logic [511:0] scale,
  output logic         act_valid,
  output logic         act_end,
  output logic         act_pair,
  output logic [4:0]   act_neuron_a,
  output logic [4:0]   act_neuron_b,
  output logic [7:0]   act_value_a,
  output logic [7:0]   act_value_b,
  output logic [1:0]   act_slot
);

  localparam int RECORDS = 8;

  // Issue record: {marker, pair, neuron_a, neuron_b, slot}
  logic [13:0]         record [RECORDS];
  logic [2:0]          record_write;
  logic [2:0]          record_read;
  logic [3:0]          record_count;
  logic [13:0]         head;
  logic                take_sums;
  logic                take_marker;

  logic                datapath_clk;
  logic                input_valid;
  logic                input_marker;
  logic [12:0]         input_record;
  logic signed [23:0]  input_a [4];
  logic signed [23:0]  input_b [4];
  logic                total_valid;
  logic                total_marker;
  logic [12:0]         total_record;
  logic signed [25:0]  total_a;
  logic signed [25:0]  total_b;
  logic [15:0]         scale_a;
  logic [15:0]         scale_b;
  logic                product_valid;
  logic                product_marker;
  logic [12:0]         product_record;
  logic [28:0]         product_a [4];     // relu times one scale nibble
  logic [28:0]         product_b [4];
  logic                partial_valid;
  logic                partial_marker;
  logic [12:0]         partial_record;
  logic [32:0]         low_a;
  logic [32:0]         high_a;
  logic [32:0]         low_b;
  logic [32:0]         high_b;
  logic                round_valid;
  logic                round_marker;
  logic [12:0]         round_record;
  logic [24:0]         round_a;
  logic [24:0]         round_b;
  logic [24:0]         relu_a;
  logic [24:0]         relu_b;
  logic [24:0]         rounded_a;
  logic [24:0]         rounded_b;

  // ISSUE RECORD
  // Sums come back in issue order, so the record head always belongs to the
  // arriving sums. A marker at the head leaves in a cycle without sums and
  // follows the token's last activation down the same pipeline.
  assign head = record[record_read];
  assign take_sums = ups_valid[0];
  assign take_marker = !take_sums && record_count != 4'd0 && head[13];
  assign record_room = record_count <= 4'(RECORDS - 2);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      record_write <= '0;
      record_read <= '0;
      record_count <= '0;
    end else begin
      if (pick_issue || pick_marker) begin
        record_write <= record_write + 3'd1;
      end
      if (take_sums || take_marker) begin
        record_read <= record_read + 3'd1;
      end
      record_count <= record_count + 4'(pick_issue || pick_marker) - 4'(take_sums || take_marker);
    end
  end

  always_ff @(posedge clk) begin
    if (pick_issue || pick_marker) begin
      record[record_write] <= {pick_marker, pick_pair, pick_neuron_a, pick_neuron_b, pick_slot};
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

  assert property (@(posedge clk) disable iff (!reset_n || !reset_history[2])
    !(take_sums && (record_count == 4'd0 || head[13])));
  assert property (@(posedge clk) disable iff (!reset_n || !reset_history[2])
    ups_valid == 4'b0000 || ups_valid == 4'b1111);
  assert property (@(posedge clk) disable iff (!reset_n || !reset_history[2])
    record_count <= 4'(RECORDS));

  // STAGE VALIDS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      input_marker <= 1'b0;
      total_valid <= 1'b0;
      total_marker <= 1'b0;
      product_valid <= 1'b0;
      product_marker <= 1'b0;
      partial_valid <= 1'b0;
      partial_marker <= 1'b0;
      round_valid <= 1'b0;
      round_marker <= 1'b0;
    end else begin
      input_valid <= take_sums;
      input_marker <= take_marker;
      total_valid <= input_valid;
      total_marker <= input_marker;
      product_valid <= total_valid;
      product_marker <= total_marker;
      partial_valid <= product_valid;
      partial_marker <= product_marker;
      round_valid <= partial_valid;
      round_marker <= partial_marker;
    end
  end

  // DATAPATH
  ffn_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (take_sums || take_marker || input_valid || input_marker || total_valid ||
                  total_marker || product_valid || product_marker || partial_valid ||
                  partial_marker),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // Input register
  always_ff @(posedge datapath_clk) begin
    input_record <= head[12:0];
    for (int s = 0; s < 4; s++) begin
      input_a[s] <= ups_sum_a[24 * s +: 24];
      input_b[s] <= ups_sum_b[24 * s +: 24];
    end
  end

  // Sum of four and scale lookup
  always_ff @(posedge datapath_clk) begin
    total_record <= input_record;
    total_a <= 26'(input_a[0]) + 26'(input_a[1]) + 26'(input_a[2]) + 26'(input_a[3]);
    total_b <= 26'(input_b[0]) + 26'(input_b[1]) + 26'(input_b[2]) + 26'(input_b[3]);
    scale_a <= scale[16 * input_record[11:7] +: 16];
    scale_b <= scale[16 * input_record[6:2] +: 16];
  end

  // ReLU and nibble products
  // The scale is taken a nibble at a time, because a 25 x 8 product behind the ReLU
  // did not fit one cycle at SS.
  assign relu_a = total_a[25] ? 25'd0 : total_a[24:0];
  assign relu_b = total_b[25] ? 25'd0 : total_b[24:0];

  always_ff @(posedge datapath_clk) begin
    product_record <= total_record;
    for (int k = 0; k < 4; k++) begin
      product_a[k] <= relu_a * scale_a[4 * k +: 4];
      product_b[k] <= relu_b * scale_b[4 * k +: 4];
    end
  end

  // Byte products
  always_ff @(posedge datapath_clk) begin
    partial_record <= product_record;
    low_a <= 33'(product_a[0]) + {product_a[1], 4'd0};
    high_a <= 33'(product_a[2]) + {product_a[3], 4'd0};
    low_b <= 33'(product_b[0]) + {product_b[1], 4'd0};
    high_b <= 33'(product_b[2]) + {product_b[3], 4'd0};
  end

  // Rounding, a half rounds up
  assign rounded_a = 25'((41'(low_a) + {high_a, 8'd0} + 41'd32768) >> 16);
  assign rounded_b = 25'((41'(low_b) + {high_b, 8'd0} + 41'd32768) >> 16);

  always_ff @(posedge datapath_clk) begin
    round_record <= partial_record;
    round_a <= rounded_a;
    round_b <= rounded_b;
  end

  // OUTPUT REGISTER
  // An end marker is an act_valid pulse with act_end high and no activations.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      act_valid <= 1'b0;
      act_end <= 1'b0;
    end else begin
      act_valid <= round_valid || round_marker;
      act_end <= round_marker;
    end
  end

  always_ff @(posedge clk) begin
    if (round_valid || round_marker) begin
      act_pair <= round_valid && round_record[12];
      act_neuron_a <= round_record[11:7];
      act_neuron_b <= round_record[6:2];
      act_slot <= round_record[1:0];
    end
    if (round_valid) begin
      act_value_a <= round_a[24:7] != 18'd0 ? 8'd127 : {1'b0, round_a[6:0]};
      act_value_b <= round_b[24:7] != 18'd0 ? 8'd127 : {1'b0, round_b[6:0]};
    end
  end

  assert property (@(posedge clk) disable iff (!reset_n || !reset_history[2])
    !(round_valid && round_marker));

endmodule
