// Round-robin assignment of lane windows to matcher slots with a credit
module pfd_extractor_arbiter
  import pfd_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_rst_n,

  input  logic [LANES-1:0] request,
  input  logic [SLOTS-1:0] slot_free,
  output logic [LANES-1:0] grant,
  output logic [SLOTS-1:0] grant_slot [LANES],
  output logic [SLOTS-1:0] slot_taken
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int COUNT_BITS = $clog2(SLOTS) + 1;

  logic [LANE_BITS-1:0] first_lane;

  // Free slots in order, lowest first
  logic [SLOTS-1:0]      free_slot [SLOTS];
  logic [COUNT_BITS-1:0] free_count;

  always_comb begin
    logic [SLOTS-1:0] remaining;
    remaining = slot_free;
    free_count = '0;
    for (int rank = 0; rank < SLOTS; rank++) begin
      free_slot[rank] = remaining & (~remaining + 1'b1);
      remaining = remaining & ~free_slot[rank];
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      free_count = free_count + COUNT_BITS'(slot_free[slot]);
    end
  end

  // Each lane's place among the requesting lanes, counted from the pointer
  logic [LANE_BITS-1:0]  distance [LANES];
  logic [COUNT_BITS-1:0] ahead [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      distance[lane] = LANE_BITS'(lane) - first_lane;
    end
    slot_taken = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      ahead[lane] = '0;
      for (int other = 0; other < LANES; other++) begin
        if (other != lane && request[other] && distance[other] < distance[lane]) begin
          ahead[lane] = ahead[lane] + 1'b1;
        end
      end
      grant[lane] = request[lane] && ahead[lane] < free_count;
      grant_slot[lane] = grant[lane] ? free_slot[ahead[lane][COUNT_BITS-2:0]] : '0;
      slot_taken = slot_taken | grant_slot[lane];
    end
  end

  // Pointer moves past the last lane served
  logic [LANE_BITS-1:0] last_granted;
  logic [LANE_BITS-1:0] last_distance;

  always_comb begin
    last_granted = first_lane;
    last_distance = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (grant[lane] && distance[lane] >= last_distance) begin
        last_granted = LANE_BITS'(lane);
        last_distance = distance[lane];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      first_lane <= '0;
    end else if (grant != '0) begin
      first_lane <= last_granted + 1'b1;
    end
  end

endmodule
