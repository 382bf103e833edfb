// Ingress FIFO of one lane: two 64x256 macros used as one 64-word, 512-bit memory.
// A gather register pairs consecutive beats, across segment ends too, and writes
// a complete pair at once, or a beat alone when no partner follows it. Reads take
// the cycles without a write. Beats leave one a cycle on the lane's credits, with
// the segment sideband from a small queue beside the memory.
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

  // Gather
  logic         gather_lo_valid;
  logic         gather_hi_valid;
  logic [256:0] gather_lo;
  logic [256:0] gather_hi;
  logic         gather_lo_load;
  logic         gather_hi_load;
  logic         gather_lo_valid_next;
  logic         gather_lo_clock;
  logic         gather_hi_clock;
  logic         gather_lo_alone;
  logic         write_now;

  // A beat that found no partner on the cycle after it is written alone. The
  // decision is taken from registers, one cycle after the missing partner, so
  // that the switch never reaches the macro enables in the same cycle.
  assign write_now      = gather_lo_valid & (gather_hi_valid | gather_lo_alone);
  assign gather_lo_load = beat_valid & (~gather_lo_valid | write_now);
  assign gather_hi_load = beat_valid & gather_lo_valid & ~write_now;

  assign gather_lo_valid_next = write_now ? beat_valid : (gather_lo_valid | beat_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_lo_valid <= 1'b0;
      gather_hi_valid <= 1'b0;
      gather_lo_alone <= 1'b0;
    end else begin
      gather_lo_valid <= gather_lo_valid_next;
      gather_hi_valid <= gather_hi_load;
      gather_lo_alone <= gather_lo_valid & ~write_now & ~beat_valid;
    end
  end

  pfd_clock_gate u_gather_lo_gate (
    .clk        (clk),
    .enable     (gather_lo_load),
    .test_enable(scan_en),
    .gated_clk  (gather_lo_clock)
  );

  pfd_clock_gate u_gather_hi_gate (
    .clk        (clk),
    .enable     (gather_hi_load),
    .test_enable(scan_en),
    .gated_clk  (gather_hi_clock)
  );

  always_ff @(posedge gather_lo_clock) begin
    gather_lo <= {beat_last, beat_data};
  end

  always_ff @(posedge gather_hi_clock) begin
    gather_hi <= {beat_last, beat_data};
  end

  // Word pointers and per-word flags
  logic [5:0]       write_address;
  logic [5:0]       read_address;
  logic [6:0]       words;
  logic [6:0]       words_next;
  logic [WORDS-1:0] word_last_lo;
  logic [WORDS-1:0] word_last_hi;
  logic [WORDS-1:0] word_pair;
  logic             head_pair;
  logic             read_now;

  assign head_pair  = word_pair[read_address];
  assign words_next = words + 7'(write_now) - 7'(read_now);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= '0;
      read_address  <= '0;
      words         <= '0;
    end else begin
      write_address <= write_address + 6'(write_now);
      read_address  <= read_address + 6'(read_now);
      words         <= words_next;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      word_last_lo[write_address] <= gather_lo[256];
      word_last_hi[write_address] <= gather_hi[256];
      word_pair[write_address]    <= gather_hi_valid;
    end
  end

  // Macros
  logic [5:0]   sram_address;
  logic [255:0] sram_lo_data;
  logic [255:0] sram_hi_data;

  assign sram_address = write_now ? write_address : read_address;

  pfd_sram_64x256 u_sram_lo (
    .clk       (clk),
    .enable    (write_now | read_now),
    .write     (write_now),
    .address   (sram_address),
    .write_data(gather_lo[255:0]),
    .read_data (sram_lo_data)
  );

  pfd_sram_64x256 u_sram_hi (
    .clk       (clk),
    .enable    ((write_now & gather_hi_valid) | (read_now & head_pair)),
    .write     (write_now),
    .address   (sram_address),
    .write_data(gather_hi[255:0]),
    .read_data (sram_hi_data)
  );

  // Lane credits
  logic       credit_rst_n;
  logic       credit_return;
  logic [3:0] credits;
  logic       credit_ok;
  logic [1:0] credit_spend;

  // The lane enters and leaves reset a cycle after this logic, so its credit
  // returns are ignored until both are out of reset
  assign credit_rst_n = rst_n & lane_rst_n;
  assign credit_ok    = head_pair ? (credits >= 4'd2) : (credits != 4'd0);
  assign credit_spend = read_now ? (head_pair ? 2'd2 : 2'd1) : 2'd0;

  always_ff @(posedge clk) begin
    if (!credit_rst_n) begin
      credit_return <= 1'b0;
      credits       <= 4'(CREDITS);
    end else begin
      credit_return <= lane_credit;
      credits       <= credits - 4'(credit_spend) + 4'(credit_return);
    end
  end

  // Read
  logic         read_valid;
  logic         read_pair;
  logic         read_last_lo;
  logic         read_last_hi;
  logic         hold_valid;
  logic [256:0] hold;
  logic         hold_clock;

  // A pair read fills the hold register, which needs the output on the next
  // cycle, so no read follows a pair read directly
  assign read_now = ~write_now & (words != 7'd0) & ~(read_valid & read_pair) & credit_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_pair  <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      read_valid <= read_now;
      read_pair  <= read_now & head_pair;
      hold_valid <= read_valid & read_pair;
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      read_last_lo <= word_last_lo[read_address];
      read_last_hi <= word_last_hi[read_address];
    end
  end

  pfd_clock_gate u_hold_gate (
    .clk        (clk),
    .enable     (read_valid & read_pair),
    .test_enable(scan_en),
    .gated_clk  (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold <= {read_last_hi, sram_hi_data};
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

  assign send         = read_valid | hold_valid;
  assign send_last    = read_valid ? read_last_lo : hold[256];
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

  // Ready to the switch promises room for one more beat on the next cycle. The
  // word in the gather counts as written, so a write never finds the memory full.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_ready <= 1'b0;
    end else begin
      beat_ready <= (words_next + 7'(gather_lo_valid_next) < 7'(WORDS)) && (segment_count_next < (SEGMENT_BITS + 1)'(SEGMENTS));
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

  // Read data and the held upper beat never arrive together
  always_ff @(posedge lane_clock) begin
    lane_data                              <= ({256{read_valid}} & sram_lo_data) | ({256{hold_valid}} & hold[255:0]);
    lane_first                             <= segment_start;
    lane_last                              <= send_last;
    lane_bytes                             <= segment_bytes[segment_read];
    {lane_handle, lane_open, lane_program} <= segment_fields[segment_read];
  end

endmodule
