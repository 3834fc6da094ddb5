// One quarter of the FFN datapath: weight banks, hidden vector, up and down lanes and drain.
module ffn_slice (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         hid_valid,
  input  logic [1:0]   hid_slot,
  input  logic [3:0]   hid_beat,
  input  logic [127:0] hid_data,

  input  logic         wld_valid,
  input  logic [4:0]   wld_neuron,
  input  logic [4:0]   wld_word,
  input  logic [127:0] wld_data,

  input  logic         iss_valid,
  input  logic         iss_pair,
  input  logic [4:0]   iss_neuron_a,
  input  logic [4:0]   iss_neuron_b,
  input  logic [1:0]   iss_slot,

  output logic         ups_valid,
  output logic [23:0]  ups_sum_a,
  output logic [23:0]  ups_sum_b,

  input  logic         act_valid,
  input  logic         act_end,
  input  logic         act_pair,
  input  logic [4:0]   act_neuron_a,
  input  logic [4:0]   act_neuron_b,
  input  logic [7:0]   act_value_a,
  input  logic [7:0]   act_value_b,
  input  logic [1:0]   act_slot,

  output logic         drn_valid,
  input  logic         drn_ready,
  output logic         drn_last,
  output logic [127:0] drn_data
);

  // SCAN
  // Chains are stitched in the flow, which also connects scan_in.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] scan_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_unused = scan_in;
  assign scan_out = '0;

  // WEIGHT BANKS
  logic [3:0]        up_ce;
  logic [3:0][7:0]   up_addr;
  logic [3:0][63:0]  up_rdata;
  logic [3:0]        down_ce;
  logic [3:0][7:0]   down_addr;
  logic [3:0][63:0]  down_rdata;

  ffn_slice_weight_banks u_weight_banks (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .wld_valid  (wld_valid),
    .wld_neuron (wld_neuron),
    .wld_word   (wld_word),
    .wld_data   (wld_data),
    .up_ce      (up_ce),
    .up_addr    (up_addr),
    .up_rdata   (up_rdata),
    .down_ce    (down_ce),
    .down_addr  (down_addr),
    .down_rdata (down_rdata)
  );

  // HIDDEN VECTOR
  logic [1:0]        hidden_ren;
  logic [5:0]        hidden_raddr;
  logic [1:0][63:0]  hidden_rdata;

  ffn_slice_hidden_store u_hidden_store (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .hid_valid   (hid_valid),
    .hid_slot    (hid_slot),
    .hid_beat    (hid_beat),
    .hid_data    (hid_data),
    .read_enable (hidden_ren),
    .read_addr   (hidden_raddr),
    .read_data   (hidden_rdata)
  );

  // UP LANE
  ffn_slice_up_lane u_up_lane (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .iss_valid    (iss_valid),
    .iss_pair     (iss_pair),
    .iss_neuron_a (iss_neuron_a),
    .iss_neuron_b (iss_neuron_b),
    .iss_slot     (iss_slot),
    .bank_ce      (up_ce),
    .bank_addr    (up_addr),
    .bank_rdata   (up_rdata),
    .hidden_ren   (hidden_ren),
    .hidden_raddr (hidden_raddr),
    .hidden_rdata (hidden_rdata),
    .ups_valid    (ups_valid),
    .ups_sum_a    (ups_sum_a),
    .ups_sum_b    (ups_sum_b)
  );

  // DOWN LANE
  logic              down_read_valid;
  logic              down_read_set;
  logic [5:0]        down_read_addr;
  logic              down_write_valid;
  logic              down_write_set;
  logic [5:0]        down_write_addr;
  logic [255:0]      down_write_data;
  logic [1:0][255:0] partial_rdata;
  logic [3:0]        slot_busy;

  ffn_slice_down_lane u_down_lane (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .act_valid     (act_valid),
    .act_end       (act_end),
    .act_pair      (act_pair),
    .act_neuron_a  (act_neuron_a),
    .act_neuron_b  (act_neuron_b),
    .act_value_a   (act_value_a),
    .act_value_b   (act_value_b),
    .act_slot      (act_slot),
    .bank_ce       (down_ce),
    .bank_addr     (down_addr),
    .bank_rdata    (down_rdata),
    .read_valid    (down_read_valid),
    .read_set      (down_read_set),
    .read_addr     (down_read_addr),
    .write_valid   (down_write_valid),
    .write_set     (down_write_set),
    .write_addr    (down_write_addr),
    .write_data    (down_write_data),
    .partial_rdata (partial_rdata),
    .slot_busy     (slot_busy)
  );

  // PARTIAL OUTPUTS
  logic              drain_read_valid;
  logic              drain_read_set;
  logic [5:0]        drain_read_addr;
  logic [1:0]        drain_clear_valid;
  logic [1:0][5:0]   drain_clear_addr;

  ffn_slice_output_banks u_output_banks (
    .clk               (clk),
    .rst_n             (rst_n),
    .down_read_valid   (down_read_valid),
    .down_read_set     (down_read_set),
    .down_read_addr    (down_read_addr),
    .down_write_valid  (down_write_valid),
    .down_write_set    (down_write_set),
    .down_write_addr   (down_write_addr),
    .down_write_data   (down_write_data),
    .drain_read_valid  (drain_read_valid),
    .drain_read_set    (drain_read_set),
    .drain_read_addr   (drain_read_addr),
    .drain_clear_valid (drain_clear_valid),
    .drain_clear_addr  (drain_clear_addr),
    .rdata             (partial_rdata)
  );

  // DRAIN
  ffn_slice_drain u_drain (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .end_valid        (act_valid && act_end),
    .end_slot         (act_slot),
    .pass_start       (act_valid && !act_end),
    .pass_slot        (act_slot),
    .slot_busy        (slot_busy),
    .down_read_valid  (down_read_valid),
    .down_read_set    (down_read_set),
    .down_write_valid (down_write_valid),
    .down_write_set   (down_write_set),
    .read_valid       (drain_read_valid),
    .read_set         (drain_read_set),
    .read_addr        (drain_read_addr),
    .clear_valid      (drain_clear_valid),
    .clear_addr       (drain_clear_addr),
    .partial_rdata    (partial_rdata),
    .drn_valid        (drn_valid),
    .drn_ready        (drn_ready),
    .drn_last         (drn_last),
    .drn_data         (drn_data)
  );

endmodule
