// Score-to-weight latency monitor and a short testbench that measures it.
`timescale 1ns/1ps

module ffn_latency_monitor (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 listed,         // a neuron is listed in this cycle
  input  logic                 lanes_free,     // ... into an empty queue with the lanes free
  input  logic [4:0]           neuron,
  input  logic [3:0][3:0]      up_ce,          // slice, bank
  input  logic [3:0][3:0][7:0] up_addr
);

  localparam int DEPTH = 8;
  localparam int SPAN = 16;

  int         edge_count = 0;
  int         listings = 0;
  int         free_listings = 0;
  int         measured = 0;
  int         worst = 0;
  int         best = 0;
  int         lost = 0;
  int         histogram [SPAN];
  bit         open_valid [DEPTH];
  logic [4:0] open_neuron [DEPTH];
  int         open_start [DEPTH];
  logic [3:0] open_seen [DEPTH];

  initial begin
    for (int e = 0; e < DEPTH; e++) begin
      open_valid[e] = 1'b0;
    end
    for (int c = 0; c < SPAN; c++) begin
      histogram[c] = 0;
    end
  end

  // Word 0 of neuron n is the only read of bank n mod 4 at address {n, 0}. The SRAM takes
  // ce and addr at this edge, so the edge that samples them is the edge of the read.
  always @(posedge clk) begin
    edge_count++;
    if (!reset_n) begin
      for (int e = 0; e < DEPTH; e++) begin
        open_valid[e] = 1'b0;
      end
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (open_valid[e]) begin
          for (int s = 0; s < 4; s++) begin
            if (up_ce[s][open_neuron[e][1:0]] && up_addr[s][open_neuron[e][1:0]] == {open_neuron[e], 3'd0}) begin
              open_seen[e][s] = 1'b1;
            end
          end
          if (&open_seen[e]) begin
            automatic int latency = edge_count - open_start[e];
            open_valid[e] = 1'b0;
            measured++;
            histogram[latency < SPAN ? latency : SPAN - 1]++;
            worst = latency > worst ? latency : worst;
            best = (best == 0 || latency < best) ? latency : best;
          end
        end
      end

      // The score was registered one edge before the edge that takes the listing.
      if (listed) begin
        automatic bit placed = 1'b0;
        listings++;
        if (lanes_free) begin
          free_listings++;
        end
        for (int e = 0; e < DEPTH; e++) begin
          if (!placed && !open_valid[e]) begin
            open_valid[e] = 1'b1;
            open_neuron[e] = neuron;
            open_start[e] = edge_count - 1;
            open_seen[e] = 4'b0000;
            placed = 1'b1;
          end
        end
        if (!placed) begin
          lost++;
        end
      end
    end
  end

  final begin
    automatic int open = 0;
    automatic int oldest = 0;
    automatic string counts = "";
    for (int e = 0; e < DEPTH; e++) begin
      if (open_valid[e]) begin
        open++;
        oldest = (edge_count - open_start[e] > oldest) ? edge_count - open_start[e] : oldest;
      end
    end
    for (int c = 0; c < SPAN; c++) begin
      if (histogram[c] != 0) begin
        counts = {counts, $sformatf(" %0d:%0d", c, histogram[c])};
      end
    end
    $display("LATENCY listed %0d, lanes free %0d, measured %0d, best %0d, worst %0d, open %0d, oldest open %0d, lost %0d",
             listings, free_listings, measured, best, worst, open, oldest, lost);
    $display("LATENCY histogram%s", counts);
  end

endmodule

bind ffn_unit ffn_latency_monitor u_latency_monitor (
  .clk        (clk),
  .reset_n    (core_reset_n),
  .listed     (list_neuron),
  .lanes_free (latency_start),
  .neuron     (list_entry[6:2]),
  .up_ce      ({u_slice3.up_ce, u_slice2.up_ce, u_slice1.up_ce, u_slice0.up_ce}),
  .up_addr    ({u_slice3.up_addr, u_slice2.up_addr, u_slice1.up_addr, u_slice0.up_addr})
);

// One token at a time, each listing exactly one neuron, with the lanes idle before it.
module ffn_latency_tb;

  localparam real CLK_PERIOD = 1.0;
  localparam real HCLK_PERIOD = 2.0;
  localparam real HCLK_PHASE = 0.37;      // keeps hclk edges off the clk grid
  localparam int TIMEOUT_CYCLES = 100000;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  initial begin
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    #(HCLK_PHASE);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // DESIGN
  logic         tok_valid = 1'b0;
  logic         tok_ready;
  logic         tok_last = 1'b0;
  logic [511:0] tok_data = '0;
  logic         wgt_valid = 1'b0;
  logic         wgt_ready;
  logic [10:0]  wgt_addr = '0;
  logic [511:0] wgt_data = '0;
  logic         res_valid;
  logic         res_last;
  logic [511:0] res_data;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [31:0]  hwdata = '0;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         irq;
  logic [19:0]  scan_out;

  ffn_unit dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .tok_valid (tok_valid),
    .tok_ready (tok_ready),
    .tok_last  (tok_last),
    .tok_data  (tok_data),
    .wgt_valid (wgt_valid),
    .wgt_ready (wgt_ready),
    .wgt_addr  (wgt_addr),
    .wgt_data  (wgt_data),
    .res_valid (res_valid),
    .res_ready (1'b1),
    .res_last  (res_last),
    .res_data  (res_data),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (3'b010),
    .hburst    (3'b000),
    .hprot     (4'b0011),
    .hwdata    (hwdata),
    .hready    (hreadyout),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .irq       (irq),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (20'b0),
    .scan_out  (scan_out)
  );

  // REGISTERS
  localparam logic [11:0] CTRL      = 12'h000;
  localparam logic [11:0] THRESHOLD = 12'h004;
  localparam logic [11:0] CAP       = 12'h008;
  localparam logic [11:0] STATUS    = 12'h00C;

  localparam int CODE_VALUE = 100;
  localparam int THRESHOLD_VALUE = 50;

  task automatic fail(input string message);
    $display("LATENCY RUN FAIL: %s (cycle %0d)", message, cycle);
    $finish;
  endtask

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waits = 0;
    @(negedge hclk);
    while (hreadyout !== 1'b1) begin
      if (++waits > 400)
        fail("hreadyout stays low");
      @(negedge hclk);
    end
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    waits = 0;
    while (hreadyout !== 1'b1) begin
      if (++waits > 400)
        fail($sformatf("access to 0x%03h never ends", address));
      @(negedge hclk);
    end
    if (hresp !== 1'b0)
      fail($sformatf("ERROR response to 0x%03h", address));
    read_data = hrdata;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    ahb_access(1'b1, address, data, ignored);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    ahb_access(1'b0, address, '0, data);
  endtask

  // WEIGHTS
  // Predictor vector n is the unit vector e_n, so the score of neuron n is code entry n.
  // The up and down rows are not loaded, because the run measures timing only.
  // Inputs change on the falling edge, where ready is settled for the next rising edge.
  task automatic send_weight(input logic [10:0] address, input logic [511:0] data);
    @(negedge clk);
    wgt_valid = 1'b1;
    wgt_addr = address;
    wgt_data = data;
    while (wgt_ready !== 1'b1)
      @(negedge clk);
    @(negedge clk);
    wgt_valid = 1'b0;
  endtask

  task automatic load_predictor();
    logic [511:0] beat;
    int row;
    for (int a = 0; a < 16; a++) begin
      beat = '0;
      for (int r = 0; r < 8; r++) begin
        row = 8 * a + r;
        // Row 4n+q holds entries 8q to 8q+7 of neuron n.
        if ((row / 4) / 8 == row % 4)
          beat[64 * r + 8 * ((row / 4) % 8) +: 8] = 8'd1;
      end
      send_weight(11'(a), beat);
    end
  endtask

  // TOKENS
  int results_done = 0;

  always @(posedge clk) begin
    if (res_valid === 1'b1 && res_last === 1'b1)
      results_done <= results_done + 1;
  end

  task automatic send_token(input int neuron);
    @(negedge clk);
    for (int b = 0; b < 17; b++) begin
      tok_valid = 1'b1;
      tok_last = b == 16;
      tok_data = '0;
      if (b == 16)
        tok_data[8 * neuron +: 8] = 8'(CODE_VALUE);
      while (tok_ready !== 1'b1)
        @(negedge clk);
      @(negedge clk);
    end
    tok_valid = 1'b0;
    tok_last = 1'b0;
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] status;
    int polls;
    fork
      begin
        repeat (TIMEOUT_CYCLES) @(posedge clk);
        fail("time-out");
      end
    join_none

    repeat (16) @(posedge clk);
    #0.2 rst_n = 1'b1;
    hresetn = 1'b1;

    polls = 0;
    while (wgt_ready !== 1'b1) begin
      if (++polls > 4000)
        fail("wgt_ready does not rise in load mode");
      @(negedge clk);
    end
    load_predictor();

    write_register(THRESHOLD, 32'(THRESHOLD_VALUE));
    write_register(CAP, 32'd16);
    write_register(CTRL, 32'h1);
    polls = 0;
    do begin
      read_register(STATUS, status);
      if (++polls > 20)
        fail("load mode stays active");
    end while (status[1]);

    // Odd neurons wait one more cycle, so that picks meet both phases of the pick parity.
    for (int n = 0; n < 32; n++) begin
      repeat (4 + n % 2) @(posedge clk);
      send_token(n);
      polls = 0;
      while (results_done < n + 1) begin
        if (++polls > 2000)
          fail($sformatf("no result for the token of neuron %0d", n));
        @(posedge clk);
      end
    end
    repeat (20) @(posedge clk);
    $display("LATENCY RUN DONE tokens 32, results %0d", results_done);
    $finish;
  end

endmodule
