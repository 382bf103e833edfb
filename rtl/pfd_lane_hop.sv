// One header slot of the state loop: the header at the current level runs to its end or is cut off
// by the close of the innermost level. Offsets are counted in bytes from the start of the beat, so a
// level with reach r closes on byte r-1 and the byte after a header ending on byte e is e+1. Level
// reach is exact below 95, and 127 stands for any level at least 95 bytes away.
module pfd_lane_hop (
  input  logic              active_in,
  input  logic [5:0]        position_in,
  input  logic [3:0]        depth_in,
  input  logic [2:0]        encoding_in,
  input  logic [6:0]        outer_in,
  input  logic [7:0][6:0]   reach_in,
  input  logic [7:0][2:0]   codes,
  input  logic [3:0]        levels,
  input  logic [5:0]        count,

  input  logic [31:0]       tls_open,
  input  logic [31:0][6:0]  tls_reach,
  input  logic [31:0]       tls_zero,
  input  logic [31:0]       http2_open,
  input  logic [31:0][6:0]  http2_reach,
  input  logic [31:0]       http2_zero,
  input  logic [31:0][2:0]  chunk_kind,
  input  logic [31:0][5:0]  chunk_end,
  input  logic [31:0][6:0]  chunk_reach,
  input  logic [31:0]       chunk_zero,
  input  logic [31:0][5:0]  chunk_start,

  input  logic              resume,
  input  logic [2:0]        resume_kind,
  input  logic [5:0]        resume_end,
  input  logic [6:0]        resume_reach,
  input  logic              resume_zero,

  output logic              active_out,
  output logic [5:0]        position_out,
  output logic [3:0]        depth_out,
  output logic [2:0]        encoding_out,
  output logic [6:0]        outer_out,
  output logic [7:0][6:0]   reach_out,

  output logic [2:0]        encoding,
  output logic [5:0]        header_end,
  output logic              opened,
  output logic              undecided,
  output logic              cut,
  output logic [6:0]        unit_reach,
  output logic              stopped_in_header,
  output logic              skip_out,
  output logic              error_chunk,
  output logic              error_overflow,
  output logic              error_length
);

  localparam logic [2:0] KIND_DONE = 3'd0;
  localparam logic [2:0] KIND_BAD = 3'd1;
  localparam logic [2:0] KIND_OVER = 3'd2;
  localparam logic [2:0] KIND_OPEN = 3'd3;
  localparam logic [2:0] KIND_MOVE = 3'd4;

  localparam logic [2:0] ENC_CHUNKED = 3'd1;
  localparam logic [2:0] ENC_HTTP2 = 3'd2;

  logic [4:0] index;
  logic [2:0] kind;
  logic [5:0] stop;
  logic [6:0] reach;
  logic       zero;
  logic [5:0] progress;
  logic [6:0] outer;
  logic [3:0] closed_depth;

  assign index = position_in[4:0];
  assign encoding = encoding_in;
  assign outer = outer_in;

  // Candidate at the current offset. The offset is decoded first and the candidates are picked
  // with AND-OR terms, which keeps the wide fanout of the offset off a binary mux tree.
  logic [31:0] pick;
  logic [2:0]  chunk_kind_picked;
  logic [5:0]  chunk_end_picked;
  logic [6:0]  chunk_reach_picked;
  logic        chunk_zero_picked;
  logic [5:0]  chunk_start_picked;
  logic        tls_open_picked;
  logic [6:0]  tls_reach_picked;
  logic        tls_zero_picked;
  logic        http2_open_picked;
  logic [6:0]  http2_reach_picked;
  logic        http2_zero_picked;

  always_comb begin
    chunk_kind_picked = '0;
    chunk_end_picked = '0;
    chunk_reach_picked = '0;
    chunk_zero_picked = '0;
    chunk_start_picked = '0;
    tls_open_picked = '0;
    tls_reach_picked = '0;
    tls_zero_picked = '0;
    http2_open_picked = '0;
    http2_reach_picked = '0;
    http2_zero_picked = '0;
    for (int q = 0; q < 32; q++) begin
      pick[q] = index == 5'(q);
      chunk_kind_picked = chunk_kind_picked | ({3{pick[q]}} & chunk_kind[q]);
      chunk_end_picked = chunk_end_picked | ({6{pick[q]}} & chunk_end[q]);
      chunk_reach_picked = chunk_reach_picked | ({7{pick[q]}} & chunk_reach[q]);
      chunk_zero_picked = chunk_zero_picked | (pick[q] & chunk_zero[q]);
      chunk_start_picked = chunk_start_picked | ({6{pick[q]}} & chunk_start[q]);
      tls_open_picked = tls_open_picked | (pick[q] & tls_open[q]);
      tls_reach_picked = tls_reach_picked | ({7{pick[q]}} & tls_reach[q]);
      tls_zero_picked = tls_zero_picked | (pick[q] & tls_zero[q]);
      http2_open_picked = http2_open_picked | (pick[q] & http2_open[q]);
      http2_reach_picked = http2_reach_picked | ({7{pick[q]}} & http2_reach[q]);
      http2_zero_picked = http2_zero_picked | (pick[q] & http2_zero[q]);
    end
  end

  always_comb begin
    if (encoding == ENC_CHUNKED) begin
      kind = chunk_kind_picked;
      stop = chunk_end_picked;
      reach = chunk_reach_picked;
      zero = chunk_zero_picked;
      progress = chunk_start_picked;
    end else if (encoding == ENC_HTTP2) begin
      kind = http2_open_picked ? KIND_OPEN : KIND_DONE;
      stop = position_in + 6'd9;
      reach = http2_reach_picked;
      zero = http2_zero_picked;
      progress = position_in;
    end else begin
      kind = tls_open_picked ? KIND_OPEN : KIND_DONE;
      stop = position_in + 6'd5;
      reach = tls_reach_picked;
      zero = tls_zero_picked;
      progress = position_in;
    end
    if (resume) begin
      kind = resume_kind;
      stop = resume_end;
      reach = resume_reach;
      zero = resume_zero;
      progress = 6'd0;
    end
    if (kind == KIND_OPEN && (encoding != ENC_CHUNKED || resume)) begin
      stop = count + 6'd1;
    end
  end

  // Depth left when the innermost level closes, with the encoding and outer reach that follow
  logic [2:0] closed_encoding;
  logic [6:0] closed_outer;
  logic [2:0] nested_encoding;

  always_comb begin
    closed_depth = 4'd0;
    for (int i = 0; i < 8; i++) begin
      if (4'(i + 1) < depth_in && reach_in[i] > outer) begin
        closed_depth = 4'(i + 1);
      end
    end
    closed_encoding = codes[closed_depth[2:0]];
    closed_outer = 7'd127;
    if (closed_depth != 4'd0) begin
      closed_outer = reach_in[closed_depth[2:0]-3'd1];
    end
    nested_encoding = codes[depth_in[2:0]+3'd1];
  end

  assign header_end = stop;

  // Header end against the close of the innermost level. Fixed headers end at a known offset, so
  // their compares start before the candidate is selected.
  logic       close_first;
  logic       stop_hit;
  logic       stop_inside;
  logic       outer_far;
  logic [6:0] unit_close;
  logic [6:0] fixed_stop;
  logic [6:0] chunk_stop;

  assign fixed_stop = {1'b0, position_in} + ((encoding == ENC_HTTP2) ? 7'd9 : 7'd5);
  assign chunk_stop = resume ? ((resume_kind == KIND_OPEN) ? {1'b0, count} + 7'd1 : {1'b0, resume_end}) : {1'b0, chunk_end_picked};

  always_comb begin
    if (resume || encoding == ENC_CHUNKED) begin
      close_first = (kind == KIND_MOVE) ? (outer <= chunk_stop) : (outer < chunk_stop);
      stop_hit = outer == chunk_stop;
      stop_inside = chunk_stop < {1'b0, count};
    end else if (kind == KIND_OPEN) begin
      close_first = outer <= {1'b0, count};
      stop_hit = 1'b0;
      stop_inside = 1'b0;
    end else begin
      close_first = outer < fixed_stop;
      stop_hit = outer == fixed_stop;
      stop_inside = fixed_stop < {1'b0, count};
    end
  end

  assign opened = active_in && !close_first && kind == KIND_DONE && !zero && !stop_hit;
  assign unit_close = (reach < outer) ? reach : outer;

  // Cut of a new unit at its enclosing level: exact unless both ends are far
  logic far_cut;

  assign outer_far = outer == 7'd127;
  assign far_cut = outer_far && depth_in != 4'd0 && reach >= 7'd95;
  assign undecided = opened && far_cut;
  assign cut = !outer_far && reach > outer;
  assign unit_reach = far_cut ? 7'd127 : (cut ? outer : reach);

  always_comb begin
    active_out = 1'b0;
    position_out = stop;
    depth_out = depth_in;
    encoding_out = encoding_in;
    outer_out = outer_in;
    reach_out = reach_in;
    stopped_in_header = 1'b0;
    skip_out = 1'b0;
    error_chunk = 1'b0;
    error_overflow = 1'b0;
    error_length = 1'b0;

    if (!active_in) begin
      position_out = position_in;
    end else if (close_first) begin
      error_length = outer > {1'b0, progress};
      position_out = outer[5:0];
      depth_out = closed_depth;
      encoding_out = closed_encoding;
      outer_out = closed_outer;
      active_out = outer < {1'b0, count};
    end else begin
      case (kind)
        KIND_OPEN: begin
          stopped_in_header = 1'b1;
        end
        KIND_MOVE: begin
          active_out = stop_inside;
        end
        KIND_BAD, KIND_OVER: begin
          error_chunk = kind == KIND_BAD;
          error_overflow = kind == KIND_OVER;
          if (depth_in != 4'd0 && outer <= {1'b0, count}) begin
            position_out = outer[5:0];
            depth_out = closed_depth;
            encoding_out = closed_encoding;
            outer_out = closed_outer;
            active_out = outer < {1'b0, count};
          end else begin
            skip_out = 1'b1;
          end
        end
        default: begin
          if (zero || stop_hit) begin
            error_length = !zero;
            if (stop_hit) begin
              depth_out = closed_depth;
              encoding_out = closed_encoding;
              outer_out = closed_outer;
            end
            active_out = stop_inside;
          end else begin
            reach_out[depth_in[2:0]] = unit_reach;
            if (depth_in + 4'd1 < levels) begin
              depth_out = depth_in + 4'd1;
              encoding_out = nested_encoding;
              outer_out = unit_reach;
              active_out = stop_inside;
            end else if (unit_close <= {1'b0, count}) begin
              position_out = unit_close[5:0];
              if (reach >= outer) begin
                depth_out = closed_depth;
                encoding_out = closed_encoding;
                outer_out = closed_outer;
              end
              active_out = unit_close < {1'b0, count};
            end else begin
              depth_out = depth_in + 4'd1;
            end
          end
        end
      endcase
    end
  end

endmodule
