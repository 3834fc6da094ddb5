`timescale 1ns/1ps

module ffn_unit_four_state;

  // CLOCKS
  localparam real CLK_PERIOD = 1.0;
  localparam real HCLK_PERIOD = 2.0;
  localparam real HCLK_PHASE = 0.37;      // keeps hclk edges off the clk grid

  // Both resets are held for exactly the specification's minimum lengths, which must be enough
  // to leave every control output known.
  localparam int RST_N_CYCLES = 16;
  localparam int HRESETN_CYCLES = 4;
  localparam int RUN_CYCLES = 400;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(HCLK_PHASE);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // IDLE INPUTS
  logic         tok_valid = 1'b0;
  logic         tok_last = 1'b0;
  logic [511:0] tok_data = '0;
  logic         wgt_valid = 1'b0;
  logic [10:0]  wgt_addr = '0;
  logic [511:0] wgt_data = '0;
  logic         res_ready = 1'b1;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'b010;
  logic [1:0]   htrans = 2'b00;
  logic [2:0]   hburst = '0;
  logic [3:0]   hprot = '0;
  logic [31:0]  hwdata = '0;
  logic         hready = 1'b1;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [19:0]  scan_in = '0;

  // OUTPUTS
  logic         tok_ready;
  logic         wgt_ready;
  logic         res_valid;
  logic         res_last;
  logic [511:0] res_data;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         irq;
  logic [19:0]  scan_out;

  ffn_unit dut (.*);

  // RESET
  bit core_released = 1'b0;
  bit fabric_released = 1'b0;
  bit done = 1'b0;

  // rst_n is asynchronous, so it is released between clk edges. hresetn is released on an
  // hclk edge, as AHB-Lite requires.
  initial begin
    repeat (RST_N_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 5.0);
    rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    repeat (HRESETN_CYCLES) @(posedge hclk);
    hresetn <= 1'b1;
    fabric_released <= 1'b1;
  end

  // CHECKS
  // Each output is sampled at every edge of both clocks once its own domain's reset has been
  // released. The clk outputs wait for rst_n and the hclk outputs for hresetn.
  localparam int OUTPUTS = 7;
  localparam int CLK_OUTPUTS = 4;         // the first four names, the rest are on hclk
  string names [OUTPUTS] = '{"tok_ready", "wgt_ready", "res_valid", "res_last",
                             "hreadyout", "hresp", "irq"};
  int samples [OUTPUTS];
  int unknown [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  int edges = 0;
  int unknown_at_start = 0;

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      samples[i] = 0;
      unknown[i] = 0;
      first_unknown[i] = 0.0;
    end
  end

  function automatic logic sample(int index);
    case (index)
      0: return tok_ready;
      1: return wgt_ready;
      2: return res_valid;
      3: return res_last;
      4: return hreadyout;
      5: return hresp;
      default: return irq;
    endcase
  endfunction

  // Every output must start unknown, or the run would not show what the resets do.
  initial begin
    #(HCLK_PHASE / 2.0);
    for (int i = 0; i < OUTPUTS; i++) begin
      logic value;
      value = sample(i);
      if (value !== 1'b0 && value !== 1'b1)
        unknown_at_start++;
    end
  end

  always @(posedge clk or negedge clk or posedge hclk or negedge hclk) begin
    logic value;
    if (!done && (core_released || fabric_released)) begin
      edges++;
      for (int i = 0; i < OUTPUTS; i++) begin
        if (i < CLK_OUTPUTS ? core_released : fabric_released) begin
          value = sample(i);
          samples[i]++;
          if (value !== 1'b0 && value !== 1'b1) begin
            if (unknown[i] == 0)
              first_unknown[i] = $realtime;
            unknown[i]++;
          end
        end
      end
    end
  end

  // REPORT
  initial begin
    int failed;
    int total;

    wait (core_released && fabric_released);
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    done = 1'b1;

    failed = 0;
    total = 0;
    $display("four-state: rst_n low for %0d clk cycles, hresetn low for %0d hclk cycles, %0d clk cycles run",
             RST_N_CYCLES, HRESETN_CYCLES, RUN_CYCLES);
    $display("%-10s %8s %8s %14s  result", "output", "samples", "unknown", "first unknown");
    for (int i = 0; i < OUTPUTS; i++) begin
      total += unknown[i];
      if (unknown[i] != 0 || samples[i] == 0)
        failed++;
      if (unknown[i] != 0)
        $display("%-10s %8d %8d %11.3f ns  FAIL", names[i], samples[i], unknown[i], first_unknown[i]);
      else
        $display("%-10s %8d %8d %14s  %s", names[i], samples[i], unknown[i], "-",
                 samples[i] == 0 ? "FAIL" : "pass");
    end
    $display("four-state: %0d control outputs, %0d edges, %0d unknown samples, %0d outputs failed",
             OUTPUTS, edges, total, failed);
    $display("four-state: %0d of %0d control outputs unknown before the first edge",
             unknown_at_start, OUTPUTS);
    if (failed == 0 && unknown_at_start == OUTPUTS) begin
      $display("FOUR STATE PASS");
      $finish;
    end
    $display("FOUR STATE FAIL");
    if (failed != 0)
      $fatal(1, "control outputs unknown after reset");
    $fatal(1, "outputs known before any edge, so the run is not four-state");
  end

  initial begin
    #(100 * (RST_N_CYCLES + RUN_CYCLES) * CLK_PERIOD);
    $display("FOUR STATE FAIL");
    $fatal(1, "time-out, the report was never reached");
  end

endmodule
