// Start of a loop cycle: continuations owed, and payload or skipped bytes up to the innermost close
module pfd_lane_start (
  input  logic            first_cycle,
  input  logic [5:0]      position,
  input  logic [5:0]      count,
  input  logic [23:0]     program_word,
  input  logic [3:0]      levels,
  input  logic [3:0]      depth,
  input  logic            skip,
  input  logic [7:0][6:0] reach,
  input  logic [7:0][5:0] owed,
  input  logic [7:0]      continuation_left,

  output logic [7:0]      continuation,
  output logic            continuation_more,
  output logic            payload,
  output logic [5:0]      start_position,
  output logic [3:0]      start_depth,
  output logic [2:0]      start_encoding,
  output logic [6:0]      start_outer,
  output logic            start_active,
  output logic            start_closed
);

  localparam logic [6:0] FAR = 7'd127;

  logic [7:0][2:0] codes;

  // Continuations, outermost level first
  always_comb begin
    logic [7:0] rest;
    logic       found;
    for (int i = 0; i < 8; i++) begin
      codes[i] = program_word[3*i +: 3];
      continuation[i] = first_cycle ? owed[i] != '0 && 4'(i) < depth : continuation_left[i];
    end
    rest = continuation;
    found = 1'b0;
    for (int i = 0; i < 8; i++) begin
      if (rest[i] && !found) begin
        rest[i] = 1'b0;
        found = 1'b1;
      end
    end
    continuation_more = |rest;
  end

  always_comb begin
    logic [6:0] outer;
    logic [3:0] closed_depth;
    payload = skip || depth == levels;
    outer = FAR;
    if (depth != 4'd0) begin
      outer = reach[depth[2:0]-3'd1];
    end
    closed_depth = 4'd0;
    for (int i = 0; i < 8; i++) begin
      if (4'(i + 1) < depth && reach[i] > outer) begin
        closed_depth = 4'(i + 1);
      end
    end
    start_closed = 1'b0;
    start_position = first_cycle ? 6'd0 : position;
    start_depth = depth;
    start_encoding = codes[depth[2:0]];
    start_outer = outer;
    start_active = !continuation_more;
    if (payload) begin
      start_active = 1'b0;
      if (!continuation_more && outer <= {1'b0, count}) begin
        start_closed = 1'b1;
        start_position = outer[5:0];
        start_depth = closed_depth;
        start_encoding = codes[closed_depth[2:0]];
        start_outer = FAR;
        if (closed_depth != 4'd0) begin
          start_outer = reach[closed_depth[2:0]-3'd1];
        end
        start_active = outer < {1'b0, count};
      end
    end
  end

endmodule
