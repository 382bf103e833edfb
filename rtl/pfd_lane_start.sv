// Start of a loop cycle: continuations owed, and the two places the header slot can start from,
// where the beat stands and after the close of the innermost level. The depth comes one-hot, so
// the closes, the reach of a closed level and its encoding are AND-OR terms of flops. Depth 0 has
// no bit of its own, so that a register of zeros holds depth 0.
module pfd_lane_start (
  input  logic                 first_cycle,
  input  logic [5:0]           position,
  input  logic [5:0]           count,
  input  logic [23:0]          program_word,
  input  logic [3:0]           levels,
  input  logic [3:0]           depth,
  input  logic [8:1]           depth_hot,
  input  logic                 skip,
  input  logic [7:0][6:0]      reach,
  input  logic [6:0]           inner,
  input  logic [7:0]           same,
  input  logic [7:0]           owing,
  input  logic [7:0]           continuation_left,

  output logic [7:0]           continuation,
  output logic                 continuation_more,
  output logic                 payload,
  output logic                 closing,
  output logic [1:0]           side_active,
  output logic [1:0][5:0]      side_position,
  output logic [1:0][3:0]      side_depth,
  output logic [1:0][2:0]      side_encoding,
  output logic [1:0][6:0]      side_outer,
  output logic [1:0][3:0]      side_closed_depth,
  output logic [1:0][2:0]      side_closed_encoding,
  output logic [1:0][6:0]      side_closed_outer,
  output logic [1:0]           side_closed_near
);

  localparam logic [6:0] FAR = 7'd127;

  // Levels that close with the innermost one, one-hot. same[i] is set while level i ends on the same
  // byte as level i-1, so each close runs down from the open level over the levels that end with it.
  function automatic logic [7:0] cascade(input logic [8:0] from_hot, input logic [7:0] flags);
    logic [7:0] closed;
    logic       run;
    closed = 8'd0;
    for (int d = 0; d < 9; d++) begin
      run = from_hot[d];
      for (int i = d - 1; i >= 1; i--) begin
        closed[i] = closed[i] | (run & !flags[i]);
        run = run & flags[i];
      end
      closed[0] = closed[0] | run;
    end
    return closed;
  endfunction

  function automatic logic [3:0] level_of(input logic [7:0] hot);
    logic [3:0] level;
    level = 4'd0;
    for (int i = 1; i < 8; i++) begin
      level = level | ({4{hot[i]}} & 4'(i));
    end
    return level;
  endfunction

  function automatic logic [6:0] outer_of(input logic [7:0] hot, input logic [7:0][6:0] levels_reach);
    logic [6:0] outer;
    outer = {7{hot[0]}} & FAR;
    for (int i = 1; i < 8; i++) begin
      outer = outer | ({7{hot[i]}} & levels_reach[i-1]);
    end
    return outer;
  endfunction

  logic [7:0][2:0] codes;

  logic [8:0] open_hot;
  logic [7:0] below;
  logic [2:0] depth_code;

  assign open_hot = {depth_hot, ~|depth_hot};

  // Continuations, outermost level first
  always_comb begin
    logic [7:0] rest;
    logic       found;
    depth_code = '0;
    for (int i = 0; i < 8; i++) begin
      codes[i] = program_word[3*i +: 3];
      below[i] = |(open_hot >> (i + 1));
      continuation[i] = first_cycle ? owing[i] && below[i] : continuation_left[i];
    end
    for (int d = 0; d < 9; d++) begin
      depth_code = depth_code | ({3{open_hot[d]}} & codes[d%8]);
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

  // Cascades of one and of two closes
  logic [7:0] once_hot;
  logic [7:0] twice_hot;
  logic [3:0] closed_once;
  logic [3:0] closed_twice;
  logic [6:0] once_outer;
  logic [6:0] twice_outer;
  logic [2:0] once_code;
  logic [2:0] twice_code;
  logic       bottom;

  assign once_hot = cascade(open_hot, same);
  assign twice_hot = cascade({1'b0, once_hot}, same);
  assign closed_once = level_of(once_hot);
  assign closed_twice = level_of(twice_hot);
  assign once_outer = outer_of(once_hot, reach);
  assign twice_outer = outer_of(twice_hot, reach);

  always_comb begin
    once_code = '0;
    twice_code = '0;
    bottom = 1'b0;
    for (int i = 0; i < 8; i++) begin
      once_code = once_code | ({3{once_hot[i]}} & codes[i]);
      twice_code = twice_code | ({3{twice_hot[i]}} & codes[i]);
    end
    for (int d = 0; d < 9; d++) begin
      bottom = bottom | (open_hot[d] && levels == 4'(d));
    end
  end

  assign payload = skip || bottom;
  assign closing = payload && !continuation_more && inner <= {1'b0, count};

  // Side 0: the header goes on where the beat stands
  assign side_active[0] = !continuation_more && !payload;
  assign side_position[0] = first_cycle ? 6'd0 : position;
  assign side_depth[0] = depth;
  assign side_encoding[0] = depth_code;
  assign side_outer[0] = inner;
  assign side_closed_depth[0] = closed_once;
  assign side_closed_encoding[0] = once_code;
  assign side_closed_outer[0] = once_outer;

  // Side 1: payload or skipped bytes run to the innermost close
  assign side_active[1] = inner < {1'b0, count};
  assign side_position[1] = inner[5:0];
  assign side_depth[1] = closed_once;
  assign side_encoding[1] = once_code;
  assign side_outer[1] = once_outer;
  assign side_closed_depth[1] = closed_twice;
  assign side_closed_encoding[1] = twice_code;
  assign side_closed_outer[1] = twice_outer;

  // Whether the level around each side's closed level also closes in the beat
  assign side_closed_near[0] = once_outer <= {1'b0, count};
  assign side_closed_near[1] = twice_outer <= {1'b0, count};

endmodule
