// The kit's sequential models are built on UDP tables, which Verilator evaluates without
// nonblocking semantics, so a chain of them ripples through in one edge. These models stand
// in for them in the gate-level simulations, and the clock gate also in the RTL ones. Each
// has the function of the kit's cell of the same name. The combinational models are the kit's.

`define FLOP_QN(NAME, EDGE) \
module NAME (QN, D, CLK); \
  output reg QN; \
  input D, CLK; \
  always @(EDGE CLK) QN <= ~D; \
endmodule

`define FLOP_Q(NAME, EDGE) \
module NAME (Q, D, CLK); \
  output reg Q; \
  input D, CLK; \
  always @(EDGE CLK) Q <= D; \
endmodule

`define SCAN_FLOP(NAME, EDGE) \
module NAME (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D, SE, SI, CLK; \
  always @(EDGE CLK) QN <= ~(SE ? SI : D); \
endmodule

`define LATCH(NAME, OPEN) \
module NAME (Q, D, CLK); \
  output reg Q; \
  input D, CLK; \
  always_latch if (CLK == OPEN) Q = D; \
endmodule

`define CLOCK_GATE(NAME) \
module NAME (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg enable_latched; \
  always_latch if (!CLK) enable_latched = ENA | SE; \
  assign GCLK = CLK & enable_latched; \
endmodule

`define CELLS(VT) \
`FLOP_QN(DFFHQNx1_ASAP7_75t_``VT, posedge) \
`FLOP_QN(DFFHQNx2_ASAP7_75t_``VT, posedge) \
`FLOP_QN(DFFHQNx3_ASAP7_75t_``VT, posedge) \
`FLOP_Q(DFFHQx4_ASAP7_75t_``VT, posedge) \
`FLOP_QN(DFFLQNx1_ASAP7_75t_``VT, negedge) \
`FLOP_QN(DFFLQNx2_ASAP7_75t_``VT, negedge) \
`FLOP_QN(DFFLQNx3_ASAP7_75t_``VT, negedge) \
`FLOP_Q(DFFLQx4_ASAP7_75t_``VT, negedge) \
`SCAN_FLOP(SDFHx1_ASAP7_75t_``VT, posedge) \
`SCAN_FLOP(SDFHx2_ASAP7_75t_``VT, posedge) \
`SCAN_FLOP(SDFHx3_ASAP7_75t_``VT, posedge) \
`SCAN_FLOP(SDFHx4_ASAP7_75t_``VT, posedge) \
`SCAN_FLOP(SDFLx1_ASAP7_75t_``VT, negedge) \
`SCAN_FLOP(SDFLx2_ASAP7_75t_``VT, negedge) \
`SCAN_FLOP(SDFLx3_ASAP7_75t_``VT, negedge) \
`SCAN_FLOP(SDFLx4_ASAP7_75t_``VT, negedge) \
`LATCH(DHLx1_ASAP7_75t_``VT, 1'b1) \
`LATCH(DHLx2_ASAP7_75t_``VT, 1'b1) \
`LATCH(DHLx3_ASAP7_75t_``VT, 1'b1) \
`LATCH(DLLx1_ASAP7_75t_``VT, 1'b0) \
`LATCH(DLLx2_ASAP7_75t_``VT, 1'b0) \
`LATCH(DLLx3_ASAP7_75t_``VT, 1'b0) \
`CLOCK_GATE(ICGx1_ASAP7_75t_``VT) \
`CLOCK_GATE(ICGx2_ASAP7_75t_``VT) \
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_``VT) \
`CLOCK_GATE(ICGx3_ASAP7_75t_``VT) \
`CLOCK_GATE(ICGx4DC_ASAP7_75t_``VT) \
`CLOCK_GATE(ICGx4_ASAP7_75t_``VT) \
`CLOCK_GATE(ICGx5_ASAP7_75t_``VT) \
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_``VT) \
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_``VT) \
`CLOCK_GATE(ICGx8DC_ASAP7_75t_``VT)

`CELLS(R)
`CELLS(L)
`CELLS(SL)
