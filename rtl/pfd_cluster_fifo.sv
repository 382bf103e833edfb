// Ingress FIFO of one lane: two 64x256 macros used as one 64-word, 512-bit memory.
// A gather register pairs consecutive beats, across segment ends too, into the two
// halves of a word. A beat is closed alone in its word only when no partner follows
// it and the memory holds no other word. Each half is written and read in a cycle
// of its own, so the two macros take one beat in and one beat out every cycle
// whatever the phase of the writes. Beats leave on the lane's credits, with the
// segment sideband from a small queue beside the memory.
module pfd_cluster_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lane_rst_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [255:0] beat_data,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic [4:0]   beat_bytes,
  input  logic [15:0]  beat_handle,
  input  logic         beat_open,
  input  logic [23:0]  beat_program,

  output logic         lane_valid,
  output logic [255:0] lane_data,
  output logic         lane_first,
  output logic         lane_last,
  output logic [4:0]   lane_bytes,
  output logic [15:0]  lane_handle,
  output logic         lane_open,
  output logic [23:0]  lane_program,
  input  logic         lane_credit
);

  localparam int WORDS          = 64;
  localparam int SEGMENTS       = 8;
  localparam int SEGMENT_BITS   = $clog2(SEGMENTS);
  localparam int CREDITS        = pfd_pkg::LANE_IN_CREDITS;
  localparam int SEGMENT_FIELDS = 16 + 1 + 24;

  // Word counts and pointers
  logic [5:0]       next_address;
  logic [5:0]       read_address;
  logic [6:0]       words;
  logic [6:0]       words_next;
  logic [6:0]       taken;
  logic [6:0]       taken_next;
  logic [WORDS-1:0] word_last_lo;
  logic [WORDS-1:0] word_last_hi;
  logic [WORDS-1:0] word_pair;
  logic             head_pair;
  logic             read_upper;
  logic             read_lo_want;
  logic             read_hi_want;
  logic             read_lo_now;
  logic             read_hi_now;
  logic             read_done;
  logic             credit_ok;

  // Gather
  logic         lo_pending;
  logic         hi_pending;
  logic         lo_waited;
  logic         hi_waited;
  logic         word_open;
  logic         word_open_next;
  logic         gather_lo_alone;
  logic [256:0] gather_lo;
  logic [256:0] gather_hi;
  logic [5:0]   lo_address;
  logic [5:0]   hi_address;
  logic         lo_load;
  logic         hi_load;
  logic         lo_write;
  logic         hi_write;
  logic         hi_pending_next;
  logic         gather_lo_clock;
  logic         gather_hi_clock;

  // A beat opens a word in the lower half, and the next beat fills the upper
  // half, unless the open word is closed alone in that cycle
  assign hi_load        = beat_valid & word_open & ~gather_lo_alone;
  assign lo_load        = beat_valid & ~hi_load;
  assign word_open_next = lo_load | (word_open & ~hi_load & ~gather_lo_alone);

  // A half waits in its register while its macro is read, and is written once
  // it has waited a cycle. Beats alternate between the halves, and a word is
  // closed alone two cycles after it opened at the earliest, so the next beat
  // for a register always finds it free.
  assign lo_write        = lo_pending & (lo_waited | ~read_lo_want);
  assign hi_write        = hi_pending & (hi_waited | ~read_hi_want);
  assign hi_pending_next = hi_load | (hi_pending & ~hi_write);

  // An open word is closed alone on the cycle after its partner failed to come,
  // and only once every older word has been read out. While older words wait, a
  // lone word would give the lane one beat where two were due, and the lane
  // would stay at half rate for as long as the stream keeps up. The decision is
  // taken from registers, so that the switch never reaches the macro enables.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lo_pending      <= 1'b0;
      hi_pending      <= 1'b0;
      lo_waited       <= 1'b0;
      hi_waited       <= 1'b0;
      word_open       <= 1'b0;
      gather_lo_alone <= 1'b0;
      next_address    <= '0;
    end else begin
      lo_pending      <= lo_load | (lo_pending & ~lo_write);
      hi_pending      <= hi_pending_next;
      lo_waited       <= lo_pending & ~lo_write;
      hi_waited       <= hi_pending & ~hi_write;
      word_open       <= word_open_next;
      gather_lo_alone <= word_open & ~gather_lo_alone & ~beat_valid & ~hi_pending_next & (words_next == 7'd0);
      next_address    <= next_address + 6'(lo_load);
    end
  end

  always_ff @(posedge clk) begin
    if (lo_load) begin
      lo_address <= next_address;
    end
    if (hi_load) begin
      hi_address <= next_address - 6'd1;
    end
  end

  pfd_clock_gate u_gather_lo_gate (
    .clk        (clk),
    .enable     (lo_load),
    .test_enable(scan_en),
    .gated_clk  (gather_lo_clock)
  );

  pfd_clock_gate u_gather_hi_gate (
    .clk        (clk),
    .enable     (hi_load),
    .test_enable(scan_en),
    .gated_clk  (gather_hi_clock)
  );

  always_ff @(posedge gather_lo_clock) begin
    gather_lo <= {beat_last, beat_data};
  end

  always_ff @(posedge gather_hi_clock) begin
    gather_hi <= {beat_last, beat_data};
  end

  // Per-word flags. A word written in both halves in one cycle ends as a pair.
  always_ff @(posedge clk) begin
    if (lo_write) begin
      word_last_lo[lo_address] <= gather_lo[256];
      word_pair[lo_address]    <= 1'b0;
    end
    if (hi_write) begin
      word_last_hi[hi_address] <= gather_hi[256];
      word_pair[hi_address]    <= 1'b1;
    end
  end

  // Counts. A word counts as complete once its upper half is written or it is
  // closed alone, and as taken from the cycle it is opened until it is read out.
  assign head_pair  = word_pair[read_address];
  assign read_done  = read_hi_now | (read_lo_now & ~head_pair);
  assign words_next = words + 7'(hi_write | gather_lo_alone) - 7'(read_done);
  assign taken_next = taken + 7'(lo_load) - 7'(read_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_address <= '0;
      read_upper   <= 1'b0;
      words        <= '0;
      taken        <= '0;
    end else begin
      read_address <= read_address + 6'(read_done);
      read_upper   <= read_upper ? ~read_hi_now : (read_lo_now & head_pair);
      words        <= words_next;
      taken        <= taken_next;
    end
  end

  // Macros
  logic [255:0] sram_lo_data;
  logic [255:0] sram_hi_data;

  pfd_sram_64x256 u_sram_lo (
    .clk       (clk),
    .enable    (lo_write | read_lo_now),
    .write     (lo_write),
    .address   (lo_write ? lo_address : read_address),
    .write_data(gather_lo[255:0]),
    .read_data (sram_lo_data)
  );

  pfd_sram_64x256 u_sram_hi (
    .clk       (clk),
    .enable    (hi_write | read_hi_now),
    .write     (hi_write),
    .address   (hi_write ? hi_address : read_address),
    .write_data(gather_hi[255:0]),
    .read_data (sram_hi_data)
  );

  // Lane credits
  logic       credit_rst_n;
  logic       credit_return;
  logic [3:0] credits;

  // The lane enters and leaves reset a cycle after this logic, so its credit
  // returns are ignored until both are out of reset
  assign credit_rst_n = rst_n & lane_rst_n;
  assign credit_ok    = credits != 4'd0;

  always_ff @(posedge clk) begin
    if (!credit_rst_n) begin
      credit_return <= 1'b0;
      credits       <= 4'(CREDITS);
    end else begin
      credit_return <= lane_credit;
      credits       <= credits - 4'(read_lo_now | read_hi_now) + 4'(credit_return);
    end
  end

  // Read, one half a cycle
  logic read_lo_valid;
  logic read_hi_valid;
  logic read_last;

  assign read_lo_want = (words != 7'd0) & ~read_upper & credit_ok;
  assign read_hi_want = (words != 7'd0) & read_upper & credit_ok;
  assign read_lo_now  = read_lo_want & ~lo_write;
  assign read_hi_now  = read_hi_want & ~hi_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_lo_valid <= 1'b0;
      read_hi_valid <= 1'b0;
    end else begin
      read_lo_valid <= read_lo_now;
      read_hi_valid <= read_hi_now;
    end
  end

  always_ff @(posedge clk) begin
    if (read_lo_now | read_hi_now) begin
      read_last <= read_upper ? word_last_hi[read_address] : word_last_lo[read_address];
    end
  end

  // Segment queue
  logic [SEGMENT_BITS-1:0]                 segment_write;
  logic [SEGMENT_BITS-1:0]                 segment_read;
  logic [SEGMENT_BITS:0]                   segment_count;
  logic [SEGMENT_BITS:0]                   segment_count_next;
  logic [SEGMENTS-1:0][SEGMENT_FIELDS-1:0] segment_fields;
  logic [SEGMENTS-1:0][4:0]                segment_bytes;
  logic [SEGMENTS-1:0]                     segment_clock;
  logic [SEGMENT_BITS-1:0]                 bytes_index;
  logic                                    segment_push;
  logic                                    segment_pop;
  logic                                    send;
  logic                                    send_last;

  assign send         = read_lo_valid | read_hi_valid;
  assign send_last    = read_last;
  assign segment_push = beat_valid & beat_first;
  assign segment_pop  = send & send_last;

  assign segment_count_next = segment_count + (SEGMENT_BITS + 1)'(segment_push) - (SEGMENT_BITS + 1)'(segment_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_write <= '0;
      segment_read  <= '0;
      segment_count <= '0;
    end else begin
      segment_write <= segment_write + SEGMENT_BITS'(segment_push);
      segment_read  <= segment_read + SEGMENT_BITS'(segment_pop);
      segment_count <= segment_count_next;
    end
  end

  for (genvar e = 0; e < SEGMENTS; e++) begin : g_segment
    logic [SEGMENT_FIELDS-1:0] fields;

    pfd_clock_gate u_gate (
      .clk        (clk),
      .enable     (segment_push && segment_write == SEGMENT_BITS'(e)),
      .test_enable(scan_en),
      .gated_clk  (segment_clock[e])
    );

    always_ff @(posedge segment_clock[e]) begin
      fields <= {beat_handle, beat_open, beat_program};
    end

    assign segment_fields[e] = fields;
  end

  // The byte count comes with the last beat, after the entry was pushed
  assign bytes_index = beat_first ? segment_write : segment_write - SEGMENT_BITS'(1);

  always_ff @(posedge clk) begin
    if (beat_valid && beat_last) begin
      segment_bytes[bytes_index] <= beat_bytes;
    end
  end

  // Ready to the switch promises room for one more beat on the next cycle. An
  // open word counts as written, so a write never finds the memory full.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_ready <= 1'b0;
    end else begin
      beat_ready <= (taken_next < 7'(WORDS)) && (segment_count_next < (SEGMENT_BITS + 1)'(SEGMENTS));
    end
  end

  // Beat to the lane
  logic lane_clock;
  logic segment_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid    <= 1'b0;
      segment_start <= 1'b1;
    end else begin
      lane_valid <= send;
      if (send) begin
        segment_start <= send_last;
      end
    end
  end

  pfd_clock_gate u_lane_gate (
    .clk        (clk),
    .enable     (send),
    .test_enable(scan_en),
    .gated_clk  (lane_clock)
  );

  // The two halves are never read in one cycle
  always_ff @(posedge lane_clock) begin
    lane_data                              <= ({256{read_lo_valid}} & sram_lo_data) | ({256{read_hi_valid}} & sram_hi_data);
    lane_first                             <= segment_start;
    lane_last                              <= send_last;
    lane_bytes                             <= segment_bytes[segment_read];
    {lane_handle, lane_open, lane_program} <= segment_fields[segment_read];
  end

endmodule
