// Event counters and interrupt events of the cluster, on core_clk
module pfd_cluster_counters (
  input  logic                                       clk,
  input  logic                                       rst_n,

  input  logic [3:0]                                 stat_segment,
  input  logic [3:0]                                 stat_drop,
  input  logic [3:0][pfd_pkg::LANE_ERROR_BITS-1:0]   stat_err_chunk,
  input  logic [3:0][pfd_pkg::LANE_ERROR_BITS-1:0]   stat_err_length,
  input  logic [3:0][pfd_pkg::LANE_ERROR_BITS-1:0]   stat_err_overflow,
  input  logic [3:0]                                 window_valid,

  input  logic                                       clear_strobe,
  input  logic [5:0]                                 clear_target,

  output logic [3:0][4:0][31:0]                      lane_count,
  output logic [3:0][31:0]                           window_count,
  output logic [3:0]                                 irq_event
);

  localparam int ERROR_BITS = pfd_pkg::LANE_ERROR_BITS;

  // Clear pulse from the axi_clk strobe, one core cycle long
  logic clear_strobe_seen;
  logic clear_pulse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_strobe_seen <= 1'b0;
    end else begin
      clear_strobe_seen <= clear_strobe;
    end
  end

  assign clear_pulse = clear_strobe & ~clear_strobe_seen;

  // Partition outputs are registered before they are counted
  logic [3:0]                 segment_seen;
  logic [3:0]                 drop_seen;
  logic [3:0][ERROR_BITS-1:0] chunk_seen;
  logic [3:0][ERROR_BITS-1:0] length_seen;
  logic [3:0][ERROR_BITS-1:0] overflow_seen;
  logic [3:0]                 window_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_seen  <= '0;
      drop_seen     <= '0;
      chunk_seen    <= '0;
      length_seen   <= '0;
      overflow_seen <= '0;
      window_seen   <= '0;
    end else begin
      segment_seen  <= stat_segment;
      drop_seen     <= stat_drop;
      chunk_seen    <= stat_err_chunk;
      length_seen   <= stat_err_length;
      overflow_seen <= stat_err_overflow;
      window_seen   <= window_valid;
    end
  end

  // Lane counters: segments, drops, chunk, length and overflow errors.
  // Events of the clearing cycle count after the clear.
  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic [4:0][ERROR_BITS-1:0] increment;

    assign increment = {overflow_seen[k], length_seen[k], chunk_seen[k], ERROR_BITS'(drop_seen[k]), ERROR_BITS'(segment_seen[k])};

    for (genvar n = 0; n < 5; n++) begin : g_counter
      logic clear;

      assign clear = clear_pulse & (clear_target == {1'b0, 2'(k), 3'(n)});

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          lane_count[k][n] <= '0;
        end else if (clear) begin
          lane_count[k][n] <= 32'(increment[n]);
        end else begin
          lane_count[k][n] <= lane_count[k][n] + 32'(increment[n]);
        end
      end
    end
  end

  // Window counters
  for (genvar j = 0; j < 4; j++) begin : g_window
    logic clear;

    assign clear = clear_pulse & (clear_target == {1'b1, 3'b000, 2'(j)});

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        window_count[j] <= '0;
      end else if (clear) begin
        window_count[j] <= 32'(window_seen[j]);
      end else begin
        window_count[j] <= window_count[j] + 32'(window_seen[j]);
      end
    end
  end

  // Interrupt events, held two core cycles so that axi_clk samples each one
  logic [3:0] event_now;
  logic [3:0] event_last;

  assign event_now[0] = |chunk_seen;
  assign event_now[1] = |length_seen;
  assign event_now[2] = |overflow_seen;
  assign event_now[3] = |drop_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_last <= '0;
      irq_event  <= '0;
    end else begin
      event_last <= event_now;
      irq_event  <= event_now | event_last;
    end
  end

endmodule
