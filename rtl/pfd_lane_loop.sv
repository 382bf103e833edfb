// State loop of the lane. Each cycle it advances one flow over the beat in the last scanner
// register: continuations of owed windows first, one a cycle, then up to HEADER_SLOTS header slots
// in series, each taking one header to its end with the closes around it. A beat that needs more
// slots stays and resumes where it stopped. The first slot is formed both from where the beat
// stands and from the innermost close, so that only selects follow the start logic. The slots
// work on small reach values, and full lengths and window ends are settled in the next cycle.
module pfd_lane_loop #(
  parameter int HEADER_SLOTS = 2
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic                        go,
  input  logic [7:0]                  extract,

  input  logic                        beat_last,
  input  logic [5:0]                  count,
  input  logic [255:0]                data,
  input  logic                        first_cycle,
  input  logic                        use_saved,
  input  logic                        held,

  input  logic [31:0][6:0]            tls_reach,
  input  logic [31:0]                 tls_zero,
  input  logic [31:0][6:0]            http2_reach,
  input  logic [31:0]                 http2_zero,
  input  logic [31:0][2:0]            chunk_kind,
  input  logic [31:0][5:0]            chunk_end,
  input  logic [31:0][6:0]            chunk_reach,
  input  logic [31:0]                 chunk_zero,
  input  logic [31:0][5:0]            chunk_start,
  input  logic [31:0]                 line_fits,
  input  logic [31:0]                 chunk_end_line,
  input  logic [31:0]                 chunk_reach_line,
  input  logic [31:0][23:0]           chunk_size,
  input  logic [31:0][1:0]            chunk_phase,
  input  logic [31:0][2:0]            chunk_digits,
  input  logic [32:0]                 line_busy,
  input  logic [31:0][23:0]           last_chunk_size,
  input  logic [31:0][1:0]            last_chunk_phase,
  input  logic [31:0][2:0]            last_chunk_digits,
  input  logic [2:0]                  size_kind,
  input  logic [5:0]                  size_end,
  input  logic [23:0]                 size_value,
  input  logic [2:0]                  size_digits,
  input  logic [1:0]                  size_phase,
  input  logic [1:0]                  extension_kind,
  input  logic [5:0]                  extension_end,
  input  logic                        line_feed,

  input  logic [23:0]                 saved_program,
  input  logic [3:0]                  saved_levels,
  input  logic [3:0]                  saved_depth,
  input  logic                        saved_skip,
  input  logic [29:0]                 saved_header,
  input  logic [7:0][23:0]            saved_remaining,
  input  logic [7:0][6:0]             saved_reach,
  input  logic [7:0]                  saved_same,
  input  logic [6:0]                  saved_inner,
  input  logic [7:0][4:0]             saved_owed,

  output logic                        done,
  output logic [HEADER_SLOTS:0]       desc_valid,
  output logic [HEADER_SLOTS:0][16:0] desc,
  output logic [$clog2(HEADER_SLOTS+1)-1:0] error_chunk,
  output logic [$clog2(HEADER_SLOTS+2)-1:0] error_length,
  output logic [$clog2(HEADER_SLOTS+1)-1:0] error_overflow,

  output logic [23:0]                 context_program,
  output logic [3:0]                  context_levels,
  output logic [3:0]                  context_depth,
  output logic                        context_skip,
  output logic [29:0]                 context_header,
  output logic [7:0][23:0]            context_remaining,
  output logic [7:0][6:0]             context_reach,
  output logic [7:0]                  context_same,
  output logic [6:0]                  context_inner,
  output logic [7:0][4:0]             context_owed
);

  localparam int HS = HEADER_SLOTS;
  localparam int ERROR_BITS = $clog2(HS + 2);
  localparam int SLOT_ERROR_BITS = $clog2(HS + 1);

  localparam logic [2:0] ENC_HTTP2 = 3'd2;
  localparam logic [2:0] ENC_TLS = 3'd3;

  localparam logic [6:0] FAR = 7'd127;
  localparam logic [6:0] EXACT_LIMIT = 7'd95;

  // Reach after the beat of a level that was far. Its length is compared against the limit plus
  // the count, so that no full-width subtract comes before the compare.
  function automatic logic [6:0] near_reach(input logic [24:0] length, input logic [5:0] beat);
    if (length[24:7] != '0 || {1'b0, length[6:0]} >= {1'b0, EXACT_LIMIT} + {2'd0, beat}) begin
      return FAR;
    end
    return length[6:0] - {1'b0, beat};
  endfunction

  function automatic logic [3:0] cascade(input logic [3:0] open_levels, input logic [7:0] flags);
    logic [3:0] kept;
    kept = 4'd0;
    for (int i = 1; i < 8; i++) begin
      if (4'(i) < open_levels && !flags[i]) begin
        kept = 4'(i);
      end
    end
    return kept;
  endfunction

  // Loop state
  logic [23:0]        program_q;
  logic [3:0]         levels_q;
  logic [3:0]         depth_q;
  logic               skip_q;
  logic [29:0]        header_q;
  logic               line_pending_q;
  logic [29:0]        own_header;
  logic [7:0][24:0]   base_q;
  logic [7:0][5:0]    offset_q;
  logic [7:0]         cut_q;
  logic               pending_q;
  logic [2:0]         pending_level_q;
  logic [7:0][6:0]    reach_q;
  logic [7:0][6:0]    reach_after_q;
  logic               done_q;
  logic [7:0][6:0]    own_reach;
  // Level 0 has no parent, so the same-end and undecided flags have no flop for it
  logic [7:1]         same_q;
  logic [6:0]         own_inner;
  logic [7:0][5:0]    owed_q;
  logic [HS-1:0]      fresh_q;
  logic [HS-1:0]      fresh_window_q;
  logic [HS-1:0][2:0] fresh_level_q;
  logic [HS-1:0][6:0] fresh_reach_q;
  logic [HS-1:0][5:0] fresh_end_q;
  logic [5:0]         count_q;
  logic               length_go_q;
  logic [5:0]         fresh_shift;
  logic [5:0]         length_shift;
  logic [7:0][5:0]    owed_now;
  logic [7:0]         owing_within_q;
  logic [7:0]         owing_after_q;
  logic [7:0]         own_owing;
  logic [7:0]         own_continuation_left;
  logic [7:0]         saved_owing;

  // The beat's advance is applied in the cycle after it: the count is registered in every cycle
  // with a beat, and the registered done decides whether the beat was finished. This keeps done off
  // the shift registers, and the length registers take no shift after a settle.
  assign fresh_shift = done_q ? count_q : 6'd0;
  assign length_shift = (length_go_q && done_q) ? count_q : 6'd0;

  // Window ends of the units opened in the previous cycle are settled here rather than at the end
  // of that cycle, which keeps their subtract off the slot path.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      owed_now[i] = (owed_q[i] > fresh_shift) ? owed_q[i] - fresh_shift : 6'd0;
      saved_owing[i] = saved_owed[i] != '0;
    end
    for (int k = 0; k < HS; k++) begin
      logic [6:0] window_reach;
      logic [5:0] after;
      window_reach = {1'b0, fresh_end_q[k]} + 7'd16;
      if (fresh_reach_q[k] < window_reach) begin
        window_reach = fresh_reach_q[k];
      end
      after = (window_reach > {1'b0, fresh_shift}) ? 6'(window_reach - {1'b0, fresh_shift}) : 6'd0;
      if (fresh_q[k]) begin
        owed_now[fresh_level_q[k]] = fresh_window_q[k] ? after : 6'd0;
      end
    end
  end

  logic [5:0]         position_q;
  logic [5:0]         own_position;
  logic [7:0]         continuation_q;
  logic               window_q;
  logic [10:0]        window_desc_q;

  // A level opened with its cut undecided keeps its own reach after the beat, and the nearer of that
  // and its parent's is taken here. Both are exact below 95 and far (127) above, so the smaller one
  // is the level's. Comparing the two flops here keeps the parent's reach after the beat, which
  // comes from the full lengths, off the compare of the undecided cut in the slot.
  logic [7:1]         undecided_q;
  logic [7:0][6:0]    exact_after;

  always_comb begin
    exact_after = reach_after_q;
    for (int i = 1; i < 8; i++) begin
      if (undecided_q[i] && reach_after_q[i-1] < reach_after_q[i]) begin
        exact_after[i] = reach_after_q[i-1];
      end
    end
  end

  // The state flops hold the values within the beat and after it side by side, and the previous
  // cycle's done picks one here. This keeps done off the data inputs of the wide state registers,
  // since done settles last and would otherwise fan out to all of them at the end of the cycle.
  assign own_reach = done_q ? exact_after : reach_q;
  assign own_position = done_q ? 6'd0 : position_q;
  assign own_owing = done_q ? owing_after_q : owing_within_q;
  assign own_continuation_left = done_q ? 8'd0 : continuation_q;
  assign own_inner = (depth_q == 4'd0) ? FAR : own_reach[depth_q[2:0]-3'd1];

  // A size line left at the end of the previous beat is read here from that beat's held copy, at
  // the position where the last slot stopped. Picking it at the end of the previous cycle would
  // put a second pick behind the slots. The pick takes the position one-hot from flops of its own,
  // so that neither a decoder nor the buffers of the start logic's position come before it.
  logic [31:0] line_select_q;

  always_comb begin
    logic [29:0] line;
    line = '0;
    for (int q = 0; q < 32; q++) begin
      line = line | ({30{line_select_q[q]}} & {last_chunk_phase[q], 1'b0, last_chunk_digits[q], last_chunk_size[q]});
    end
    own_header = line_pending_q ? line : header_q;
  end

  // Full lengths of the previous cycle, with an undecided cut settled. A unit cut to its parent in
  // that cycle has the parent's reach from the beat's start as its length, which its reach flop
  // holds, so the length flops take the unit's own length whether or not it was cut, and the cut is
  // applied here. This keeps the late cut compare off the 200 length flops.
  logic [7:0][24:0]   settled;
  logic               settled_cut;
  logic [7:0]         settled_same;
  logic [7:0][24:0]   summed;

  always_comb begin
    logic [24:0]      parent;
    logic [6:0]       offset;
    for (int i = 0; i < 8; i++) begin
      offset = (cut_q[i] ? 7'd0 : {1'b0, offset_q[i]}) - {1'b0, length_shift};
      summed[i] = (cut_q[i] ? {18'd0, reach_q[i]} : base_q[i]) + {{18{offset[6]}}, offset};
    end
    parent = summed[pending_level_q-3'd1];
    settled = summed;
    settled_cut = pending_q && summed[pending_level_q] > parent;
    if (settled_cut) begin
      settled[pending_level_q] = parent;
    end
    settled_same = {same_q, 1'b0};
    if (pending_q) begin
      settled_same[pending_level_q] = summed[pending_level_q] >= parent;
    end
  end

  // Reach after the beat of every far level. A settled cut gives the pending level the length of
  // its parent, so its reach is taken from the parent after the compare instead of before it.
  logic [7:0][6:0] far_next;

  always_comb begin
    logic [7:0][6:0] from_sum;
    for (int i = 0; i < 8; i++) begin
      from_sum[i] = near_reach(summed[i], count);
    end
    far_next = from_sum;
    if (settled_cut) begin
      far_next[pending_level_q] = from_sum[pending_level_q-3'd1];
    end
    if (use_saved) begin
      for (int i = 0; i < 8; i++) begin
        far_next[i] = near_reach({1'b0, saved_remaining[i]}, count);
      end
    end
  end

  always_comb begin
    context_program = program_q;
    context_levels = levels_q;
    context_depth = depth_q;
    context_skip = skip_q;
    context_header = own_header;
    context_reach = own_reach;
    context_same = settled_same;
    context_inner = own_inner;
    for (int i = 0; i < 8; i++) begin
      context_remaining[i] = 24'(settled[i]);
      context_owed[i] = 5'(owed_now[i]);
    end
  end

  // Loop input: the context register on the first cycle of a segment of another flow
  logic [23:0]        program_in;
  logic [3:0]         levels_in;
  logic [3:0]         depth_in;
  logic               skip_in;
  logic [29:0]        header_in;
  logic [7:0][24:0]   full_in;
  logic [7:0][6:0]    reach_in;
  logic [7:0]         same_in;
  logic [7:0]         same_kept;
  logic [7:0][5:0]    owed_in;
  logic [7:0]         continuation_in;
  logic [7:0][2:0]    codes;

  // A skip at level 0 ends with its segment. It is cleared when the flow's next segment starts
  // rather than after the last beat, which keeps the final depth out of the skip flop.
  logic               own_skip;

  assign own_skip = skip_q && !(first_cycle && depth_q == 4'd0);

  always_comb begin
    if (use_saved) begin
      program_in = saved_program;
      levels_in = saved_levels;
      depth_in = saved_depth;
      skip_in = saved_skip;
      header_in = saved_header;
      reach_in = saved_reach;
      same_in = saved_same;
      same_kept = saved_same;
      for (int i = 0; i < 8; i++) begin
        full_in[i] = {1'b0, saved_remaining[i]};
        owed_in[i] = {1'b0, saved_owed[i]};
      end
    end else begin
      program_in = program_q;
      levels_in = levels_q;
      depth_in = depth_q;
      skip_in = own_skip;
      header_in = own_header;
      reach_in = own_reach;
      same_in = {same_q, 1'b0};
      same_kept = settled_same;
      full_in = settled;
      owed_in = owed_now;
    end
    for (int i = 0; i < 8; i++) begin
      codes[i] = program_in[3*i +: 3];
    end
  end

  // Start of the cycle, formed for both sources before the select to keep the select off the slots
  logic [7:0]           own_continuation;
  logic                 own_continuation_more;
  logic                 own_payload;
  logic                 own_closing;
  logic [1:0]           own_side_active;
  logic [1:0][5:0]      own_side_position;
  logic [1:0][3:0]      own_side_depth;
  logic [1:0][2:0]      own_side_encoding;
  logic [1:0][6:0]      own_side_outer;
  logic [1:0][3:0]      own_side_closed_depth;
  logic [1:0][2:0]      own_side_closed_encoding;
  logic [1:0][6:0]      own_side_closed_outer;
  logic [1:0]           own_side_closed_near;
  logic [7:0]           saved_continuation;
  logic                 saved_continuation_more;
  logic                 saved_payload;
  logic                 saved_closing;
  logic [1:0]           saved_side_active;
  logic [1:0][5:0]      saved_side_position;
  logic [1:0][3:0]      saved_side_depth;
  logic [1:0][2:0]      saved_side_encoding;
  logic [1:0][6:0]      saved_side_outer;
  logic [1:0][3:0]      saved_side_closed_depth;
  logic [1:0][2:0]      saved_side_closed_encoding;
  logic [1:0][6:0]      saved_side_closed_outer;
  logic [1:0]           saved_side_closed_near;
  pfd_lane_start u_own_start (
    .first_cycle         (first_cycle),
    .position            (own_position),
    .count               (count),
    .program_word        (program_q),
    .levels              (levels_q),
    .depth               (depth_q),
    .skip                (own_skip),
    .reach               (own_reach),
    .inner               (own_inner),
    .same                ({same_q, 1'b0}),
    .owing               (own_owing),
    .continuation_left   (own_continuation_left),
    .continuation        (own_continuation),
    .continuation_more   (own_continuation_more),
    .payload             (own_payload),
    .closing             (own_closing),
    .side_active         (own_side_active),
    .side_position       (own_side_position),
    .side_depth          (own_side_depth),
    .side_encoding       (own_side_encoding),
    .side_outer          (own_side_outer),
    .side_closed_depth   (own_side_closed_depth),
    .side_closed_encoding(own_side_closed_encoding),
    .side_closed_outer   (own_side_closed_outer),
    .side_closed_near    (own_side_closed_near)
  );

  pfd_lane_start u_saved_start (
    .first_cycle         (1'b1),
    .position            (6'd0),
    .count               (count),
    .program_word        (saved_program),
    .levels              (saved_levels),
    .depth               (saved_depth),
    .skip                (saved_skip),
    .reach               (saved_reach),
    .inner               (saved_inner),
    .same                (saved_same),
    .owing               (saved_owing),
    .continuation_left   (8'd0),
    .continuation        (saved_continuation),
    .continuation_more   (saved_continuation_more),
    .payload             (saved_payload),
    .closing             (saved_closing),
    .side_active         (saved_side_active),
    .side_position       (saved_side_position),
    .side_depth          (saved_side_depth),
    .side_encoding       (saved_side_encoding),
    .side_outer          (saved_side_outer),
    .side_closed_depth   (saved_side_closed_depth),
    .side_closed_encoding(saved_side_closed_encoding),
    .side_closed_outer   (saved_side_closed_outer),
    .side_closed_near    (saved_side_closed_near)
  );

  logic                 continuation_now;
  logic                 continuation_more;
  logic [2:0]           continuation_level;
  logic [7:0]           continuation_rest;
  logic                 payload;
  logic                 start_closed;
  logic [1:0]           side_active;
  logic [1:0][5:0]      side_position;
  logic [1:0][3:0]      side_depth;
  logic [1:0][2:0]      side_encoding;
  logic [1:0][6:0]      side_outer;
  logic [1:0][3:0]      side_closed_depth;
  logic [1:0][2:0]      side_closed_encoding;
  logic [1:0][6:0]      side_closed_outer;
  logic [1:0]           side_closed_near;
  logic [5:0]           start_position;
  logic [3:0]           start_depth;
  logic [2:0]           start_encoding;
  logic [6:0]           start_outer;
  logic                 start_active;

  assign continuation_in = use_saved ? saved_continuation : own_continuation;
  assign continuation_more = use_saved ? saved_continuation_more : own_continuation_more;
  assign payload = use_saved ? saved_payload : own_payload;
  assign start_closed = use_saved ? saved_closing : own_closing;
  assign side_active = use_saved ? saved_side_active : own_side_active;
  assign side_position = use_saved ? saved_side_position : own_side_position;
  assign side_depth = use_saved ? saved_side_depth : own_side_depth;
  assign side_encoding = use_saved ? saved_side_encoding : own_side_encoding;
  assign side_outer = use_saved ? saved_side_outer : own_side_outer;
  assign side_closed_depth = use_saved ? saved_side_closed_depth : own_side_closed_depth;
  assign side_closed_encoding = use_saved ? saved_side_closed_encoding : own_side_closed_encoding;
  assign side_closed_outer = use_saved ? saved_side_closed_outer : own_side_closed_outer;
  assign side_closed_near = use_saved ? saved_side_closed_near : own_side_closed_near;

  // A payload beat that does not reach the innermost close has no active slot
  assign start_position = side_position[start_closed];
  assign start_depth = side_depth[start_closed];
  assign start_encoding = side_encoding[start_closed];
  assign start_outer = side_outer[start_closed];
  assign start_active = start_closed ? side_active[1] : side_active[0];

  always_comb begin
    continuation_level = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (continuation_in[i]) begin
        continuation_level = 3'(i);
      end
    end
    continuation_now = |continuation_in;
    continuation_rest = continuation_in;
    continuation_rest[continuation_level] = 1'b0;
  end

  // Header cut at the end of the previous beat or segment, worked out for both sources and then
  // selected, which keeps use_saved and its selects out of the way of the resumed header
  logic        resume;
  logic [2:0]  resume_kind;
  logic [5:0]  resume_end;
  logic [23:0] resume_value;
  logic [29:0] resume_header;
  logic [6:0]  resume_reach;
  logic        resume_zero;
  logic        resume_end_line;
  logic        resume_reach_line;
  logic [1:0]        side_resume;
  logic [1:0][2:0]   side_resume_kind;
  logic [1:0][5:0]   side_resume_end;
  logic [1:0][23:0]  side_resume_value;
  logic [1:0][29:0]  side_resume_header;
  logic [1:0][6:0]   side_resume_reach;
  logic [1:0]        side_resume_zero;
  logic [1:0]        side_resume_end_line;
  logic [1:0]        side_resume_reach_line;
  logic [1:0][29:0]  source_header;
  logic [1:0][2:0]   source_code;
  logic [1:0]        source_payload;

  assign source_header = {saved_header, own_header};
  assign source_code = {saved_program[3*saved_depth[2:0] +: 3], program_q[3*depth_q[2:0] +: 3]};
  assign source_payload = {saved_payload, own_payload};

  for (genvar source = 0; source < 2; source++) begin : g_resume
    pfd_lane_resume u_resume (
      .header        (source_header[source]),
      .code          (source_code[source]),
      .payload       (source_payload[source]),
      .first_bytes   (data[31:0]),
      .count         (count),
      .line_fits     (line_fits),
      .size_kind     (size_kind),
      .size_end      (size_end),
      .size_value    (size_value),
      .size_digits   (size_digits),
      .size_phase    (size_phase),
      .extension_kind(extension_kind),
      .extension_end (extension_end),
      .line_feed     (line_feed),
      .resume        (side_resume[source]),
      .kind          (side_resume_kind[source]),
      .header_end    (side_resume_end[source]),
      .value         (side_resume_value[source]),
      .header_out    (side_resume_header[source]),
      .reach         (side_resume_reach[source]),
      .zero          (side_resume_zero[source]),
      .end_line      (side_resume_end_line[source]),
      .reach_line    (side_resume_reach_line[source])
    );
  end

  assign resume = side_resume[use_saved];
  assign resume_kind = side_resume_kind[use_saved];
  assign resume_end = side_resume_end[use_saved];
  assign resume_value = side_resume_value[use_saved];
  assign resume_header = side_resume_header[use_saved];
  assign resume_reach = side_resume_reach[use_saved];
  assign resume_zero = side_resume_zero[use_saved];
  assign resume_end_line = side_resume_end_line[use_saved];
  assign resume_reach_line = side_resume_reach_line[use_saved];

  // Size lines that end in the beat, by the byte they start at. A slot decides whether to go on after
  // each place it can end, so these are looked up ahead: by the scanner for each candidate's ends,
  // and here for the close of each level, which comes from flops. The slots only pick them.
  logic [31:0][3:0] line_ends;
  logic [7:0]       line_in;

  function automatic logic line_at(input logic [31:0] fits, input logic [6:0] place);
    return place < 7'd32 && fits[place[4:0]];
  endfunction

  for (genvar q = 0; q < 32; q++) begin : g_line_ends
    assign line_ends[q] = {chunk_reach_line[q], chunk_end_line[q], line_at(line_fits, 7'(q + 9)),
                           line_at(line_fits, 7'(q + 5))};
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      line_in[i] = line_at(line_fits, reach_in[i]);
    end
  end

  // Header slots in series. The first slot is formed twice, from where the beat stands and from
  // the innermost close, because both starts come from flops. The close then picks one of them.
  logic [HS:0]             slot_active;
  logic [HS:0][5:0]        slot_position;
  logic [HS:0][3:0]        slot_depth;
  logic [HS-1:0][2:0]      slot_encoding_in;
  logic [HS-1:0][6:0]      slot_outer;
  logic [HS-1:0][7:0][6:0] slot_reach;
  logic [HS-1:0][7:0]      slot_same;
  logic [HS-1:0][7:0]      slot_line;
  logic [HS-1:0]           slot_undecided_before;
  logic [HS-1:0]           slot_blocked;
  logic [HS-1:0]           slot_same_new;
  logic [HS-1:0][6:0]      slot_unit_reach_advanced;
  logic [HS-1:0]           slot_window_beyond;
  logic [HS-1:0][4:0]      slot_window_length;
  logic [HS-1:0]           hop_active;
  logic [HS-1:0][5:0]      hop_position;
  logic [HS-1:0][3:0]      hop_depth;
  logic [HS-1:0][2:0]      hop_encoding;
  logic [HS-1:0][6:0]      hop_outer;
  logic [HS-1:0][7:0][6:0] hop_reach;
  logic [HS-1:0][7:0]      hop_same;
  logic [HS-1:0][7:0]      hop_line;
  logic [HS-1:0][2:0]      slot_encoding;
  logic [HS-1:0][5:0]      slot_end;
  logic [HS-1:0]           slot_opened;
  logic [HS-1:0]           slot_undecided;
  logic [HS-1:0]           slot_cut;
  logic [HS-1:0][6:0]      slot_unit_reach;
  logic [HS-1:0]           slot_stopped;
  logic [HS-1:0]           slot_stopped_after;
  logic [HS-1:0]           slot_skip;
  logic [HS-1:0]           slot_error_chunk;
  logic [HS-1:0]           slot_error_overflow;
  logic [HS-1:0]           slot_error_length;
  logic [HS-1:0][23:0]     slot_header_length;
  logic [HS-1:0][23:0]     slot_stop_size;
  logic [HS-1:0][1:0]      slot_stop_phase;
  logic [HS-1:0][2:0]      slot_stop_digits;

  assign slot_active[0] = start_active;
  assign slot_position[0] = start_position;
  assign slot_depth[0] = start_depth;
  assign slot_encoding_in[0] = start_encoding;
  assign slot_outer[0] = start_outer;
  assign slot_reach[0] = reach_in;
  assign slot_same[0] = same_in;
  assign slot_line[0] = line_in;
  assign slot_undecided_before[0] = 1'b0;

  for (genvar slot = 0; slot < HS; slot++) begin : g_slot
    localparam int SIDES = (slot == 0) ? 2 : 1;

    logic [SIDES-1:0]           in_active;
    logic [SIDES-1:0][5:0]      in_position;
    logic [SIDES-1:0][3:0]      in_depth;
    logic [SIDES-1:0][2:0]      in_encoding;
    logic [SIDES-1:0][6:0]      in_outer;
    logic [SIDES-1:0][3:0]      in_closed_depth;
    logic [SIDES-1:0][2:0]      in_closed_encoding;
    logic [SIDES-1:0][6:0]      in_closed_outer;
    logic [SIDES-1:0]           in_closed_near;
    logic [SIDES-1:0]           in_closed_line;
    logic [SIDES-1:0]           in_resume;
    logic [SIDES-1:0]           out_active_out;
    logic [SIDES-1:0][5:0]      out_position_out;
    logic [SIDES-1:0][3:0]      out_depth_out;
    logic [SIDES-1:0][2:0]      out_encoding_out;
    logic [SIDES-1:0][6:0]      out_outer_out;
    logic [SIDES-1:0][7:0][6:0] out_reach_out;
    logic [SIDES-1:0][7:0]      out_same_out;
    logic [SIDES-1:0][7:0]      out_line_out;
    logic [SIDES-1:0][2:0]      out_encoding;
    logic [SIDES-1:0][5:0]      out_header_end;
    logic [SIDES-1:0]           out_opened;
    logic [SIDES-1:0]           out_undecided;
    logic [SIDES-1:0]           out_cut;
    logic [SIDES-1:0][6:0]      out_unit_reach;
    logic [SIDES-1:0]           out_stopped_in_header;
    logic [SIDES-1:0]           out_stopped_after;
    logic [SIDES-1:0]           out_skip_out;
    logic [SIDES-1:0]           out_error_chunk;
    logic [SIDES-1:0]           out_error_overflow;
    logic [SIDES-1:0]           out_error_length;
    logic [SIDES-1:0]           out_same_new;
    logic [SIDES-1:0][6:0]      out_unit_reach_advanced;
    logic [SIDES-1:0]           out_window_beyond;
    logic [SIDES-1:0][4:0]      out_window_length;
    logic                        pick;

    logic [31:0] pick_select;

    if (slot == 0) begin : g_sides
      assign in_active = side_active;
      assign in_position = side_position;
      assign in_depth = side_depth;
      assign in_encoding = side_encoding;
      assign in_outer = side_outer;
      assign in_closed_depth = side_closed_depth;
      assign in_closed_encoding = side_closed_encoding;
      assign in_closed_outer = side_closed_outer;
      assign in_closed_near = side_closed_near;
      for (genvar side = 0; side < SIDES; side++) begin : g_line
        assign in_closed_line[side] = line_in[side_closed_depth[side][2:0]];
      end
      assign in_resume = {1'b0, resume};
      assign pick = start_closed;
      // Only a payload beat starts at the innermost close, and the first side is idle then, so
      // one candidate pick serves both sides
      assign pick_select = payload ? 32'(1) << side_position[1][4:0] : 32'(1) << side_position[0][4:0];
    end else begin : g_chained
      assign in_active[0] = slot_active[slot];
      assign in_position[0] = slot_position[slot];
      assign in_depth[0] = slot_depth[slot];
      assign in_encoding[0] = slot_encoding_in[slot];
      assign in_outer[0] = slot_outer[slot];
      assign in_closed_depth[0] = cascade(slot_depth[slot], slot_same[slot]);
      assign in_closed_encoding[0] = codes[in_closed_depth[0][2:0]];
      assign in_closed_outer[0] = (in_closed_depth[0] == 4'd0) ? FAR : slot_reach[slot][in_closed_depth[0][2:0]-3'd1];
      assign in_closed_near[0] = in_closed_outer[0] <= {1'b0, count};
      assign in_closed_line[0] = slot_line[slot][in_closed_depth[0][2:0]];
      assign in_resume[0] = 1'b0;
      assign pick = 1'b0;
      assign pick_select = 32'(1) << slot_position[slot][4:0];
    end

    for (genvar side = 0; side < SIDES; side++) begin : g_side
      pfd_lane_hop u_hop (
        .active_in        (in_active[side]),
        .position_in      (in_position[side]),
        .pick_select      (pick_select),
        .depth_in         (in_depth[side]),
        .encoding_in      (in_encoding[side]),
        .outer_in         (in_outer[side]),
        .reach_in         (slot_reach[slot]),
        .same_in          (slot_same[slot]),
        .line_in          (slot_line[slot]),
        .closed_depth     (in_closed_depth[side]),
        .closed_encoding  (in_closed_encoding[side]),
        .closed_outer     (in_closed_outer[side]),
        .closed_near      (in_closed_near[side]),
        .closed_line      (in_closed_line[side]),
        .codes            (codes),
        .levels           (levels_in),
        .count            (count),
        .tls_reach        (tls_reach),
        .tls_zero         (tls_zero),
        .http2_reach      (http2_reach),
        .http2_zero       (http2_zero),
        .chunk_kind       (chunk_kind),
        .chunk_end        (chunk_end),
        .chunk_reach      (chunk_reach),
        .chunk_zero       (chunk_zero),
        .chunk_start      (chunk_start),
        .line             (line_ends),
        .line_busy        (line_busy),
        .resume           (in_resume[side]),
        .resume_kind      (resume_kind),
        .resume_end       (resume_end),
        .resume_reach     (resume_reach),
        .resume_zero      (resume_zero),
        .resume_end_line  (resume_end_line),
        .resume_reach_line(resume_reach_line),
        .active_out       (out_active_out[side]),
        .position_out     (out_position_out[side]),
        .depth_out        (out_depth_out[side]),
        .encoding_out     (out_encoding_out[side]),
        .outer_out        (out_outer_out[side]),
        .reach_out        (out_reach_out[side]),
        .same_out         (out_same_out[side]),
        .line_out         (out_line_out[side]),
        .encoding         (out_encoding[side]),
        .header_end       (out_header_end[side]),
        .opened           (out_opened[side]),
        .undecided        (out_undecided[side]),
        .cut              (out_cut[side]),
        .unit_reach       (out_unit_reach[side]),
        .stopped_in_header(out_stopped_in_header[side]),
        .stopped_after    (out_stopped_after[side]),
        .skip_out         (out_skip_out[side]),
        .error_chunk      (out_error_chunk[side]),
        .error_overflow   (out_error_overflow[side]),
        .error_length     (out_error_length[side]),
        .same_new           (out_same_new[side]),
        .unit_reach_advanced(out_unit_reach_advanced[side]),
        .window_beyond      (out_window_beyond[side]),
        .window_length      (out_window_length[side])
      );
    end

    assign hop_active[slot] = out_active_out[pick];
    assign hop_position[slot] = out_position_out[pick];
    assign hop_depth[slot] = out_depth_out[pick];
    assign hop_encoding[slot] = out_encoding_out[pick];
    assign hop_outer[slot] = out_outer_out[pick];
    assign hop_reach[slot] = out_reach_out[pick];
    assign hop_same[slot] = out_same_out[pick];
    assign hop_line[slot] = out_line_out[pick];
    assign slot_encoding[slot] = out_encoding[pick];
    assign slot_end[slot] = out_header_end[pick];
    assign slot_opened[slot] = out_opened[pick];
    assign slot_undecided[slot] = out_undecided[pick];
    assign slot_cut[slot] = out_cut[pick];
    assign slot_unit_reach[slot] = out_unit_reach[pick];
    assign slot_stopped[slot] = out_stopped_in_header[pick];
    assign slot_stopped_after[slot] = out_stopped_after[pick];
    assign slot_skip[slot] = out_skip_out[pick];
    assign slot_error_chunk[slot] = out_error_chunk[pick];
    assign slot_error_overflow[slot] = out_error_overflow[pick];
    assign slot_error_length[slot] = out_error_length[pick];
    assign slot_same_new[slot] = out_same_new[pick];
    assign slot_unit_reach_advanced[slot] = out_unit_reach_advanced[pick];
    assign slot_window_beyond[slot] = out_window_beyond[pick];
    assign slot_window_length[slot] = out_window_length[pick];

    // Unit length and partial size line at the offset the slot started from
    logic [15:0] tls_length_k;
    logic [23:0] http2_length_k;

    pfd_lane_pick_length u_length_pick (
      .select      (pick_select),
      .data        (data),
      .chunk_size  (chunk_size),
      .chunk_phase (chunk_phase),
      .chunk_digits(chunk_digits),
      .tls_length  (tls_length_k),
      .http2_length(http2_length_k),
      .size        (slot_stop_size[slot]),
      .phase       (slot_stop_phase[slot]),
      .digits      (slot_stop_digits[slot])
    );

    always_comb begin
      case (slot_encoding[slot])
        ENC_TLS: slot_header_length[slot] = {8'd0, tls_length_k};
        ENC_HTTP2: slot_header_length[slot] = http2_length_k;
        default: slot_header_length[slot] = slot_stop_size[slot];
      endcase
    end

    // A second undecided cut in one cycle waits for the next cycle, so that one cut is settled at a time
    assign slot_blocked[slot] = slot_active[slot] && slot_undecided[slot] && slot_undecided_before[slot];
    assign slot_active[slot+1] = hop_active[slot] && !slot_blocked[slot];
    assign slot_position[slot+1] = slot_blocked[slot] ? slot_position[slot] : hop_position[slot];
    assign slot_depth[slot+1] = slot_blocked[slot] ? slot_depth[slot] : hop_depth[slot];

    if (slot + 1 < HS) begin : g_chain
      assign slot_undecided_before[slot+1] = slot_undecided_before[slot] || (slot_active[slot] && slot_undecided[slot]);
      assign slot_reach[slot+1] = slot_blocked[slot] ? slot_reach[slot] : hop_reach[slot];
      assign slot_same[slot+1] = slot_blocked[slot] ? slot_same[slot] : hop_same[slot];
      assign slot_line[slot+1] = slot_blocked[slot] ? slot_line[slot] : hop_line[slot];
      assign slot_encoding_in[slot+1] = slot_blocked[slot] ? slot_encoding_in[slot] : hop_encoding[slot];
      assign slot_outer[slot+1] = slot_blocked[slot] ? slot_outer[slot] : hop_outer[slot];
    end
  end

  // Partial TLS or HTTP/2 header from an offset to the end of the beat
  function automatic logic [29:0] fixed_header(input logic [2:0] code, input logic [5:0] place,
                                               input logic [15:0] tls_length, input logic [23:0] http2_length);
    logic [29:0] header;
    header = '0;
    header[27:24] = place[3:0];
    if (code == ENC_TLS) begin
      if (place == 6'd4) begin
        header[7:0] = tls_length[15:8];
      end
    end else begin
      case (place)
        6'd1: header[23:0] = {16'd0, http2_length[23:16]};
        6'd2: header[23:0] = {8'd0, http2_length[23:8]};
        default: header[23:0] = http2_length;
      endcase
    end
    return header;
  endfunction

  // Header after the last slot, when it cannot end in the beat. A TLS or HTTP/2 header then starts
  // in the last eight bytes, so its partial headers are formed from them by the count ahead of the
  // slots, and the late end position and encoding only select one.
  logic [7:0][7:0]       last_bytes;
  logic [8:1][29:0]      after_tls;
  logic [8:1][29:0]      after_http2;
  logic [8:1][3:0]       after_start;
  logic [29:0]           after_header;

  // The beat is moved up by 32 minus the count, largest step first, so that each step keeps
  // only the bytes the last eight can come from
  always_comb begin
    logic [31:0][7:0] moved;
    logic [5:0]       shift;
    moved = data;
    shift = 6'd32 - count;
    for (int step = 4; step >= 0; step--) begin
      if (shift[step]) begin
        moved = moved << (8 * (1 << step));
      end
    end
    last_bytes = moved[31:24];
  end

  always_comb begin
    for (int place = 1; place <= 8; place++) begin
      logic [23:0] length;
      length = '0;
      for (int j = 0; j < 3; j++) begin
        if (8 - place + j < 8) begin
          length[23-8*j -: 8] = last_bytes[8-place+j];
        end
      end
      after_tls[place] = fixed_header(ENC_TLS, 6'(place), {last_bytes[7], 8'd0}, length);
      after_http2[place] = fixed_header(ENC_HTTP2, 6'(place), 16'd0, length);
    end
  end

  // The place is matched as a start offset formed from the count, so that no subtract follows the slots
  always_comb begin
    for (int place = 1; place <= 8; place++) begin
      after_start[place] = count[3:0] - 4'(place);
    end
  end

  always_comb begin
    after_header = '0;
    for (int place = 1; place <= 8; place++) begin
      if (slot_position[HS][3:0] == after_start[place]) begin
        after_header = (hop_encoding[HS-1] == ENC_TLS) ? after_tls[place] : after_http2[place];
      end
    end
  end

  // A size line after the last slot can start anywhere in the beat. It is taken from the held copy
  // in the next cycle, at the stop position that position_q keeps.
  logic after_line;

  assign after_line = hop_encoding[HS-1] != ENC_TLS && hop_encoding[HS-1] != ENC_HTTP2;

  // Opened units: lengths, windows and the partial header at the end of the beat
  logic [HS-1:0]         slot_done;
  logic [HS-1:0]         slot_window;
  logic [HS-1:0][23:0]   slot_length;
  logic [29:0]           stop_header;

  logic stopped_after;

  always_comb begin
    stop_header = '0;
    stopped_after = 1'b0;
    for (int k = 0; k < HS; k++) begin
      logic [23:0] length;
      slot_done[k] = slot_active[k] && !slot_blocked[k];
      length = slot_header_length[k];
      if (k == 0 && resume) begin
        length = resume_value;
      end
      slot_length[k] = length;
      slot_window[k] = slot_done[k] && slot_opened[k] && extract[slot_encoding[k]];

      if (slot_done[k] && slot_stopped[k]) begin
        if (k == 0 && resume) begin
          stop_header = resume_header;
        end else if (slot_encoding[k] == ENC_TLS || slot_encoding[k] == ENC_HTTP2) begin
          stop_header = fixed_header(slot_encoding[k], count - slot_position[k], length[15:0], length);
        end else begin
          stop_header[29:28] = slot_stop_phase[k];
          stop_header[26:24] = slot_stop_digits[k];
          stop_header[23:0] = slot_stop_size[k];
        end
      end
      if (slot_done[k] && slot_stopped_after[k]) begin
        stopped_after = 1'b1;
      end
    end
  end

  // Counts of this cycle; a settled cut counts in the cycle after its header
  always_comb begin
    error_chunk = '0;
    error_length = ERROR_BITS'(settled_cut);
    error_overflow = '0;
    for (int k = 0; k < HS; k++) begin
      if (go && slot_done[k]) begin
        error_chunk = error_chunk + SLOT_ERROR_BITS'(slot_error_chunk[k]);
        error_overflow = error_overflow + SLOT_ERROR_BITS'(slot_error_overflow[k]);
        error_length = error_length + ERROR_BITS'(slot_error_length[k] || (slot_opened[k] && slot_cut[k]));
      end
    end
  end

  // Descriptors: header slots, then the continuation slot
  always_comb begin
    for (int k = 0; k < HS; k++) begin
      desc_valid[k] = go && slot_window[k] && slot_end[k] < count;
      desc[k] = {1'b0, 3'(slot_depth[k]), slot_encoding[k], slot_window_length[k], 5'(slot_end[k])};
    end
    desc_valid[HS] = 1'b0;
    desc[HS] = {1'b0, window_desc_q, 5'd0};
    if (continuation_now) begin
      desc_valid[HS] = go;
      desc[HS] = {1'b1, continuation_level, codes[continuation_level], 5'(owed_in[continuation_level]), 5'd0};
    end else if (!first_cycle && !held && window_q) begin
      desc_valid[HS] = go;
    end
  end

  // Next state
  logic               stalled;
  logic               last_skip;
  logic               window_next_beat;
  logic [16:0]        window_next_desc;
  logic [23:0]        next_program;
  logic [3:0]         next_levels;
  logic [3:0]         next_depth;
  logic               next_skip;
  logic [29:0]        next_header;
  logic [5:0]         next_position;
  logic [7:0][24:0]   next_base;
  logic [7:0][5:0]    next_offset;
  logic [7:0]         next_cut;
  logic [7:0][6:0]    next_reach;
  logic [7:0][6:0]    next_reach_after;
  logic [7:0]         next_undecided;
  logic [7:0]         next_same;
  logic [7:0][5:0]    next_owed;
  logic [7:0]         next_owing_within;
  logic [7:0]         next_owing_after;
  logic               next_pending;
  logic [2:0]         next_pending_level;

  always_comb begin
    stalled = |slot_blocked;
    last_skip = skip_in && !start_closed;
    window_next_beat = 1'b0;
    window_next_desc = '0;
    for (int k = 0; k < HS; k++) begin
      if (slot_done[k] && slot_skip[k]) begin
        last_skip = 1'b1;
      end
      if (slot_window[k] && slot_end[k] == count) begin
        window_next_beat = 1'b1;
        window_next_desc = {1'b0, 3'(slot_depth[k]), slot_encoding[k], slot_window_length[k], 5'd0};
      end
    end
    done = !continuation_more && !slot_active[HS] && !stalled;
  end

  // Values within the beat and after it are kept apart, and the next cycle picks one by done_q
  always_comb begin
    logic [2:0] level;
    logic [3:0] slot_level;
    level = '0;
    slot_level = '0;
    next_program = program_in;
    next_levels = levels_in;
    next_depth = slot_depth[HS];
    next_skip = last_skip;
    next_header = '0;
    next_position = slot_position[HS];
    next_pending = 1'b0;
    next_pending_level = '0;
    next_undecided = '0;

    next_same = same_kept;

    // Levels open before this cycle
    for (int i = 0; i < 8; i++) begin
      next_base[i] = full_in[i];
      next_offset[i] = 6'd0;
      next_cut[i] = 1'b0;
      next_owed[i] = owed_in[i];
      next_owing_within[i] = owed_in[i] != '0;
      next_owing_after[i] = owed_in[i] > count;
      next_reach[i] = reach_in[i];
      next_reach_after[i] = (reach_in[i] == FAR) ? far_next[i] : reach_in[i] - {1'b0, count};
    end

    // Levels opened in this cycle, the later slot last. The level a slot works at is not open
    // unless the slot opens it, so it is written whether or not a unit opens, which keeps the open
    // decision out of these selects.
    for (int k = 0; k < HS; k++) begin
      slot_level = slot_depth[k];
      level = 3'(slot_level);
      if (!slot_level[3]) begin
        next_base[level] = {1'b0, slot_length[k]};
        next_offset[level] = slot_end[k];
        next_cut[level] = slot_cut[k];
        next_same[level] = slot_same_new[k];
        next_owing_within[level] = extract[slot_encoding[k]];
        next_owing_after[level] = extract[slot_encoding[k]] && slot_window_beyond[k];
        next_reach[level] = slot_unit_reach[k];
        next_reach_after[level] = slot_unit_reach_advanced[k];
      end
      if (slot_done[k] && slot_opened[k] && slot_undecided[k]) begin
        next_pending = 1'b1;
        next_pending_level = level;
        next_undecided[level] = 1'b1;
      end
    end

    if (continuation_more) begin
      next_depth = depth_in;
      next_skip = skip_in;
      next_header = header_in;
    end else if (|(slot_done & slot_stopped)) begin
      next_header = stop_header;
    end else if (!start_active && !start_closed) begin
      next_header = header_in;
    end

    // The stop after the last slot is known late, so it selects last
    if (stopped_after) begin
      next_header = after_header;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      line_pending_q <= 1'b0;
      fresh_q <= '0;
      window_q <= 1'b0;
      continuation_q <= '0;
    end else if (go) begin
      line_pending_q <= stopped_after && after_line;
      fresh_q <= slot_done & slot_opened;
      continuation_q <= continuation_rest;
      window_q <= window_next_beat && !beat_last;
    end
  end

  logic state_clk;
  logic length_clk;

  pfd_clock_gate u_state_gate (
    .clk        (clk),
    .enable     (go),
    .test_enable(scan_en),
    .gated_clk  (state_clk)
  );

  always_ff @(posedge state_clk) begin
    program_q <= next_program;
    levels_q <= next_levels;
    depth_q <= next_depth;
    skip_q <= next_skip;
    header_q <= next_header;
    position_q <= next_position;
    reach_q <= next_reach;
    reach_after_q <= next_reach_after;
    undecided_q <= next_undecided[7:1];
    done_q <= done;
    owed_q <= next_owed;
    owing_within_q <= next_owing_within;
    owing_after_q <= next_owing_after;
    count_q <= count;
    for (int k = 0; k < HS; k++) begin
      fresh_window_q[k] <= slot_window[k];
      fresh_level_q[k] <= 3'(slot_depth[k]);
      fresh_reach_q[k] <= slot_unit_reach[k];
      fresh_end_q[k] <= slot_end[k];
    end
    window_desc_q <= window_next_desc[15:5];
  end

  always_ff @(posedge state_clk) begin
    line_select_q <= 32'(1) << next_position[4:0];
  end

  // Full lengths also take a settled cut in cycles without a beat
  pfd_clock_gate u_length_gate (
    .clk        (clk),
    .enable     (go || pending_q),
    .test_enable(scan_en),
    .gated_clk  (length_clk)
  );

  always_ff @(posedge length_clk) begin
    if (go) begin
      base_q <= next_base;
      offset_q <= next_offset;
      cut_q <= next_cut;
      length_go_q <= 1'b1;
      same_q <= next_same[7:1];
      pending_level_q <= next_pending_level;
    end else begin
      base_q <= settled;
      offset_q <= '0;
      cut_q <= '0;
      length_go_q <= 1'b0;
      same_q <= settled_same[7:1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_q <= 1'b0;
    end else begin
      pending_q <= go && next_pending;
    end
  end

endmodule
