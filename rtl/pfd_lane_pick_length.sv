// Unit length fields and a partial size line at one byte offset of the beat, picked one-hot
module pfd_lane_pick_length (
  input  logic [31:0]       select,
  input  logic [255:0]      data,
  input  logic [31:0][23:0] chunk_size,
  input  logic [31:0][1:0]  chunk_phase,
  input  logic [31:0][2:0]  chunk_digits,

  output logic [15:0]       tls_length,
  output logic [23:0]       http2_length,
  output logic [23:0]       size,
  output logic [1:0]        phase,
  output logic [2:0]        digits
);

  // Bytes past the end of the beat read as zero
  logic [39:0][7:0] bytes;

  always_comb begin
    for (int i = 0; i < 40; i++) begin
      bytes[i] = (i < 32) ? data[8*(i%32) +: 8] : 8'd0;
    end
  end

  always_comb begin
    tls_length = '0;
    http2_length = '0;
    size = '0;
    phase = '0;
    digits = '0;
    for (int q = 0; q < 32; q++) begin
      tls_length = tls_length | ({16{select[q]}} & {bytes[q+3], bytes[q+4]});
      http2_length = http2_length | ({24{select[q]}} & {bytes[q], bytes[q+1], bytes[q+2]});
      size = size | ({24{select[q]}} & chunk_size[q]);
      phase = phase | ({2{select[q]}} & chunk_phase[q]);
      digits = digits | ({3{select[q]}} & chunk_digits[q]);
    end
  end

endmodule
