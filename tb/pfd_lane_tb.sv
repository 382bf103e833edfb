// Self-checking testbench of pfd_lane alone, at any HEADER_SLOTS
module pfd_lane_tb #(
  parameter int HEADER_SLOTS = 3
);

  import pfd_pkg::*;

  localparam int HS          = HEADER_SLOTS;
  localparam int DESC_BITS   = LANE_HEAD_SLOT_BITS * HS + LANE_TAIL_SLOT_BITS;
  localparam int MAX_BEATS   = 16384;
  localparam int MAX_DESCS   = 16384;
  localparam int ERROR_LIMIT = 10;
  localparam int DRAIN       = 64;

  // A first window's descriptor may follow its beat by the extractor's staging write, read and read
  // register, which the beat takes in any case
  localparam int WINDOW_DELAY = 3;

  // The error ports are read into wider wires, so the bench takes whatever width the lane gives them
  localparam int COUNT_BITS = 4;

  logic                     core_clk;
  logic                     core_rst_n;
  logic [LANE_CHAINS-1:0]   scan_out;
  logic                     in_valid;
  logic [255:0]             in_data;
  logic [4:0]               in_bytes;
  logic                     in_first;
  logic                     in_last;
  logic [15:0]              in_handle;
  logic                     in_open;
  logic [23:0]              in_program;
  logic                     in_credit;
  logic                     out_valid;
  logic [255:0]             out_data;
  logic [4:0]               out_bytes;
  logic                     out_first;
  logic                     out_last;
  logic [15:0]              out_handle;
  logic [HS:0]              out_desc_valid;
  logic [DESC_BITS-1:0]     out_desc;
  logic                     out_credit;
  logic                     out_desc_credit;
  logic [7:0]               cfg_extract;
  logic                     stat_segment;
  logic                     stat_drop;
  logic [COUNT_BITS-1:0]    stat_err_chunk;
  logic [COUNT_BITS-1:0]    stat_err_length;
  logic [COUNT_BITS-1:0]    stat_err_overflow;

  pfd_lane #(
    .HEADER_SLOTS(HS)
  ) dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out),
    .in_valid         (in_valid),
    .in_data          (in_data),
    .in_bytes         (in_bytes),
    .in_first         (in_first),
    .in_last          (in_last),
    .in_handle        (in_handle),
    .in_open          (in_open),
    .in_program       (in_program),
    .in_credit        (in_credit),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .out_bytes        (out_bytes),
    .out_first        (out_first),
    .out_last         (out_last),
    .out_handle       (out_handle),
    .out_desc_valid   (out_desc_valid),
    .out_desc         (out_desc),
    .out_credit       (out_credit),
    .out_desc_credit  (out_desc_credit),
    .cfg_extract      (cfg_extract),
    .stat_segment     (stat_segment),
    .stat_drop        (stat_drop),
    .stat_err_chunk   (stat_err_chunk),
    .stat_err_length  (stat_err_length),
    .stat_err_overflow(stat_err_overflow)
  );

  // Case
  string        case_name;
  logic [31:0]  meta       [5];
  logic [315:0] beat_mem   [MAX_BEATS];
  logic [35:0]  desc_mem   [MAX_DESCS];
  logic [31:0]  count_mem  [6];
  int           beat_total;
  int           desc_total;
  int           cycle_limit;
  int           latency_limit;
  int           kept_index [MAX_BEATS];
  int           kept_total;

  // Run state
  int      cycle;
  int      errors;
  int      seed;
  bit      running;
  bit      random_credits;
  int      position;
  int      gap;
  int      input_credits;
  int      first_send;
  int      last_send;
  int      waits;
  int      flow_waits [logic [15:0]];
  int      kept_offered;
  int      first_offered [int];
  int      latency_max;
  int      window_delay_max;
  int      last_beat_cycle;
  bit      window_measured [int];

  int      beats_seen;
  int      descs_seen;
  int      desc_pointer;
  int      last_output;
  int      beats_out;
  int      descs_out;
  int      beat_returns [$];
  int      desc_returns [$];
  logic [16:0] pending [$];

  int      segments;
  int      drops;
  int      chunk_errors;
  int      length_errors;
  int      overflow_errors;

  // Clock
  real period_ns;

  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    forever begin
      #(period_ns * 0.5 * 1ns);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Errors. The run goes on after the first few are shown, so that its counts are still checked.
  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end else if (errors == ERROR_LIMIT + 1) begin
      $display("ERROR cycle %0d: more errors follow, not shown", cycle);
    end
  endtask

  function automatic int next_random();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >>> 17 & 32'h7FFF);
    seed = seed ^ (seed << 5);
    return seed & 32'h7FFF_FFFF;
  endfunction

  function automatic string slot_text(input logic [16:0] slot);
    string text;
    text = $sformatf("offset %0d length %0d encoding %0d level %0d", slot[4:0], slot[9:5], slot[12:10], slot[15:13]);
    if (slot[16]) begin
      text = {text, " continuation"};
    end
    return text;
  endfunction

  // Beat fields
  function automatic bit beat_dropped(input int index);
    return beat_mem[index][312];
  endfunction

  function automatic int beat_idle(input int index);
    return int'(beat_mem[index][311:304]);
  endfunction

  // Case loading
  task automatic load_case();
    string folder;
    folder = {"tests/cases/", case_name, "/"};
    $readmemh({folder, "meta.hex"}, meta);
    $readmemh({folder, "counts.hex"}, count_mem);
    beat_total = int'(meta[0]);
    desc_total = int'(meta[1]);
    cycle_limit = int'(meta[3]);
    latency_limit = int'(meta[4]);
    if (beat_total < 1 || beat_total > MAX_BEATS || desc_total < 0 || desc_total > MAX_DESCS) begin
      $display("BENCH FAIL: case %s has %0d beats and %0d descriptors", case_name, beat_total, desc_total);
      $finish;
    end
    $readmemh({folder, "beats.hex"}, beat_mem, 0, beat_total - 1);
    if (desc_total > 0) begin
      $readmemh({folder, "descs.hex"}, desc_mem, 0, desc_total - 1);
    end
    kept_total = 0;
    for (int i = 0; i < beat_total; i++) begin
      if (!beat_dropped(i)) begin
        kept_index[kept_total] = i;
        kept_total++;
      end
    end
    if (kept_total != int'(count_mem[5])) begin
      $display("BENCH FAIL: case %s keeps %0d beats, its counts say %0d", case_name, kept_total, count_mem[5]);
      $finish;
    end
    $display("case %s: %0d beats, %0d descriptors, EXTRACT 0x%02h, HEADER_SLOTS %0d%s%s", case_name, beat_total,
             desc_total, meta[2][7:0], HS, cycle_limit > 0 ? $sformatf(", at most %0d cycles", cycle_limit) : "",
             latency_limit > 0 ? $sformatf(", first beats out within %0d cycles", latency_limit) : "");
  endtask

  // Input beats under the lane's eight input credits
  always @(posedge core_clk) begin
    in_valid <= 1'b0;
    if (running) begin
      if (in_credit) begin
        input_credits++;
        if (input_credits > LANE_IN_CREDITS) begin
          fail($sformatf("in_credit returns more than %0d credits", LANE_IN_CREDITS));
        end
      end
      if (position < beat_total) begin
        if (gap > 0) begin
          gap--;
        end else if (input_credits == 0) begin
          waits++;
          if (!flow_waits.exists(beat_mem[position][295:280])) begin
            flow_waits[beat_mem[position][295:280]] = 0;
          end
          flow_waits[beat_mem[position][295:280]]++;
        end else begin
          logic [315:0] line;
          line = beat_mem[position];
          in_valid <= 1'b1;
          in_first <= line[303];
          in_last <= line[302];
          in_open <= line[301];
          in_bytes <= line[300:296];
          in_handle <= line[295:280];
          in_program <= line[279:256];
          in_data <= line[255:0];
          input_credits--;
          if (!beat_dropped(position)) begin
            if (line[303]) begin
              first_offered[kept_offered] = cycle;
            end
            kept_offered++;
          end
          if (first_send < 0) begin
            first_send = cycle;
          end
          last_send = cycle;
          position++;
          if (position < beat_total) begin
            gap = beat_idle(position);
          end
        end
      end
    end
  end

  // Output beats, descriptors and the credits given back for them
  task automatic take_beat();
    int index;
    logic [315:0] line;
    int count;

    if (beats_seen >= kept_total) begin
      fail($sformatf("beat %0d sent, the case keeps only %0d", beats_seen, kept_total));
      beats_seen++;
      return;
    end
    index = kept_index[beats_seen];
    line = beat_mem[index];
    count = line[302] ? int'(line[300:296]) + 1 : 32;
    if (out_first != line[303] || out_last != line[302] || out_handle != line[295:280]) begin
      fail($sformatf("beat %0d: first %0b last %0b handle 0x%04h, expected %0b %0b 0x%04h", beats_seen, out_first,
                     out_last, out_handle, line[303], line[302], line[295:280]));
    end else if (line[302] && out_bytes != line[300:296]) begin
      fail($sformatf("beat %0d: bytes %0d, expected %0d", beats_seen, out_bytes, line[300:296]));
    end
    for (int i = 0; i < count; i++) begin
      if (out_data[8*i +: 8] != line[8*i +: 8]) begin
        fail($sformatf("beat %0d: byte %0d is 0x%02h, expected 0x%02h", beats_seen, i, out_data[8*i +: 8],
                       line[8*i +: 8]));
        break;
      end
    end

    // In a latency case every segment finds the lane empty
    if (latency_limit > 0 && first_offered.exists(beats_seen)) begin
      int latency;
      latency = cycle - first_offered[beats_seen];
      if (latency > latency_max) begin
        latency_max = latency;
      end
      if (latency > latency_limit) begin
        fail($sformatf("beat %0d (flow 0x%04h): first beat out %0d cycles after it was offered, more than %0d",
                       beats_seen, out_handle, latency, latency_limit));
      end
    end
    last_beat_cycle = cycle;
    beats_seen++;
  endtask

  // Descriptors of the beat sent last, from its own cycle up to the next beat
  task automatic close_beat();
    int beat;
    logic [15:0] handle;
    logic [16:0] expected [$];

    beat = beats_seen - 1;
    handle = beat < kept_total ? beat_mem[kept_index[beat]][295:280] : '0;
    while (desc_pointer < desc_total && int'(desc_mem[desc_pointer][35:20]) == beat) begin
      expected.push_back(desc_mem[desc_pointer][16:0]);
      desc_pointer++;
    end
    for (int i = 0; i < pending.size() || i < expected.size(); i++) begin
      if (i >= expected.size()) begin
        fail($sformatf("beat %0d (flow 0x%04h): extra descriptor %0d, %s", beat, handle, i, slot_text(pending[i])));
      end else if (i >= pending.size()) begin
        fail($sformatf("beat %0d (flow 0x%04h): descriptor %0d missing, expected %s", beat, handle, i,
                       slot_text(expected[i])));
      end else if (pending[i] != expected[i]) begin
        fail($sformatf("beat %0d (flow 0x%04h): descriptor %0d is %s, expected %s", beat, handle, i,
                       slot_text(pending[i]), slot_text(expected[i])));
      end
    end
    pending.delete();
  endtask

  function automatic int credit_delay();
    int pick;
    if (!random_credits) begin
      return 1;
    end
    pick = next_random() % 16;
    if (pick < 10) begin
      return 1;
    end else if (pick < 15) begin
      return 2 + next_random() % 8;
    end
    return 20 + next_random() % 100;
  endfunction

  always @(posedge core_clk) begin
    out_credit <= 1'b0;
    out_desc_credit <= 1'b0;
    if (running) begin
      if (out_valid && beats_seen > 0) begin
        close_beat();
      end

      if (|out_desc_valid) begin
        if (!out_valid && beats_seen == 0) begin
          fail("descriptor sent before any beat");
        end
        if (out_desc_valid[HS]) begin
          logic [11:0] tail;
          tail = out_desc[LANE_HEAD_SLOT_BITS*HS +: LANE_TAIL_SLOT_BITS];
          pending.push_back({tail, 5'd0});
        end
        for (int k = 0; k < HS; k++) begin
          if (out_desc_valid[k]) begin
            pending.push_back({1'b0, out_desc[LANE_HEAD_SLOT_BITS*k +: LANE_HEAD_SLOT_BITS]});
          end
        end
        for (int k = 0; k <= HS; k++) begin
          if (out_desc_valid[k]) begin
            descs_out++;
            descs_seen++;
            desc_returns.push_back(cycle + credit_delay());
          end
        end
        if (descs_out > EXT_DESC_CREDITS) begin
          fail($sformatf("%0d descriptors held without credit (%0d credits)", descs_out, EXT_DESC_CREDITS));
        end

        // First window of a first beat in a latency case. The descriptors of a cycle with a beat belong to it.
        if (latency_limit > 0) begin
          int beat;
          int delay;
          beat = out_valid ? beats_seen : beats_seen - 1;
          delay = out_valid ? 0 : cycle - last_beat_cycle;
          if (first_offered.exists(beat) && !window_measured.exists(beat)) begin
            window_measured[beat] = 1'b1;
            if (delay > window_delay_max) begin
              window_delay_max = delay;
            end
            if (delay > WINDOW_DELAY) begin
              fail($sformatf("beat %0d: first window %0d cycles after its beat, more than %0d", beat, delay,
                             WINDOW_DELAY));
            end
          end
        end
        last_output = cycle;
      end

      if (out_valid) begin
        beats_out++;
        if (beats_out > EXT_BEAT_CREDITS) begin
          fail($sformatf("beat sent with %0d beats held (%0d credits)", beats_out - 1, EXT_BEAT_CREDITS));
        end
        beat_returns.push_back(cycle + credit_delay());
        take_beat();
        last_output = cycle;
      end

      // One credit of each kind a cycle, in the order they fell due
      if (beat_returns.size() > 0 && beat_returns[0] <= cycle) begin
        void'(beat_returns.pop_front());
        out_credit <= 1'b1;
        beats_out--;
      end
      if (desc_returns.size() > 0 && desc_returns[0] <= cycle) begin
        void'(desc_returns.pop_front());
        out_desc_credit <= 1'b1;
        descs_out--;
      end

      segments += int'(stat_segment);
      drops += int'(stat_drop);
      chunk_errors += int'(stat_err_chunk);
      length_errors += int'(stat_err_length);
      overflow_errors += int'(stat_err_overflow);
    end
  end

  task automatic check_count(input string name, input int seen, input int expected);
    if (seen != expected) begin
      errors++;
      $display("ERROR %s: %0d, expected %0d", name, seen, expected);
    end else begin
      $display("%s: %0d", name, seen);
    end
  endtask

  initial begin
    int watchdog;

    if (!$value$plusargs("case=%s", case_name)) begin
      $display("BENCH FAIL: no +case=NAME");
      $finish;
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    load_case();
    random_credits = cycle_limit == 0 && latency_limit == 0;

    cycle = 0;
    errors = 0;
    running = 1'b0;
    position = 0;
    gap = beat_idle(0);
    input_credits = LANE_IN_CREDITS;
    first_send = -1;
    last_send = -1;
    waits = 0;
    kept_offered = 0;
    latency_max = 0;
    window_delay_max = 0;
    last_beat_cycle = 0;
    beats_seen = 0;
    descs_seen = 0;
    desc_pointer = 0;
    last_output = 0;
    beats_out = 0;
    descs_out = 0;
    segments = 0;
    drops = 0;
    chunk_errors = 0;
    length_errors = 0;
    overflow_errors = 0;
    cfg_extract = meta[2][7:0];
    in_valid = 1'b0;
    in_first = 1'b0;
    in_last = 1'b0;
    in_open = 1'b0;
    in_bytes = '0;
    in_handle = '0;
    in_program = '0;
    in_data = '0;
    out_credit = 1'b0;
    out_desc_credit = 1'b0;

    core_rst_n = 1'b0;
    repeat (8) @(posedge core_clk);
    core_rst_n <= 1'b1;
    repeat (4) @(posedge core_clk);
    running <= 1'b1;

    // Run until every beat is out and the lane has been quiet for a while
    watchdog = 40 * beat_total + 4000;
    while (!(position == beat_total && beats_seen >= kept_total && cycle - last_output > DRAIN)) begin
      @(posedge core_clk);
      if (cycle > watchdog) begin
        fail($sformatf("watchdog: %0d of %0d beats offered, %0d of %0d sent, %0d of %0d descriptors",
                       position, beat_total, beats_seen, kept_total, desc_pointer, desc_total));
        break;
      end
    end

    if (beats_seen > 0) begin
      close_beat();
    end
    check_count("beats", beats_seen, kept_total);
    check_count("descriptors", descs_seen, desc_total);
    check_count("segments", segments, int'(count_mem[0]));
    check_count("drops", drops, int'(count_mem[1]));
    check_count("chunk errors", chunk_errors, int'(count_mem[2]));
    check_count("length errors", length_errors, int'(count_mem[3]));
    check_count("overflow errors", overflow_errors, int'(count_mem[4]));

    if (cycle_limit > 0) begin
      int taken;
      taken = last_send - first_send + 1;

      // The rate leaves out the case's idle cycles
      $display("FIGURE lane_rate_cycles %0d (%0d beats, %0d waits for credit, %0.1f Gb/s)", taken, beat_total, waits,
               256.0 * beat_total / ((beat_total + waits) * period_ns));
      foreach (flow_waits[handle]) begin
        $display("flow 0x%04h (tag %0d) waits %0d cycles for credit", handle, handle[15:10], flow_waits[handle]);
      end
      if (taken > cycle_limit) begin
        errors++;
        $display("ERROR rate: %0d beats took %0d cycles, more than %0d", beat_total, taken, cycle_limit);
      end
    end

    if (latency_limit > 0) begin
      $display("FIGURE lane_latency_cycles %0d", latency_max);
      $display("FIGURE lane_window_delay_cycles %0d", window_delay_max);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s at HEADER_SLOTS %0d, %0d errors", case_name, HS, errors);
    end
    $finish;
  end

endmodule
