// Header candidates at every byte offset of a beat, for each encoding
module pfd_lane_scan_b (
  input  logic [255:0]      data,
  input  logic [5:0]        count,
  input  logic [31:0]       hex,
  input  logic [31:0][3:0]  nibble,
  input  logic [31:0]       cr,
  input  logic [31:0]       lf,
  input  logic [31:0]       semicolon,
  input  logic [31:0][2:0]  run,
  input  logic [32:0][1:0]  ext_kind,
  input  logic [32:0][5:0]  ext_end,

  output logic [31:0][6:0]  tls_reach,
  output logic [31:0]       tls_zero,
  output logic [31:0][6:0]  http2_reach,
  output logic [31:0]       http2_zero,

  output logic [31:0][2:0]  chunk_kind,
  output logic [31:0][5:0]  chunk_end,
  output logic [31:0][6:0]  chunk_reach,
  output logic [31:0]       chunk_zero,
  output logic [31:0][5:0]  chunk_start,
  output logic [31:0]       line_fits,
  output logic [31:0]       chunk_end_line,
  output logic [31:0]       chunk_reach_line,
  output logic [31:0][23:0] chunk_size,
  output logic [31:0][1:0]  chunk_phase,
  output logic [31:0][2:0]  chunk_digits,
  output logic [32:0]       line_busy,

  output logic [2:0]        size_kind,
  output logic [5:0]        size_end,
  output logic [23:0]       size_value,
  output logic [2:0]        size_digits,
  output logic [1:0]        size_phase,
  output logic [1:0]        extension_kind,
  output logic [5:0]        extension_end,
  output logic              line_feed
);

  localparam logic [2:0] KIND_DONE = 3'd0;
  localparam logic [2:0] KIND_BAD = 3'd1;
  localparam logic [2:0] KIND_OVER = 3'd2;
  localparam logic [2:0] KIND_OPEN = 3'd3;
  localparam logic [2:0] KIND_MOVE = 3'd4;

  localparam logic [1:0] PHASE_LEAD = 2'd0;
  localparam logic [1:0] PHASE_SIZE = 2'd1;
  localparam logic [1:0] PHASE_EXT = 2'd2;
  localparam logic [1:0] PHASE_CR = 2'd3;

  function automatic logic [7:0] byte_at(input logic [255:0] beat, input int index);
    if (index < 32) begin
      return beat[8*index +: 8];
    end
    return 8'd0;
  endfunction

  function automatic logic [6:0] reach_of(input logic [5:0] header_end, input logic [23:0] length);
    logic [7:0] sum;
    if (length[23:7] != '0) begin
      return 7'd127;
    end
    sum = {2'd0, header_end} + {1'b0, length[6:0]};
    if (sum >= 8'd127) begin
      return 7'd127;
    end
    return sum[6:0];
  endfunction

  // Fixed headers
  always_comb begin
    for (int q = 0; q < 32; q++) begin
      logic [23:0] length;
      length = {8'd0, byte_at(data, q + 3), byte_at(data, q + 4)};
      tls_reach[q] = reach_of(6'(q + 5), length);
      tls_zero[q] = length == '0;

      length = {byte_at(data, q), byte_at(data, q + 1), byte_at(data, q + 2)};
      http2_reach[q] = reach_of(6'(q + 9), length);
      http2_zero[q] = length == '0;
    end

    // An empty header has no use for its reach, so it takes the place where its run of empty
    // headers ends instead, and a slot passes the whole run in one step. The run's end is chosen
    // among constants, so that only the last select follows the length adders.
    for (int q = 0; q < 32; q++) begin
      logic       going;
      logic [6:0] run_to;
      going = 1'b1;
      run_to = 7'(q + 5);
      for (int next = q; next < 32; next += 5) begin
        going = going && tls_zero[next] && 6'(next + 5) <= count;
        if (going) begin
          run_to = 7'(next + 5);
        end
      end
      if (tls_zero[q] && 6'(q + 5) <= count) begin
        tls_reach[q] = run_to;
      end
      going = 1'b1;
      run_to = 7'(q + 9);
      for (int next = q; next < 32; next += 9) begin
        going = going && http2_zero[next] && 6'(next + 9) <= count;
        if (going) begin
          run_to = 7'(next + 9);
        end
      end
      if (http2_zero[q] && 6'(q + 9) <= count) begin
        http2_reach[q] = run_to;
      end
    end
  end

  // Size line from each byte in the SIZE phase with no digit yet
  logic [32:0][2:0]  run_kind;
  logic [32:0][5:0]  run_end;
  logic [32:0][23:0] run_value;
  logic [32:0][2:0]  run_digits;
  logic [32:0][1:0]  run_phase;

  always_comb begin
    for (int x = 0; x < 33; x++) begin
      logic [2:0]  digits;
      logic [5:0]  stop;
      logic [23:0] window;
      digits = (x < 32) ? run[x] : 3'd0;
      stop = 6'(x) + 6'(digits);
      for (int j = 0; j < 6; j++) begin
        window[23-4*j -: 4] = (x + j < 32) ? nibble[x+j] : 4'd0;
      end
      run_value[x] = (digits == 3'd7) ? window : window >> (4 * (6 - int'(digits)));
      run_digits[x] = digits;
      run_phase[x] = PHASE_SIZE;
      run_kind[x] = KIND_BAD;
      run_end[x] = stop + 6'd1;
      if (digits == 3'd7) begin
        run_kind[x] = KIND_OVER;
        run_end[x] = 6'(x + 7);
      end else if (stop >= count) begin
        run_kind[x] = KIND_OPEN;
      end else if (cr[stop[4:0]]) begin
        run_end[x] = stop + 6'd2;
        if (stop + 6'd1 >= count) begin
          run_kind[x] = KIND_OPEN;
          run_phase[x] = PHASE_CR;
        end else if (lf[stop[4:0]+5'd1]) begin
          run_kind[x] = KIND_DONE;
        end else begin
          run_kind[x] = KIND_BAD;
        end
      end else if (semicolon[stop[4:0]]) begin
        run_end[x] = ext_end[stop+6'd1];
        case (ext_kind[stop+6'd1])
          2'd0: begin
            run_kind[x] = KIND_OPEN;
            run_phase[x] = PHASE_EXT;
          end
          2'd1: begin
            run_kind[x] = KIND_OPEN;
            run_phase[x] = PHASE_CR;
          end
          2'd2: run_kind[x] = KIND_DONE;
          default: run_kind[x] = KIND_BAD;
        endcase
      end
    end
  end

  // Fresh size line from each byte: up to two line ends are passed over in place
  logic [31:0][5:0] single_end;
  logic [31:0][6:0] single_reach;

  always_comb begin
    for (int q = 0; q < 32; q++) begin
      logic [2:0] lead;
      int         first;
      logic [2:0] line_end;
      for (int j = 0; j < 3; j++) begin
        line_end[j] = (q + j < 32) ? (cr[q+j] || lf[q+j]) : 1'b0;
      end
      lead = !line_end[0] ? 3'd0 : (!line_end[1] ? 3'd1 : 3'd2);
      first = q + int'(lead);

      chunk_size[q] = '0;
      chunk_digits[q] = '0;
      chunk_phase[q] = PHASE_LEAD;
      chunk_start[q] = 6'(first);
      if (&line_end) begin
        chunk_kind[q] = KIND_MOVE;
        single_end[q] = 6'(q + 3);
        chunk_start[q] = 6'd63;
      end else if (6'(first) >= count) begin
        chunk_kind[q] = KIND_OPEN;
        single_end[q] = count + 6'd1;
        chunk_start[q] = 6'd63;
      end else if (!hex[first]) begin
        chunk_kind[q] = KIND_BAD;
        single_end[q] = 6'(first + 1);
      end else begin
        chunk_kind[q] = run_kind[first];
        single_end[q] = (run_kind[first] == KIND_OPEN) ? count + 6'd1 : run_end[first];
        chunk_size[q] = run_value[first];
        chunk_digits[q] = run_digits[first];
        chunk_phase[q] = run_phase[first];
      end
      chunk_zero[q] = chunk_size[q] == '0;
      single_reach[q] = reach_of(single_end[q], chunk_size[q]);
    end
  end

  // Size lines that end in the beat by the byte they start at
  function automatic logic line_at(input logic [31:0] fits, input logic [6:0] place);
    return place < 7'd32 && fits[place[4:0]];
  endfunction

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      line_fits[p] = 6'(p) < count && chunk_kind[p] != KIND_OPEN;
    end
  end

  // Runs of empty size lines. A complete line ends in CR LF, so from an empty line the run goes on
  // at each CR LF after it until a line that is not empty starts there. A CR LF passed over in LEAD
  // lies before a line's digits, and the same line is read from there, so it never ends a run.
  logic [32:0] pair_end;
  logic [31:0] empty_line;
  logic [32:0] run_stop;

  always_comb begin
    pair_end[0] = 1'b0;
    pair_end[1] = 1'b0;
    for (int place = 2; place < 33; place++) begin
      pair_end[place] = cr[place-2] && lf[place-1];
    end
    for (int q = 0; q < 32; q++) begin
      empty_line[q] = chunk_kind[q] == KIND_DONE && chunk_zero[q];
    end
    run_stop[0] = 1'b0;
    run_stop[32] = 1'b1;
    for (int place = 1; place < 32; place++) begin
      run_stop[place] = 6'(place) >= count || (pair_end[place] && !empty_line[place]);
    end
  end

  // First stop after each byte, found by doubling, with the size line verdict there
  logic [31:0]      stop_found [6];
  logic [31:0][5:0] stop_place [6];
  logic [31:0]      stop_fits [6];

  always_comb begin
    for (int q = 0; q < 32; q++) begin
      stop_found[0][q] = run_stop[q+1];
      stop_place[0][q] = 6'(q + 1);
      stop_fits[0][q] = q < 31 && line_fits[q+1];
    end
    for (int level = 0; level < 5; level++) begin
      for (int q = 0; q < 32; q++) begin
        stop_found[level+1][q] = stop_found[level][q];
        stop_place[level+1][q] = stop_place[level][q];
        stop_fits[level+1][q] = stop_fits[level][q];
        if (!stop_found[level][q] && q + (1 << level) < 32) begin
          stop_found[level+1][q] = stop_found[level][q+(1<<level)];
          stop_place[level+1][q] = stop_place[level][q+(1<<level)];
          stop_fits[level+1][q] = stop_fits[level][q+(1<<level)];
        end
      end
    end
  end

  // Each candidate's ends with their verdicts, for the loop's decision whether a slot goes on. An
  // empty line takes the end of its run, where its length is zero, so its reach is the same place.
  always_comb begin
    for (int q = 0; q < 32; q++) begin
      chunk_end[q] = single_end[q];
      chunk_reach[q] = single_reach[q];
      chunk_end_line[q] = line_at(line_fits, {1'b0, single_end[q]});
      chunk_reach_line[q] = line_at(line_fits, single_reach[q]);
      if (empty_line[q]) begin
        chunk_end[q] = stop_place[5][q];
        chunk_reach[q] = {1'b0, stop_place[5][q]};
        chunk_end_line[q] = stop_fits[5][q];
        chunk_reach_line[q] = stop_fits[5][q];
      end
    end
  end

  // Size line under way at each place a level can close, for the length error of a close inside a
  // run. Looking back from the place, a byte that is not CR or LF before any CR LF end means that a
  // line's digits have started.
  logic [32:0] busy_found [7];
  logic [32:0] busy_value [7];

  always_comb begin
    busy_found[0][0] = 1'b0;
    busy_value[0][0] = 1'b0;
    for (int place = 1; place < 33; place++) begin
      logic body;
      body = !cr[place-1] && !lf[place-1];
      busy_found[0][place] = pair_end[place] || body;
      busy_value[0][place] = !pair_end[place] && body;
    end
    for (int level = 0; level < 6; level++) begin
      for (int place = 0; place < 33; place++) begin
        busy_found[level+1][place] = busy_found[level][place];
        busy_value[level+1][place] = busy_value[level][place];
        if (!busy_found[level][place] && place >= (1 << level)) begin
          busy_found[level+1][place] = busy_found[level][place-(1<<level)];
          busy_value[level+1][place] = busy_value[level][place-(1<<level)];
        end
      end
    end
    line_busy = busy_value[6];
  end

  // Continuations of a size line cut at the previous beat
  assign size_kind = run_kind[0];
  assign size_end = run_end[0];
  assign size_value = run_value[0];
  assign size_digits = run_digits[0];
  assign size_phase = run_phase[0];
  assign extension_kind = ext_kind[0];
  assign extension_end = ext_end[0];
  assign line_feed = lf[0];

endmodule
