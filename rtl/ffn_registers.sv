// Register file, counters and interrupt of the unit.
module ffn_registers (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         write_strobe,
  input  logic [9:0]   access_addr,         // word address, hclk domain, stable during the access
  input  logic [31:0]  access_wdata,
  output logic [31:0]  register_data,
  input  logic         frame_error,
  input  logic         token_done,
  input  logic         conflict_issue,
  input  logic         lone_issue,
  input  logic         idle,
  input  logic         load_active,
  output logic         ctrl_run,
  output logic [20:0]  threshold,
  output logic [4:0]   cap,
  output logic [511:0] scale,
  output logic         irq_core
);

  localparam logic [9:0] ADDR_CTRL = 10'h000;
  localparam logic [9:0] ADDR_THRESHOLD = 10'h001;
  localparam logic [9:0] ADDR_CAP = 10'h002;
  localparam logic [9:0] ADDR_STATUS = 10'h003;
  localparam logic [9:0] ADDR_IRQ_MASK = 10'h004;
  localparam logic [9:0] ADDR_TOKENS = 10'h008;
  localparam logic [9:0] ADDR_CYCLES = 10'h009;
  localparam logic [9:0] ADDR_CONFLICT_STALLS = 10'h00a;
  localparam logic [9:0] ADDR_LONE_ISSUES = 10'h00b;

  logic        frame_error_flag;
  logic        frame_error_mask;
  logic [31:0] tokens;
  logic [31:0] cycles;
  logic [31:0] conflict_stalls;
  logic [31:0] lone_issues;
  logic        scale_select;
  logic        scale_clk;
  logic [4:0]  cap_written;

  assign scale_select = access_addr[9:5] == 5'b00010;

  // CAP LIMITS
  always_comb begin
    if (access_wdata == 32'd0) begin
      cap_written = 5'd1;
    end else if (access_wdata > 32'd16) begin
      cap_written = 5'd16;
    end else begin
      cap_written = access_wdata[4:0];
    end
  end

  // CONFIGURATION
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ctrl_run <= 1'b0;
      threshold <= '0;
      cap <= 5'd16;
      frame_error_mask <= 1'b0;
    end else if (write_strobe) begin
      case (access_addr)
        ADDR_CTRL: ctrl_run <= access_wdata[0];
        ADDR_THRESHOLD: threshold <= access_wdata[20:0];
        ADDR_CAP: cap <= cap_written;
        ADDR_IRQ_MASK: frame_error_mask <= access_wdata[2];
        default: ;
      endcase
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_error_flag <= 1'b0;
    end else if (frame_error) begin
      frame_error_flag <= 1'b1;
    end else if (write_strobe && access_addr == ADDR_STATUS && access_wdata[2]) begin
      frame_error_flag <= 1'b0;
    end
  end

  // COUNTERS
  // A register write wins over an increment on the same edge.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tokens <= '0;
      cycles <= '0;
      conflict_stalls <= '0;
      lone_issues <= '0;
    end else begin
      if (write_strobe && access_addr == ADDR_TOKENS) begin
        tokens <= '0;
      end else if (token_done) begin
        tokens <= tokens + 32'd1;
      end

      if (write_strobe && access_addr == ADDR_CYCLES) begin
        cycles <= '0;
      end else if (ctrl_run) begin
        cycles <= cycles + 32'd1;
      end

      if (write_strobe && access_addr == ADDR_CONFLICT_STALLS) begin
        conflict_stalls <= '0;
      end else if (conflict_issue) begin
        conflict_stalls <= conflict_stalls + 32'd32;
      end

      if (write_strobe && access_addr == ADDR_LONE_ISSUES) begin
        lone_issues <= '0;
      end else if (lone_issue) begin
        lone_issues <= lone_issues + 32'd32;
      end
    end
  end

  // SCALE REGISTERS
  ffn_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (!reset_n || (write_strobe && scale_select)),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    if (!reset_n) begin
      scale <= '0;
    end else if (write_strobe && scale_select) begin
      // Write each entry under a constant index. Yosys turns a variable part-select on the
      // left into a part-select at a negative offset, which Verilator evaluates at offset 0.
      for (int i = 0; i < 32; i++) begin
        if (access_addr[4:0] == 5'(i)) begin
          scale[16 * i +: 16] <= access_wdata[15:0];
        end
      end
    end
  end

  // INTERRUPT
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      irq_core <= 1'b0;
    end else begin
      irq_core <= frame_error_flag & frame_error_mask;
    end
  end

  // READ MULTIPLEXER
  always_comb begin
    register_data = '0;
    if (scale_select) begin
      register_data[15:0] = scale[16 * access_addr[4:0] +: 16];
    end else begin
      case (access_addr)
        ADDR_CTRL: register_data[0] = ctrl_run;
        ADDR_THRESHOLD: register_data[20:0] = threshold;
        ADDR_CAP: register_data[4:0] = cap;
        ADDR_STATUS: register_data[2:0] = {frame_error_flag, load_active, idle};
        ADDR_IRQ_MASK: register_data[2] = frame_error_mask;
        ADDR_TOKENS: register_data = tokens;
        ADDR_CYCLES: register_data = cycles;
        ADDR_CONFLICT_STALLS: register_data = conflict_stalls;
        ADDR_LONE_ISSUES: register_data = lone_issues;
        default: ;
      endcase
    end
  end

endmodule
