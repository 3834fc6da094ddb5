// Token ingress: framing, slot allocation and the hidden beats to the slices.
module ffn_ingress (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         stream_reset_n,
  input  logic         core_ready,
  input  logic         run_enable,
  input  logic         tok_valid,
  output logic         tok_ready,
  input  logic         tok_last,
  input  logic [511:0] tok_data,
  input  logic         slot_release,
  output logic         hid_valid,
  output logic [1:0]   hid_slot,
  output logic [3:0]   hid_beat,
  output logic [511:0] hid_data,            // slice s share in [128s+127:128s]
  output logic         code_write,
  output logic [1:0]   code_slot,
  output logic [255:0] code_data,
  output logic         frame_error,
  output logic         in_token,
  output logic         slots_empty
);

  logic         transfer;
  logic [4:0]   beat;                       // index of the next beat of the token
  logic         discard;
  logic [1:0]   alloc_slot;
  logic [1:0]   release_slot;
  logic [3:0]   held;
  logic [4:0]   beat_next;
  logic         discard_next;
  logic         in_token_next;
  logic [1:0]   alloc_slot_next;
  logic [3:0]   held_next;
  logic         send_hidden;
  logic         token_good;
  logic         token_bad;
  logic         pin_hidden;
  logic         pin_code;
  logic [3:0]   pin_beat;
  logic [1:0]   pin_slot;
  logic [511:0] pin_data;

  assign transfer = tok_valid & tok_ready;

  // FRAMING
  // Framing is decided on the pin edge itself so that tok_ready, a register,
  // is exact and no beat is ever offered that cannot be stored.
  always_comb begin
    beat_next = beat;
    discard_next = discard;
    in_token_next = in_token;
    alloc_slot_next = alloc_slot;
    held_next = held;
    send_hidden = 1'b0;
    token_good = 1'b0;
    token_bad = 1'b0;

    if (slot_release) begin
      held_next[release_slot] = 1'b0;
    end

    if (transfer) begin
      if (discard) begin
        if (tok_last) begin
          discard_next = 1'b0;
          in_token_next = 1'b0;
          beat_next = '0;
        end
      end else if (beat[4]) begin
        beat_next = '0;
        if (tok_last) begin
          token_good = 1'b1;
          in_token_next = 1'b0;
          alloc_slot_next = alloc_slot + 2'd1;
        end else begin
          token_bad = 1'b1;
          discard_next = 1'b1;
          held_next[alloc_slot] = 1'b0;
        end
      end else if (tok_last) begin
        token_bad = 1'b1;
        in_token_next = 1'b0;
        beat_next = '0;
        held_next[alloc_slot] = 1'b0;
      end else begin
        send_hidden = 1'b1;
        in_token_next = 1'b1;
        beat_next = beat + 5'd1;
        held_next[alloc_slot] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat <= '0;
      discard <= 1'b0;
      in_token <= 1'b0;
      alloc_slot <= '0;
      release_slot <= '0;
      held <= '0;
      tok_ready <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      beat <= beat_next;
      discard <= discard_next;
      in_token <= in_token_next;
      alloc_slot <= alloc_slot_next;
      held <= held_next;
      if (slot_release) begin
        release_slot <= release_slot + 2'd1;
      end
      tok_ready <= stream_reset_n && core_ready && (in_token_next || (run_enable && !held_next[alloc_slot_next]));
      frame_error <= token_bad;
    end
  end

  assign slots_empty = held == 4'b0000;

  // PIN REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pin_hidden <= 1'b0;
      pin_code <= 1'b0;
    end else begin
      pin_hidden <= send_hidden;
      pin_code <= token_good;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      pin_data <= tok_data;
      pin_beat <= beat[3:0];
      pin_slot <= alloc_slot;
    end
  end

  // HIDDEN BEAT TO THE SLICES
  // Slice s takes bytes 16g+4s+i of the beat into its byte 4g+i.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hid_valid <= 1'b0;
    end else begin
      hid_valid <= pin_hidden;
    end
  end

  always_ff @(posedge clk) begin
    if (pin_hidden) begin
      hid_slot <= pin_slot;
      hid_beat <= pin_beat;
      for (int s = 0; s < 4; s++) begin
        for (int g = 0; g < 4; g++) begin
          hid_data[128 * s + 32 * g +: 32] <= pin_data[128 * g + 32 * s +: 32];
        end
      end
    end
  end

  // CODE TO THE PREDICTOR
  assign code_write = pin_code;
  assign code_slot = pin_slot;
  assign code_data = pin_data[255:0];

endmodule
