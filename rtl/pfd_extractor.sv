// Extractor partition: window staging and the crossbar to the matcher slots.
// Each lane's beats and field descriptors are staged in the lane's own SRAM pair and queue, and
// the lane cuts its head window from its span as soon as all the window's bytes are present. Every
// cycle the lanes holding a cut window compete round-robin for the matcher slots that hold a
// credit, at most one window a lane, and each winner reaches its slot's output register two
// cycles later.
module pfd_extractor
  import pfd_pkg::*;
(
  input  logic                                       core_clk,
  input  logic                                       core_rst_n,
  input  logic                                       scan_en,
  input  logic                                       test_mode,
  input  logic [EXTRACTOR_CHAINS-1:0]                scan_in,
  output logic [EXTRACTOR_CHAINS-1:0]                scan_out,

  input  logic                                       ln0_valid,
  input  logic [255:0]                               ln0_data,
  input  logic [4:0]                                 ln0_bytes,
  input  logic                                       ln0_first,
  input  logic                                       ln0_last,
  input  logic [15:0]                                ln0_handle,
  input  logic [HEADER_SLOTS:0]                      ln0_desc_valid,
  input  logic [LANE_DESC_PORT_BITS-1:0]              ln0_desc,
  output logic                                       ln0_credit,
  output logic                                       ln0_desc_credit,

  input  logic                                       ln1_valid,
  input  logic [255:0]                               ln1_data,
  input  logic [4:0]                                 ln1_bytes,
  input  logic                                       ln1_first,
  input  logic                                       ln1_last,
  input  logic [15:0]                                ln1_handle,
  input  logic [HEADER_SLOTS:0]                      ln1_desc_valid,
  input  logic [LANE_DESC_PORT_BITS-1:0]              ln1_desc,
  output logic                                       ln1_credit,
  output logic                                       ln1_desc_credit,

  input  logic                                       ln2_valid,
  input  logic [255:0]                               ln2_data,
  input  logic [4:0]                                 ln2_bytes,
  input  logic                                       ln2_first,
  input  logic                                       ln2_last,
  input  logic [15:0]                                ln2_handle,
  input  logic [HEADER_SLOTS:0]                      ln2_desc_valid,
  input  logic [LANE_DESC_PORT_BITS-1:0]              ln2_desc,
  output logic                                       ln2_credit,
  output logic                                       ln2_desc_credit,

  input  logic                                       ln3_valid,
  input  logic [255:0]                               ln3_data,
  input  logic [4:0]                                 ln3_bytes,
  input  logic                                       ln3_first,
  input  logic                                       ln3_last,
  input  logic [15:0]                                ln3_handle,
  input  logic [HEADER_SLOTS:0]                      ln3_desc_valid,
  input  logic [LANE_DESC_PORT_BITS-1:0]              ln3_desc,
  output logic                                       ln3_credit,
  output logic                                       ln3_desc_credit,

  output logic                                       mat0_valid,
  output logic [127:0]                               mat0_window,
  output logic [47:0]                                mat0_desc,
  input  logic                                       mat0_credit,

  output logic                                       mat1_valid,
  output logic [127:0]                               mat1_window,
  output logic [47:0]                                mat1_desc,
  input  logic                                       mat1_credit,

  output logic                                       mat2_valid,
  output logic [127:0]                               mat2_window,
  output logic [47:0]                                mat2_desc,
  input  logic                                       mat2_credit,

  output logic                                       mat3_valid,
  output logic [127:0]                               mat3_window,
  output logic [47:0]                                mat3_desc,
  input  logic                                       mat3_credit,

  output logic                                       mat_active
);

  // The reset is registered once at the pin and then has a whole cycle to reach
  // every flop. The lane does the same, so both partitions stay in step.
  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  // Scan chains are stitched in the flow
  logic unused_scan;

  assign unused_scan = ^{test_mode, scan_in};
  assign scan_out = '0;

  // Lane ports as arrays
  logic [LANES-1:0]                           lane_valid;
  logic [255:0]                               lane_data [LANES];
  logic [4:0]                                 lane_bytes [LANES];
  logic [LANES-1:0]                           lane_first;
  logic [LANES-1:0]                           lane_last;
  logic [15:0]                                lane_handle [LANES];
  logic [HEADER_SLOTS:0]                      lane_desc_valid [LANES];
  logic [LANE_DESC_PORT_BITS-1:0]              lane_desc [LANES];
  logic [LANES-1:0]                           lane_credit;
  logic [LANES-1:0]                           lane_desc_credit;

  assign lane_valid[0] = ln0_valid;
  assign lane_data[0] = ln0_data;
  assign lane_bytes[0] = ln0_bytes;
  assign lane_first[0] = ln0_first;
  assign lane_last[0] = ln0_last;
  assign lane_handle[0] = ln0_handle;
  assign lane_desc_valid[0] = ln0_desc_valid;
  assign lane_desc[0] = ln0_desc;
  assign ln0_credit = lane_credit[0];
  assign ln0_desc_credit = lane_desc_credit[0];
  assign lane_valid[1] = ln1_valid;
  assign lane_data[1] = ln1_data;
  assign lane_bytes[1] = ln1_bytes;
  assign lane_first[1] = ln1_first;
  assign lane_last[1] = ln1_last;
  assign lane_handle[1] = ln1_handle;
  assign lane_desc_valid[1] = ln1_desc_valid;
  assign lane_desc[1] = ln1_desc;
  assign ln1_credit = lane_credit[1];
  assign ln1_desc_credit = lane_desc_credit[1];
  assign lane_valid[2] = ln2_valid;
  assign lane_data[2] = ln2_data;
  assign lane_bytes[2] = ln2_bytes;
  assign lane_first[2] = ln2_first;
  assign lane_last[2] = ln2_last;
  assign lane_handle[2] = ln2_handle;
  assign lane_desc_valid[2] = ln2_desc_valid;
  assign lane_desc[2] = ln2_desc;
  assign ln2_credit = lane_credit[2];
  assign ln2_desc_credit = lane_desc_credit[2];
  assign lane_valid[3] = ln3_valid;
  assign lane_data[3] = ln3_data;
  assign lane_bytes[3] = ln3_bytes;
  assign lane_first[3] = ln3_first;
  assign lane_last[3] = ln3_last;
  assign lane_handle[3] = ln3_handle;
  assign lane_desc_valid[3] = ln3_desc_valid;
  assign lane_desc[3] = ln3_desc;
  assign ln3_credit = lane_credit[3];
  assign ln3_desc_credit = lane_desc_credit[3];

  // Lanes
  logic [LANES-1:0] request;
  logic [LANES-1:0] grant;
  logic [SLOTS-1:0] grant_slot [LANES];
  logic [LANES-1:0] cut_valid;
  logic [SLOTS-1:0] cut_slot [LANES];
  logic [127:0]     cut_window [LANES];
  logic [47:0]      cut_desc [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    pfd_extractor_lane #(
      .LANE(lane)
    ) u_lane (
      .core_clk      (core_clk),
      .core_rst_n    (reset_n),
      .scan_en       (scan_en),
      .ln_valid      (lane_valid[lane]),
      .ln_data       (lane_data[lane]),
      .ln_bytes      (lane_bytes[lane]),
      .ln_first      (lane_first[lane]),
      .ln_last       (lane_last[lane]),
      .ln_handle     (lane_handle[lane]),
      .ln_desc_valid (lane_desc_valid[lane]),
      .ln_desc       (lane_desc[lane]),
      .ln_credit     (lane_credit[lane]),
      .ln_desc_credit(lane_desc_credit[lane]),
      .cut_request   (request[lane]),
      .grant         (grant[lane]),
      .grant_slot    (grant_slot[lane]),
      .cut_valid     (cut_valid[lane]),
      .cut_slot      (cut_slot[lane]),
      .cut_window    (cut_window[lane]),
      .cut_desc      (cut_desc[lane])
    );
  end

  // Matcher credits
  logic [SLOTS-1:0] slot_credit;
  logic [SLOTS-1:0] credit_pulse;
  logic [7:0]       slot_credits [SLOTS];
  logic [SLOTS-1:0] slot_free;
  logic [SLOTS-1:0] slot_taken;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      credit_pulse <= '0;
      mat_active <= 1'b0;
    end else begin
      credit_pulse <= slot_credit;
      mat_active <= 1'b1;
    end
  end

  // The free flag is kept as a flop beside each counter, so the arbitration starts from flops
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_credit
    logic [7:0] credits_next;

    assign credits_next = slot_credits[slot] + 8'(credit_pulse[slot]) - 8'(slot_taken[slot]);

    always_ff @(posedge core_clk) begin
      if (!reset_n) begin
        slot_credits[slot] <= '0;
        slot_free[slot] <= 1'b0;
      end else begin
        slot_credits[slot] <= credits_next;
        slot_free[slot] <= credits_next != '0;
      end
    end
  end

  pfd_extractor_arbiter u_arbiter (
    .core_clk  (core_clk),
    .core_rst_n(reset_n),
    .request   (request),
    .slot_free (slot_free),
    .grant     (grant),
    .grant_slot(grant_slot),
    .slot_taken(slot_taken)
  );

  // Output registers at the matcher pins
  logic [SLOTS-1:0] slot_valid;
  logic [127:0]     slot_window [SLOTS];
  logic [47:0]      slot_desc [SLOTS];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [LANES-1:0] select;
    logic [127:0]     window_next;
    logic [47:0]      desc_next;
    logic             output_clk;
    logic [127:0]     window_q;
    logic [47:0]      desc_q;

    assign slot_window[slot] = window_q;
    assign slot_desc[slot] = desc_q;

    always_comb begin
      window_next = '0;
      desc_next = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        select[lane] = cut_valid[lane] && cut_slot[lane][slot];
        window_next = window_next | (cut_window[lane] & {128{select[lane]}});
        desc_next = desc_next | (cut_desc[lane] & {48{select[lane]}});
      end
    end

    pfd_clock_gate u_output_gate (
      .clk        (core_clk),
      .enable     (select != '0),
      .test_enable(scan_en),
      .gated_clk  (output_clk)
    );

    always_ff @(posedge output_clk) begin
      window_q <= window_next;
      desc_q <= desc_next;
    end

    always_ff @(posedge core_clk) begin
      if (!reset_n) begin
        slot_valid[slot] <= 1'b0;
      end else begin
        slot_valid[slot] <= select != '0;
      end
    end
  end

  assign mat0_valid = slot_valid[0];
  assign mat0_window = slot_window[0];
  assign mat0_desc = slot_desc[0];
  assign slot_credit[0] = mat0_credit;
  assign mat1_valid = slot_valid[1];
  assign mat1_window = slot_window[1];
  assign mat1_desc = slot_desc[1];
  assign slot_credit[1] = mat1_credit;
  assign mat2_valid = slot_valid[2];
  assign mat2_window = slot_window[2];
  assign mat2_desc = slot_desc[2];
  assign slot_credit[2] = mat2_credit;
  assign mat3_valid = slot_valid[3];
  assign mat3_window = slot_window[3];
  assign mat3_desc = slot_desc[3];
  assign slot_credit[3] = mat3_credit;

endmodule
