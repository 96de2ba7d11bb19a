module mdd_field_extract (
  input  logic         clk,
  input  logic [255:0] window,
  input  logic [31:0]  desc,
  output logic [255:0] placed_data,
  output logic [31:0]  placed_mask,
  output logic         null_bit
);

  // descriptor fields
  logic [4:0] source_offset;
  logic [1:0] source_size;
  logic       source_signed;
  logic       null_check;
  logic       enable;
  logic [4:0] dest_byte;
  logic [1:0] dest_width;

  assign source_offset = desc[4:0];
  assign source_size = desc[6:5];
  assign source_signed = desc[7];
  assign null_check = desc[8];
  assign enable = desc[9];
  assign dest_byte = desc[14:10];
  assign dest_width = desc[16:15];

  // source bytes, zero past the window end
  logic [511:0] window_extended;
  logic [511:0] window_shifted;
  logic [7:0]   width_bytes;
  logic [31:0]  dest_mask;

  assign window_extended = {256'b0, window};

  assign window_shifted = window_extended >> {source_offset, 3'b000};

  always_comb begin
    case (dest_width)
      2'd0: width_bytes = 8'h01;
      2'd1: width_bytes = 8'h03;
      2'd2: width_bytes = 8'h0f;
      default: width_bytes = 8'hff;
    endcase
  end

  assign dest_mask = {24'b0, width_bytes} << dest_byte;

  // stage 1
  logic [63:0] raw_q;
  logic [1:0]  size_q;
  logic        signed_q;
  logic        null_check_q;
  logic [4:0]  dest_q;
  logic [31:0] mask_q;

  always_ff @(posedge clk) begin
    raw_q <= window_shifted[63:0];
    size_q <= source_size;
    signed_q <= source_signed;
    null_check_q <= null_check & enable;
    dest_q <= dest_byte;
    mask_q <= enable ? dest_mask : 32'b0;
  end

  // normalize to 64 bits
  logic [7:0]  size_bytes;
  logic        sign;
  logic [63:0] value;
  logic [7:0]  byte_ones;
  logic [7:0]  byte_zero;
  logic        top_is_min;
  logic        is_null;

  always_comb begin
    case (size_q)
      2'd0: size_bytes = 8'h01;
      2'd1: size_bytes = 8'h03;
      2'd2: size_bytes = 8'h0f;
      default: size_bytes = 8'hff;
    endcase
  end

  always_comb begin
    case (size_q)
      2'd0: sign = raw_q[7];
      2'd1: sign = raw_q[15];
      2'd2: sign = raw_q[31];
      default: sign = raw_q[63];
    endcase
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (size_bytes[k])
        value[8*k +: 8] = raw_q[8*k +: 8];
      else
        value[8*k +: 8] = {8{signed_q & sign}};
    end
  end

  // null value: all ones when unsigned, the most negative value when signed
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      byte_ones[k] = (raw_q[8*k +: 8] == 8'hff) | ~size_bytes[k];
      byte_zero[k] = (raw_q[8*k +: 8] == 8'h00) | ~size_bytes[k];
    end
  end

  always_comb begin
    case (size_q)
      2'd0: top_is_min = (raw_q[7:0] == 8'h80);
      2'd1: top_is_min = (raw_q[15:8] == 8'h80) & byte_zero[0];
      2'd2: top_is_min = (raw_q[31:24] == 8'h80) & (&byte_zero[2:0]);
      default: top_is_min = (raw_q[63:56] == 8'h80) & (&byte_zero[6:0]);
    endcase
  end

  assign is_null = null_check_q & (signed_q ? top_is_min : &byte_ones);

  // placement
  logic [255:0] placed;

  assign placed = {192'b0, value & {64{~is_null}}} << {dest_q, 3'b000};

  // stage 2
  always_ff @(posedge clk) begin
    placed_data <= placed;
    placed_mask <= mask_q;
    null_bit <= is_null;
  end

endmodule
