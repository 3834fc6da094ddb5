// Partial-output register files of a slice, two sets of four, with their port arbitration.
module ffn_slice_output_banks (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              down_read_valid,
  input  logic              down_read_set,
  input  logic [5:0]        down_read_addr,
  input  logic              down_write_valid,
  input  logic              down_write_set,
  input  logic [5:0]        down_write_addr,
  input  logic [255:0]      down_write_data,

  input  logic              drain_read_valid,
  input  logic              drain_read_set,
  input  logic [5:0]        drain_read_addr,
  input  logic [1:0]        drain_clear_valid,
  input  logic [1:0][5:0]   drain_clear_addr,

  output logic [1:0][255:0] rdata
);

  // RESET CLEARING
  logic       clearing;
  logic [5:0] clear_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_count <= 6'd1;
    end else if (clearing) begin
      clearing <= (clear_count != 6'd63);
      clear_count <= clear_count + 6'd1;
    end
  end

  // PORT REGISTERS
  // The write port resets to a write of zeros at address 0, so the 64 clearing
  // writes fall on the first 64 edges after the reset.
  logic [1:0]      ren;
  logic [1:0][5:0] raddr;
  logic [1:0]      wen;
  logic [1:0][5:0] waddr;
  logic [1:0]      wsum;     // write the down-pass sum, otherwise zeros
  logic [1:0]      down_read_here;
  logic [1:0]      drain_read_here;
  logic [1:0]      down_write_here;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      down_read_here[s] = down_read_valid && down_read_set == 1'(s);
      drain_read_here[s] = drain_read_valid && drain_read_set == 1'(s);
      down_write_here[s] = down_write_valid && down_write_set == 1'(s);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ren <= '0;
      wen <= '1;
      waddr <= '0;
      wsum <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        ren[s] <= down_read_here[s] || drain_read_here[s];
        wen[s] <= clearing || down_write_here[s] || drain_clear_valid[s];
        wsum[s] <= down_write_here[s];
        if (clearing) begin
          waddr[s] <= clear_count;
        end else if (down_write_here[s]) begin
          waddr[s] <= down_write_addr;
        end else begin
          waddr[s] <= drain_clear_addr[s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      raddr[s] <= down_read_here[s] ? down_read_addr : drain_read_addr;
    end
  end

  // REGISTER FILES
  for (genvar s = 0; s < 2; s++) begin : gen_set
    for (genvar m = 0; m < 4; m++) begin : gen_bank
      ffn_regfile_64x64 u_regfile (
        .clk   (clk),
        .ren   (ren[s]),
        .raddr (raddr[s]),
        .rdata (rdata[s][64*m +: 64]),
        .wen   (wen[s]),
        .waddr (waddr[s]),
        .wdata (down_write_data[64*m +: 64] & {64{wsum[s]}})
      );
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

  output_read_port_single: assert property (@(posedge clk) disable iff (!rst_n || !reset_history[2])
    !(down_read_valid && drain_read_valid && down_read_set == drain_read_set));

  output_write_port_single: assert property (@(posedge clk) disable iff (!rst_n || !reset_history[2])
    !(down_write_valid && drain_clear_valid[down_write_set])
    && !(clearing && (down_write_valid || drain_clear_valid != 2'b0)));

  output_down_sets_equal: assert property (@(posedge clk) disable iff (!rst_n || !reset_history[2])
    !(down_read_valid && down_write_valid) || down_read_set == down_write_set);

  output_drain_other_set: assert property (@(posedge clk) disable iff (!rst_n || !reset_history[2])
    !(drain_read_valid && down_read_valid && drain_read_set == down_read_set)
    && !(drain_read_valid && down_write_valid && drain_read_set == down_write_set)
    && !(down_read_valid && drain_clear_valid[down_read_set])
    && !(down_write_valid && drain_clear_valid[down_write_set]));

  output_no_read_write_clash: assert property (@(posedge clk) disable iff (!rst_n || !reset_history[2])
    !(ren[0] && wen[0] && raddr[0] == waddr[0]) && !(ren[1] && wen[1] && raddr[1] == waddr[1]));

endmodule
