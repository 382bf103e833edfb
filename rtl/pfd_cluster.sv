// Protocol field decoder cluster: ingress, lane FIFOs and register file around the four lanes and the extractor
module pfd_cluster (
  input  logic         core_clk,
  input  logic         axi_clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  // The top's own chains (bits 15:0) are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [pfd_pkg::CLUSTER_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [pfd_pkg::CLUSTER_CHAINS-1:0] scan_out,

  input  logic         ing0_valid,
  output logic         ing0_ready,
  input  logic [255:0] ing0_data,
  input  logic         ing0_first,
  input  logic         ing0_last,
  input  logic [4:0]   ing0_bytes,
  input  logic [15:0]  ing0_handle,
  input  logic         ing0_open,
  input  logic [23:0]  ing0_program,

  input  logic         ing1_valid,
  output logic         ing1_ready,
  input  logic [255:0] ing1_data,
  input  logic         ing1_first,
  input  logic         ing1_last,
  input  logic [4:0]   ing1_bytes,
  input  logic [15:0]  ing1_handle,
  input  logic         ing1_open,
  input  logic [23:0]  ing1_program,

  input  logic         ing2_valid,
  output logic         ing2_ready,
  input  logic [255:0] ing2_data,
  input  logic         ing2_first,
  input  logic         ing2_last,
  input  logic [4:0]   ing2_bytes,
  input  logic [15:0]  ing2_handle,
  input  logic         ing2_open,
  input  logic [23:0]  ing2_program,

  input  logic         ing3_valid,
  output logic         ing3_ready,
  input  logic [255:0] ing3_data,
  input  logic         ing3_first,
  input  logic         ing3_last,
  input  logic [4:0]   ing3_bytes,
  input  logic [15:0]  ing3_handle,
  input  logic         ing3_open,
  input  logic [23:0]  ing3_program,

  output logic         mat0_valid,
  output logic [127:0] mat0_window,
  output logic [47:0]  mat0_desc,
  input  logic         mat0_credit,

  output logic         mat1_valid,
  output logic [127:0] mat1_window,
  output logic [47:0]  mat1_desc,
  input  logic         mat1_credit,

  output logic         mat2_valid,
  output logic [127:0] mat2_window,
  output logic [47:0]  mat2_desc,
  input  logic         mat2_credit,

  output logic         mat3_valid,
  output logic [127:0] mat3_window,
  output logic [47:0]  mat3_desc,
  input  logic         mat3_credit,
  output logic         mat_active,

  input  logic [11:0]  axi_awaddr,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [11:0]  axi_araddr,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic         irq
);

  localparam int DESC_SLOTS = pfd_pkg::HEADER_SLOTS + 1;
  localparam int DESC_BITS  = pfd_pkg::LANE_DESC_PORT_BITS;
  localparam int ERROR_BITS = pfd_pkg::LANE_ERROR_BITS;

  // Resets
  logic core_ready_allowed;
  logic core_logic_rst_n;
  logic axi_ready_allowed;
  logic axi_logic_rst_n;
  logic partition_rst_n;

  // A core reset lasts at least three cycles. The partitions enter it two
  // cycles after the top, so with less the top's FIFO credit counters and
  // event counters would leave reset while a lane still shows pulses from
  // before it. The matcher credit counters then also ignore credits sent up
  // to two cycles after mat_active falls, before a matcher can have seen it.
  pfd_cluster_reset #(
    .MINIMUM_CYCLES(3)
  ) u_core_reset (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .ready_allowed(core_ready_allowed),
    .logic_rst_n  (core_logic_rst_n)
  );

  pfd_cluster_reset u_axi_reset (
    .clk          (axi_clk),
    .rst_n        (axi_rst_n),
    .ready_allowed(axi_ready_allowed),
    .logic_rst_n  (axi_logic_rst_n)
  );

  // Partitions take the synchronized core reset one register later
  always_ff @(posedge core_clk) begin
    partition_rst_n <= core_logic_rst_n;
  end

  // Ingress buffers
  logic [3:0]        ing_valid;
  logic [3:0]        ing_ready;
  logic [3:0][255:0] ing_data;
  logic [3:0]        ing_first;
  logic [3:0]        ing_last;
  logic [3:0][4:0]   ing_bytes;
  logic [3:0][15:0]  ing_handle;
  logic [3:0]        ing_open;
  logic [3:0][23:0]  ing_program;

  assign ing_valid   = {ing3_valid, ing2_valid, ing1_valid, ing0_valid};
  assign ing_data    = {ing3_data, ing2_data, ing1_data, ing0_data};
  assign ing_first   = {ing3_first, ing2_first, ing1_first, ing0_first};
  assign ing_last    = {ing3_last, ing2_last, ing1_last, ing0_last};
  assign ing_bytes   = {ing3_bytes, ing2_bytes, ing1_bytes, ing0_bytes};
  assign ing_handle  = {ing3_handle, ing2_handle, ing1_handle, ing0_handle};
  assign ing_open    = {ing3_open, ing2_open, ing1_open, ing0_open};
  assign ing_program = {ing3_program, ing2_program, ing1_program, ing0_program};

  assign ing0_ready = ing_ready[0];
  assign ing1_ready = ing_ready[1];
  assign ing2_ready = ing_ready[2];
  assign ing3_ready = ing_ready[3];

  logic [3:0]        head_valid;
  logic [3:0]        head_take;
  logic [3:0][255:0] head_data;
  logic [3:0]        head_last;
  logic [3:0][4:0]   head_bytes;
  logic [3:0][15:0]  head_handle;
  logic [3:0]        head_open;
  logic [3:0][23:0]  head_program;

  for (genvar k = 0; k < 4; k++) begin : g_ingress
    pfd_cluster_skid u_skid (
      .clk          (core_clk),
      .rst_n        (core_logic_rst_n),
      .ready_allowed(core_ready_allowed),
      .scan_en      (scan_en),
      .in_valid     (ing_valid[k]),
      .in_ready     (ing_ready[k]),
      .in_data      (ing_data[k]),
      .in_first     (ing_first[k]),
      .in_last      (ing_last[k]),
      .in_bytes     (ing_bytes[k]),
      .in_handle    (ing_handle[k]),
      .in_open      (ing_open[k]),
      .in_program   (ing_program[k]),
      .head_valid   (head_valid[k]),
      .head_take    (head_take[k]),
      .head_data    (head_data[k]),
      .head_last    (head_last[k]),
      .head_bytes   (head_bytes[k]),
      .head_handle  (head_handle[k]),
      .head_open    (head_open[k]),
      .head_program (head_program[k])
    );
  end

  // Switch
  logic [3:0]        beat_valid;
  logic [3:0]        beat_ready;
  logic [3:0][255:0] beat_data;
  logic [3:0]        beat_first;
  logic [3:0]        beat_last;
  logic [3:0][4:0]   beat_bytes;
  logic [3:0][15:0]  beat_handle;
  logic [3:0]        beat_open;
  logic [3:0][23:0]  beat_program;

  pfd_cluster_distributor u_distributor (
    .clk         (core_clk),
    .rst_n       (core_logic_rst_n),
    .head_valid  (head_valid),
    .head_take   (head_take),
    .head_data   (head_data),
    .head_last   (head_last),
    .head_bytes  (head_bytes),
    .head_handle (head_handle),
    .head_open   (head_open),
    .head_program(head_program),
    .lane_ready  (beat_ready),
    .lane_valid  (beat_valid),
    .lane_data   (beat_data),
    .lane_first  (beat_first),
    .lane_last   (beat_last),
    .lane_bytes  (beat_bytes),
    .lane_handle (beat_handle),
    .lane_open   (beat_open),
    .lane_program(beat_program)
  );

  // Lane ingress FIFOs
  logic [3:0]        fifo_valid;
  logic [3:0][255:0] fifo_data;
  logic [3:0]        fifo_first;
  logic [3:0]        fifo_last;
  logic [3:0][4:0]   fifo_bytes;
  logic [3:0][15:0]  fifo_handle;
  logic [3:0]        fifo_open;
  logic [3:0][23:0]  fifo_program;
  logic [3:0]        fifo_credit;

  for (genvar k = 0; k < 4; k++) begin : g_fifo
    pfd_cluster_fifo u_fifo (
      .clk         (core_clk),
      .rst_n       (core_logic_rst_n),
      .lane_rst_n  (partition_rst_n),
      .scan_en     (scan_en),
      .beat_valid  (beat_valid[k]),
      .beat_ready  (beat_ready[k]),
      .beat_data   (beat_data[k]),
      .beat_first  (beat_first[k]),
      .beat_last   (beat_last[k]),
      .beat_bytes  (beat_bytes[k]),
      .beat_handle (beat_handle[k]),
      .beat_open   (beat_open[k]),
      .beat_program(beat_program[k]),
      .lane_valid  (fifo_valid[k]),
      .lane_data   (fifo_data[k]),
      .lane_first  (fifo_first[k]),
      .lane_last   (fifo_last[k]),
      .lane_bytes  (fifo_bytes[k]),
      .lane_handle (fifo_handle[k]),
      .lane_open   (fifo_open[k]),
      .lane_program(fifo_program[k]),
      .lane_credit (fifo_credit[k])
    );
  end

  // Lanes
  logic [3:0]                 lane_valid;
  logic [3:0][255:0]          lane_data;
  logic [3:0][4:0]            lane_bytes;
  logic [3:0]                 lane_first;
  logic [3:0]                 lane_last;
  logic [3:0][15:0]           lane_handle;
  logic [3:0][DESC_SLOTS-1:0] lane_desc_valid;
  logic [3:0][DESC_BITS-1:0]  lane_desc;
  logic [3:0]                 lane_credit;
  logic [3:0]                 lane_desc_credit;
  logic [3:0]                 stat_segment;
  logic [3:0]                 stat_drop;
  logic [3:0][ERROR_BITS-1:0] stat_err_chunk;
  logic [3:0][ERROR_BITS-1:0] stat_err_length;
  logic [3:0][ERROR_BITS-1:0] stat_err_overflow;
  logic [7:0]                 cfg_extract;

  pfd_lane u_lane0 (
    .core_clk         (core_clk),
    .core_rst_n       (partition_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[pfd_pkg::TOP_CHAINS+0*pfd_pkg::LANE_CHAINS +: pfd_pkg::LANE_CHAINS]),
    .scan_out         (scan_out[pfd_pkg::TOP_CHAINS+0*pfd_pkg::LANE_CHAINS +: pfd_pkg::LANE_CHAINS]),
    .in_valid         (fifo_valid[0]),
    .in_data          (fifo_data[0]),
    .in_bytes         (fifo_bytes[0]),
    .in_first         (fifo_first[0]),
    .in_last          (fifo_last[0]),
    .in_handle        (fifo_handle[0]),
    .in_open          (fifo_open[0]),
    .in_program       (fifo_program[0]),
    .in_credit        (fifo_credit[0]),
    .out_valid        (lane_valid[0]),
    .out_data         (lane_data[0]),
    .out_bytes        (lane_bytes[0]),
    .out_first        (lane_first[0]),
    .out_last         (lane_last[0]),
    .out_handle       (lane_handle[0]),
    .out_desc_valid   (lane_desc_valid[0]),
    .out_desc         (lane_desc[0]),
    .out_credit       (lane_credit[0]),
    .out_desc_credit  (lane_desc_credit[0]),
    .cfg_extract      (cfg_extract),
    .stat_segment     (stat_segment[0]),
    .stat_drop        (stat_drop[0]),
    .stat_err_chunk   (stat_err_chunk[0]),
    .stat_err_length  (stat_err_length[0]),
    .stat_err_overflow(stat_err_overflow[0])
  );

  pfd_lane u_lane1 (
    .core_clk         (core_clk),
    .core_rst_n       (partition_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[pfd_pkg::TOP_CHAINS+1*pfd_pkg::LANE_CHAINS +: pfd_pkg::LANE_CHAINS]),
    .scan_out         (scan_out[pfd_pkg::TOP_CHAINS+1*pfd_pkg::LANE_CHAINS +: pfd_pkg::LANE_CHAINS]),
    .in_valid         (fifo_valid[1]),
    .in_data          (fifo_data[1]),
    .in_bytes         (fifo_bytes[1]),
    .in_first         (fifo_first[1]),
    .in_last          (fifo_last[1]),
    .in_handle        (fifo_handle[1]),
    .in_open          (fifo_open[1]),
    .in_program       (fifo_program[1]),
    .in_credit        (fifo_credit[1]),
    .out_valid        (lane_valid[1]),
    .out_data         (lane_data[1]),
    .out_bytes        (lane_bytes[1]),
    .out_first        (lane_first[1]),
    .out_last         (lane_last[1]),
    .out_handle       (lane_handle[1]),
    .out_desc_valid   (lane_desc_valid[1]),
    .out_desc         (lane_desc[1]),
    .out_credit       (lane_credit[1]),
    .out_desc_credit  (lane_desc_credit[1]),
    .cfg_extract      (cfg_extract),
    .stat_segment     (stat_segment[1]),
    .stat_drop        (stat_drop[1]),
    .stat_err_chunk   (stat_err_chunk[1]),
    .stat_err_length  (stat_err_length[1]),
    .stat_err_overflow(stat_err_overflow[1])
  );

  pfd_lane u_lane2 (
    .core_clk         (core_clk),
    .core_rst_n       (partition_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[pfd_pkg::TOP_CHAINS+2*pfd_pkg::LANE_CHAINS +: pfd_pkg::LANE_CHAINS]),
    .scan_out         (scan_out[pfd_pkg::TOP_CHAINS+2*pfd_pkg::LANE_CHAINS +: pfd_pkg::LANE_CHAINS]),
    .in_valid         (fifo_valid[2]),
    .in_data          (fifo_data[2]),
    .in_bytes         (fifo_bytes[2]),
    .in_first         (fifo_first[2]),
    .in_last          (fifo_last[2]),
    .in_handle        (fifo_handle[2]),
    .in_open          (fifo_open[2]),
    .in_program       (fifo_program[2]),
    .in_credit        (fifo_credit[2]),
    .out_valid        (lane_valid[2]),
    .out_data         (lane_data[2]),
    .out_bytes        (lane_bytes[2]),
    .out_first        (lane_first[2]),
    .out_last         (lane_last[2]),
    .out_handle       (lane_handle[2]),
    .out_desc_valid   (lane_desc_valid[2]),
    .out_desc         (lane_desc[2]),
    .out_credit       (lane_credit[2]),
    .out_desc_credit  (lane_desc_credit[2]),
    .cfg_extract      (cfg_extract),
    .stat_segment     (stat_segment[2]),
    .stat_drop        (stat_drop[2]),
    .stat_err_chunk   (stat_err_chunk[2]),
    .stat_err_length  (stat_err_length[2]),
    .stat_err_overflow(stat_err_overflow[2])
  );

  pfd_lane u_lane3 (
    .core_clk         (core_clk),
    .core_rst_n       (partition_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[pfd_pkg::TOP_CHAINS+3*pfd_pkg::LANE_CHAINS +: pfd_pkg::LANE_CHAINS]),
    .scan_out         (scan_out[pfd_pkg::TOP_CHAINS+3*pfd_pkg::LANE_CHAINS +: pfd_pkg::LANE_CHAINS]),
    .in_valid         (fifo_valid[3]),
    .in_data          (fifo_data[3]),
    .in_bytes         (fifo_bytes[3]),
    .in_first         (fifo_first[3]),
    .in_last          (fifo_last[3]),
    .in_handle        (fifo_handle[3]),
    .in_open          (fifo_open[3]),
    .in_program       (fifo_program[3]),
    .in_credit        (fifo_credit[3]),
    .out_valid        (lane_valid[3]),
    .out_data         (lane_data[3]),
    .out_bytes        (lane_bytes[3]),
    .out_first        (lane_first[3]),
    .out_last         (lane_last[3]),
    .out_handle       (lane_handle[3]),
    .out_desc_valid   (lane_desc_valid[3]),
    .out_desc         (lane_desc[3]),
    .out_credit       (lane_credit[3]),
    .out_desc_credit  (lane_desc_credit[3]),
    .cfg_extract      (cfg_extract),
    .stat_segment     (stat_segment[3]),
    .stat_drop        (stat_drop[3]),
    .stat_err_chunk   (stat_err_chunk[3]),
    .stat_err_length  (stat_err_length[3]),
    .stat_err_overflow(stat_err_overflow[3])
  );

  // Extractor
  pfd_extractor u_extractor (
    .core_clk       (core_clk),
    .core_rst_n     (partition_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[pfd_pkg::TOP_CHAINS+pfd_pkg::LANES*pfd_pkg::LANE_CHAINS +: pfd_pkg::EXTRACTOR_CHAINS]),
    .scan_out       (scan_out[pfd_pkg::TOP_CHAINS+pfd_pkg::LANES*pfd_pkg::LANE_CHAINS +: pfd_pkg::EXTRACTOR_CHAINS]),
    .ln0_valid      (lane_valid[0]),
    .ln0_data       (lane_data[0]),
    .ln0_bytes      (lane_bytes[0]),
    .ln0_first      (lane_first[0]),
    .ln0_last       (lane_last[0]),
    .ln0_handle     (lane_handle[0]),
    .ln0_desc_valid (lane_desc_valid[0]),
    .ln0_desc       (lane_desc[0]),
    .ln0_credit     (lane_credit[0]),
    .ln0_desc_credit(lane_desc_credit[0]),
    .ln1_valid      (lane_valid[1]),
    .ln1_data       (lane_data[1]),
    .ln1_bytes      (lane_bytes[1]),
    .ln1_first      (lane_first[1]),
    .ln1_last       (lane_last[1]),
    .ln1_handle     (lane_handle[1]),
    .ln1_desc_valid (lane_desc_valid[1]),
    .ln1_desc       (lane_desc[1]),
    .ln1_credit     (lane_credit[1]),
    .ln1_desc_credit(lane_desc_credit[1]),
    .ln2_valid      (lane_valid[2]),
    .ln2_data       (lane_data[2]),
    .ln2_bytes      (lane_bytes[2]),
    .ln2_first      (lane_first[2]),
    .ln2_last       (lane_last[2]),
    .ln2_handle     (lane_handle[2]),
    .ln2_desc_valid (lane_desc_valid[2]),
    .ln2_desc       (lane_desc[2]),
    .ln2_credit     (lane_credit[2]),
    .ln2_desc_credit(lane_desc_credit[2]),
    .ln3_valid      (lane_valid[3]),
    .ln3_data       (lane_data[3]),
    .ln3_bytes      (lane_bytes[3]),
    .ln3_first      (lane_first[3]),
    .ln3_last       (lane_last[3]),
    .ln3_handle     (lane_handle[3]),
    .ln3_desc_valid (lane_desc_valid[3]),
    .ln3_desc       (lane_desc[3]),
    .ln3_credit     (lane_credit[3]),
    .ln3_desc_credit(lane_desc_credit[3]),
    .mat0_valid     (mat0_valid),
    .mat0_window    (mat0_window),
    .mat0_desc      (mat0_desc),
    .mat0_credit    (mat0_credit),
    .mat1_valid     (mat1_valid),
    .mat1_window    (mat1_window),
    .mat1_desc      (mat1_desc),
    .mat1_credit    (mat1_credit),
    .mat2_valid     (mat2_valid),
    .mat2_window    (mat2_window),
    .mat2_desc      (mat2_desc),
    .mat2_credit    (mat2_credit),
    .mat3_valid     (mat3_valid),
    .mat3_window    (mat3_window),
    .mat3_desc      (mat3_desc),
    .mat3_credit    (mat3_credit),
    .mat_active     (mat_active)
  );

  // Top chains
  assign scan_out[pfd_pkg::TOP_CHAINS-1:0] = '0;

  // Register file on axi_clk. The chip's clock generator divides axi_clk from
  // core_clk with coincident rising edges, so paths between the two domains are
  // timed as synchronous and pass no synchronizer.
  logic        write_valid;
  logic [11:2] write_address;
  logic [7:0]  write_data;
  logic [3:0]  write_strobe;
  logic [11:2] read_address;
  logic [31:0] read_data;
  logic [3:0][4:0][31:0] lane_count;
  logic [3:0][31:0] window_count;
  logic [3:0]  irq_event;
  logic        clear_strobe;
  logic [5:0]  clear_target;
  logic [7:0]  extract;

  pfd_cluster_axi u_axi (
    .clk          (axi_clk),
    .rst_n        (axi_logic_rst_n),
    .ready_allowed(axi_ready_allowed),
    .axi_awaddr   (axi_awaddr),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_bresp    (axi_bresp),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_araddr   (axi_araddr),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .write_valid  (write_valid),
    .write_address(write_address),
    .write_data   (write_data),
    .write_strobe (write_strobe),
    .read_address (read_address),
    .read_data    (read_data)
  );

  pfd_cluster_registers u_registers (
    .clk          (axi_clk),
    .rst_n        (axi_logic_rst_n),
    .write_valid  (write_valid),
    .write_address(write_address),
    .write_data   (write_data),
    .write_strobe (write_strobe),
    .read_address (read_address),
    .read_data    (read_data),
    .lane_count   (lane_count),
    .window_count (window_count),
    .irq_event    (irq_event),
    .clear_strobe (clear_strobe),
    .clear_target (clear_target),
    .extract      (extract),
    .irq          (irq)
  );

  // Core side of the register file. The extraction enables are copied every
  // cycle, so they follow the axi_clk register again right after a core reset.
  always_ff @(posedge core_clk) begin
    cfg_extract <= extract;
  end

  pfd_cluster_counters u_counters (
    .clk              (core_clk),
    .rst_n            (core_logic_rst_n),
    .stat_segment     (stat_segment),
    .stat_drop        (stat_drop),
    .stat_err_chunk   (stat_err_chunk),
    .stat_err_length  (stat_err_length),
    .stat_err_overflow(stat_err_overflow),
    .window_valid     ({mat3_valid, mat2_valid, mat1_valid, mat0_valid}),
    .clear_strobe     (clear_strobe),
    .clear_target     (clear_target),
    .lane_count       (lane_count),
    .window_count     (window_count),
    .irq_event        (irq_event)
  );

endmodule
