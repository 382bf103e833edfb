// One header slot of the state loop: the header at the current level runs to its end or is cut off
// by the close of the innermost level. Offsets are counted in bytes from the start of the beat, so a
// level with reach r closes on byte r-1 and the byte after a header ending on byte e is e+1. Level
// reach is exact below 95, and 127 stands for any level at least 95 bytes away. The levels that
// close together come from the cascade inputs, and the values for the next beat are formed here
// beside the compares.
module pfd_lane_hop (
  input  logic              active_in,
  input  logic [5:0]        position_in,
  input  logic [31:0]       pick_select,
  input  logic [3:0]        depth_in,
  input  logic [2:0]        encoding_in,
  input  logic [6:0]        outer_in,
  input  logic [7:0][6:0]   reach_in,
  input  logic [7:0]        same_in,
  input  logic [7:0]        line_in,
  input  logic [3:0]        closed_depth,
  input  logic [2:0]        closed_encoding,
  input  logic [6:0]        closed_outer,
  input  logic              closed_near,
  input  logic              closed_line,
  input  logic [7:0][2:0]   codes,
  input  logic [3:0]        levels,
  input  logic [5:0]        count,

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
  input  logic [32:0]       line_busy,

  input  logic              resume,
  input  logic [2:0]        resume_kind,
  input  logic [5:0]        resume_end,
  input  logic [6:0]        resume_reach,
  input  logic              resume_zero,
  input  logic              resume_end_line,
  input  logic              resume_reach_line,

  output logic              active_out,
  output logic [5:0]        position_out,
  output logic [3:0]        depth_out,
  output logic [2:0]        encoding_out,
  output logic [6:0]        outer_out,
  output logic [7:0][6:0]   reach_out,
  output logic [7:0]        same_out,
  output logic [7:0]        line_out,

  output logic [2:0]        encoding,
  output logic [5:0]        header_end,
  output logic              opened,
  output logic              undecided,
  output logic              cut,
  output logic [6:0]        unit_reach,
  output logic              stopped_in_header,
  output logic              stopped_after,
  output logic              skip_out,
  output logic              error_chunk,
  output logic              error_overflow,
  output logic              error_length,
  output logic              same_new,
  output logic [6:0]        unit_reach_advanced,
  output logic              window_beyond,
  output logic [4:0]        window_length
);

  localparam logic [2:0] KIND_DONE = 3'd0;
  localparam logic [2:0] KIND_BAD = 3'd1;
  localparam logic [2:0] KIND_OVER = 3'd2;
  localparam logic [2:0] KIND_OPEN = 3'd3;
  localparam logic [2:0] KIND_MOVE = 3'd4;

  localparam logic [2:0] ENC_CHUNKED = 3'd1;
  localparam logic [2:0] ENC_HTTP2 = 3'd2;
  localparam logic [2:0] ENC_TLS = 3'd3;

  logic [6:0] outer;

  assign encoding = encoding_in;
  assign outer = outer_in;

  // Candidate at the offset where the slot starts
  logic        tls_open_picked;
  logic        http2_open_picked;

  // A fixed header runs past the beat when it ends beyond the count
  assign tls_open_picked = {1'b0, position_in} + 7'd5 > {1'b0, count};
  assign http2_open_picked = {1'b0, position_in} + 7'd9 > {1'b0, count};
  logic [6:0]  tls_reach_picked;
  logic        tls_zero_picked;
  logic [6:0]  http2_reach_picked;
  logic        http2_zero_picked;
  logic [2:0]  chunk_kind_picked;
  logic [5:0]  chunk_end_picked;
  logic [6:0]  chunk_reach_picked;
  logic        chunk_zero_picked;
  logic [5:0]  chunk_start_picked;
  logic [3:0]  line_picked;

  pfd_lane_pick u_pick (
    .select             (pick_select),
    .tls_reach          (tls_reach),
    .tls_zero           (tls_zero),
    .http2_reach        (http2_reach),
    .http2_zero         (http2_zero),
    .chunk_kind         (chunk_kind),
    .chunk_end          (chunk_end),
    .chunk_reach        (chunk_reach),
    .chunk_zero         (chunk_zero),
    .chunk_start        (chunk_start),
    .line               (line),
    .tls_reach_picked   (tls_reach_picked),
    .tls_zero_picked    (tls_zero_picked),
    .http2_reach_picked (http2_reach_picked),
    .http2_zero_picked  (http2_zero_picked),
    .chunk_kind_picked  (chunk_kind_picked),
    .chunk_end_picked   (chunk_end_picked),
    .chunk_reach_picked (chunk_reach_picked),
    .chunk_zero_picked  (chunk_zero_picked),
    .chunk_start_picked (chunk_start_picked),
    .line_picked        (line_picked)
  );

  logic [2:0] nested_encoding;

  assign nested_encoding = codes[depth_in[2:0]+3'd1];

  // A slot that ends where a header starts that cannot end in the beat stops there itself, unless
  // the level around that header closes in the beat. Such a header needs no slot until the next
  // beat. Each end is compared against the count and against the last offsets from which a TLS
  // (count - 5) or HTTP/2 (count - 9) header still ends in the beat, and the encoding then picks
  // one result, which keeps the encoding select off the compares.
  logic [6:0] tls_last;
  logic [6:0] http2_last;

  assign tls_last = {1'b0, count} - 7'd5;
  assign http2_last = {1'b0, count} - 7'd9;

  function automatic logic [2:0] fits(input logic [6:0] offset, input logic [5:0] bytes,
                                      input logic [6:0] tls_end, input logic [6:0] http2_end);
    return {offset < {1'b0, bytes},
            !http2_end[6] && offset <= http2_end,
            !tls_end[6] && offset <= tls_end};
  endfunction

  // A chunk size line is judged by the scanner's kind at the place it starts, which the loop
  // brings along with each place (line), so that no candidate is picked a second time here.
  function automatic logic room(input logic [2:0] code, input logic [2:0] fit, input logic size_line);
    if (code == ENC_TLS) begin
      return fit[0];
    end
    if (code == ENC_HTTP2) begin
      return fit[1];
    end
    if (code == ENC_CHUNKED) begin
      return size_line;
    end
    return fit[2];
  endfunction

  logic [2:0] outer_fits;

  assign outer_fits = fits(outer_in, count, tls_last, http2_last);

  // An empty header's reach is where its run of empty headers ends, so a close before that end may
  // fall between two of them and cut no header. For a size line the scanner marks the places where
  // one is under way.
  function automatic logic between_headers(input logic [5:0] distance, input int size);
    logic hit;
    hit = 1'b0;
    for (int place = size; place < 32; place += size) begin
      hit = hit || distance == 6'(place);
    end
    return hit;
  endfunction

  logic line_busy_at;

  assign line_busy_at = outer <= 7'd32 && line_busy[outer[5:0]];

  // The header is worked out for TLS, HTTP/2, a chunk size line and a resumed header side by side,
  // and the encoding picks one result at the end, so that the encoding select stays off the compares.
  localparam int ALT_TLS = 0;
  localparam int ALT_HTTP2 = 1;
  localparam int ALT_CHUNK = 2;
  localparam int ALT_RESUME = 3;

  logic [3:0]      alt_active_out;
  logic [3:0][5:0] alt_position_out;
  logic [3:0][3:0] alt_depth_out;
  logic [3:0][2:0] alt_encoding_out;
  logic [3:0][6:0] alt_outer_out;
  logic [3:0][5:0] alt_header_end;
  logic [3:0]      alt_opened;
  logic [3:0]      alt_undecided;
  logic [3:0]      alt_cut;
  logic [3:0][6:0] alt_unit_reach;
  logic [3:0]      alt_same;
  logic [3:0]      alt_line;
  logic [3:0]      alt_stopped;
  logic [3:0]      alt_stopped_after;
  logic [3:0]      alt_skip;
  logic [3:0]      alt_error_chunk;
  logic [3:0]      alt_error_overflow;
  logic [3:0]      alt_error_length;
  logic [3:0][6:0] alt_unit_reach_advanced;
  logic [3:0]      alt_window_beyond;
  logic [3:0][4:0] alt_window_length;

  for (genvar alt = 0; alt < 4; alt++) begin : g_alt
    logic [2:0] kind;
    logic [5:0] stop;
    logic [6:0] reach;
    logic       zero;
    logic [5:0] progress;
    logic [6:0] header_stop;
    logic       close_first;
    logic       stop_hit;
    logic       stop_inside;
    logic       outer_far;
    logic       far_cut;
    logic [5:0] unit_close;
    logic       close_within;
    logic       close_inside;
    logic [6:0] reach_after;
    logic       outer_goes_on;
    logic       reach_goes_on;
    logic       stop_goes_on;
    logic       nested_goes_on;
    logic [2:0] reach_fits;
    logic [2:0] stop_fits;
    logic       stop_line;
    logic       reach_line;
    logic [2:0] own_code;
    logic       close_clean;

    always_comb begin
      case (alt)
        ALT_TLS: begin
          kind = tls_open_picked ? KIND_OPEN : KIND_DONE;
          stop = tls_zero_picked ? tls_reach_picked[5:0] : position_in + 6'd5;
          reach = tls_reach_picked;
          zero = tls_zero_picked;
          progress = position_in;
          close_clean = between_headers(outer[5:0] - position_in, 5);
          stop_line = line_picked[0];
          reach_line = 1'b0;
        end
        ALT_HTTP2: begin
          kind = http2_open_picked ? KIND_OPEN : KIND_DONE;
          stop = http2_zero_picked ? http2_reach_picked[5:0] : position_in + 6'd9;
          reach = http2_reach_picked;
          zero = http2_zero_picked;
          progress = position_in;
          close_clean = between_headers(outer[5:0] - position_in, 9);
          stop_line = line_picked[1];
          reach_line = 1'b0;
        end
        ALT_CHUNK: begin
          kind = chunk_kind_picked;
          stop = chunk_end_picked;
          reach = chunk_reach_picked;
          zero = chunk_zero_picked;
          progress = chunk_start_picked;
          close_clean = !line_busy_at;
          stop_line = line_picked[2];
          reach_line = line_picked[3];
        end
        default: begin
          kind = resume_kind;
          stop = resume_end;
          reach = resume_reach;
          zero = resume_zero;
          progress = 6'd0;
          close_clean = 1'b0;
          stop_line = resume_end_line;
          reach_line = resume_reach_line;
        end
      endcase
      header_stop = {1'b0, stop};
      if (kind == KIND_OPEN && alt != ALT_CHUNK) begin
        stop = count + 6'd1;
      end
    end

    always_comb begin
      if (alt == ALT_CHUNK || alt == ALT_RESUME) begin
        close_first = (kind == KIND_MOVE) ? (outer <= {1'b0, stop}) : (outer < {1'b0, stop});
        stop_hit = outer == {1'b0, stop};
        stop_inside = stop < count;
      end else if (kind == KIND_OPEN) begin
        close_first = outer <= {1'b0, count};
        stop_hit = 1'b0;
        stop_inside = 1'b0;
      end else begin
        close_first = outer < header_stop;
        stop_hit = outer == header_stop;
        stop_inside = header_stop < {1'b0, count};
      end
    end

    assign outer_far = outer == 7'd127;
    assign far_cut = outer_far && depth_in != 4'd0 && reach >= 7'd95;
    assign unit_close = 6'((reach < outer) ? reach : outer);

    // Compares on the nearer of the two ends, taken on each end so that they run beside the min
    assign close_within = reach <= {1'b0, count} || outer <= {1'b0, count};
    assign close_inside = reach < {1'b0, count} || outer < {1'b0, count};

    // Whether the slot goes on after each place it can end: the next header ends in the beat, or
    // the level around it closes in the beat. Each alternative but the resumed header is taken only
    // for its own encoding, so its encoding is a constant here and the unused compares drop out.
    assign own_code = (alt == ALT_TLS) ? ENC_TLS : (alt == ALT_HTTP2) ? ENC_HTTP2 : (alt == ALT_CHUNK) ? ENC_CHUNKED : encoding_in;
    assign reach_fits = fits(reach, count, tls_last, http2_last);
    assign stop_fits = fits({1'b0, stop}, count, tls_last, http2_last);
    assign outer_goes_on = room(closed_encoding, outer_fits, closed_line) || (outer_fits[2] && closed_near);
    assign reach_goes_on = room(own_code, reach_fits, reach_line) || (reach_fits[2] && outer <= {1'b0, count});
    assign stop_goes_on = stop_hit ? room(closed_encoding, stop_fits, closed_line) || (stop_inside && closed_near)
                                   : room(own_code, stop_fits, stop_line) || (stop_inside && outer <= {1'b0, count});
    assign nested_goes_on = room(nested_encoding, stop_fits, stop_line) || (stop_inside && close_within);
    assign alt_line[alt] = reach_line;
    assign alt_header_end[alt] = stop;
    assign alt_opened[alt] = active_in && !close_first && kind == KIND_DONE && !zero && !stop_hit;
    assign alt_undecided[alt] = alt_opened[alt] && far_cut;
    assign alt_cut[alt] = !outer_far && reach > outer;
    assign alt_unit_reach[alt] = far_cut ? 7'd127 : (alt_cut[alt] ? outer : reach);
    assign alt_same[alt] = !outer_far && reach >= outer;

    // Values for the next beat, formed beside the cut compare
    logic [6:0] outer_kept;
    logic [6:0] reach_kept;

    assign outer_kept = outer - {1'b0, stop};
    assign reach_kept = reach - {1'b0, stop};

    // An undecided cut is settled in the full lengths only in the next cycle, which may already
    // work on the next beat. The level's reach after this beat is therefore left at its own unit's,
    // and the loop takes the nearer of it and the enclosing level's at the start of that beat.
    logic [7:0] far_limit;

    assign reach_after = reach - {1'b0, count};
    assign far_limit = 8'd95 + {2'd0, count};

    always_comb begin
      if (far_cut) begin
        if ({1'b0, reach} >= far_limit) begin
          alt_unit_reach_advanced[alt] = 7'd127;
        end else begin
          alt_unit_reach_advanced[alt] = reach_after;
        end
        alt_window_beyond[alt] = {1'b0, stop} + 7'd16 > {1'b0, count};
        alt_window_length[alt] = 5'd16;
      end else if (!alt_cut[alt] && reach == 7'd127) begin
        alt_unit_reach_advanced[alt] = 7'd127;
        alt_window_beyond[alt] = {1'b0, stop} + 7'd16 > {1'b0, count};
        alt_window_length[alt] = 5'd16;
      end else if (alt_cut[alt]) begin
        alt_unit_reach_advanced[alt] = outer - {1'b0, count};
        alt_window_beyond[alt] = outer > {1'b0, count} && {1'b0, stop} + 7'd16 > {1'b0, count};
        alt_window_length[alt] = (outer_kept > 7'd16) ? 5'd16 : outer_kept[4:0];
      end else begin
        alt_unit_reach_advanced[alt] = reach - {1'b0, count};
        alt_window_beyond[alt] = reach > {1'b0, count} && {1'b0, stop} + 7'd16 > {1'b0, count};
        alt_window_length[alt] = (reach_kept > 7'd16) ? 5'd16 : reach_kept[4:0];
      end
    end

    always_comb begin
      alt_active_out[alt] = 1'b0;
      alt_position_out[alt] = stop;
      alt_depth_out[alt] = depth_in;
      alt_encoding_out[alt] = encoding_in;
      alt_outer_out[alt] = outer_in;
      alt_stopped[alt] = 1'b0;
      alt_stopped_after[alt] = 1'b0;
      alt_skip[alt] = 1'b0;
      alt_error_chunk[alt] = 1'b0;
      alt_error_overflow[alt] = 1'b0;
      alt_error_length[alt] = 1'b0;

      if (!active_in) begin
        alt_position_out[alt] = position_in;
      end else if (close_first) begin
        alt_error_length[alt] = outer > {1'b0, progress} && !close_clean;
        alt_position_out[alt] = outer[5:0];
        alt_depth_out[alt] = closed_depth;
        alt_encoding_out[alt] = closed_encoding;
        alt_outer_out[alt] = closed_outer;
        alt_active_out[alt] = outer_goes_on;
        alt_stopped_after[alt] = outer < {1'b0, count} && !outer_goes_on;
      end else begin
        case (kind)
          KIND_OPEN: begin
            alt_stopped[alt] = 1'b1;
          end
          KIND_MOVE: begin
            alt_active_out[alt] = stop_inside;
          end
          KIND_BAD, KIND_OVER: begin
            alt_error_chunk[alt] = kind == KIND_BAD;
            alt_error_overflow[alt] = kind == KIND_OVER;
            if (depth_in != 4'd0 && outer <= {1'b0, count}) begin
              alt_position_out[alt] = outer[5:0];
              alt_depth_out[alt] = closed_depth;
              alt_encoding_out[alt] = closed_encoding;
              alt_outer_out[alt] = closed_outer;
              alt_active_out[alt] = outer_goes_on;
              alt_stopped_after[alt] = outer < {1'b0, count} && !outer_goes_on;
            end else begin
              alt_skip[alt] = 1'b1;
            end
          end
          default: begin
            if (zero || stop_hit) begin
              alt_error_length[alt] = !zero;
              if (stop_hit) begin
                alt_depth_out[alt] = closed_depth;
                alt_encoding_out[alt] = closed_encoding;
                alt_outer_out[alt] = closed_outer;
              end
              alt_active_out[alt] = stop_goes_on;
              alt_stopped_after[alt] = stop_inside && !stop_goes_on;
            end else if (depth_in + 4'd1 < levels) begin
              alt_depth_out[alt] = depth_in + 4'd1;
              alt_encoding_out[alt] = nested_encoding;
              alt_outer_out[alt] = alt_unit_reach[alt];
              alt_active_out[alt] = nested_goes_on;
              alt_stopped_after[alt] = stop_inside && !nested_goes_on;
            end else if (close_within) begin
              alt_position_out[alt] = unit_close;
              if (reach >= outer) begin
                alt_depth_out[alt] = closed_depth;
                alt_encoding_out[alt] = closed_encoding;
                alt_outer_out[alt] = closed_outer;
              end
              alt_active_out[alt] = (reach >= outer) ? outer_goes_on : reach_goes_on;
              alt_stopped_after[alt] = close_inside && !alt_active_out[alt];
            end else begin
              alt_depth_out[alt] = depth_in + 4'd1;
            end
          end
        endcase
      end
    end
  end

  logic [1:0] alt_picked;

  always_comb begin
    if (resume) begin
      alt_picked = 2'(ALT_RESUME);
    end else if (encoding == ENC_CHUNKED) begin
      alt_picked = 2'(ALT_CHUNK);
    end else if (encoding == ENC_HTTP2) begin
      alt_picked = 2'(ALT_HTTP2);
    end else begin
      alt_picked = 2'(ALT_TLS);
    end
  end

  assign active_out = alt_active_out[alt_picked];
  assign position_out = alt_position_out[alt_picked];
  assign depth_out = alt_depth_out[alt_picked];
  assign encoding_out = alt_encoding_out[alt_picked];
  assign outer_out = alt_outer_out[alt_picked];
  assign header_end = alt_header_end[alt_picked];
  assign opened = alt_opened[alt_picked];
  assign undecided = alt_undecided[alt_picked];
  assign cut = alt_cut[alt_picked];
  assign unit_reach = alt_unit_reach[alt_picked];
  assign stopped_in_header = alt_stopped[alt_picked];
  assign stopped_after = alt_stopped_after[alt_picked];
  assign skip_out = alt_skip[alt_picked];
  assign error_chunk = alt_error_chunk[alt_picked];
  assign error_overflow = alt_error_overflow[alt_picked];
  assign error_length = alt_error_length[alt_picked];
  assign same_new = alt_same[alt_picked];
  assign unit_reach_advanced = alt_unit_reach_advanced[alt_picked];
  assign window_beyond = alt_window_beyond[alt_picked];
  assign window_length = alt_window_length[alt_picked];

  always_comb begin
    reach_out = reach_in;
    same_out = same_in;
    line_out = line_in;
    if (opened) begin
      reach_out[depth_in[2:0]] = unit_reach;
      same_out[depth_in[2:0]] = alt_same[alt_picked];
      line_out[depth_in[2:0]] = alt_line[alt_picked];
    end
  end

endmodule
