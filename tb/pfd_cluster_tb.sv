// Self-checking testbench of pfd_cluster
module pfd_cluster_tb;

  import pfd_pkg::*;

  localparam int STREAMS       = 4;
  localparam int MAX_BEATS     = 16384;
  localparam int MAX_WINDOWS   = 16384;
  localparam int MATCHER_DEPTH = 8;
  localparam int LANE_COUNTS   = 20;
  localparam int COUNT_WORDS   = 21;
  localparam int ERROR_LIMIT   = 10;

  // Register map
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_EXTRACT    = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_LANE_BASE  = 12'h100;
  localparam logic [11:0] REG_WINDOWS    = 12'h200;
  localparam logic [31:0] ID_VALUE       = 32'h5046_4443;
  localparam logic [31:0] EXTRACT_RESET  = 32'h0000_000E;
  localparam logic [1:0]  RESP_OKAY      = 2'b00;

  // IRQ_STATUS bits
  localparam int IRQ_CHUNK    = 0;
  localparam int IRQ_LENGTH   = 1;
  localparam int IRQ_OVERFLOW = 2;
  localparam int IRQ_DROP     = 3;

  // Matcher drain patterns
  typedef enum int {
    DRAIN_NOW,
    DRAIN_EVERY,
    DRAIN_BURST,
    DRAIN_HOLD
  } drain_t;

  // Clocks, resets and test pins
  logic core_clk;
  logic axi_clk;
  logic core_rst_n;
  logic axi_rst_n;
  logic scan_en;
  logic test_mode;
  logic [CLUSTER_CHAINS-1:0] scan_in;
  logic [CLUSTER_CHAINS-1:0] scan_out;

  // Ingress streams
  logic         ing_valid   [STREAMS];
  logic         ing_ready   [STREAMS];
  logic [255:0] ing_data    [STREAMS];
  logic         ing_first   [STREAMS];
  logic         ing_last    [STREAMS];
  logic [4:0]   ing_bytes   [STREAMS];
  logic [15:0]  ing_handle  [STREAMS];
  logic         ing_open    [STREAMS];
  logic [23:0]  ing_program [STREAMS];

  // Matcher link
  logic         mat_valid  [SLOTS];
  logic [127:0] mat_window [SLOTS];
  logic [47:0]  mat_desc   [SLOTS];
  logic         mat_credit [SLOTS];
  logic         mat_active;

  // AXI4-Lite
  logic [11:0] axi_awaddr;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [11:0] axi_araddr;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic        axi_rready;
  logic        irq;

  pfd_cluster dut (
    .core_clk    (core_clk),
    .axi_clk     (axi_clk),
    .core_rst_n  (core_rst_n),
    .axi_rst_n   (axi_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .ing0_valid  (ing_valid[0]),
    .ing0_ready  (ing_ready[0]),
    .ing0_data   (ing_data[0]),
    .ing0_first  (ing_first[0]),
    .ing0_last   (ing_last[0]),
    .ing0_bytes  (ing_bytes[0]),
    .ing0_handle (ing_handle[0]),
    .ing0_open   (ing_open[0]),
    .ing0_program(ing_program[0]),
    .ing1_valid  (ing_valid[1]),
    .ing1_ready  (ing_ready[1]),
    .ing1_data   (ing_data[1]),
    .ing1_first  (ing_first[1]),
    .ing1_last   (ing_last[1]),
    .ing1_bytes  (ing_bytes[1]),
    .ing1_handle (ing_handle[1]),
    .ing1_open   (ing_open[1]),
    .ing1_program(ing_program[1]),
    .ing2_valid  (ing_valid[2]),
    .ing2_ready  (ing_ready[2]),
    .ing2_data   (ing_data[2]),
    .ing2_first  (ing_first[2]),
    .ing2_last   (ing_last[2]),
    .ing2_bytes  (ing_bytes[2]),
    .ing2_handle (ing_handle[2]),
    .ing2_open   (ing_open[2]),
    .ing2_program(ing_program[2]),
    .ing3_valid  (ing_valid[3]),
    .ing3_ready  (ing_ready[3]),
    .ing3_data   (ing_data[3]),
    .ing3_first  (ing_first[3]),
    .ing3_last   (ing_last[3]),
    .ing3_bytes  (ing_bytes[3]),
    .ing3_handle (ing_handle[3]),
    .ing3_open   (ing_open[3]),
    .ing3_program(ing_program[3]),
    .mat0_valid  (mat_valid[0]),
    .mat0_window (mat_window[0]),
    .mat0_desc   (mat_desc[0]),
    .mat0_credit (mat_credit[0]),
    .mat1_valid  (mat_valid[1]),
    .mat1_window (mat_window[1]),
    .mat1_desc   (mat_desc[1]),
    .mat1_credit (mat_credit[1]),
    .mat2_valid  (mat_valid[2]),
    .mat2_window (mat_window[2]),
    .mat2_desc   (mat_desc[2]),
    .mat2_credit (mat_credit[2]),
    .mat3_valid  (mat_valid[3]),
    .mat3_window (mat_window[3]),
    .mat3_desc   (mat_desc[3]),
    .mat3_credit (mat_credit[3]),
    .mat_active  (mat_active),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .irq         (irq)
  );

  // Run settings
  string  test_name;
  string  case_name;
  real    period_ns;
  drain_t drain_mode;
  int     drain_period;

  // Case contents
  logic [31:0]  meta       [4];
  logic [315:0] beat_mem   [MAX_BEATS];
  logic [175:0] window_mem [MAX_WINDOWS];
  logic [31:0]  count_mem  [COUNT_WORDS];
  int           beat_total;
  int           window_total;

  int stream_beats [STREAMS][MAX_BEATS];
  int stream_total [STREAMS];

  // Expected windows as one linked list for each flow
  int window_next [MAX_WINDOWS];
  int flow_first  [logic [15:0]];
  int flow_head   [logic [15:0]];

  // Stream of every flow, and segments still to reach each lane from each stream
  int flow_stream   [logic [15:0]];
  int segments_left [LANES][STREAMS];

  // Shared state of the processes
  int cycle;
  int watchdog_limit;
  int axi_cycle_count;
  int errors;
  bit judge;
  bit traffic_on;
  bit hold_first;
  bit withhold;
  bit lossy;
  bit irq_allowed;
  bit               credit_gate;
  logic [SLOTS-1:0] credit_pass;
  bit check_rotation;

  // Stream drivers
  int position       [STREAMS];
  int gap            [STREAMS];
  bit offered        [STREAMS];
  bit replay_pending [STREAMS];
  int prelude_end    [STREAMS];
  int extra_drops    [LANES];
  int accepted       [STREAMS];
  int late_beats     [STREAMS];
  int first_accept   [STREAMS];
  int last_accept    [STREAMS];
  bit waiting        [STREAMS];
  int wait_others    [STREAMS];
  int ready_waits    [STREAMS];
  int last_any_accept;
  int first_any_accept;

  // Matcher models
  int occupancy     [SLOTS];
  int outstanding   [SLOTS];
  int grants        [SLOTS];
  int slot_received [SLOTS];
  bit active_seen;
  int active_rises;
  int active_falls;
  bit matcher_late = 1'b0;
  bit active_before = 1'b0;

  // Scoreboard
  int received;
  int last_window_cycle;
  int sequence_count [LANES];
  int latency_start  [logic [15:0]];
  int latency_max;
  int latency_count;
  int latency_case_max;
  int latency_case_count;
  int latency_high [int];
  int latency_low  [int];
  int window_lanes  [$];
  int window_cycles [$];

  // Segment order at each lane, as seen from its windows
  logic [15:0] lane_handle [LANES];
  int          lane_stream [LANES];
  bit          lane_started [LANES];

  // Reset pulses, in cycles of their own clock
  int core_reset_cycles;
  int core_assert_cycle;
  int core_release_cycle;
  int axi_assert_cycle;
  int axi_release_cycle;

  // AXI handshakes, as the axi_clk cycle in which each was seen
  realtime axi_step_time;
  int      write_cycle;
  int      read_address_cycle;

  // Clocks
  initial begin
    core_clk = 1'b0;
    axi_clk = 1'b0;
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns * 0.5 * 1ns);
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns * 0.5 * 1ns);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge axi_clk) begin
    axi_cycle_count <= axi_cycle_count + 1;
  end

  // Errors and the end of a run
  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // Beat fields
  function automatic int beat_stream(input int index);
    return int'(beat_mem[index][313:312]);
  endfunction

  function automatic int beat_idle(input int index);
    return int'(beat_mem[index][311:304]);
  endfunction

  function automatic bit beat_first(input int index);
    return beat_mem[index][303];
  endfunction

  function automatic logic [15:0] beat_handle(input int index);
    return beat_mem[index][295:280];
  endfunction

  function automatic int beat_lane(input int index);
    return int'(beat_mem[index][281:280]);
  endfunction

  // Case loading
  task automatic load_case();
    string folder;
    int last_of_flow [logic [15:0]];

    folder = {"tests/cases/", case_name, "/"};
    flow_first.delete();
    flow_stream.delete();
    $readmemh({folder, "meta.hex"}, meta);
    $readmemh({folder, "counts.hex"}, count_mem);
    beat_total = int'(meta[0]);
    window_total = int'(meta[1]);
    if (beat_total < 1 || beat_total > MAX_BEATS || window_total < 0 || window_total > MAX_WINDOWS) begin
      $display("BENCH FAIL: case %s has %0d beats and %0d windows", case_name, beat_total, window_total);
      $finish;
    end
    $readmemh({folder, "beats.hex"}, beat_mem, 0, beat_total - 1);
    if (window_total > 0) begin
      $readmemh({folder, "windows.hex"}, window_mem, 0, window_total - 1);
    end

    for (int k = 0; k < STREAMS; k++) begin
      stream_total[k] = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        segments_left[lane][k] = 0;
      end
    end
    for (int i = 0; i < beat_total; i++) begin
      int k;
      k = beat_stream(i);
      stream_beats[k][stream_total[k]] = i;
      stream_total[k]++;
      flow_stream[beat_handle(i)] = k;
      if (beat_first(i)) begin
        segments_left[beat_lane(i)][k]++;
      end
    end

    for (int i = 0; i < window_total; i++) begin
      logic [15:0] handle;
      handle = window_mem[i][143:128];
      window_next[i] = -1;
      if (last_of_flow.exists(handle)) begin
        window_next[last_of_flow[handle]] = i;
      end else begin
        flow_first[handle] = i;
      end
      last_of_flow[handle] = i;
    end
    restart_scoreboard();

    $display("case %s: %0d beats, %0d windows, EXTRACT 0x%02h, %0d streams",
             case_name, beat_total, window_total, meta[2][7:0], meta[3]);
  endtask

  task automatic restart_scoreboard();
    flow_head.delete();
    foreach (flow_first[handle]) begin
      flow_head[handle] = flow_first[handle];
    end
    received = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      sequence_count[lane] = 0;
    end
    for (int j = 0; j < SLOTS; j++) begin
      slot_received[j] = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_started[lane] = 1'b0;
    end
  endtask

  task automatic restart_streams();
    for (int k = 0; k < STREAMS; k++) begin
      position[k] = 0;
      gap[k] = stream_total[k] > 0 ? beat_idle(stream_beats[k][0]) : 0;
    end
  endtask

  // Window checks
  task automatic take_window(input int slot, input logic [47:0] desc, input logic [127:0] window);
    logic [15:0] handle;
    int lane;
    int length;
    int index;

    handle = desc[15:0];
    lane = int'(desc[41:40]);
    length = int'(desc[31:27]);
    slot_received[slot]++;

    if (desc[41:40] != handle[1:0]) begin
      fail($sformatf("slot %0d: window of flow 0x%04h carries lane %0d", slot, handle, lane));
    end
    if (int'(desc[47:42]) != sequence_count[lane] % 64) begin
      fail($sformatf("slot %0d: lane %0d window sequence %0d, expected %0d", slot, lane,
                     desc[47:42], sequence_count[lane] % 64));
    end
    sequence_count[lane]++;
    window_lanes.push_back(lane);
    window_cycles.push_back(cycle);
    if (check_rotation) begin
      check_segment_order(lane, handle);
    end
    if (length < 1 || length > 16) begin
      fail($sformatf("slot %0d: window of flow 0x%04h has length %0d", slot, handle, length));
    end
    for (int b = length; b < 16; b++) begin
      if (window[8*b +: 8] != 8'h00) begin
        fail($sformatf("slot %0d: window of flow 0x%04h, byte %0d beyond length %0d is 0x%02h",
                       slot, handle, b, length, window[8*b +: 8]));
        break;
      end
    end

    if (!flow_head.exists(handle) || flow_head[handle] < 0) begin
      fail($sformatf("slot %0d: extra window of flow 0x%04h, desc %012h", slot, handle, desc));
      return;
    end
    index = flow_head[handle];
    flow_head[handle] = window_next[index];
    received++;
    last_window_cycle = cycle;
    if (desc[41:0] != window_mem[index][169:128] || window != window_mem[index][127:0]) begin
      fail($sformatf("slot %0d: window %0d of flow 0x%04h is desc %012h data %032h, expected desc %012h data %032h",
                     slot, index, handle, desc, window, window_mem[index][175:128], window_mem[index][127:0]));
    end

    if (latency_start.exists(handle)) begin
      int latency;
      latency = cycle - latency_start[handle];
      latency_start.delete(handle);
      latency_count++;
      latency_case_count++;
      if (latency > latency_max) begin
        latency_max = latency;
      end
      if (latency > latency_case_max) begin
        latency_case_max = latency;
      end
      if (!latency_high.exists(handle[14:10]) || latency > latency_high[handle[14:10]]) begin
        latency_high[handle[14:10]] = latency;
      end
      if (!latency_low.exists(handle[14:10]) || latency < latency_low[handle[14:10]]) begin
        latency_low[handle[14:10]] = latency;
      end
    end
  endtask

  // Every segment of the rotation case gives a window and follows a segment
  // of another flow, so a new handle in a lane's window sequence marks the
  // next segment that the lane was granted.
  task automatic check_segment_order(input int lane, input logic [15:0] handle);
    int stream;
    int expected;
    if (lane_started[lane] && handle == lane_handle[lane]) begin
      return;
    end
    if (!flow_stream.exists(handle)) begin
      return;
    end
    stream = flow_stream[handle];
    expected = -1;
    for (int step = 1; step <= STREAMS && expected < 0; step++) begin
      int candidate;
      candidate = lane_started[lane] ? (lane_stream[lane] + step) % STREAMS : (step - 1);
      if (segments_left[lane][candidate] > 0) begin
        expected = candidate;
      end
    end
    if (stream != expected) begin
      fail($sformatf("lane %0d takes a segment of stream %0d (flow 0x%04h) after stream %0d, expected stream %0d",
                     lane, stream, handle, lane_started[lane] ? lane_stream[lane] : -1, expected));
    end
    if (segments_left[lane][stream] > 0) begin
      segments_left[lane][stream]--;
    end
    lane_handle[lane] = handle;
    lane_stream[lane] = stream;
    lane_started[lane] = 1'b1;
  endtask

  task automatic check_missing();
    foreach (flow_head[handle]) begin
      int count;
      count = 0;
      for (int index = flow_head[handle]; index >= 0; index = window_next[index]) begin
        count++;
      end
      if (count > 0) begin
        fail($sformatf("flow 0x%04h: %0d windows missing, next expected desc %012h",
                       handle, count, window_mem[flow_head[handle]][175:128]));
      end
    end
    $display("windows received %0d of %0d (slots %0d %0d %0d %0d)", received, window_total,
             slot_received[0], slot_received[1], slot_received[2], slot_received[3]);
  endtask

  // Beat acceptance
  task automatic accept_beat(input int k);
    int index;
    index = stream_beats[k][position[k]];

    accepted[k]++;
    if (accepted[k] == 1) begin
      first_accept[k] = cycle;
    end else if (cycle - last_accept[k] != beat_idle(index) + 1) begin
      late_beats[k]++;
    end
    last_accept[k] = cycle;
    if (first_any_accept < 0) begin
      first_any_accept = cycle;
    end

    // Latency counts only segments that enter an empty pipeline
    if (beat_first(index)) begin
      if (cycle - last_any_accept >= 40) begin
        latency_start[beat_handle(index)] = cycle;
      end else if (latency_start.exists(beat_handle(index))) begin
        latency_start.delete(beat_handle(index));
      end
      for (int other = 0; other < STREAMS; other++) begin
        if (other != k && waiting[other] && beat_lane(stream_beats[other][position[other]]) == beat_lane(index)) begin
          wait_others[other]++;
        end
      end
    end
    last_any_accept = cycle;

    offered[k] = 1'b0;
    waiting[k] = 1'b0;
    position[k]++;
    gap[k] = position[k] < stream_total[k] ? beat_idle(stream_beats[k][position[k]]) : 0;
    if (prelude_end[k] >= 0 && position[k] > prelude_end[k]) begin
      prelude_end[k] = -1;
      position[k] = 0;
      gap[k] = 0;
    end
  endtask

  // One step a core cycle: drive on the falling edge, sample a little later
  always @(negedge core_clk) begin
    drive_core_reset();
    drive_streams();

    #(period_ns * 0.2 * 1ns);

    if (judge) begin
      sample_streams();
      sample_matchers();
      check_core_reset();
    end
    drive_credits();
  end

  task automatic drive_core_reset();
    if (core_reset_cycles > 0 && core_rst_n) begin
      core_rst_n = 1'b0;
      core_assert_cycle = cycle;
      core_release_cycle = -1;
    end else if (!core_rst_n && core_reset_cycles > 0) begin
      core_reset_cycles--;
      if (core_reset_cycles == 0) begin
        core_rst_n = 1'b1;
        core_release_cycle = cycle;
      end
    end
  endtask

  // The replay after a core reset begins with a segment whose flow has not
  // been opened since the reset. The cluster must drop it and count it.
  task automatic start_replay(input int k);
    replay_pending[k] = 1'b0;
    position[k] = 0;
    gap[k] = 0;
    for (int i = 0; i < stream_total[k]; i++) begin
      int index;
      index = stream_beats[k][i];
      if (beat_first(index) && !beat_mem[index][301]) begin
        position[k] = i;
        prelude_end[k] = i;
        while (!beat_mem[stream_beats[k][prelude_end[k]]][302]) begin
          prelude_end[k]++;
        end
        extra_drops[beat_lane(index)]++;
        break;
      end
    end
  endtask

  task automatic drive_streams();
    for (int k = 0; k < STREAMS; k++) begin
      if (replay_pending[k] && !offered[k]
          && (position[k] >= stream_total[k] || beat_first(stream_beats[k][position[k]]))) begin
        start_replay(k);
      end
      if (!offered[k] && traffic_on && position[k] < stream_total[k]) begin
        int index;
        index = stream_beats[k][position[k]];
        if (gap[k] > 0) begin
          gap[k]--;
        end else if (!(hold_first && beat_first(index))) begin
          offered[k] = 1'b1;
          ing_data[k] = beat_mem[index][255:0];
          ing_program[k] = beat_mem[index][279:256];
          ing_handle[k] = beat_mem[index][295:280];
          ing_bytes[k] = beat_mem[index][300:296];
          ing_open[k] = beat_mem[index][301];
          ing_last[k] = beat_mem[index][302];
          ing_first[k] = beat_mem[index][303];
        end
      end
      ing_valid[k] = offered[k];
    end
  endtask

  // A stream that waits with a first beat sees each other stream pass at
  // most a few segments to its lane: the one holding the lane, the next in
  // the round-robin and what fits in its two-entry skid buffer.
  task automatic sample_streams();
    for (int k = 0; k < STREAMS; k++) begin
      if (offered[k] && !ing_ready[k]) begin
        ready_waits[k]++;
      end
      if (offered[k] && ing_ready[k]) begin
        accept_beat(k);
      end else if (offered[k] && ing_first[k]) begin
        if (!waiting[k]) begin
          waiting[k] = 1'b1;
          wait_others[k] = 0;
        end
        if (wait_others[k] > 16) begin
          fail($sformatf("stream %0d waits while 16 segments of other streams pass to lane %0d", k,
                         ing_handle[k][1:0]));
          wait_others[k] = 0;
        end
      end
    end
  endtask

  task automatic sample_matchers();
    bit lane_used [LANES];
    bit active_now;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_used[lane] = 1'b0;
    end

    // Windows
    for (int j = 0; j < SLOTS; j++) begin
      if (mat_valid[j]) begin
        if (!mat_active) begin
          fail($sformatf("slot %0d: window while mat_active is low", j));
        end
        if (outstanding[j] == 0) begin
          fail($sformatf("slot %0d: window sent without a credit", j));
        end else begin
          outstanding[j]--;
        end
        occupancy[j]++;
        if (occupancy[j] > MATCHER_DEPTH) begin
          fail($sformatf("slot %0d: matcher buffer overflows (%0d windows)", j, occupancy[j]));
        end
        if (lane_used[mat_desc[j][41:40]]) begin
          fail($sformatf("slot %0d: two windows of lane %0d in one cycle", j, mat_desc[j][41:40]));
        end
        lane_used[mat_desc[j][41:40]] = 1'b1;
        take_window(j, mat_desc[j], mat_window[j]);
      end
    end

    // Grants follow mat_active, a cycle late for matchers that register it
    active_now = matcher_late ? active_before : mat_active;
    active_before = mat_active;
    if (active_now && !active_seen) begin
      active_rises++;
      for (int j = 0; j < SLOTS; j++) begin
        outstanding[j] = 0;
        grants[j] = MATCHER_DEPTH - occupancy[j];
      end
    end else if (!active_now && active_seen) begin
      active_falls++;
      for (int j = 0; j < SLOTS; j++) begin
        outstanding[j] = 0;
        grants[j] = 0;
      end
      if (lossy) begin
        restart_scoreboard();
      end
    end
    active_seen = active_now;

    // Drain
    for (int j = 0; j < SLOTS; j++) begin
      int freed;
      case (drain_mode)
        DRAIN_EVERY: freed = (cycle % (drain_period + j) == 0 && occupancy[j] > 0) ? 1 : 0;
        DRAIN_BURST: freed = (cycle % (drain_period + 3 * j) == 0) ? occupancy[j] : 0;
        DRAIN_HOLD: freed = withhold ? 0 : occupancy[j];
        default: freed = occupancy[j];
      endcase
      occupancy[j] -= freed;
      if (active_seen) begin
        grants[j] += freed;
      end
    end
  endtask

  // With the gate closed, the matchers return only the single credits
  // marked in credit_pass.
  task automatic drive_credits();
    for (int j = 0; j < SLOTS; j++) begin
      mat_credit[j] = 1'b0;
      if (judge && active_seen && grants[j] > 0 && (!credit_gate || credit_pass[j])) begin
        mat_credit[j] = 1'b1;
        grants[j]--;
        outstanding[j]++;
        credit_pass[j] = 1'b0;
      end
    end
  endtask

  // Core reset edges, with core_rst_n driven low in cycle a and high in
  // cycle r: ready is 0 from a+3 to r+2 and must be 1 in r+3 for a waiting
  // beat, mat_active is 0 from a+6 to r+5 and 1 from r+6.
  task automatic check_core_reset();
    int a;
    int r;
    a = core_assert_cycle;
    r = core_release_cycle;
    if (a < 0) begin
      return;
    end

    // A core reset shorter than three edges keeps the edges of a three-edge one
    if (r >= 0 && r < a + 3) begin
      r = a + 3;
    end
    for (int k = 0; k < STREAMS; k++) begin
      if (ing_ready[k] && cycle >= a + 3 && (r < 0 || cycle <= r + 2)) begin
        fail($sformatf("ing%0d_ready is high in cycle %0d of the core reset from cycle %0d", k, cycle, a));
      end
      if (offered[k] && !ing_ready[k] && r >= 0 && cycle == r + 3) begin
        fail($sformatf("ing%0d does not take the beat offered since the core reset ended", k));
      end
    end
    if (mat_active && cycle >= a + 6 && (r < 0 || cycle <= r + 5)) begin
      fail($sformatf("mat_active is high in cycle %0d of the core reset from cycle %0d", cycle, a));
    end
    if (!mat_active && r >= 0 && cycle == r + 6) begin
      fail($sformatf("mat_active is still low 6 cycles after the core reset ended in cycle %0d", r));
    end
  endtask

  // AXI4-Lite master, stepping on the core falling edge before each axi_clk rising edge
  task automatic axi_step();
    do begin
      @(negedge core_clk);
    end while (axi_clk !== 1'b0);
    axi_step_time = $realtime;
  endtask

  task automatic axi_settle();
    #(period_ns * 0.2 * 1ns);
  endtask

  // A negative data_delay sends the data first. The cycles of the handshakes
  // are kept in write_cycle (the later of address and data) and
  // read_address_cycle.
  task automatic axi_transfer(input bit do_write,
                              input bit do_read,
                              input logic [11:0] write_address,
                              input logic [31:0] write_data,
                              input logic [3:0] strobe,
                              input logic [11:0] read_address,
                              input int data_delay,
                              input int response_delay,
                              output logic [31:0] read_data);
    bit address_done;
    bit data_done;
    bit response_done;
    bit read_address_done;
    bit read_done;
    bit address_fire;
    bit data_fire;
    bit response_fire;
    bit read_address_fire;
    bit read_fire;
    int address_delay;
    int data_wait;
    int step;

    // A transfer issued right after axi_step starts in this axi_clk cycle
    if ($realtime != axi_step_time) begin
      axi_step();
    end

    address_delay = data_delay < 0 ? -data_delay : 0;
    data_wait = data_delay > 0 ? data_delay : 0;
    address_done = !do_write;
    data_done = !do_write;
    response_done = !do_write;
    read_address_done = !do_read;
    read_done = !do_read;
    read_data = 'x;
    step = 0;

    axi_awaddr = write_address;
    axi_wdata = write_data;
    axi_wstrb = strobe;
    axi_araddr = read_address;

    while (!(address_done && data_done && response_done && read_address_done && read_done)) begin
      axi_awvalid = !address_done && step >= address_delay;
      axi_wvalid = !data_done && step >= data_wait;
      axi_bready = !response_done && step >= response_delay;
      axi_arvalid = !read_address_done;
      axi_rready = !read_done && step >= response_delay;

      axi_settle();
      address_fire = axi_awvalid && axi_awready;
      data_fire = axi_wvalid && axi_wready;
      response_fire = axi_bready && axi_bvalid;
      read_address_fire = axi_arvalid && axi_arready;
      read_fire = axi_rready && axi_rvalid;
      if (response_fire && !(address_done && data_done)) begin
        fail("AXI write response before its address and data");
        response_fire = 1'b0;
      end
      if (read_fire && !read_address_done) begin
        fail("AXI read data before its address");
        read_fire = 1'b0;
      end
      if (response_fire && axi_bresp !== RESP_OKAY) begin
        fail($sformatf("AXI write of 0x%03h answered %b", write_address, axi_bresp));
      end
      if (read_fire && axi_rresp !== RESP_OKAY) begin
        fail($sformatf("AXI read of 0x%03h answered %b", read_address, axi_rresp));
      end
      if (read_fire) begin
        read_data = axi_rdata;
      end
      if ((address_fire && (data_done || data_fire)) || (data_fire && address_done)) begin
        write_cycle = axi_cycle_count;
      end
      if (read_address_fire) begin
        read_address_cycle = axi_cycle_count;
      end

      axi_step();
      address_done |= address_fire;
      data_done |= data_fire;
      response_done |= response_fire;
      read_address_done |= read_address_fire;
      read_done |= read_fire;

      step++;
      if (step > 200) begin
        fail($sformatf("AXI access (write 0x%03h, read 0x%03h) not complete after 200 cycles",
                       write_address, read_address));
        break;
      end
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] unused;
    axi_transfer(1'b1, 1'b0, address, data, strobe, 12'h000, 0, 0, unused);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    axi_transfer(1'b0, 1'b1, 12'h000, 32'h0, 4'h0, address, 0, 0, data);
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, data, expected));
    end
  endtask

  // Issue a write and a read and leave their responses waiting on the pins
  task automatic axi_hold_responses(input bit do_write,
                                    input logic [11:0] write_address,
                                    input logic [31:0] write_data,
                                    input bit do_read,
                                    input logic [11:0] read_address);
    bit address_fire;
    bit data_fire;
    bit read_address_fire;
    bit waiting_done;

    if ($realtime != axi_step_time) begin
      axi_step();
    end
    axi_awaddr = write_address;
    axi_wdata = write_data;
    axi_wstrb = 4'hF;
    axi_araddr = read_address;
    axi_awvalid = do_write;
    axi_wvalid = do_write;
    axi_arvalid = do_read;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    waiting_done = 1'b0;
    repeat (50) begin
      axi_settle();
      if (!axi_awvalid && !axi_wvalid && !axi_arvalid && (axi_bvalid || !do_write) && (axi_rvalid || !do_read)) begin
        waiting_done = 1'b1;
        break;
      end
      address_fire = axi_awvalid && axi_awready;
      data_fire = axi_wvalid && axi_wready;
      read_address_fire = axi_arvalid && axi_arready;
      axi_step();
      axi_awvalid &= !address_fire;
      axi_wvalid &= !data_fire;
      axi_arvalid &= !read_address_fire;
    end
    if (!waiting_done) begin
      fail("AXI responses did not arrive while held back");
    end
    axi_step();
  endtask

  // A new address waits until the response of the last access is taken
  task automatic check_one_in_progress(input bit is_write);
    bit first_taken;
    bit address_done;
    bit data_done;
    bit response_done;
    bit address_fire;
    bit data_fire;
    bit response_fire;
    logic [31:0] data;

    if (is_write) begin
      axi_hold_responses(1'b1, REG_EXTRACT, 32'h21, 1'b0, 12'h000);
      axi_wdata = 32'h42;
      axi_awvalid = 1'b1;
      axi_wvalid = 1'b1;
    end else begin
      axi_hold_responses(1'b0, 12'h000, 32'h0, 1'b1, REG_ID);
      axi_araddr = REG_EXTRACT;
      axi_arvalid = 1'b1;
    end
    first_taken = 1'b0;
    address_done = 1'b0;
    data_done = !is_write;
    response_done = 1'b0;
    for (int step = 0; step < 100 && !response_done; step++) begin
      if (is_write) begin
        axi_bready = first_taken ? address_done && data_done : step >= 4;
      end else begin
        axi_rready = first_taken ? address_done : step >= 4;
      end
      axi_settle();
      address_fire = is_write ? axi_awvalid && axi_awready : axi_arvalid && axi_arready;
      data_fire = axi_wvalid && axi_wready;
      response_fire = is_write ? axi_bready && axi_bvalid : axi_rready && axi_rvalid;
      if (address_fire && !first_taken) begin
        fail($sformatf("a second %s address is taken before the first response", is_write ? "write" : "read"));
      end
      if (response_fire && !is_write && !first_taken && axi_rdata !== ID_VALUE) begin
        fail($sformatf("held read of ID gives 0x%08h", axi_rdata));
      end
      data = axi_rdata;
      axi_step();
      if (address_fire) begin
        axi_awvalid = 1'b0;
        axi_arvalid = 1'b0;
        address_done = 1'b1;
      end
      if (data_fire) begin
        axi_wvalid = 1'b0;
        data_done = 1'b1;
      end
      if (response_fire) begin
        axi_bready = 1'b0;
        axi_rready = 1'b0;
        response_done = first_taken;
        first_taken = 1'b1;
      end
    end
    if (!response_done) begin
      fail("second AXI access behind a held response did not complete");
    end
    if (is_write) begin
      read_expect(REG_EXTRACT, 32'h42, "EXTRACT after two writes in a row");
    end else if (data !== 32'h42) begin
      fail($sformatf("second read behind a held response gives 0x%08h", data));
    end
  endtask

  // AXI reset edges, with axi_rst_n driven low in axi cycle A and high in R:
  // the ready outputs are 0 from A+3 to R+2, bvalid, rvalid and irq from A+4
  // to R+3. Outside the registers run irq must stay low.
  always @(negedge core_clk) begin
    if (axi_clk == 1'b0) begin
      #(period_ns * 0.3 * 1ns);
      if (axi_cycle_count >= axi_assert_cycle + 3
          && (axi_release_cycle < 0 || axi_cycle_count <= axi_release_cycle + 2)
          && (axi_awready || axi_wready || axi_arready)) begin
        fail($sformatf("AXI ready high in axi cycle %0d of the AXI reset from %0d (aw %b, w %b, ar %b)",
                       axi_cycle_count, axi_assert_cycle, axi_awready, axi_wready, axi_arready));
      end
      if (axi_cycle_count >= axi_assert_cycle + 4
          && (axi_release_cycle < 0 || axi_cycle_count <= axi_release_cycle + 3)
          && (axi_bvalid || axi_rvalid || irq)) begin
        fail($sformatf("bvalid %b, rvalid %b, irq %b in axi cycle %0d of the AXI reset from %0d",
                       axi_bvalid, axi_rvalid, irq, axi_cycle_count, axi_assert_cycle));
      end
      if (axi_cycle_count >= 4 && !irq_allowed && irq) begin
        fail("irq is high with IRQ_ENABLE at 0");
      end
      if (axi_cycle_count >= 4 && (axi_bresp !== RESP_OKAY || axi_rresp !== RESP_OKAY)) begin
        fail($sformatf("bresp %b, rresp %b in axi cycle %0d", axi_bresp, axi_rresp, axi_cycle_count));
      end
    end
  end

  // Counters and interrupt status
  function automatic logic [11:0] count_address(input int word);
    if (word >= LANE_COUNTS) begin
      return REG_WINDOWS + 12'(4 * (word - LANE_COUNTS));
    end
    return REG_LANE_BASE + 12'(32 * (word / 5) + 4 * (word % 5));
  endfunction

  function automatic string count_name(input int word);
    string names [5];
    names = '{"SEGMENTS", "DROPS", "ERR_CHUNK", "ERR_LENGTH", "ERR_OVERFLOW"};
    if (word >= LANE_COUNTS) begin
      return $sformatf("WINDOWS_%0d", word - LANE_COUNTS);
    end
    return $sformatf("lane %0d %s", word / 5, names[word % 5]);
  endfunction

  function automatic logic [31:0] expected_count(input int word);
    if (word < LANE_COUNTS && word % 5 == 1) begin
      return count_mem[word] + 32'(extra_drops[word / 5]);
    end
    return count_mem[word];
  endfunction

  function automatic logic [31:0] expected_irq_status();
    logic [31:0] status;
    status = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      status[IRQ_DROP] |= expected_count(5 * lane + 1) != 0;
      status[IRQ_CHUNK] |= count_mem[5 * lane + 2] != 0;
      status[IRQ_LENGTH] |= count_mem[5 * lane + 3] != 0;
      status[IRQ_OVERFLOW] |= count_mem[5 * lane + 4] != 0;
    end
    return status;
  endfunction

  task automatic check_counters();
    logic [31:0] value;
    logic [31:0] windows;
    windows = 0;
    for (int word = 0; word < LANE_COUNTS + SLOTS; word++) begin
      axi_read(count_address(word), value);
      if (word < LANE_COUNTS && value !== expected_count(word)) begin
        fail($sformatf("%s counted %0d, expected %0d", count_name(word), value, expected_count(word)));
      end
      if (word >= LANE_COUNTS) begin
        if (value !== slot_received[word - LANE_COUNTS]) begin
          fail($sformatf("%s counted %0d, the bench saw %0d", count_name(word), value,
                         slot_received[word - LANE_COUNTS]));
        end
        windows += value;
      end
    end
    if (windows !== count_mem[COUNT_WORDS - 1]) begin
      fail($sformatf("WINDOWS counters add up to %0d, expected %0d", windows, count_mem[COUNT_WORDS - 1]));
    end
    read_expect(REG_IRQ_STATUS, expected_irq_status(), "IRQ_STATUS");
  endtask

  task automatic check_counters_zero(input string when);
    for (int word = 0; word < LANE_COUNTS + SLOTS; word++) begin
      read_expect(count_address(word), 32'h0, {count_name(word), " ", when});
    end
  endtask

  // Phases of a run
  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(negedge core_clk);
    end
  endtask

  task automatic wait_traffic_done();
    bit done;
    do begin
      @(negedge core_clk);
      done = 1'b1;
      for (int k = 0; k < STREAMS; k++) begin
        if (position[k] < stream_total[k] || replay_pending[k] || prelude_end[k] >= 0) begin
          done = 1'b0;
        end
      end
    end while (!done);
  endtask

  // Segments that the lanes have decoded or dropped so far
  task automatic read_lane_segments(output logic [31:0] total);
    logic [31:0] value;
    total = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      axi_read(count_address(5 * lane), value);
      total += value;
      axi_read(count_address(5 * lane + 1), value);
      total += value;
    end
  endtask

  // Give up on the missing windows only once nothing visible has moved for
  // 2000 cycles. Window-free beats can take thousands of cycles to drain
  // after credits return, so the lanes' segment counters are polled as well
  // as the windows and the ingress beats. Counters are complete 200 cycles
  // after the last window.
  task automatic wait_windows_done();
    int          limit;
    int          moved;
    int          windows_seen;
    int          beats_seen;
    logic [31:0] segments_seen;
    logic [31:0] segments_now;

    limit = cycle + 8 * beat_total + 4000;
    moved = cycle;
    windows_seen = received;
    beats_seen = total_accepted();
    read_lane_segments(segments_seen);
    while (received < window_total && cycle - moved < 2000 && cycle < limit) begin
      read_lane_segments(segments_now);
      if (received != windows_seen || total_accepted() != beats_seen || segments_now != segments_seen) begin
        moved = cycle;
      end
      windows_seen = received;
      beats_seen = total_accepted();
      segments_seen = segments_now;
    end
    if (received < window_total && cycle >= limit) begin
      $display("windows still arriving when the wait ended in cycle %0d", cycle);
    end
    wait_cycles(210);
  endtask

  task automatic program_extract();
    axi_write(REG_EXTRACT, meta[2], 4'hF);
    read_expect(REG_EXTRACT, meta[2] & 32'hFF, "EXTRACT");
  endtask

  // Core reset in mid-traffic, then the whole case again
  task automatic run_core_reset();
    int falls;
    int rises;
    int streams_inside;
    bit boundary;

    // No first beat may be on the pins when the reset starts, because its
    // segment would be cut in two. Streams inside a segment go on offering.
    wait (received * 3 >= window_total);
    hold_first = 1'b1;
    do begin
      @(negedge core_clk);
      boundary = 1'b1;
      for (int k = 0; k < STREAMS; k++) begin
        if (offered[k] && ing_first[k]) begin
          boundary = 1'b0;
        end
      end
    end while (!boundary);

    streams_inside = 0;
    for (int k = 0; k < STREAMS; k++) begin
      if (position[k] < stream_total[k] && !beat_first(stream_beats[k][position[k]])) begin
        streams_inside++;
      end
    end
    falls = active_falls;
    rises = active_rises;
    lossy = 1'b1;
    core_reset_cycles = 1000000;
    wait (!core_rst_n);

    // Replay beats are offered from the cycle in which ready must be low
    wait_cycles(3);
    for (int k = 0; k < STREAMS; k++) begin
      replay_pending[k] = 1'b1;
    end
    hold_first = 1'b0;

    // AXI stays up, and the counters are already cleared
    wait_cycles(4);
    read_expect(REG_EXTRACT, meta[2] & 32'hFF, "EXTRACT in the core reset");
    check_counters_zero("in the core reset");
    core_reset_cycles = 1;
    wait (core_rst_n);
    wait_cycles(8);
    if (active_falls == falls) begin
      fail("mat_active did not fall in the core reset");
    end
    if (active_rises == rises) begin
      fail("mat_active did not rise after the core reset");
    end
    lossy = 1'b0;
    $display("core reset from cycle %0d to %0d, %0d streams inside a segment, drops added %0d %0d %0d %0d",
             core_assert_cycle, core_release_cycle, streams_inside, extra_drops[0], extra_drops[1], extra_drops[2],
             extra_drops[3]);
  endtask

  // AXI reset in mid-traffic, with a read held on the pins through it
  task automatic run_axi_reset();
    logic [31:0] data;

    if (meta[2] != EXTRACT_RESET) begin
      fail("the AXI reset run needs a case that uses the reset value of EXTRACT");
    end
    wait (received * 3 >= window_total);

    // Responses still wait on the pins when the reset comes
    axi_hold_responses(1'b1, REG_IRQ_ENABLE, 32'h1, 1'b1, REG_ID);
    axi_rst_n = 1'b0;
    axi_assert_cycle = axi_cycle_count;
    axi_release_cycle = -1;
    repeat (3) begin
      axi_step();
    end

    // rready stays low until the reset has cleared the held responses
    fork
      begin
        repeat (6) begin
          axi_step();
        end
        axi_rst_n = 1'b1;
        axi_release_cycle = axi_cycle_count;
      end
      axi_transfer(1'b0, 1'b1, 12'h000, 32'h0, 4'h0, REG_EXTRACT, 0, 2, data);
    join
    if (data !== EXTRACT_RESET) begin
      fail($sformatf("EXTRACT after the AXI reset reads 0x%08h, expected 0x%08h", data, EXTRACT_RESET));
    end
    if (read_address_cycle != axi_release_cycle + 3) begin
      fail($sformatf("read held through the AXI reset taken in axi cycle %0d, expected %0d",
                     read_address_cycle, axi_release_cycle + 3));
    end
    $display("AXI reset from axi cycle %0d to %0d", axi_assert_cycle, axi_release_cycle);
    read_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after the AXI reset");
    read_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the AXI reset");
  endtask

  // Random numbers of the bench's own, so that a run does not depend on the
  // simulator's seed
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // A stream is parked with a gap that never runs out
  localparam int PARKED = 1 << 30;

  int          edge_stop [STREAMS];
  bit          edge_random;
  logic [15:0] edge_flows [$];

  // One cycle of a reset try: random credits in the later tries, and every
  // stream parked at the first beat of the next try
  task automatic edge_cycle();
    @(negedge core_clk);
    if (edge_random) begin
      for (int j = 0; j < SLOTS; j++) begin
        credit_pass[j] = next_random() % 8 == 0;
      end
    end
    #(period_ns * 0.3 * 1ns);
    for (int k = 0; k < STREAMS; k++) begin
      if (position[k] == edge_stop[k] && !offered[k]) begin
        gap[k] = PARKED;
      end
    end
  endtask

  function automatic int windows_left(input logic [15:0] handle);
    int count;
    count = 0;
    if (flow_head.exists(handle)) begin
      for (int index = flow_head[handle]; index >= 0; index = window_next[index]) begin
        count++;
      end
    end
    return count;
  endfunction

  // Core resets sampled low at one edge, each while all four streams are
  // between beats 30 and 50 of a 63-beat segment. A try starts with every
  // stream's long segment, and the segments of short records after it back
  // every lane up. In the later two thirds of the tries the matchers register
  // mat_active, as matchers across the die do, and return credits at random
  // (one chance in eight a cycle), so that credits are on their way at the reset.
  task automatic run_reset_edge();
    int starts [STREAMS][$];
    int tries;

    // Every segment of more than 32 beats starts a try
    for (int k = 0; k < STREAMS; k++) begin
      for (int i = 0; i < stream_total[k]; i++) begin
        if (beat_first(stream_beats[k][i])) begin
          int last;
          last = i;
          while (!beat_mem[stream_beats[k][last]][302]) begin
            last++;
          end
          if (last - i >= 32) begin
            starts[k].push_back(i);
          end
        end
      end
      starts[k].push_back(stream_total[k]);
      gap[k] = PARKED;
    end
    tries = starts[0].size() - 1;
    for (int k = 1; k < STREAMS; k++) begin
      if (starts[k].size() != tries + 1) begin
        fail($sformatf("reset_edge: stream %0d has %0d tries, stream 0 has %0d", k, starts[k].size() - 1, tries));
      end
    end

    random_state = 32'h2545_F491;
    for (int attempt = 0; attempt < tries; attempt++) begin
      logic [15:0] cut [STREAMS];
      int reset_beat;
      int lowest;
      int highest;
      int falls;
      int waited;
      int forgotten;
      int moved;
      int seen;
      bit done;

      edge_random = attempt >= tries / 3;
      matcher_late = edge_random;
      credit_gate = edge_random;
      credit_pass = '0;
      edge_flows.delete();
      for (int k = 0; k < STREAMS; k++) begin
        cut[k] = beat_handle(stream_beats[k][starts[k][attempt]]);
        for (int i = starts[k][attempt] + 1; i < starts[k][attempt + 1]; i++) begin
          if (beat_first(stream_beats[k][i])) begin
            edge_flows.push_back(beat_handle(stream_beats[k][i]));
          end
        end
        edge_stop[k] = starts[k][attempt + 1];
        gap[k] = 0;
      end

      // Reset at one edge once every stream has reached the chosen beat
      reset_beat = 30 + int'(next_random() % 16);
      do begin
        edge_cycle();
        lowest = 64;
        highest = 0;
        for (int k = 0; k < STREAMS; k++) begin
          int beat;
          beat = position[k] - starts[k][attempt];
          lowest = beat < lowest ? beat : lowest;
          highest = beat > highest ? beat : highest;
        end
      end while (lowest < reset_beat);
      if (highest > 50) begin
        fail($sformatf("reset_edge try %0d: streams are %0d to %0d beats into their segments at the reset", attempt,
                       lowest, highest));
      end
      falls = active_falls;
      core_reset_cycles = 1;
      waited = 0;
      while (active_falls == falls && waited < 20) begin
        edge_cycle();
        waited++;
      end
      if (active_falls == falls) begin
        fail($sformatf("reset_edge try %0d: mat_active did not fall after the one-edge core reset", attempt));
      end

      // The long segments were cut, so their windows not yet sent are no
      // longer owed. Sequence numbers and window counters start again.
      forgotten = 0;
      for (int k = 0; k < STREAMS; k++) begin
        forgotten += windows_left(cut[k]);
        if (flow_head.exists(cut[k])) begin
          flow_head[cut[k]] = -1;
        end
      end
      window_total -= forgotten;
      for (int lane = 0; lane < LANES; lane++) begin
        sequence_count[lane] = 0;
      end
      for (int j = 0; j < SLOTS; j++) begin
        slot_received[j] = 0;
      end

      // Short records until every stream is parked, then their windows
      do begin
        edge_cycle();
        done = 1'b1;
        for (int k = 0; k < STREAMS; k++) begin
          done &= position[k] == edge_stop[k];
        end
      end while (!done);
      moved = cycle;
      seen = received;
      do begin
        edge_cycle();
        if (received != seen) begin
          moved = cycle;
          seen = received;
        end
        done = 1'b1;
        foreach (edge_flows[i]) begin
          done &= windows_left(edge_flows[i]) == 0;
        end
      end while (!done && cycle - moved < 1000);
      foreach (edge_flows[i]) begin
        if (windows_left(edge_flows[i]) != 0) begin
          fail($sformatf("reset_edge try %0d: flow 0x%04h misses %0d windows, next expected desc %012h", attempt,
                         edge_flows[i], windows_left(edge_flows[i]), window_mem[flow_head[edge_flows[i]]][175:128]));
        end
      end

      // The matchers hold their credits while the counters are read
      credit_pass = '0;
      edge_random = 1'b0;
      wait_cycles(210);
      check_counters();
      $display("reset_edge try %0d: reset at beat %0d to %0d, in cycle %0d, %0s credits, %0d windows not owed after it",
               attempt, lowest, highest, core_assert_cycle, credit_gate ? "random" : "immediate", forgotten);
    end
    matcher_late = 1'b0;
    credit_gate = 1'b0;
  endtask

  // Credits held back until every buffer fills, first after the idle core reset that starts the
  // case and then after a core reset sampled low at one edge in mid-traffic. Every stream has 13
  // segments of 63 beats with one window each: the first six fill the buffers, the seventh is cut
  // by the reset while windows flow, and the last six fill the buffers again. A core reset sets
  // every credit count back, so each stream must take as many beats of the second fill as of the
  // first: a credit on its way at the reset that a lane keeps or loses shows as a beat more or
  // fewer.
  task automatic run_reset_fill();
    int          starts [STREAMS][$];
    int          first_fill [STREAMS];
    int          second_fill [STREAMS];
    logic [15:0] cut [STREAMS];
    int          lowest;
    int          highest;
    int          quiet;
    int          count_before;
    int          falls;
    int          waited;
    int          forgotten;
    int          moved;
    int          seen;
    bit          done;

    for (int k = 0; k < STREAMS; k++) begin
      for (int i = 0; i < stream_total[k]; i++) begin
        if (beat_first(stream_beats[k][i])) begin
          starts[k].push_back(i);
        end
      end
      if (starts[k].size() != 13) begin
        fail($sformatf("reset_fill: stream %0d has %0d segments, expected 13", k, starts[k].size()));
        return;
      end
      edge_stop[k] = starts[k][6];
      cut[k] = beat_handle(stream_beats[k][starts[k][6]]);
    end
    edge_random = 1'b0;

    // First fill, with the gate closed since the idle reset
    quiet = 0;
    while (quiet < 400) begin
      count_before = total_accepted();
      edge_cycle();
      quiet = total_accepted() == count_before ? quiet + 1 : 0;
    end
    for (int k = 0; k < STREAMS; k++) begin
      first_fill[k] = position[k];
      if (position[k] >= starts[k][6]) begin
        fail($sformatf("reset_fill: stream %0d took all %0d beats of its first fill", k, position[k]));
      end
    end

    // The buffers drain, and every stream parks before its seventh segment
    credit_gate = 1'b0;
    moved = cycle;
    seen = received;
    do begin
      edge_cycle();
      if (received != seen) begin
        moved = cycle;
        seen = received;
      end
      done = 1'b1;
      for (int k = 0; k < STREAMS; k++) begin
        done &= position[k] == starts[k][6];
        for (int part = 0; part < 6; part++) begin
          done &= windows_left(beat_handle(stream_beats[k][starts[k][part]])) == 0;
        end
      end
    end while (!done && cycle - moved < 2000);
    if (!done) begin
      fail("reset_fill: the first fill did not drain");
      return;
    end
    wait_cycles(20);

    // All streams start the seventh segment together, and the core is reset 40 beats into it
    for (int k = 0; k < STREAMS; k++) begin
      edge_stop[k] = stream_total[k];
      gap[k] = 0;
    end
    do begin
      edge_cycle();
      lowest = 64;
      highest = 0;
      for (int k = 0; k < STREAMS; k++) begin
        int beat;
        beat = position[k] - starts[k][6];
        lowest = beat < lowest ? beat : lowest;
        highest = beat > highest ? beat : highest;
      end
    end while (lowest < 40);
    if (highest > 50) begin
      fail($sformatf("reset_fill: streams are %0d to %0d beats into their segments at the reset", lowest, highest));
    end
    falls = active_falls;
    credit_gate = 1'b1;
    credit_pass = '0;
    core_reset_cycles = 1;
    waited = 0;
    while (active_falls == falls && waited < 20) begin
      edge_cycle();
      waited++;
    end
    if (active_falls == falls) begin
      fail("reset_fill: mat_active did not fall after the one-edge core reset");
    end
    forgotten = 0;
    for (int k = 0; k < STREAMS; k++) begin
      forgotten += windows_left(cut[k]);
      if (flow_head.exists(cut[k])) begin
        flow_head[cut[k]] = -1;
      end
    end
    window_total -= forgotten;
    for (int lane = 0; lane < LANES; lane++) begin
      sequence_count[lane] = 0;
    end
    for (int j = 0; j < SLOTS; j++) begin
      slot_received[j] = 0;
    end

    // Second fill, behind the rest of the cut segment, which the cluster drops
    quiet = 0;
    while (quiet < 400) begin
      count_before = total_accepted();
      edge_cycle();
      quiet = total_accepted() == count_before ? quiet + 1 : 0;
    end
    for (int k = 0; k < STREAMS; k++) begin
      second_fill[k] = position[k] - starts[k][7];
      $display("reset_fill: stream %0d takes %0d beats after the idle reset and %0d after the reset at beat %0d",
               k, first_fill[k], second_fill[k], lowest);
      if (second_fill[k] != first_fill[k]) begin
        fail($sformatf("stream %0d takes %0d beats behind windows without credits after a core reset in mid-traffic, %0d after an idle one",
                       k, second_fill[k], first_fill[k]));
      end
    end
    credit_gate = 1'b0;
  endtask

  // AXI reset sampled low at one axi_clk edge in mid-traffic, with responses
  // held on the pins. For this pulse R3 is E4, so a write and a read of one
  // register offered right after E4 must find the held responses gone, be
  // taken at R4 and see the register at its reset value.
  task automatic run_axi_reset_edge();
    logic [31:0] data;

    wait (received * 6 >= window_total);
    axi_hold_responses(1'b1, REG_IRQ_ENABLE, 32'h4, 1'b1, REG_ID);
    axi_rst_n = 1'b0;
    axi_assert_cycle = axi_cycle_count;
    axi_release_cycle = -1;
    axi_step();
    axi_rst_n = 1'b1;
    axi_release_cycle = axi_cycle_count;
    repeat (3) begin
      axi_step();
    end
    axi_transfer(1'b1, 1'b1, REG_IRQ_ENABLE, 32'h5, 4'hF, REG_IRQ_ENABLE, 0, 0, data);
    check_meeting("IRQ_ENABLE", data, 32'h0);
    if (read_address_cycle != axi_release_cycle + 3) begin
      fail($sformatf("accesses offered after the one-edge AXI reset taken in axi cycle %0d, expected %0d",
                     read_address_cycle, axi_release_cycle + 3));
    end
    $display("one-edge AXI reset in axi cycle %0d, %0d of %0d beats taken", axi_assert_cycle, total_accepted(),
             beat_total);
    read_expect(REG_IRQ_ENABLE, 32'h5, "IRQ_ENABLE written after the one-edge AXI reset");
    read_expect(REG_EXTRACT, EXTRACT_RESET, "EXTRACT after the one-edge AXI reset");
    read_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after the one-edge AXI reset");
    axi_write(REG_IRQ_ENABLE, 32'h0, 4'hF);
  endtask

  // Credits are withheld from mid-traffic, after they have been granted and
  // used for a while, so that a credit lost on the way shows as a slot that
  // still holds credits when the cluster stops.
  task automatic run_withheld_credits();
    int quiet;
    int count_before;
    wait (received * 5 >= window_total);
    withhold = 1'b1;
    quiet = 0;
    while (quiet < 400) begin
      count_before = total_accepted();
      @(negedge core_clk);
      quiet = total_accepted() == count_before ? quiet + 1 : 0;
    end
    $display("credits withheld: %0d beats taken before the cluster stopped, cycle %0d",
             total_accepted(), cycle);
    for (int j = 0; j < SLOTS; j++) begin
      if (received < window_total && outstanding[j] != 0) begin
        fail($sformatf("slot %0d keeps %0d credits while windows wait", j, outstanding[j]));
      end
    end
    withhold = 1'b0;
  endtask

  // Credits held back from the start until every memory of the lanes fills.
  // A lane's staging memory and its ingress FIFO hold 128 beats each, and
  // the registers between them hold far fewer than 64 more.
  task automatic run_staging_fill();
    wait_quiet(400);
    $display("staging fill: streams stopped after %0d %0d %0d %0d beats, cycle %0d", accepted[0], accepted[1],
             accepted[2], accepted[3], cycle);
    for (int k = 0; k < STREAMS; k++) begin
      if (accepted[k] < 256 || accepted[k] > 320) begin
        fail($sformatf("stream %0d stops after %0d beats behind windows without credits, expected 256 to 320",
                       k, accepted[k]));
      end
    end
    credit_gate = 1'b0;
  endtask

  // Full-rate traffic after back-pressure: credits come in about 15% of
  // cycles or not at all for a while, or short records that are not
  // extracted hold the lanes first. Once credits return as fast as windows
  // come, the lanes must get back to a beat a cycle with the backlog still
  // in the buffers, so that no stream waits for ready. With the buffers full,
  // a single cycle that a lane loses makes its stream wait, which rate_lines
  // uses to check the size line verdicts behind the prelude.
  task automatic run_recovery(input string name);
    int waits [STREAMS];
    bit started;

    random_state = 32'h6A09_E667;
    wait_cycles(200);
    if (name == "rate_prelude" || name == "rate_lines") begin
      // The prelude gives no window, so each lane's first window ends it
      do begin
        @(negedge core_clk);
        started = 1'b1;
        for (int lane = 0; lane < LANES; lane++) begin
          started &= sequence_count[lane] > 0;
        end
      end while (!started);
    end else begin
      credit_gate = 1'b1;
      repeat (name == "rate_slow" ? 600 : 400) begin
        for (int j = 0; j < SLOTS; j++) begin
          credit_pass[j] = name == "rate_slow" && next_random() % 100 < 15;
        end
        @(negedge core_clk);
      end
      credit_pass = '0;
      credit_gate = 1'b0;
    end
    $display("%s: back-pressure ends in cycle %0d, beats taken %0d %0d %0d %0d, windows sent %0d %0d %0d %0d", name,
             cycle, accepted[0], accepted[1], accepted[2], accepted[3], sequence_count[0], sequence_count[1],
             sequence_count[2], sequence_count[3]);
    wait_cycles(400);

    // Cycles in which an offered beat is not taken
    for (int k = 0; k < STREAMS; k++) begin
      waits[k] = 0;
    end
    repeat (500) begin
      @(negedge core_clk);
      #(period_ns * 0.3 * 1ns);
      for (int k = 0; k < STREAMS; k++) begin
        waits[k] += offered[k] ? 1 : 0;
      end
    end
    for (int k = 0; k < STREAMS; k++) begin
      $display("%s: stream %0d waits for ready in %0d of 500 cycles, from cycle %0d", name, k, waits[k], cycle - 500);
      if (position[k] >= stream_total[k]) begin
        fail($sformatf("%s: stream %0d runs out of beats before the end of the watched cycles", name, k));
      end
      if (waits[k] != 0) begin
        fail($sformatf("%s: stream %0d waits for ing%0d_ready in %0d of 500 cycles after back-pressure", name, k, k,
                       waits[k]));
      end
    end
  endtask

  // Credits held back until all four lanes stall, then returned one to four
  // at a time in one cycle. The windows must leave together, from the lanes
  // next in turn after the last one served.
  task automatic run_slot_order();
    int next_lane;
    int count;
    int waited;

    wait_quiet(200);
    next_lane = 0;
    for (int turn = 0; turn < 40; turn++) begin
      count = 1 + turn % SLOTS;
      window_lanes.delete();
      window_cycles.delete();
      credit_pass = '0;
      for (int j = 0; j < count; j++) begin
        credit_pass[(turn + j) % SLOTS] = 1'b1;
      end
      waited = 0;
      while (window_lanes.size() < count && waited < 60) begin
        @(negedge core_clk);
        waited++;
      end
      wait_cycles(6);
      if (window_lanes.size() != count) begin
        fail($sformatf("%0d credits returned together gave %0d windows", count, window_lanes.size()));
        break;
      end
      for (int i = 0; i < count; i++) begin
        int place;
        place = (window_lanes[i] - next_lane + LANES) % LANES;
        if (place >= count || window_cycles[i] != window_cycles[0]) begin
          fail($sformatf("%0d credits returned together: window of lane %0d in cycle %0d, expected lanes %0d to %0d in one cycle",
                         count, window_lanes[i], window_cycles[i], next_lane, (next_lane + count - 1) % LANES));
        end
      end
      next_lane = (next_lane + count) % LANES;
    end
    credit_gate = 1'b0;
  endtask

  // Each try of lone_head holds the credits back from its first beat on.
  // Its slow segments (a beat every other cycle) stall lane 0, so that the
  // first beat that finds the lane out of input credits is closed alone at
  // the head of the FIFO. Credits return once the try's continuous segment
  // (handle bit 10) is on the way, one cycle later in each try, so that in
  // some try the lone word is read while the lower half behind it waits.
  task automatic run_lone_head();
    int seen;
    int delay;
    seen = 0;
    delay = 0;
    while (position[0] < stream_total[0]) begin
      @(negedge core_clk);
      #(period_ns * 0.3 * 1ns);
      if (position[0] != seen) begin
        logic [15:0] handle;
        seen = position[0];
        handle = beat_handle(stream_beats[0][seen - 1]);
        if (beat_first(stream_beats[0][seen - 1]) && !handle[10]) begin
          credit_gate = 1'b1;
        end else if (beat_first(stream_beats[0][seen - 1])) begin
          wait_cycles(delay);
          credit_gate = 1'b0;
          delay++;
        end
      end
    end
  endtask

  task automatic wait_quiet(input int cycles);
    int quiet;
    int count_before;
    quiet = 0;
    while (quiet < cycles) begin
      count_before = total_accepted();
      @(negedge core_clk);
      quiet = total_accepted() == count_before ? quiet + 1 : 0;
    end
  endtask

  // Latency of the case just run. The held, header and front cases give the shape of each first
  // beat in handle bits [14:10].
  task automatic report_latency();
    $display("case %s: %0d segments measured, first window after at most %0d cycles", case_name,
             latency_case_count, latency_case_max);
    foreach (latency_high[tag]) begin
      string shape;
      string kind;
      if (case_name == "held_latency") begin
        shape = $sformatf("%0d headers", tag);
      end else if (case_name == "header_latency") begin
        kind = "TLS headers";
        if (tag >= 16) begin
          kind = "size lines";
        end
        shape = $sformatf("%0d %s, segment of %0d beats", tag % 8, kind, tag[3] ? 2 : 1);
      end else if (case_name == "front_latency") begin
        kind = "empty size lines";
        if (tag >= 24) begin
          kind = "empty HTTP/2 frames";
        end else if (tag >= 16) begin
          kind = "empty TLS records";
        end
        shape = $sformatf("%0d %s in front of its window", tag < 16 ? tag : tag % 8, kind);
      end else if (case_name == "front_nested" || case_name == "front_closes" || case_name == "front_levels") begin
        shape = $sformatf("shape %0d", tag);
      end else begin
        continue;
      end
      $display("  first beat with %s: first window after %0d to %0d cycles", shape, latency_low[tag],
               latency_high[tag]);
    end
    if (case_name != "latency") begin
      $display("FIGURE %s_cycles %0d", case_name, latency_case_max);
    end
    if (latency_case_count == 0) begin
      fail($sformatf("no isolated segment of case %s gave a window", case_name));
    end
    latency_case_max = 0;
    latency_case_count = 0;
    latency_high.delete();
    latency_low.delete();
  endtask

  // A further case after a core reset with no traffic in flight
  task automatic run_next_case(input string name);
    case_name = name;
    traffic_on = 1'b0;
    credit_gate = name == "slot_order" || name == "staging_fill" || name == "reset_fill";
    credit_pass = '0;
    core_reset_cycles = 10;
    wait (!core_rst_n);
    wait (core_rst_n);
    wait_cycles(8);
    axi_write(REG_IRQ_STATUS, 32'hF, 4'hF);

    load_case();
    restart_streams();
    watchdog_limit = cycle + 40 * beat_total + 20000;
    for (int k = 0; k < STREAMS; k++) begin
      accepted[k] = 0;
      late_beats[k] = 0;
      ready_waits[k] = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      extra_drops[lane] = 0;
    end
    check_rotation = name == "rotation";
    drain_mode = name == "corners" ? DRAIN_EVERY : DRAIN_NOW;
    drain_period = 2;
    program_extract();

    traffic_on = 1'b1;
    case (name)
      "slot_order": run_slot_order();
      "staging_fill": run_staging_fill();
      "reset_edge": run_reset_edge();
      "reset_fill": run_reset_fill();
      "rate_slow", "rate_stop", "rate_prelude", "rate_lines": run_recovery(name);
      "lone_head": run_lone_head();
      default: ;
    endcase
    wait_traffic_done();
    wait_windows_done();
    check_missing();
    check_counters();
    check_rotation = 1'b0;
    if (name == "owed_rate" || name == "owed_levels" || name == "held_rate" || name == "lone_head"
        || name == "rate_empty") begin
      check_full_rate();
    end
  endtask

  // The owed and held cases keep every condition of full rate (units of at
  // least 32 bytes, segments of two beats or more, at most one window a
  // beat), so each stream must take every beat in the cycle in which it is
  // offered. The lone_head case never fills the FIFO, so the same holds. In
  // rate_empty every beat takes one header slot, since each run of empty
  // units takes one.
  task automatic check_full_rate();
    for (int k = 0; k < STREAMS; k++) begin
      if (accepted[k] > 0) begin
        int cycles;
        cycles = last_accept[k] - first_accept[k] + 1;
        $display("stream %0d: %0d beats in %0d cycles, %0d taken late, %0d waits for ing%0d_ready, %0.1f Gb/s", k,
                 accepted[k], cycles, late_beats[k], ready_waits[k], k, 256.0 * accepted[k] / (cycles * period_ns));
        if (late_beats[k] != 0) begin
          fail($sformatf("%s: stream %0d takes %0d of %0d beats late in a case held to full rate", case_name, k,
                         late_beats[k], accepted[k]));
        end
      end
    end
  endtask

  // Cycles that a flow's beat waits for ready, counted in the aligned cases
  bit count_waits = 1'b0;
  int flow_waits [logic [15:0]];

  always @(negedge core_clk) begin
    #(period_ns * 0.1 * 1ns);
    for (int k = 0; k < STREAMS; k++) begin
      if (count_waits && offered[k] && !ing_ready[k]) begin
        if (!flow_waits.exists(ing_handle[k])) begin
          flow_waits[ing_handle[k]] = 0;
        end
        flow_waits[ing_handle[k]]++;
      end
    end
  end

  // The aligned cases keep every condition of full rate with headers that
  // cross beat boundaries. Their flows carry the header's byte within the
  // beat in handle bits [14:10]. In aligned_rate and aligned_plain bit 15 is
  // set for TLS. In the chunked cases bit 15 is set for long size lines, and
  // bits [6:5] are 2 for chunks inside HTTP/2 and 3 for chunks inside TLS.
  function automatic string aligned_flow_text(input string name, input logic [15:0] handle);
    string lines;
    if (name == "aligned_rate" || name == "aligned_plain") begin
      return handle[15] ? "TLS headers" : "HTTP/2 headers";
    end
    lines = handle[15] ? "long size lines" : "short size lines";
    case (handle[6:5])
      2'd2: return {"chunks in HTTP/2, ", lines};
      2'd3: return {"chunks in TLS, ", lines};
      default: return {"chunks, ", lines};
    endcase
  endfunction

  task automatic run_aligned_rate(input string name);
    flow_waits.delete();
    count_waits = 1'b1;
    run_next_case(name);
    count_waits = 1'b0;
    foreach (flow_waits[handle]) begin
      $display("%s: %s at byte %0d of each beat wait %0d cycles for ing%0d_ready", name,
               aligned_flow_text(name, handle), handle[14:10], flow_waits[handle], flow_stream[handle]);
    end
    check_full_rate();
  endtask

  // Every unit of the nested cases is at least 32/HEADER_SLOTS bytes long at every level, and
  // the streams never idle, so each stream must take every beat in the cycle it is offered.
  task automatic check_nested_rate();
    int most;
    real slowest;
    most = 0;
    slowest = -1.0;
    for (int k = 0; k < STREAMS; k++) begin
      int cycles;
      real rate;
      cycles = last_accept[k] - first_accept[k] + 1;
      rate = 256.0 * accepted[k] / (cycles * period_ns);
      $display("stream %0d: %0d beats in %0d cycles, %0d waits for ing%0d_ready, %0.1f Gb/s", k, accepted[k],
               cycles, ready_waits[k], k, rate);
      if (ready_waits[k] > most) begin
        most = ready_waits[k];
      end
      if (slowest < 0.0 || rate < slowest) begin
        slowest = rate;
      end
    end
    $display("FIGURE nested_waits %0d", most);
    $display("FIGURE nested_gbps %0.1f", slowest);
    for (int k = 0; k < STREAMS; k++) begin
      if (ready_waits[k] != 0) begin
        fail($sformatf("%s: stream %0d waits for ing%0d_ready in %0d cycles", test_name, k, k, ready_waits[k]));
      end
    end
  endtask

  function automatic int total_accepted();
    int sum;
    sum = 0;
    for (int k = 0; k < STREAMS; k++) begin
      sum += accepted[k];
    end
    return sum;
  endfunction

  // Registers before traffic
  task automatic run_registers_idle();
    logic [11:0] unmapped [6];
    logic [31:0] data;

    read_expect(REG_ID, ID_VALUE, "ID");
    read_expect(REG_ID + 12'h3, ID_VALUE, "ID at byte address 0x003");
    read_expect(REG_EXTRACT, EXTRACT_RESET, "EXTRACT after reset");
    read_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after reset");
    read_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after reset");
    check_counters_zero("after reset");

    // Byte strobes
    axi_write(REG_EXTRACT, 32'h0000_00A5, 4'h0);
    read_expect(REG_EXTRACT, EXTRACT_RESET, "EXTRACT after a write without strobes");
    axi_write(REG_EXTRACT, 32'hFFFF_FF5A, 4'h1);
    read_expect(REG_EXTRACT, 32'h0000_005A, "EXTRACT after a write of byte 0");
    axi_write(REG_EXTRACT, 32'hFFFF_FF00, 4'hE);
    read_expect(REG_EXTRACT, 32'h0000_005A, "EXTRACT after a write of bytes 1 to 3");
    axi_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 4'hF);
    read_expect(REG_IRQ_ENABLE, 32'h0000_000F, "IRQ_ENABLE after a write of ones");
    axi_write(REG_IRQ_ENABLE, 32'h0, 4'hF);

    // Address and data apart by one to three cycles, and slow response handshakes
    for (int delay = -3; delay <= 3; delay++) begin
      logic [31:0] value;
      value = 32'h40 + 32'(delay + 3);
      axi_transfer(1'b1, 1'b0, REG_EXTRACT, value, 4'hF, 12'h000, delay, 0, data);
      read_expect(REG_EXTRACT, value, $sformatf("EXTRACT written with the data %0d cycles after the address", delay));
    end
    axi_transfer(1'b1, 1'b0, REG_EXTRACT, 32'h3C, 4'hF, 12'h000, 3, 0, data);
    axi_transfer(1'b1, 1'b0, REG_EXTRACT, 32'h66, 4'hF, 12'h000, -2, 0, data);
    read_expect(REG_EXTRACT, 32'h66, "EXTRACT written with the address 2 cycles late");
    axi_transfer(1'b1, 1'b0, REG_EXTRACT + 12'h2, 32'h77, 4'hF, 12'h000, 0, 5, data);
    axi_transfer(1'b0, 1'b1, 12'h000, 32'h0, 4'h0, REG_EXTRACT, 0, 4, data);
    if (data !== 32'h77) begin
      fail($sformatf("EXTRACT written at byte address 0x006 and read with rready late gives 0x%08h", data));
    end

    // Unmapped addresses read 0 and ignore writes
    unmapped = '{12'h010, 12'h0FC, 12'h114, 12'h180, 12'h210, 12'hFFC};
    foreach (unmapped[i]) begin
      axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF);
      read_expect(unmapped[i], 32'h0, $sformatf("unmapped 0x%03h", unmapped[i]));
    end
    read_expect(REG_EXTRACT, 32'h77, "EXTRACT after writes to unmapped addresses");
    read_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after writes to unmapped addresses");
    check_counters_zero("after writes to unmapped addresses");

    // A read and a write of one register in one cycle
    axi_transfer(1'b1, 1'b1, REG_EXTRACT, 32'h33, 4'hF, REG_EXTRACT, 0, 0, data);
    check_meeting("EXTRACT", data, 32'h77);
    read_expect(REG_EXTRACT, 32'h33, "EXTRACT after the write that met a read");

    check_one_in_progress(1'b1);
    check_one_in_progress(1'b0);
  endtask

  task automatic check_meeting(input string name, input logic [31:0] data, input logic [31:0] old_value);
    if (read_address_cycle != write_cycle) begin
      fail($sformatf("read and write of %s issued together were taken in axi cycles %0d and %0d", name,
                     read_address_cycle, write_cycle));
    end else if (data !== old_value) begin
      fail($sformatf("read of %s in the cycle of a write gives 0x%08h, expected the old 0x%08h", name, data,
                     old_value));
    end
  endtask

  // Registers after traffic of the deep case
  task automatic run_registers_traffic();
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] segments;

    status = expected_irq_status();
    if (status[IRQ_LENGTH] !== 1'b1 || status[IRQ_DROP] !== 1'b1) begin
      fail("the registers run needs a case with length errors and drops");
    end

    // irq follows IRQ_STATUS AND IRQ_ENABLE
    irq_allowed = 1'b1;
    if (irq !== 1'b0) begin
      fail("irq is high with IRQ_ENABLE at 0");
    end
    axi_write(REG_IRQ_ENABLE, 32'h0000_0002, 4'hF);
    if (irq !== 1'b1) begin
      fail("irq is low with IRQ_STATUS[1] and IRQ_ENABLE[1] set");
    end
    axi_transfer(1'b1, 1'b1, REG_IRQ_STATUS, 32'h0000_0002, 4'hF, REG_IRQ_STATUS, 0, 0, data);
    check_meeting("IRQ_STATUS", data, status);
    read_expect(REG_IRQ_STATUS, status & ~32'h2, "IRQ_STATUS after a write of 1 to bit 1");
    if (irq !== 1'b0) begin
      fail("irq stays high after IRQ_STATUS[1] is cleared");
    end
    axi_write(REG_IRQ_ENABLE, 32'h0000_0008, 4'hF);
    if (irq !== 1'b1) begin
      fail("irq is low with IRQ_STATUS[3] and IRQ_ENABLE[3] set");
    end
    axi_write(REG_IRQ_STATUS, 32'hFFFF_FFFF, 4'h0);
    read_expect(REG_IRQ_STATUS, status & ~32'h2, "IRQ_STATUS after a write without strobes");
    axi_write(REG_IRQ_STATUS, 32'hFFFF_FFFF, 4'hF);
    read_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after a write of ones");
    if (irq !== 1'b0) begin
      fail("irq stays high after IRQ_STATUS is cleared");
    end
    axi_write(REG_IRQ_ENABLE, 32'h0, 4'hF);

    // Counter clears: any strobe clears the whole counter, no strobe nothing
    axi_write(count_address(1 * 5 + 3), 32'h1234_5678, 4'h1);
    read_expect(count_address(1 * 5 + 3), 32'h0, "lane 1 ERR_LENGTH after a clear");
    read_expect(count_address(1 * 5 + 2), count_mem[1 * 5 + 2], "lane 1 ERR_CHUNK after a clear of ERR_LENGTH");
    axi_write(count_address(0), 32'h0, 4'h0);
    read_expect(count_address(0), count_mem[0], "lane 0 SEGMENTS after a write without strobes");
    axi_write(count_address(LANE_COUNTS + 2), 32'hFFFF_FFFF, 4'h8);
    read_expect(count_address(LANE_COUNTS + 2), 32'h0, "WINDOWS_2 after a clear");
    read_expect(count_address(LANE_COUNTS + 1), slot_received[1], "WINDOWS_1 after a clear of WINDOWS_2");

    // A read and a clear of one counter in one cycle
    segments = count_mem[0];
    axi_transfer(1'b1, 1'b1, count_address(0), 32'h0, 4'hF, count_address(0), 0, 0, data);
    check_meeting("lane 0 SEGMENTS", data, segments);
    read_expect(count_address(0), 32'h0, "lane 0 SEGMENTS after the clear that met a read");
  endtask

  // Main sequence
  initial begin
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    cycle = 0;
    axi_cycle_count = 0;
    errors = 0;
    judge = 1'b0;
    traffic_on = 1'b0;
    hold_first = 1'b0;
    withhold = 1'b0;
    lossy = 1'b0;
    irq_allowed = 1'b0;
    credit_gate = 1'b0;
    credit_pass = '0;
    check_rotation = 1'b0;
    active_seen = 1'b0;
    active_rises = 0;
    active_falls = 0;
    latency_max = 0;
    latency_count = 0;
    latency_case_max = 0;
    latency_case_count = 0;
    last_window_cycle = 0;
    last_any_accept = -1000;
    first_any_accept = -1;
    core_reset_cycles = 0;
    core_assert_cycle = 0;
    core_release_cycle = -1;
    axi_assert_cycle = 0;
    axi_release_cycle = -1;
    axi_step_time = -1.0;
    write_cycle = -1;
    read_address_cycle = -1;
    for (int k = 0; k < STREAMS; k++) begin
      ing_valid[k] = 1'b0;
      ing_data[k] = '0;
      ing_first[k] = 1'b0;
      ing_last[k] = 1'b0;
      ing_bytes[k] = '0;
      ing_handle[k] = '0;
      ing_open[k] = 1'b0;
      ing_program[k] = '0;
      offered[k] = 1'b0;
      replay_pending[k] = 1'b0;
      prelude_end[k] = -1;
      accepted[k] = 0;
      late_beats[k] = 0;
      first_accept[k] = 0;
      last_accept[k] = 0;
      waiting[k] = 1'b0;
      wait_others[k] = 0;
      ready_waits[k] = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      extra_drops[lane] = 0;
    end
    for (int j = 0; j < SLOTS; j++) begin
      mat_credit[j] = 1'b0;
      occupancy[j] = 0;
      outstanding[j] = 0;
      grants[j] = 0;
    end
    axi_awaddr = '0;
    axi_awvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_araddr = '0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;

    // Run settings
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    case_name = test_name;
    drain_mode = DRAIN_NOW;
    drain_period = 1;
    case (test_name)
      "workload", "latency", "short", "same_flow": drain_mode = DRAIN_NOW;
      "nested_frames", "nested_records", "nested_chunks", "front_levels": drain_mode = DRAIN_NOW;
      "split_headers": begin
        drain_mode = DRAIN_EVERY;
        drain_period = 2;
      end
      "cut_windows": begin
        drain_mode = DRAIN_EVERY;
        drain_period = 3;
      end
      "deep": begin
        drain_mode = DRAIN_EVERY;
        drain_period = 4;
      end
      "span": begin
        drain_mode = DRAIN_BURST;
        drain_period = 12;
      end
      "contention": drain_mode = DRAIN_HOLD;
      "core_reset": begin
        case_name = "reset_flows";
        drain_mode = DRAIN_EVERY;
        drain_period = 3;
      end
      "axi_reset": case_name = "reset_flows";
      "registers": case_name = "deep";
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase
    load_case();
    restart_streams();
    watchdog_limit = 40 * beat_total + 20000;
    fork
      watchdog();
    join_none

    // Both resets are low from time zero, and outputs are judged once they have acted
    wait_cycles(6);
    judge = 1'b1;
    core_reset_cycles = 10;
    repeat (8) begin
      axi_step();
    end
    axi_rst_n = 1'b1;
    axi_release_cycle = axi_cycle_count;
    wait (core_rst_n);
    wait_cycles(8);

    if (test_name == "registers") begin
      run_registers_idle();
    end
    program_extract();

    traffic_on = 1'b1;
    case (test_name)
      "core_reset": run_core_reset();
      "axi_reset": begin
        run_axi_reset_edge();
        run_axi_reset();
      end
      "contention": run_withheld_credits();
      default: ;
    endcase
    wait_traffic_done();
    wait_windows_done();
    check_missing();
    check_counters();
    if (test_name == "registers") begin
      run_registers_traffic();
    end
    case (test_name)
      "latency": begin
        report_latency();
        run_next_case("held_latency");
        report_latency();
        run_next_case("header_latency");
        report_latency();
        run_next_case("front_latency");
        report_latency();
        run_next_case("front_nested");
        report_latency();
        run_next_case("front_closes");
        report_latency();
      end
      "front_levels": report_latency();
      "core_reset": begin
        run_next_case("reset_edge");
        run_next_case("reset_fill");
      end
      "span": begin
        run_next_case("rate_slow");
        run_next_case("rate_stop");
        run_next_case("rate_prelude");
        run_next_case("rate_lines");
        run_next_case("rate_empty");
      end
      "deep": begin
        run_next_case("corners");
        run_next_case("reach_edges");
        run_next_case("edge_counts");
        run_next_case("edge_cuts");
      end
      "cut_windows": begin
        run_next_case("owed_rate");
        run_next_case("owed_levels");
        run_next_case("held_rate");
      end
      "split_headers": begin
        run_next_case("size_lines");
        run_next_case("nesting");
        run_next_case("cut_lines");
        run_aligned_rate("aligned_rate");
        run_aligned_rate("aligned_plain");
        run_aligned_rate("aligned_chunked");
        run_aligned_rate("aligned_chunked_plain");
      end
      "contention": begin
        run_next_case("rotation");
        run_next_case("slot_order");
        run_next_case("staging_fill");
        run_next_case("lone_head");
      end
      default: ;
    endcase

    // Figures
    if (test_name == "workload" || test_name == "short") begin
      real slowest;
      slowest = -1.0;
      for (int k = 0; k < STREAMS; k++) begin
        if (accepted[k] > 0) begin
          real rate;
          rate = 256.0 * accepted[k] / ((last_accept[k] - first_accept[k] + 1) * period_ns);
          $display("stream %0d: %0d beats in %0d cycles, %0.1f Gb/s", k, accepted[k],
                   last_accept[k] - first_accept[k] + 1, rate);
          if (slowest < 0.0 || rate < slowest) begin
            slowest = rate;
          end
        end
      end
      // A failing run records no figure, so the lane rate is left to the
      // specification's goal at sign-off. The short-segment floor and the
      // latency limit fail their runs.
      if (test_name == "workload") begin
        $display("FIGURE lane_gbps %0.1f", slowest);
        $display("FIGURE workload_cycles %0d", last_window_cycle - first_any_accept + 1);
      end else begin
        $display("FIGURE short_segment_gbps %0.1f", slowest);
        if (slowest < 102.35) begin
          fail($sformatf("one-beat segments pass at %0.1f Gb/s, below 102.4", slowest));
        end
      end
    end
    if (test_name == "latency") begin
      $display("segments measured for latency: %0d", latency_count);
      $display("FIGURE window_latency_cycles %0d", latency_max);
      if (latency_max > 20) begin
        fail($sformatf("first window %0d cycles after its segment's first beat, above 20", latency_max));
      end
    end
    if (test_name == "front_levels" && latency_max > 20) begin
      fail($sformatf("first window %0d cycles after a first beat with chunks open up to seven levels deep, above 20",
                     latency_max));
    end
    if (test_name == "nested_frames" || test_name == "nested_records" || test_name == "nested_chunks") begin
      check_nested_rate();
    end
    finish_run();
  end

  task automatic watchdog();
    while (cycle < watchdog_limit) begin
      @(negedge core_clk);
    end
    $display("BENCH FAIL: watchdog after %0d cycles (beats %0d of %0d, windows %0d of %0d)", cycle,
             total_accepted(), beat_total, received, window_total);
    $finish;
  endtask

endmodule
