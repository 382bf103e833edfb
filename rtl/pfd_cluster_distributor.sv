// Ingress distributor: a 4x4 switch from the stream buffers to the lane FIFOs.
// A segment's first beat picks its lane from handle bits [1:0], and the stream
// keeps that lane until its last beat, so segments never interleave in a lane.
// Streams whose first beats want the same free lane are served round-robin.
module pfd_cluster_distributor (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [3:0]            head_valid,
  output logic [3:0]            head_take,
  input  logic [3:0][255:0]     head_data,
  input  logic [3:0]            head_last,
  input  logic [3:0][4:0]       head_bytes,
  input  logic [3:0][15:0]      head_handle,
  input  logic [3:0]            head_open,
  input  logic [3:0][23:0]      head_program,

  input  logic [3:0]            lane_ready,
  output logic [3:0]            lane_valid,
  output logic [3:0][255:0]     lane_data,
  output logic [3:0]            lane_first,
  output logic [3:0]            lane_last,
  output logic [3:0][4:0]       lane_bytes,
  output logic [3:0][15:0]      lane_handle,
  output logic [3:0]            lane_open,
  output logic [3:0][23:0]      lane_program
);

  localparam int WIDTH = 1 + 1 + 5 + 16 + 1 + 24 + 256;

  // held[l][s] is set while stream s is inside a segment on lane l
  logic [3:0][3:0]       held;
  logic [3:0][3:0]       held_by_stream;
  logic [3:0]            stream_busy;
  logic [3:0]            lane_busy;
  logic [3:0][WIDTH-1:0] head_beat;
  logic [3:0][3:0]       start_request;
  logic [3:0][3:0]       start_grant;
  logic [3:0][3:0]       grant;
  logic [3:0][3:0]       grant_by_stream;

  // The first flag passed on is the switch's own, so a lane sees whole
  // segments even if a source repeats or drops one
  for (genvar s = 0; s < 4; s++) begin : g_stream
    assign stream_busy[s] = |held_by_stream[s];
    assign head_take[s]   = |grant_by_stream[s];
    assign head_beat[s]   = {~stream_busy[s], head_last[s], head_bytes[s], head_handle[s], head_open[s], head_program[s], head_data[s]};
  end

  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic [WIDTH-1:0] beat;

    assign lane_busy[l] = |held[l];

    // Segment starts compete for a free lane, and the holder goes on without arbitration
    for (genvar s = 0; s < 4; s++) begin : g_request
      assign start_request[l][s]   = head_valid[s] & ~stream_busy[s] & (head_handle[s][1:0] == 2'(l)) & ~lane_busy[l] & lane_ready[l];
      assign grant[l][s]           = start_grant[l][s] | (head_valid[s] & held[l][s] & lane_ready[l]);
      assign grant_by_stream[s][l] = grant[l][s];
      assign held_by_stream[s][l]  = held[l][s];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          held[l][s] <= 1'b0;
        end else if (grant[l][s]) begin
          held[l][s] <= ~head_last[s];
        end
      end
    end

    pfd_cluster_arbiter u_arbiter (
      .clk    (clk),
      .rst_n  (rst_n),
      .request(start_request[l]),
      .grant  (start_grant[l])
    );

    // Switch
    assign beat = ({WIDTH{grant[l][0]}} & head_beat[0])
                | ({WIDTH{grant[l][1]}} & head_beat[1])
                | ({WIDTH{grant[l][2]}} & head_beat[2])
                | ({WIDTH{grant[l][3]}} & head_beat[3]);

    assign lane_valid[l] = |grant[l];
    assign {lane_first[l], lane_last[l], lane_bytes[l], lane_handle[l], lane_open[l], lane_program[l], lane_data[l]} = beat;
  end

endmodule
