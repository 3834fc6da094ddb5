// Sparse FFN unit: four column slices behind the token, weight and result streams.
module ffn_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         tok_valid,
  output logic         tok_ready,
  input  logic         tok_last,
  input  logic [511:0] tok_data,
  input  logic         wgt_valid,
  output logic         wgt_ready,
  input  logic [10:0]  wgt_addr,
  input  logic [511:0] wgt_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic         res_last,
  output logic [511:0] res_data,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   htrans,              // only bit 1 is used
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  output logic         irq,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,             // 16 to 19 are stitched in the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  // RESETS
  logic         core_reset_n;
  logic         stream_reset_n;
  logic         load_reset_n;
  logic         core_ready;
  logic         bridge_reset_n;
  logic         core_reset_hclk_n;

  // REGISTER BRIDGE
  logic         request;
  logic         ack;
  logic [9:0]   access_addr;
  logic         access_write;
  logic [31:0]  access_wdata;
  logic         write_strobe;
  logic [31:0]  read_data;
  logic [31:0]  register_data;
  logic         irq_core;

  // CONFIGURATION AND STATUS
  logic         ctrl_run;
  logic [20:0]  threshold;
  logic [4:0]   cap;
  logic [511:0] scale;
  logic         frame_error;
  logic         token_done;
  logic         conflict_issue;
  logic         lone_issue;
  logic         run_enable;
  logic         load_enable;
  logic         load_active;
  logic         in_token;
  logic         slots_empty;
  logic         weight_idle;

  // INGRESS AND PREDICTOR
  logic         code_write;
  logic [1:0]   code_slot;
  logic [255:0] code_data;
  logic         row_write;
  logic [6:0]   row_addr;
  logic [63:0]  row_data;
  logic         list_push;
  logic [7:0]   list_entry;
  logic         list_neuron;

  // QUEUE AND PICKER
  logic [2:0]   head_valid;
  logic [7:0]   head_entry [3];
  logic         queue_empty;
  logic         queue_room;
  logic [1:0]   head_shift;
  logic [1:0]   tail_shift;
  logic         record_room;
  logic         pick_issue;
  logic         pick_marker;
  logic         pick_pair;
  logic [4:0]   pick_neuron_a;
  logic [4:0]   pick_neuron_b;
  logic [1:0]   pick_slot;
  logic         lanes_free_next;

  // SLICE PORTS
  logic         hid_valid;
  logic [1:0]   hid_slot;
  logic [3:0]   hid_beat;
  logic [511:0] hid_data;
  logic         wld_valid;
  logic [4:0]   wld_neuron;
  logic [4:0]   wld_word;
  logic [511:0] wld_data;
  logic         iss_valid;
  logic         iss_pair;
  logic [4:0]   iss_neuron_a;
  logic [4:0]   iss_neuron_b;
  logic [1:0]   iss_slot;
  logic [3:0]   ups_valid;
  logic [95:0]  ups_sum_a;
  logic [95:0]  ups_sum_b;
  logic         act_valid;
  logic         act_end;
  logic         act_pair;
  logic [4:0]   act_neuron_a;
  logic [4:0]   act_neuron_b;
  logic [7:0]   act_value_a;
  logic [7:0]   act_value_b;
  logic [1:0]   act_slot;
  logic [3:0]   drn_valid;
  logic [3:0]   drn_last;
  logic [511:0] drn_data;
  logic         drn_ready;

  // LATENCY CHECK
  logic         latency_start;
  logic [2:0]   latency_age;
  logic         latency_late;

  assign scan_out[19:16] = 4'd0;

  ffn_reset u_reset (
    .clk               (clk),
    .hclk              (hclk),
    .rst_n             (rst_n),
    .hresetn           (hresetn),
    .test_mode         (test_mode),
    .core_reset_n      (core_reset_n),
    .stream_reset_n    (stream_reset_n),
    .load_reset_n      (load_reset_n),
    .core_ready        (core_ready),
    .bridge_reset_n    (bridge_reset_n),
    .core_reset_hclk_n (core_reset_hclk_n)
  );

  // AHB-LITE AND REGISTERS
  ffn_ahb_slave u_ahb_slave (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans_active     (htrans[1]),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hready),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .hrdata            (hrdata),
    .irq               (irq),
    .core_reset_hclk_n (core_reset_hclk_n),
    .core_ready        (core_ready),
    .ack               (ack),
    .read_data         (read_data),
    .irq_core          (irq_core),
    .request           (request),
    .access_addr       (access_addr),
    .access_write      (access_write),
    .access_wdata      (access_wdata)
  );

  ffn_bridge_core u_bridge_core (
    .clk            (clk),
    .bridge_reset_n (bridge_reset_n),
    .core_ready     (core_ready),
    .request        (request),
    .access_write   (access_write),
    .register_data  (register_data),
    .ack            (ack),
    .write_strobe   (write_strobe),
    .read_data      (read_data)
  );

  ffn_registers u_registers (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .write_strobe   (write_strobe),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .register_data  (register_data),
    .frame_error    (frame_error),
    .token_done     (token_done),
    .conflict_issue (conflict_issue),
    .lone_issue     (lone_issue),
    .idle           (slots_empty && !in_token),
    .load_active    (load_active),
    .ctrl_run       (ctrl_run),
    .threshold      (threshold),
    .cap            (cap),
    .scale          (scale),
    .irq_core       (irq_core)
  );

  ffn_mode u_mode (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .ctrl_run    (ctrl_run),
    .tok_ready   (tok_ready),
    .in_token    (in_token),
    .slots_empty (slots_empty),
    .weight_idle (weight_idle),
    .run_enable  (run_enable),
    .load_enable (load_enable),
    .load_active (load_active)
  );

  // STREAMS
  ffn_ingress u_ingress (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .stream_reset_n (stream_reset_n),
    .core_ready   (core_ready),
    .run_enable   (run_enable),
    .tok_valid    (tok_valid),
    .tok_ready    (tok_ready),
    .tok_last     (tok_last),
    .tok_data     (tok_data),
    .slot_release (token_done),
    .hid_valid    (hid_valid),
    .hid_slot     (hid_slot),
    .hid_beat     (hid_beat),
    .hid_data     (hid_data),
    .code_write   (code_write),
    .code_slot    (code_slot),
    .code_data    (code_data),
    .frame_error  (frame_error),
    .in_token     (in_token),
    .slots_empty  (slots_empty)
  );

  ffn_weight_load u_weight_load (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .stream_reset_n (stream_reset_n),
    .load_reset_n (load_reset_n),
    .scan_en     (scan_en),
    .core_ready  (core_ready),
    .load_enable (load_enable),
    .wgt_valid   (wgt_valid),
    .wgt_ready   (wgt_ready),
    .wgt_addr    (wgt_addr),
    .wgt_data    (wgt_data),
    .wld_valid   (wld_valid),
    .wld_neuron  (wld_neuron),
    .wld_word    (wld_word),
    .wld_data    (wld_data),
    .row_write   (row_write),
    .row_addr    (row_addr),
    .row_data    (row_data),
    .weight_idle (weight_idle)
  );

  ffn_result_stage u_result_stage (
    .clk        (clk),
    .reset_n    (core_reset_n),
    .stream_reset_n (stream_reset_n),
    .scan_en    (scan_en),
    .core_ready (core_ready),
    .drn_valid  (drn_valid),
    .drn_last   (drn_last),
    .drn_data   (drn_data),
    .drn_ready  (drn_ready),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_last   (res_last),
    .res_data   (res_data),
    .token_done (token_done)
  );

  // SELECTION AND ISSUE
  ffn_predictor u_predictor (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .load_reset_n (load_reset_n),
    .scan_en     (scan_en),
    .code_write  (code_write),
    .code_slot   (code_slot),
    .code_data   (code_data),
    .row_write   (row_write),
    .row_addr    (row_addr),
    .row_data    (row_data),
    .threshold   (threshold),
    .cap         (cap),
    .queue_room  (queue_room),
    .list_push   (list_push),
    .list_entry  (list_entry),
    .list_neuron (list_neuron)
  );

  ffn_neuron_queue u_neuron_queue (
    .clk        (clk),
    .reset_n    (core_reset_n),
    .push       (list_push),
    .push_entry (list_entry),
    .head_shift (head_shift),
    .tail_shift (tail_shift),
    .head_valid (head_valid),
    .head_entry (head_entry),
    .empty      (queue_empty),
    .room       (queue_room)
  );

  ffn_picker u_picker (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .head_valid      (head_valid),
    .head_entry      (head_entry),
    .record_room     (record_room),
    .head_shift      (head_shift),
    .tail_shift      (tail_shift),
    .pick_issue      (pick_issue),
    .pick_marker     (pick_marker),
    .pick_pair       (pick_pair),
    .pick_neuron_a   (pick_neuron_a),
    .pick_neuron_b   (pick_neuron_b),
    .pick_slot       (pick_slot),
    .conflict_issue  (conflict_issue),
    .lone_issue      (lone_issue),
    .lanes_free_next (lanes_free_next)
  );

  // ISSUE OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      iss_valid <= 1'b0;
    end else begin
      iss_valid <= pick_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_issue) begin
      iss_pair <= pick_pair;
      iss_neuron_a <= pick_neuron_a;
      iss_neuron_b <= pick_neuron_b;
      iss_slot <= pick_slot;
    end
  end

  ffn_activation u_activation (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .pick_issue    (pick_issue),
    .pick_marker   (pick_marker),
    .pick_pair     (pick_pair),
    .pick_neuron_a (pick_neuron_a),
    .pick_neuron_b (pick_neuron_b),
    .pick_slot     (pick_slot),
    .record_room   (record_room),
    .ups_valid     (ups_valid),
    .ups_sum_a     (ups_sum_a),
    .ups_sum_b     (ups_sum_b),
    .scale         (scale),
    .act_valid     (act_valid),
    .act_end       (act_end),
    .act_pair      (act_pair),
    .act_neuron_a  (act_neuron_a),
    .act_neuron_b  (act_neuron_b),
    .act_value_a   (act_value_a),
    .act_value_b   (act_value_b),
    .act_slot      (act_slot)
  );

  // SCORE TO ISSUE LATENCY
  // A neuron listed into an empty queue with the lanes free must reach the
  // slice ports two edges after its pick, and the pick waits at most one edge
  // for parity. The insertion edge is one edge after the score register.
  assign latency_start = list_neuron && queue_empty && lanes_free_next && record_room;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      latency_age <= '0;
      latency_late <= 1'b0;
    end else begin
      latency_age <= {latency_age[1:0], latency_start};
      latency_late <= latency_age[2] && !iss_valid;
    end
  end

  // ASSERTIONS
  // The checks start two edges after the first reset edge, because the synchronous reset
  // is random until then and some checks look two edges back. The history is cleared by
  // its declaration, so a random start cannot arm them, and synthesis drops it.
  bit [2:0] reset_history = '0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[1:0], reset_history[0] || !core_reset_n};
  end

  assert property (@(posedge clk) disable iff (!core_reset_n || !reset_history[2])
    !(latency_late && !iss_valid));

  // SLICES
  ffn_slice u_slice0 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0]),
    .hid_valid    (hid_valid),
    .hid_slot     (hid_slot),
    .hid_beat     (hid_beat),
    .hid_data     (hid_data[127:0]),
    .wld_valid    (wld_valid),
    .wld_neuron   (wld_neuron),
    .wld_word     (wld_word),
    .wld_data     (wld_data[127:0]),
    .iss_valid    (iss_valid),
    .iss_pair     (iss_pair),
    .iss_neuron_a (iss_neuron_a),
    .iss_neuron_b (iss_neuron_b),
    .iss_slot     (iss_slot),
    .ups_valid    (ups_valid[0]),
    .ups_sum_a    (ups_sum_a[23:0]),
    .ups_sum_b    (ups_sum_b[23:0]),
    .act_valid    (act_valid),
    .act_end      (act_end),
    .act_pair     (act_pair),
    .act_neuron_a (act_neuron_a),
    .act_neuron_b (act_neuron_b),
    .act_value_a  (act_value_a),
    .act_value_b  (act_value_b),
    .act_slot     (act_slot),
    .drn_valid    (drn_valid[0]),
    .drn_ready    (drn_ready),
    .drn_last     (drn_last[0]),
    .drn_data     (drn_data[127:0])
  );

  ffn_slice u_slice1 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .hid_valid    (hid_valid),
    .hid_slot     (hid_slot),
    .hid_beat     (hid_beat),
    .hid_data     (hid_data[255:128]),
    .wld_valid    (wld_valid),
    .wld_neuron   (wld_neuron),
    .wld_word     (wld_word),
    .wld_data     (wld_data[255:128]),
    .iss_valid    (iss_valid),
    .iss_pair     (iss_pair),
    .iss_neuron_a (iss_neuron_a),
    .iss_neuron_b (iss_neuron_b),
    .iss_slot     (iss_slot),
    .ups_valid    (ups_valid[1]),
    .ups_sum_a    (ups_sum_a[47:24]),
    .ups_sum_b    (ups_sum_b[47:24]),
    .act_valid    (act_valid),
    .act_end      (act_end),
    .act_pair     (act_pair),
    .act_neuron_a (act_neuron_a),
    .act_neuron_b (act_neuron_b),
    .act_value_a  (act_value_a),
    .act_value_b  (act_value_b),
    .act_slot     (act_slot),
    .drn_valid    (drn_valid[1]),
    .drn_ready    (drn_ready),
    .drn_last     (drn_last[1]),
    .drn_data     (drn_data[255:128])
  );

  ffn_slice u_slice2 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .hid_valid    (hid_valid),
    .hid_slot     (hid_slot),
    .hid_beat     (hid_beat),
    .hid_data     (hid_data[383:256]),
    .wld_valid    (wld_valid),
    .wld_neuron   (wld_neuron),
    .wld_word     (wld_word),
    .wld_data     (wld_data[383:256]),
    .iss_valid    (iss_valid),
    .iss_pair     (iss_pair),
    .iss_neuron_a (iss_neuron_a),
    .iss_neuron_b (iss_neuron_b),
    .iss_slot     (iss_slot),
    .ups_valid    (ups_valid[2]),
    .ups_sum_a    (ups_sum_a[71:48]),
    .ups_sum_b    (ups_sum_b[71:48]),
    .act_valid    (act_valid),
    .act_end      (act_end),
    .act_pair     (act_pair),
    .act_neuron_a (act_neuron_a),
    .act_neuron_b (act_neuron_b),
    .act_value_a  (act_value_a),
    .act_value_b  (act_value_b),
    .act_slot     (act_slot),
    .drn_valid    (drn_valid[2]),
    .drn_ready    (drn_ready),
    .drn_last     (drn_last[2]),
    .drn_data     (drn_data[383:256])
  );

  ffn_slice u_slice3 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .hid_valid    (hid_valid),
    .hid_slot     (hid_slot),
    .hid_beat     (hid_beat),
    .hid_data     (hid_data[511:384]),
    .wld_valid    (wld_valid),
    .wld_neuron   (wld_neuron),
    .wld_word     (wld_word),
    .wld_data     (wld_data[511:384]),
    .iss_valid    (iss_valid),
    .iss_pair     (iss_pair),
    .iss_neuron_a (iss_neuron_a),
    .iss_neuron_b (iss_neuron_b),
    .iss_slot     (iss_slot),
    .ups_valid    (ups_valid[3]),
    .ups_sum_a    (ups_sum_a[95:72]),
    .ups_sum_b    (ups_sum_b[95:72]),
    .act_valid    (act_valid),
    .act_end      (act_end),
    .act_pair     (act_pair),
    .act_neuron_a (act_neuron_a),
    .act_neuron_b (act_neuron_b),
    .act_value_a  (act_value_a),
    .act_value_b  (act_value_b),
    .act_slot     (act_slot),
    .drn_valid    (drn_valid[3]),
    .drn_ready    (drn_ready),
    .drn_last     (drn_last[3]),
    .drn_data     (drn_data[511:384])
  );

endmodule
