// Header candidates of one byte offset of the beat, picked with a one-hot offset and AND-OR terms
module pfd_lane_pick (
  input  logic [31:0]       select,
  input  logic [31:0][6:0]  tls_reach,
  input  logic [31:0]       tls_zero,
  input  logic [31:0][6:0]  http2_reach,
  input  logic [31:0]       http2_zero,
  input  logic [31:0][2:0]  chunk_kind,
  input  logic [31:0][5:0]  chunk_end,
  input  logic [31:0][6:0]  chunk_reach,
  input  logic [31:0]       chunk_zero,
  input  logic [31:0][5:0]  chunk_start,
  input  logic [31:0][3:0]  line,

  output logic [6:0]        tls_reach_picked,
  output logic              tls_zero_picked,
  output logic [6:0]        http2_reach_picked,
  output logic              http2_zero_picked,
  output logic [2:0]        chunk_kind_picked,
  output logic [5:0]        chunk_end_picked,
  output logic [6:0]        chunk_reach_picked,
  output logic              chunk_zero_picked,
  output logic [5:0]        chunk_start_picked,
  output logic [3:0]        line_picked
);

  always_comb begin
    tls_reach_picked = '0;
    tls_zero_picked = '0;
    http2_reach_picked = '0;
    http2_zero_picked = '0;
    chunk_kind_picked = '0;
    chunk_end_picked = '0;
    chunk_reach_picked = '0;
    chunk_zero_picked = '0;
    chunk_start_picked = '0;
    line_picked = '0;
    for (int q = 0; q < 32; q++) begin
      tls_reach_picked = tls_reach_picked | ({7{select[q]}} & tls_reach[q]);
      tls_zero_picked = tls_zero_picked | (select[q] & tls_zero[q]);
      http2_reach_picked = http2_reach_picked | ({7{select[q]}} & http2_reach[q]);
      http2_zero_picked = http2_zero_picked | (select[q] & http2_zero[q]);
      chunk_kind_picked = chunk_kind_picked | ({3{select[q]}} & chunk_kind[q]);
      chunk_end_picked = chunk_end_picked | ({6{select[q]}} & chunk_end[q]);
      chunk_reach_picked = chunk_reach_picked | ({7{select[q]}} & chunk_reach[q]);
      chunk_zero_picked = chunk_zero_picked | (select[q] & chunk_zero[q]);
      chunk_start_picked = chunk_start_picked | ({6{select[q]}} & chunk_start[q]);
      line_picked = line_picked | ({4{select[q]}} & line[q]);
    end
  end

endmodule
