// Lane partition: decodes the nested encodings of 256 flows, one 32-byte beat a cycle.
// Beats leave the input buffer through two scanner stages, which classify bytes and form header
// candidates at every offset, into the state loop, which emits a field descriptor for every opened
// unit. A flow's context is read from the SRAMs on a segment's first beat into a context register.
// A segment's final state is written back through a small queue that also answers later reads.
module pfd_lane #(
  parameter int HEADER_SLOTS = pfd_pkg::HEADER_SLOTS
) (
  input  logic                                                 core_clk,
  input  logic                                                 core_rst_n,
  input  logic                                                 scan_en,
  input  logic                                                 test_mode,
  input  logic [pfd_pkg::LANE_CHAINS-1:0]                      scan_in,
  output logic [pfd_pkg::LANE_CHAINS-1:0]                      scan_out,

  input  logic                                                 in_valid,
  input  logic [255:0]                                         in_data,
  input  logic [4:0]                                           in_bytes,
  input  logic                                                 in_first,
  input  logic                                                 in_last,
  input  logic [15:0]                                          in_handle,
  input  logic                                                 in_open,
  input  logic [23:0]                                          in_program,
  output logic                                                 in_credit,

  output logic                                                 out_valid,
  output logic [255:0]                                         out_data,
  output logic [4:0]                                           out_bytes,
  output logic                                                 out_first,
  output logic                                                 out_last,
  output logic [15:0]                                          out_handle,
  output logic [HEADER_SLOTS:0]                                out_desc_valid,
  output logic [16*HEADER_SLOTS+11:0]                          out_desc,
  input  logic                                                 out_credit,
  input  logic                                                 out_desc_credit,

  input  logic [7:0]                                           cfg_extract,
  output logic                                                 stat_segment,
  output logic                                                 stat_drop,
  output logic [$clog2(HEADER_SLOTS+2)-1:0]                    stat_err_chunk,
  output logic [$clog2(HEADER_SLOTS+2)-1:0]                    stat_err_length,
  output logic [$clog2(HEADER_SLOTS+2)-1:0]                    stat_err_overflow
);

  localparam int HS = HEADER_SLOTS;

  // Errors of one cycle: one for each header slot, and for length errors also a cut settled
  // from the cycle before. This gives 2 bits at HEADER_SLOTS = 1 and 2, and 3 bits at 3. Chunk
  // and overflow errors come from the slots alone and need a bit less at 1 and 3, and their
  // ports keep the common width with the upper bit tied to 0.
  localparam int ERROR_BITS = $clog2(HS + 2);
  localparam int SLOT_ERROR_BITS = $clog2(HS + 1);

  localparam int BUFFER_DEPTH = pfd_pkg::LANE_IN_CREDITS;
  localparam int QUEUE_DEPTH = 2;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);

  // The reset is registered once at the pin and then has a whole cycle to reach
  // every flop. The extractor does the same, so both partitions stay in step.
  logic reset;

  always_ff @(posedge core_clk) begin
    reset <= !core_rst_n;
  end

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  function automatic logic [3:0] program_levels(input logic [23:0] word);
    logic [3:0] levels;
    logic       going;
    levels = 4'd0;
    going = 1'b1;
    for (int i = 0; i < 8; i++) begin
      going = going && word[3*i +: 3] >= 3'd1 && word[3*i +: 3] <= 3'd3;
      if (going) begin
        levels = 4'(i + 1);
      end
    end
    return levels;
  endfunction

  // Input buffer
  logic [BUFFER_DEPTH-1:0][255:0] buffer_data;
  logic [BUFFER_DEPTH-1:0][4:0]   buffer_bytes;
  logic [BUFFER_DEPTH-1:0]        buffer_first;
  logic [BUFFER_DEPTH-1:0]        buffer_last;
  logic [BUFFER_DEPTH-1:0][15:0]  buffer_handle;
  logic [BUFFER_DEPTH-1:0]        buffer_open;
  logic [BUFFER_DEPTH-1:0][23:0]  buffer_program;
  logic [2:0]                     write_pointer;
  logic [2:0]                     read_pointer;
  logic [3:0]                     buffer_used;

  for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : g_buffer
    logic         entry_clk;
    logic [255:0] data_q;
    logic [4:0]   bytes_q;
    logic         first_q;
    logic         last_q;
    logic [15:0]  handle_q;
    logic         open_q;
    logic [23:0]  program_q;

    // The gate opens from flops alone, so that no pin reaches it. An entry may take junk while
    // in_valid is low, and the pointer does not move past it.
    pfd_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (write_pointer == 3'(entry) && !buffer_used[3]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= in_data;
      bytes_q <= in_bytes;
      first_q <= in_first;
      last_q <= in_last;
      handle_q <= in_handle;
      open_q <= in_open;
      program_q <= in_program;
    end

    assign buffer_data[entry] = data_q;
    assign buffer_bytes[entry] = bytes_q;
    assign buffer_first[entry] = first_q;
    assign buffer_last[entry] = last_q;
    assign buffer_handle[entry] = handle_q;
    assign buffer_open[entry] = open_q;
    assign buffer_program[entry] = program_q;
  end

  // Buffer head, the first stage: segments of a flow slot without context are dropped here
  logic         head_valid;
  logic         head_first;
  logic         head_last;
  logic         head_open;
  logic [15:0]  head_handle;
  logic [23:0]  head_program;
  logic [255:0] head_data;
  logic [5:0]   head_count;
  logic [7:0]   head_flow;
  logic         head_known;
  logic         head_discard;
  logic         head_read;
  logic         pop;
  logic         in_segment;
  logic         dropping;
  logic [255:0] flow_valid;
  logic         drop_event;
  logic         r2_take;
  logic         r2_valid;
  logic         r2_first;
  logic         r2_open;
  logic [15:0]  r2_handle;

  assign head_valid = buffer_used != 4'd0;
  assign head_first = buffer_first[read_pointer];
  assign head_last = buffer_last[read_pointer];
  assign head_open = buffer_open[read_pointer];
  assign head_handle = buffer_handle[read_pointer];
  assign head_program = buffer_program[read_pointer];
  assign head_data = buffer_data[read_pointer];
  assign head_count = head_last ? {1'b0, buffer_bytes[read_pointer]} + 6'd1 : 6'd32;
  assign head_flow = head_handle[9:2];

  // A flow opened by the beat in the next stage counts as valid before its bit is set
  assign head_known = flow_valid[head_flow] || (r2_valid && r2_first && r2_open && r2_handle[9:2] == head_flow);

  always_comb begin
    if (head_first) begin
      head_discard = !head_known && !head_open;
    end else begin
      head_discard = dropping || !in_segment;
    end
  end

  assign pop = head_valid && (head_discard || r2_take);

  always_ff @(posedge core_clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      buffer_used <= '0;
      in_segment <= 1'b0;
      dropping <= 1'b0;
      in_credit <= 1'b0;
      drop_event <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 3'(in_valid);
      read_pointer <= pop ? read_pointer + 3'd1 : read_pointer;
      buffer_used <= pop ? buffer_used + 4'(in_valid) - 4'd1 : buffer_used + 4'(in_valid);
      in_credit <= pop;
      drop_event <= pop && head_first && head_discard;
      if (pop) begin
        if (head_first) begin
          in_segment <= !head_last;
          dropping <= head_discard && !head_last;
        end else if (head_last) begin
          in_segment <= 1'b0;
          dropping <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      flow_valid <= '0;
    end else if (r2_valid && r2_first && r2_open) begin
      flow_valid[r2_handle[9:2]] <= 1'b1;
    end
  end

  // Pipeline control. Stages 2 and 3 move on whenever the loop runs from r3, as if it finishes its
  // beat, and the beat is copied into the held register. A beat that the loop keeps is run from the
  // copy, so the loop's done reaches a few control flops and never the wide stage loads.
  logic r3_valid;
  logic r3_take;
  logic loop_go;
  logic loop_done;
  logic loop_first_cycle;
  logic loop_held;
  logic loop_fresh;
  logic loop_next;

  assign r3_take = !r3_valid || (loop_go && !loop_held);
  assign r2_take = !r2_valid || r3_take;

  // Context reads, oldest unread first beat first
  logic        r2_read;
  logic        r3_read;
  logic        r3_first;
  logic        r3_open;
  logic [15:0] r3_handle;
  logic [23:0] r2_program;
  logic [23:0] r3_program;
  logic        read_from_head;
  logic        read_from_r2;
  logic        read_from_r3;
  logic        read_issue;
  logic [7:0]  read_flow;
  logic        read_open;
  logic [23:0] read_program;
  logic        context_busy;
  logic        context_ready;
  logic        capture;
  logic        context_free;

  assign context_free = !context_busy || (loop_go && loop_first_cycle);
  assign read_from_r3 = r3_valid && r3_first && !r3_read;
  assign read_from_r2 = !read_from_r3 && r2_valid && r2_first && !r2_read;
  assign read_from_head = !read_from_r3 && !read_from_r2 && head_valid && head_first && !head_discard && !head_read;
  assign read_issue = context_free && (read_from_head || read_from_r2 || read_from_r3);

  always_comb begin
    if (read_from_r3) begin
      read_flow = r3_handle[9:2];
      read_open = r3_open;
      read_program = r3_program;
    end else if (read_from_r2) begin
      read_flow = r2_handle[9:2];
      read_open = r2_open;
      read_program = r2_program;
    end else begin
      read_flow = head_flow;
      read_open = head_open;
      read_program = head_program;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      head_read <= 1'b0;
    end else if (pop) begin
      head_read <= 1'b0;
    end else if (read_issue && read_from_head) begin
      head_read <= 1'b1;
    end
  end

  // Stage fields whose codes at each byte are known keep a flop only for a bit that can change and
  // does not always agree with a lower bit of the same byte. The other bits are tied off or wired to
  // that lower bit's flop, because synthesis would fold or merge such flops and the netlist would then
  // lack registers that the RTL has.

  // Size line from byte q: it starts there or after one or two line ends, or nowhere (63)
  function automatic logic [63:0] start_codes(input int q);
    logic [63:0] codes;
    codes = '0;
    codes[63] = 1'b1;
    codes[q] = 1'b1;
    codes[q + 1] = 1'b1;
    if (q < 31) begin
      codes[q + 2] = 1'b1;
    end
    return codes;
  endfunction

  // Extension from byte i: two bytes past the first CR from there, or 0 without one
  function automatic logic [63:0] extension_codes(input int i);
    logic [63:0] codes;
    codes = '0;
    codes[0] = 1'b1;
    for (int cr = i; cr < 32; cr++) begin
      codes[cr + 2] = 1'b1;
    end
    return codes;
  endfunction

  // Lowest bit that agrees with bit b in every code, b itself if none does, or -1 if bit b is fixed
  function automatic int twin_bit(input logic [63:0] codes, input int b);
    logic [5:0] first;
    logic       fixed;
    logic       agrees;
    first = '0;
    for (int code = 63; code >= 0; code--) begin
      if (codes[code]) begin
        first = 6'(code);
      end
    end
    fixed = 1'b1;
    for (int code = 0; code < 64; code++) begin
      if (codes[code] && (6'(code) >> b & 6'd1) != (first >> b & 6'd1)) begin
        fixed = 1'b0;
      end
    end
    if (fixed) begin
      return -1;
    end
    for (int lower = 0; lower < b; lower++) begin
      agrees = 1'b1;
      for (int code = 0; code < 64; code++) begin
        if (codes[code] && (6'(code) >> lower & 6'd1) != (6'(code) >> b & 6'd1)) begin
          agrees = 1'b0;
        end
      end
      if (agrees) begin
        return lower;
      end
    end
    return b;
  endfunction

  function automatic logic fixed_bit(input logic [63:0] codes, input int b);
    for (int code = 0; code < 64; code++) begin
      if (codes[code]) begin
        return 1'(6'(code) >> b);
      end
    end
    return 1'b0;
  endfunction

  // Bits with a flop of their own, byte q at bits 6q to 6q+5
  function automatic logic [191:0] start_own();
    logic [191:0] own;
    for (int place = 0; place < 192; place++) begin
      own[place] = twin_bit(start_codes(place / 6), place % 6) == place % 6;
    end
    return own;
  endfunction

  function automatic logic [191:0] extension_own();
    logic [191:0] own;
    own = '0;
    for (int place = 0; place < 186; place++) begin
      own[place] = twin_bit(extension_codes(place / 6), place % 6) == place % 6;
    end
    return own;
  endfunction

  // Index of the flop of a place among the flops of its field
  function automatic int flop_index(input logic [191:0] own, input int place);
    int count;
    count = 0;
    for (int lower = 0; lower < place; lower++) begin
      count += int'(own[lower]);
    end
    return count;
  endfunction

  localparam logic [191:0] START_OWN = start_own();
  localparam logic [191:0] EXTENSION_OWN = extension_own();
  localparam int START_FLOPS = flop_index(START_OWN, 192);
  localparam int EXTENSION_FLOPS = flop_index(EXTENSION_OWN, 192);

  // Stage 2: byte classes
  logic [31:0]       a_hex;
  logic [31:0][3:0]  a_nibble;
  logic [31:0]       a_cr;
  logic [31:0]       a_lf;
  logic [31:0]       a_semicolon;
  logic [31:0][2:0]  a_run;
  logic [32:0][1:0]  a_ext_kind;
  logic [32:0][5:0]  a_ext_end;

  pfd_lane_scan_a u_scan_a (
    .data     (head_data),
    .count    (head_count),
    .hex      (a_hex),
    .nibble   (a_nibble),
    .cr       (a_cr),
    .lf       (a_lf),
    .semicolon(a_semicolon),
    .run      (a_run),
    .ext_kind (a_ext_kind),
    .ext_end  (a_ext_end)
  );

  logic              r2_clk;
  logic [255:0]      r2_data;
  logic [5:0]        r2_count;
  logic              r2_last;
  logic [31:0]       r2_hex;
  logic [31:0][3:0]  r2_nibble;
  logic [31:0]       r2_cr;
  logic [31:0]       r2_lf;
  logic [31:0]       r2_semicolon;
  logic [31:0][2:0]  r2_run;
  logic [32:0][1:0]  r2_ext_kind;
  logic [32:0][5:0]  r2_ext_end;
  logic [28:0][2:0]  r2_run_q;
  logic [1:0][1:0]   r2_run_tail;
  logic [30:0][1:0]  r2_ext_kind_q;
  logic              r2_last_ext_bad;
  logic [EXTENSION_FLOPS-1:0] a_ext_end_flops;
  logic [EXTENSION_FLOPS-1:0] r2_ext_end_q;

  // A discarded beat is loaded too and never read, as r2_valid stays low
  pfd_clock_gate u_r2_gate (
    .clk        (core_clk),
    .enable     (head_valid && r2_take),
    .test_enable(scan_en),
    .gated_clk  (r2_clk)
  );

  always_ff @(posedge r2_clk) begin
    r2_data <= head_data;
    r2_count <= head_count;
    r2_first <= head_first;
    r2_last <= head_last;
    r2_handle <= head_handle;
    r2_open <= head_open;
    r2_program <= head_program;
    r2_hex <= a_hex;
    r2_nibble <= a_nibble;
    r2_cr <= a_cr;
    r2_lf <= a_lf;
    r2_semicolon <= a_semicolon;
    r2_run_q <= a_run[28:0];
    r2_run_tail <= {a_run[30][1:0], a_run[29][1:0]};
    r2_ext_kind_q <= a_ext_kind[30:0];
    r2_last_ext_bad <= a_ext_kind[31][1];
    r2_ext_end_q <= a_ext_end_flops;
  end

  // A hex run from byte i is at most 32 - i bytes long, so bit 2 is 0 from byte 29 on, and the run
  // from byte 31 is that byte's hex flag. An extension from byte 31 is found exactly when that byte
  // is CR, and none starts at byte 32.
  assign r2_run = {{2'b00, r2_hex[31]}, {1'b0, r2_run_tail[1]}, {1'b0, r2_run_tail[0]}, r2_run_q};
  assign r2_ext_kind = {2'd0, r2_last_ext_bad, r2_cr[31], r2_ext_kind_q};
  assign r2_ext_end[32] = 6'd0;
  assign r2_ext_end[31] = r2_cr[31] ? 6'd33 : 6'd0;

  for (genvar place = 0; place < 186; place++) begin : g_ext_end
    localparam int TWIN = twin_bit(extension_codes(place / 6), place % 6);

    if (TWIN < 0) begin : g_fixed
      assign r2_ext_end[place / 6][place % 6] = fixed_bit(extension_codes(place / 6), place % 6);
    end else begin : g_flop
      localparam int FLOP = flop_index(EXTENSION_OWN, 6 * (place / 6) + TWIN);

      assign r2_ext_end[place / 6][place % 6] = r2_ext_end_q[FLOP];
      if (TWIN == place % 6) begin : g_own
        assign a_ext_end_flops[FLOP] = a_ext_end[place / 6][place % 6];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      r2_valid <= 1'b0;
      r2_read <= 1'b0;
    end else if (r2_take) begin
      r2_valid <= head_valid && !head_discard;
      r2_read <= head_read || (read_issue && read_from_head);
    end else if (read_issue && read_from_r2) begin
      r2_read <= 1'b1;
    end
  end

  // Stage 3: header candidates
  logic [31:0][6:0]  b_tls_reach;
  logic [31:0]       b_tls_zero;
  logic [31:0][6:0]  b_http2_reach;
  logic [31:0]       b_http2_zero;
  logic [31:0][2:0]  b_chunk_kind;
  logic [31:0][5:0]  b_chunk_end;
  logic [31:0][6:0]  b_chunk_reach;
  logic [31:0]       b_chunk_zero;
  logic [31:0]       b_line_fits;
  logic [31:0]       b_chunk_end_line;
  logic [31:0]       b_chunk_reach_line;
  logic [31:0][5:0]  b_chunk_start;
  logic [31:0][23:0] b_chunk_size;
  logic [31:0][1:0]  b_chunk_phase;
  logic [31:0][2:0]  b_chunk_digits;
  logic [32:0]       b_line_busy;
  logic [2:0]        b_size_kind;
  logic [5:0]        b_size_end;
  logic [23:0]       b_size_value;
  logic [2:0]        b_size_digits;
  logic [1:0]        b_size_phase;
  logic [1:0]        b_extension_kind;
  logic [5:0]        b_extension_end;
  logic              b_line_feed;

  pfd_lane_scan_b u_scan_b (
    .data          (r2_data),
    .count         (r2_count),
    .hex           (r2_hex),
    .nibble        (r2_nibble),
    .cr            (r2_cr),
    .lf            (r2_lf),
    .semicolon     (r2_semicolon),
    .run           (r2_run),
    .ext_kind      (r2_ext_kind),
    .ext_end       (r2_ext_end),
    .tls_reach     (b_tls_reach),
    .tls_zero      (b_tls_zero),
    .http2_reach   (b_http2_reach),
    .http2_zero    (b_http2_zero),
    .chunk_kind    (b_chunk_kind),
    .chunk_end     (b_chunk_end),
    .chunk_reach   (b_chunk_reach),
    .chunk_zero    (b_chunk_zero),
    .line_fits     (b_line_fits),
    .chunk_end_line(b_chunk_end_line),
    .chunk_reach_line(b_chunk_reach_line),
    .chunk_start   (b_chunk_start),
    .chunk_size    (b_chunk_size),
    .chunk_phase   (b_chunk_phase),
    .chunk_digits  (b_chunk_digits),
    .line_busy     (b_line_busy),
    .size_kind     (b_size_kind),
    .size_end      (b_size_end),
    .size_value    (b_size_value),
    .size_digits   (b_size_digits),
    .size_phase    (b_size_phase),
    .extension_kind(b_extension_kind),
    .extension_end (b_extension_end),
    .line_feed     (b_line_feed)
  );

  logic              r3_clk;
  logic [255:0]      r3_data;
  logic [5:0]        r3_count;
  logic [4:0]        r3_bytes;
  logic              r3_last;
  logic [31:0][6:0]  r3_tls_reach;
  logic [31:0]       r3_tls_zero;
  logic [31:0][6:0]  r3_http2_reach;
  logic [31:0]       r3_http2_zero;
  logic [31:0][2:0]  r3_chunk_kind;
  logic [31:0][5:0]  r3_chunk_end;
  logic [31:0][6:0]  r3_chunk_reach;
  logic [31:0]       r3_chunk_zero;
  logic [31:0]       r3_line_fits;
  logic [31:0]       r3_chunk_end_line;
  logic [31:0]       r3_chunk_reach_line;
  logic [31:0][5:0]  r3_chunk_start;
  logic [31:0][23:0] r3_chunk_size;
  logic [31:0][1:0]  r3_chunk_phase;
  logic [31:0][2:0]  r3_chunk_digits;
  logic [32:0]       r3_line_busy;
  logic [2:0]        r3_size_kind;
  logic [27:0][6:0]  r3_tls_reach_q;
  logic              r3_tls_far;
  logic [26:0]       r3_tls_zero_q;
  logic [29:0][6:0]  r3_http2_reach_q;
  logic [1:0]        r3_http2_far;
  logic [START_FLOPS-1:0] b_start_flops;
  logic [START_FLOPS-1:0] r3_start_q;
  logic [32:1]       r3_line_busy_q;
  logic [1:0]        r3_size_kind_q;
  logic [5:0]        r3_size_end;
  logic [23:0]       r3_size_value;
  logic [2:0]        r3_size_digits;
  logic [1:0]        r3_size_phase;
  logic [1:0]        r3_extension_kind;
  logic [5:0]        r3_extension_end;
  logic              r3_line_feed;

  pfd_clock_gate u_r3_gate (
    .clk        (core_clk),
    .enable     (r2_valid && r3_take),
    .test_enable(scan_en),
    .gated_clk  (r3_clk)
  );

  always_ff @(posedge r3_clk) begin
    r3_data <= r2_data;
    r3_count <= r2_count;
    r3_bytes <= 5'(r2_count - 6'd1);
    r3_first <= r2_first;
    r3_last <= r2_last;
    r3_handle <= r2_handle;
    r3_open <= r2_open;
    r3_program <= r2_program;
    r3_tls_reach_q <= b_tls_reach[27:0];
    r3_tls_far <= b_tls_reach[28][6];
    r3_tls_zero_q <= b_tls_zero[26:0];
    r3_http2_reach_q <= b_http2_reach[29:0];
    r3_http2_far <= {b_http2_reach[31][6], b_http2_reach[30][6]};
    r3_http2_zero <= b_http2_zero;
    r3_chunk_kind <= b_chunk_kind;
    r3_chunk_end <= b_chunk_end;
    r3_chunk_reach <= b_chunk_reach;
    r3_chunk_zero <= b_chunk_zero;
    r3_line_fits <= b_line_fits;
    r3_chunk_end_line <= b_chunk_end_line;
    r3_chunk_reach_line <= b_chunk_reach_line;
    r3_start_q <= b_start_flops;
    r3_chunk_size <= b_chunk_size;
    r3_chunk_phase <= b_chunk_phase;
    r3_chunk_digits <= b_chunk_digits;
    r3_line_busy_q <= b_line_busy[32:1];
    r3_size_kind_q <= b_size_kind[1:0];
    r3_size_end <= b_size_end;
    r3_size_value <= b_size_value;
    r3_size_digits <= b_size_digits;
    r3_size_phase <= b_size_phase;
    r3_extension_kind <= b_extension_kind;
    r3_extension_end <= b_extension_end;
    r3_line_feed <= b_line_feed;
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      r3_valid <= 1'b0;
      r3_read <= 1'b0;
    end else if (r3_take) begin
      r3_valid <= r2_valid;
      r3_read <= r2_read || (read_issue && read_from_r2);
    end else if (read_issue && read_from_r3) begin
      r3_read <= 1'b1;
    end
  end

  // Held beat
  logic              held_clk;
  logic [255:0]      held_data;
  logic [5:0]        held_count;
  logic [4:0]        held_bytes;
  logic              held_first;
  logic              held_last;
  logic [15:0]       held_handle;
  logic [31:0][6:0]  held_tls_reach;
  logic [31:0]       held_tls_zero;
  logic [31:0][6:0]  held_http2_reach;
  logic [31:0]       held_http2_zero;
  logic [31:0][2:0]  held_chunk_kind;
  logic [31:0][5:0]  held_chunk_end;
  logic [31:0][6:0]  held_chunk_reach;
  logic [31:0]       held_chunk_zero;
  logic [31:0]       held_line_fits;
  logic [31:0]       held_chunk_end_line;
  logic [31:0]       held_chunk_reach_line;
  logic [31:0][5:0]  held_chunk_start;
  logic [31:0][23:0] held_chunk_size;
  logic [31:0][1:0]  held_chunk_phase;
  logic [31:0][2:0]  held_chunk_digits;
  logic [32:0]       held_line_busy;
  logic [2:0]        held_size_kind;
  logic [27:0][6:0]  held_tls_reach_q;
  logic              held_tls_far;
  logic [26:0]       held_tls_zero_q;
  logic [29:0][6:0]  held_http2_reach_q;
  logic [1:0]        held_http2_far;
  logic [START_FLOPS-1:0] held_start_q;
  logic [32:1]       held_line_busy_q;
  logic [1:0]        held_size_kind_q;
  logic [5:0]        held_size_end;
  logic [23:0]       held_size_value;
  logic [2:0]        held_size_digits;
  logic [1:0]        held_size_phase;
  logic [1:0]        held_extension_kind;
  logic [5:0]        held_extension_end;
  logic              held_line_feed;
  logic [255:0]      beat_data;
  logic [5:0]        beat_count;
  logic [4:0]        beat_bytes;
  logic              beat_first;
  logic              beat_last;
  logic [15:0]       beat_handle;
  logic [31:0][6:0]  beat_tls_reach;
  logic [31:0]       beat_tls_zero;
  logic [31:0][6:0]  beat_http2_reach;
  logic [31:0]       beat_http2_zero;
  logic [31:0][2:0]  beat_chunk_kind;
  logic [31:0][5:0]  beat_chunk_end;
  logic [31:0][6:0]  beat_chunk_reach;
  logic [31:0]       beat_chunk_zero;
  logic [31:0]       beat_line_fits;
  logic [31:0]       beat_chunk_end_line;
  logic [31:0]       beat_chunk_reach_line;
  logic [31:0][5:0]  beat_chunk_start;
  logic [31:0][23:0] beat_chunk_size;
  logic [31:0][1:0]  beat_chunk_phase;
  logic [31:0][2:0]  beat_chunk_digits;
  logic [32:0]       beat_line_busy;
  logic [2:0]        beat_size_kind;
  logic [5:0]        beat_size_end;
  logic [23:0]       beat_size_value;
  logic [2:0]        beat_size_digits;
  logic [1:0]        beat_size_phase;
  logic [1:0]        beat_extension_kind;
  logic [5:0]        beat_extension_end;
  logic              beat_line_feed;

  pfd_clock_gate u_held_gate (
    .clk        (core_clk),
    .enable     (loop_go && !loop_held),
    .test_enable(scan_en),
    .gated_clk  (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= r3_data;
    held_count <= r3_count;
    held_bytes <= r3_bytes;
    held_first <= r3_first;
    held_last <= r3_last;
    held_handle <= r3_handle;
    held_tls_reach_q <= r3_tls_reach_q;
    held_tls_far <= r3_tls_far;
    held_tls_zero_q <= r3_tls_zero_q;
    held_http2_reach_q <= r3_http2_reach_q;
    held_http2_far <= r3_http2_far;
    held_http2_zero <= r3_http2_zero;
    held_chunk_kind <= r3_chunk_kind;
    held_chunk_end <= r3_chunk_end;
    held_chunk_reach <= r3_chunk_reach;
    held_chunk_zero <= r3_chunk_zero;
    held_line_fits <= r3_line_fits;
    held_chunk_end_line <= r3_chunk_end_line;
    held_chunk_reach_line <= r3_chunk_reach_line;
    held_start_q <= r3_start_q;
    held_chunk_size <= r3_chunk_size;
    held_chunk_phase <= r3_chunk_phase;
    held_chunk_digits <= r3_chunk_digits;
    held_line_busy_q <= r3_line_busy_q;
    held_size_kind_q <= r3_size_kind_q;
    held_size_end <= r3_size_end;
    held_size_value <= r3_size_value;
    held_size_digits <= r3_size_digits;
    held_size_phase <= r3_size_phase;
    held_extension_kind <= r3_extension_kind;
    held_extension_end <= r3_extension_end;
    held_line_feed <= r3_line_feed;
  end

  // Headers near the end of a beat have few of their length bytes in it. A TLS header at byte 28 has
  // only the high length byte, so it reaches 33 or is far, and one from byte 29 on has none. An
  // HTTP/2 header at byte 30 or 31 reaches 39 or 40, or is far. Only the far flag is stored for these,
  // and the zero flags of TLS headers at bytes 27 and 28 are those of HTTP/2 headers at 30 and 31.
  // No size line is under way at byte 0, and one continued from the last beat is never of kind MOVE.
  assign r3_tls_reach = {7'd36, 7'd35, 7'd34, r3_tls_far ? 7'd127 : 7'd33, r3_tls_reach_q};
  assign r3_tls_zero = {3'b111, r3_http2_zero[31:30], r3_tls_zero_q};
  assign r3_http2_reach = {r3_http2_far[1] ? 7'd127 : 7'd40, r3_http2_far[0] ? 7'd127 : 7'd39, r3_http2_reach_q};
  assign r3_line_busy = {r3_line_busy_q, 1'b0};
  assign r3_size_kind = {1'b0, r3_size_kind_q};

  assign held_tls_reach = {7'd36, 7'd35, 7'd34, held_tls_far ? 7'd127 : 7'd33, held_tls_reach_q};
  assign held_tls_zero = {3'b111, held_http2_zero[31:30], held_tls_zero_q};
  assign held_http2_reach = {held_http2_far[1] ? 7'd127 : 7'd40, held_http2_far[0] ? 7'd127 : 7'd39, held_http2_reach_q};
  assign held_line_busy = {held_line_busy_q, 1'b0};
  assign held_size_kind = {1'b0, held_size_kind_q};

  for (genvar place = 0; place < 192; place++) begin : g_start
    localparam int TWIN = twin_bit(start_codes(place / 6), place % 6);

    if (TWIN < 0) begin : g_fixed
      assign r3_chunk_start[place / 6][place % 6] = fixed_bit(start_codes(place / 6), place % 6);
      assign held_chunk_start[place / 6][place % 6] = fixed_bit(start_codes(place / 6), place % 6);
    end else begin : g_flop
      localparam int FLOP = flop_index(START_OWN, 6 * (place / 6) + TWIN);

      assign r3_chunk_start[place / 6][place % 6] = r3_start_q[FLOP];
      assign held_chunk_start[place / 6][place % 6] = held_start_q[FLOP];
      if (TWIN == place % 6) begin : g_own
        assign b_start_flops[FLOP] = b_chunk_start[place / 6][place % 6];
      end
    end
  end

  // loop_fresh is the inverse of loop_held in a flop of its own. It selects the narrow fields on the
  // loop's start path, away from the wide select's tree. loop_held loads the same value as its copies
  // below, and both flops are kept so that synthesis does not fold loop_held into one of the copies.
  (* keep *)
  always_ff @(posedge core_clk) begin
    if (reset) begin
      loop_held <= 1'b0;
      loop_fresh <= 1'b1;
    end else if (loop_go) begin
      loop_held <= !loop_done;
      loop_fresh <= loop_done;
    end
  end

  // Copies of loop_held for the wide selects below, 250 to 770 select inputs each, kept apart in
  // synthesis so that each can be placed among its own loads
  logic [4:0] loop_held_copy;

  for (genvar copy = 0; copy < 5; copy++) begin : g_held_copy
    (* keep *)
    always_ff @(posedge core_clk) begin
      if (reset) begin
        loop_held_copy[copy] <= 1'b0;
      end else if (loop_go) begin
        loop_held_copy[copy] <= !loop_done;
      end
    end
  end

  // Loop beat
  assign beat_data = loop_held_copy[0] ? held_data : r3_data;
  assign beat_count = loop_fresh ? r3_count : held_count;
  assign beat_bytes = loop_fresh ? r3_bytes : held_bytes;
  assign beat_first = loop_fresh ? r3_first : held_first;
  assign beat_last = loop_fresh ? r3_last : held_last;
  assign beat_handle = loop_held_copy[0] ? held_handle : r3_handle;
  assign beat_tls_reach = loop_held_copy[1] ? held_tls_reach : r3_tls_reach;
  assign beat_tls_zero = loop_held_copy[1] ? held_tls_zero : r3_tls_zero;
  assign beat_http2_reach = loop_held_copy[1] ? held_http2_reach : r3_http2_reach;
  assign beat_http2_zero = loop_held_copy[1] ? held_http2_zero : r3_http2_zero;
  assign beat_chunk_kind = loop_held_copy[2] ? held_chunk_kind : r3_chunk_kind;
  assign beat_chunk_end = loop_held_copy[2] ? held_chunk_end : r3_chunk_end;
  assign beat_chunk_reach = loop_held_copy[2] ? held_chunk_reach : r3_chunk_reach;
  assign beat_chunk_zero = loop_held_copy[2] ? held_chunk_zero : r3_chunk_zero;
  assign beat_line_fits = loop_held_copy[4] ? held_line_fits : r3_line_fits;
  assign beat_chunk_end_line = loop_held_copy[4] ? held_chunk_end_line : r3_chunk_end_line;
  assign beat_chunk_reach_line = loop_held_copy[4] ? held_chunk_reach_line : r3_chunk_reach_line;
  assign beat_chunk_start = loop_held_copy[2] ? held_chunk_start : r3_chunk_start;
  assign beat_chunk_size = loop_held_copy[3] ? held_chunk_size : r3_chunk_size;
  assign beat_chunk_phase = loop_held_copy[4] ? held_chunk_phase : r3_chunk_phase;
  assign beat_chunk_digits = loop_held_copy[4] ? held_chunk_digits : r3_chunk_digits;
  assign beat_line_busy = loop_held_copy[4] ? held_line_busy : r3_line_busy;
  assign beat_size_kind = loop_fresh ? r3_size_kind : held_size_kind;
  assign beat_size_end = loop_fresh ? r3_size_end : held_size_end;
  assign beat_size_value = loop_fresh ? r3_size_value : held_size_value;
  assign beat_size_digits = loop_fresh ? r3_size_digits : held_size_digits;
  assign beat_size_phase = loop_fresh ? r3_size_phase : held_size_phase;
  assign beat_extension_kind = loop_fresh ? r3_extension_kind : held_extension_kind;
  assign beat_extension_end = loop_fresh ? r3_extension_end : held_extension_end;
  assign beat_line_feed = loop_fresh ? r3_line_feed : held_line_feed;

  // Own state for a segment of the flow that the loop has just finished. The first-cycle selects
  // are registered here because they steer every input of the loop.
  logic [7:0] last_flow;
  logic [7:0] beat_flow;
  logic [7:0] before_r2;
  logic       own_r2;
  logic       own_r3;
  logic       use_saved;

  assign beat_flow = beat_handle[9:2];
  assign before_r2 = (loop_held || r3_valid) ? beat_flow : last_flow;
  assign own_r2 = r2_handle[9:2] == before_r2 && !r2_open;
  assign own_r3 = r3_handle[9:2] == held_handle[9:2] && !r3_open;

  // The loop takes its next beat: r3's after a held beat, else r2's through r3
  assign loop_next = loop_held ? loop_go && loop_done : !r3_valid || (loop_go && loop_done);

  always_ff @(posedge core_clk) begin
    if (reset) begin
      last_flow <= '0;
      loop_first_cycle <= 1'b0;
      use_saved <= 1'b0;
    end else begin
      if (loop_go) begin
        last_flow <= beat_flow;
      end
      if (loop_next && loop_held && r3_valid) begin
        loop_first_cycle <= r3_first;
        use_saved <= r3_first && !own_r3;
      end else if (loop_next) begin
        loop_first_cycle <= r2_valid && r2_first;
        use_saved <= r2_valid && r2_first && !own_r2;
      end else if (loop_go) begin
        loop_first_cycle <= 1'b0;
        use_saved <= 1'b0;
      end
    end
  end

  // Context and stack SRAMs, shared by reads and queued write-backs
  logic [QUEUE_DEPTH-1:0]          queue_valid;
  logic [QUEUE_DEPTH-1:0][7:0]     queue_flow;
  logic [QUEUE_DEPTH-1:0][319:0]   queue_context;
  logic                            queue_write;
  logic [QUEUE_BITS-1:0]           queue_head;
  logic [63:0]                     sram_context;
  logic [255:0]                    sram_stack;

  always_comb begin
    queue_head = '0;
    for (int i = QUEUE_DEPTH - 1; i >= 0; i--) begin
      if (queue_valid[i]) begin
        queue_head = QUEUE_BITS'(i);
      end
    end
  end

  assign queue_write = !read_issue && |queue_valid;

  logic         sram_enable;
  logic [7:0]   sram_address;
  logic [319:0] sram_write_data;

  assign sram_enable = read_issue || queue_write;
  assign sram_address = read_issue ? read_flow : queue_flow[queue_head];
  assign sram_write_data = queue_context[queue_head];

  pfd_sram_256x64 u_context_sram (
    .clk       (core_clk),
    .enable    (sram_enable),
    .write     (queue_write),
    .address   (sram_address),
    .write_data(sram_write_data[63:0]),
    .read_data (sram_context)
  );

  pfd_sram_256x128 u_stack_low_sram (
    .clk       (core_clk),
    .enable    (sram_enable),
    .write     (queue_write),
    .address   (sram_address),
    .write_data(sram_write_data[191:64]),
    .read_data (sram_stack[127:0])
  );

  pfd_sram_256x128 u_stack_high_sram (
    .clk       (core_clk),
    .enable    (sram_enable),
    .write     (queue_write),
    .address   (sram_address),
    .write_data(sram_write_data[319:192]),
    .read_data (sram_stack[255:128])
  );

  // Write-back of a finished segment, one cycle after its last beat
  logic             write_back;
  logic [7:0]       write_back_flow;
  logic [23:0]      final_program;
  logic [3:0]       final_levels;
  logic [3:0]       final_depth;
  logic             final_skip;
  logic [29:0]      final_header;
  logic [7:0][23:0] final_remaining;
  logic [7:0][6:0]  final_reach;
  logic [7:0]       final_same;
  logic [6:0]       final_inner;
  logic [7:0][4:0]  final_owed;
  logic [319:0]     final_context;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      write_back <= 1'b0;
    end else begin
      write_back <= loop_go && loop_done && beat_last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (loop_go) begin
      write_back_flow <= beat_flow;
    end
  end

  always_comb begin
    final_context[23:0] = final_program;
    final_context[27:24] = final_depth;
    final_context[28] = final_skip;
    final_context[58:29] = final_header;
    final_context[63:59] = '0;
    for (int i = 0; i < 8; i++) begin
      final_context[64+32*i +: 32] = {3'd0, final_owed[i], final_remaining[i]};
    end
  end

  // Context register
  logic             context_clk;
  logic [7:0]       context_flow;
  logic             context_open;
  logic [23:0]      context_program;
  logic             snoop;
  logic [319:0]     stored;
  logic [23:0]      saved_program;
  logic [3:0]       saved_levels;
  logic [3:0]       saved_depth;
  logic             saved_skip;
  logic [29:0]      saved_header;
  logic [7:0][23:0] saved_remaining;
  logic [7:0][6:0]  saved_reach;
  logic [7:1]       saved_same;
  logic [6:0]       saved_inner;
  logic [7:0][4:0]  saved_owed;

  assign snoop = write_back && context_busy && !context_open && write_back_flow == context_flow;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      context_busy <= 1'b0;
      context_ready <= 1'b0;
      capture <= 1'b0;
    end else begin
      capture <= read_issue;
      if (read_issue) begin
        context_busy <= 1'b1;
        context_ready <= 1'b0;
      end else if (loop_go && loop_first_cycle) begin
        context_busy <= 1'b0;
      end
      if (capture) begin
        context_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_issue) begin
      context_flow <= read_flow;
      context_open <= read_open;
      context_program <= read_program;
    end
  end

  // Newest copy of the flow: the queue's, else the SRAMs'
  always_comb begin
    stored = {sram_stack, sram_context};
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_valid[i] && queue_flow[i] == context_flow) begin
        stored = queue_context[i];
      end
    end
    if (context_open) begin
      stored = {296'd0, context_program};
    end
  end

  pfd_clock_gate u_context_gate (
    .clk        (core_clk),
    .enable     (capture || snoop),
    .test_enable(scan_en),
    .gated_clk  (context_clk)
  );

  always_ff @(posedge context_clk) begin
    if (snoop) begin
      saved_program <= final_program;
      saved_levels <= final_levels;
      saved_depth <= final_depth;
      saved_skip <= final_skip && final_depth != 4'd0;
      saved_header <= final_header;
      saved_remaining <= final_remaining;
      saved_reach <= final_reach;
      saved_same <= final_same[7:1];
      saved_inner <= final_inner;
      saved_owed <= final_owed;
    end else begin
      saved_program <= stored[23:0];
      saved_levels <= program_levels(stored[23:0]);
      saved_depth <= stored[27:24];
      saved_skip <= stored[28] && stored[27:24] != 4'd0;
      saved_header <= stored[58:29];
      saved_inner <= 7'd127;
      for (int i = 0; i < 8; i++) begin
        if (4'(i + 1) == stored[27:24]) begin
          saved_inner <= (stored[64+32*i +: 24] >= 24'd95) ? 7'd127 : stored[64+32*i +: 7];
        end
      end
      for (int i = 1; i < 8; i++) begin
        saved_same[i] <= stored[64+32*i +: 24] == stored[32+32*i +: 24];
      end
      for (int i = 0; i < 8; i++) begin
        saved_remaining[i] <= stored[64+32*i +: 24];
        saved_owed[i] <= stored[88+32*i +: 5];
        saved_reach[i] <= (stored[64+32*i +: 24] >= 24'd95) ? 7'd127 : stored[64+32*i +: 7];
      end
    end
  end

  // State loop
  logic [HS:0]           loop_desc_valid;
  logic [HS:0][16:0]     loop_desc;
  logic [SLOT_ERROR_BITS-1:0] loop_error_chunk;
  logic [ERROR_BITS-1:0]      loop_error_length;
  logic [SLOT_ERROR_BITS-1:0] loop_error_overflow;
  logic [7:0]            beat_credits;
  logic [4:0]            desc_credits;
  logic                  credits_ok;
  logic                  queue_room;

  // Credits are charged one cycle after the loop sends, so the send of the last cycle is taken off here
  logic [2:0] desc_sent;

  always_comb begin
    desc_sent = '0;
    for (int k = 0; k <= HS; k++) begin
      desc_sent = desc_sent + 3'(out_desc_valid[k]);
    end
  end

  assign credits_ok = beat_credits > 8'(out_valid) && desc_credits >= 5'(HS + 1) + 5'(desc_sent);

  // Pin registers of the extractor's credits and the extraction enables
  logic       credit_q;
  logic       desc_credit_q;
  logic [7:0] extract_q;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      credit_q <= 1'b0;
      desc_credit_q <= 1'b0;
    end else begin
      credit_q <= out_credit;
      desc_credit_q <= out_desc_credit;
    end
  end

  always_ff @(posedge core_clk) begin
    extract_q <= cfg_extract;
  end

  // Room for a write-back of this cycle after one that may be under way
  always_comb begin
    logic [QUEUE_BITS:0] used;
    used = (QUEUE_BITS+1)'(write_back);
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      used = used + (QUEUE_BITS+1)'(queue_valid[i]);
    end
    queue_room = used < (QUEUE_BITS+1)'(QUEUE_DEPTH);
  end
  assign loop_go = (loop_held || r3_valid) && credits_ok && (queue_room || !beat_last) && (!loop_first_cycle || context_ready);

  pfd_lane_loop #(
    .HEADER_SLOTS(HS)
  ) u_loop (
    .clk              (core_clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .go               (loop_go),
    .extract          (extract_q),
    .beat_last        (beat_last),
    .count            (beat_count),
    .data             (beat_data),
    .first_cycle      (loop_first_cycle),
    .use_saved        (use_saved),
    .held             (loop_held),
    .tls_reach        (beat_tls_reach),
    .tls_zero         (beat_tls_zero),
    .http2_reach      (beat_http2_reach),
    .http2_zero       (beat_http2_zero),
    .chunk_kind       (beat_chunk_kind),
    .chunk_end        (beat_chunk_end),
    .chunk_reach      (beat_chunk_reach),
    .chunk_zero       (beat_chunk_zero),
    .line_fits        (beat_line_fits),
    .chunk_end_line   (beat_chunk_end_line),
    .chunk_reach_line (beat_chunk_reach_line),
    .chunk_start      (beat_chunk_start),
    .chunk_size       (beat_chunk_size),
    .chunk_phase      (beat_chunk_phase),
    .chunk_digits     (beat_chunk_digits),
    .line_busy        (beat_line_busy),
    .last_chunk_size  (held_chunk_size),
    .last_chunk_phase (held_chunk_phase),
    .last_chunk_digits(held_chunk_digits),
    .size_kind        (beat_size_kind),
    .size_end         (beat_size_end),
    .size_value       (beat_size_value),
    .size_digits      (beat_size_digits),
    .size_phase       (beat_size_phase),
    .extension_kind   (beat_extension_kind),
    .extension_end    (beat_extension_end),
    .line_feed        (beat_line_feed),
    .saved_program    (saved_program),
    .saved_levels     (saved_levels),
    .saved_depth      (saved_depth),
    .saved_skip       (saved_skip),
    .saved_header     (saved_header),
    .saved_remaining  (saved_remaining),
    .saved_reach      (saved_reach),
    .saved_same       ({saved_same, 1'b0}),
    .saved_inner      (saved_inner),
    .saved_owed       (saved_owed),
    .done             (loop_done),
    .desc_valid       (loop_desc_valid),
    .desc             (loop_desc),
    .error_chunk      (loop_error_chunk),
    .error_length     (loop_error_length),
    .error_overflow   (loop_error_overflow),
    .context_program  (final_program),
    .context_levels   (final_levels),
    .context_depth    (final_depth),
    .context_skip     (final_skip),
    .context_header   (final_header),
    .context_remaining(final_remaining),
    .context_reach    (final_reach),
    .context_same     (final_same),
    .context_inner    (final_inner),
    .context_owed     (final_owed)
  );

  // Write-back queue: one entry a flow
  logic [QUEUE_DEPTH-1:0] queue_match;
  logic [QUEUE_DEPTH-1:0] queue_fill;

  always_comb begin
    logic taken;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_match[i] = queue_valid[i] && queue_flow[i] == write_back_flow;
    end
    queue_fill = '0;
    taken = |queue_match;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_match[i]) begin
        queue_fill[i] = write_back;
      end else if (!taken && !queue_valid[i]) begin
        queue_fill[i] = write_back;
        taken = 1'b1;
      end
    end
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic             entry_clk;
    logic [7:0]       flow_q;
    logic [58:0]      state_q;
    logic [7:0][28:0] levels_q;

    pfd_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (queue_fill[entry]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      flow_q <= write_back_flow;
      state_q <= final_context[58:0];
      for (int i = 0; i < 8; i++) begin
        levels_q[i] <= final_context[64+32*i +: 29];
      end
    end

    // The padding bits of the context word are not stored
    assign queue_flow[entry] = flow_q;
    assign queue_context[entry][63:0] = {5'd0, state_q};

    for (genvar level = 0; level < 8; level++) begin : g_level
      assign queue_context[entry][64+32*level +: 32] = {3'd0, levels_q[level]};
    end

    always_ff @(posedge core_clk) begin
      if (reset) begin
        queue_valid[entry] <= 1'b0;
      end else if (queue_fill[entry]) begin
        queue_valid[entry] <= 1'b1;
      end else if (queue_write && queue_head == QUEUE_BITS'(entry)) begin
        queue_valid[entry] <= 1'b0;
      end
    end
  end

  // Output register and credits. A beat leaves in the first cycle the loop runs it, so that its
  // first windows need not wait for the rest of a held beat. The descriptors of the later held
  // cycles go out without out_valid, and the extractor gives them to the beat it received last.
  // out_valid comes from loop_held, a flop, and so stays off the loop's done.
  logic                  out_clk;
  logic                  segment_event;
  logic [SLOT_ERROR_BITS-1:0] chunk_event;
  logic [ERROR_BITS-1:0]      length_event;
  logic [SLOT_ERROR_BITS-1:0] overflow_event;

  pfd_clock_gate u_out_gate (
    .clk        (core_clk),
    .enable     (loop_go),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= beat_data;
    out_bytes <= beat_bytes;
    out_first <= beat_first;
    out_last <= beat_last;
    out_handle <= beat_handle;
    for (int k = 0; k < HS; k++) begin
      out_desc[pfd_pkg::LANE_HEAD_SLOT_BITS*k +: pfd_pkg::LANE_HEAD_SLOT_BITS] <= pfd_pkg::LANE_HEAD_SLOT_BITS'(loop_desc[k]);
    end
    out_desc[pfd_pkg::LANE_HEAD_SLOT_BITS*HS +: pfd_pkg::LANE_TAIL_SLOT_BITS] <= loop_desc[HS][16:5];
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_desc_valid <= '0;
      beat_credits <= 8'(pfd_pkg::EXT_BEAT_CREDITS);
      desc_credits <= 5'(pfd_pkg::EXT_DESC_CREDITS);
      segment_event <= 1'b0;
      chunk_event <= '0;
      length_event <= '0;
      overflow_event <= '0;
    end else begin
      out_valid <= loop_go && !loop_held;
      out_desc_valid <= loop_desc_valid;
      beat_credits <= beat_credits - 8'(out_valid) + 8'(credit_q);
      desc_credits <= desc_credits - 5'(desc_sent) + 5'(desc_credit_q);
      segment_event <= loop_go && loop_first_cycle;
      chunk_event <= loop_error_chunk;
      length_event <= loop_error_length;
      overflow_event <= loop_error_overflow;
    end
  end

  // Statistics port registers. The loop's error flags settle at the end of the cycle, and the
  // registers that take them are placed beside the loop, far from the north pins. These copies have
  // only a wire on their inputs and can be placed nearer the pins. The counters see every pulse a
  // cycle later.
  logic [SLOT_ERROR_BITS-1:0] stat_chunk_q;
  logic [SLOT_ERROR_BITS-1:0] stat_overflow_q;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      stat_segment <= 1'b0;
      stat_drop <= 1'b0;
      stat_chunk_q <= '0;
      stat_err_length <= '0;
      stat_overflow_q <= '0;
    end else begin
      stat_segment <= segment_event;
      stat_drop <= drop_event;
      stat_chunk_q <= chunk_event;
      stat_err_length <= length_event;
      stat_overflow_q <= overflow_event;
    end
  end

  assign stat_err_chunk = ERROR_BITS'(stat_chunk_q);
  assign stat_err_overflow = ERROR_BITS'(stat_overflow_q);

endmodule
