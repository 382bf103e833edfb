// Start of a loop cycle: continuations owed, and the two places the header slot can start from,
// where the beat stands and after the close of the innermost level
module pfd_lane_start (
  input  logic                 first_cycle,
  input  logic [5:0]           position,
  input  logic [5:0]           count,
  input  logic [23:0]          program_word,
  input  logic [3:0]           levels,
  input  logic [3:0]           depth,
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

  // Levels that close with the innermost one. same[i] is set while level i ends on the same byte
  // as level i-1, so the cascade comes from flags instead of compares on the reach values.
  function automatic logic [3:0] cascade(input logic [3:0] open_levels, input logic [7:0] flags);
    logic [3:0] kept;
    kept = 4'd0;
    for (int i = 1; i < 8; i++) begin
      if (4'(i) < open_levels && !flags[i]) begin
        kept = 4'(i);
      end
    end
    return kept;
  endfunction

  logic [7:0][2:0] codes;

  // Continuations, outermost level first
  always_comb begin
    logic [7:0] rest;
    logic       found;
    for (int i = 0; i < 8; i++) begin
      codes[i] = program_word[3*i +: 3];
      continuation[i] = first_cycle ? owing[i] && 4'(i) < depth : continuation_left[i];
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
  logic [3:0] closed_once;
  logic [3:0] closed_twice;
  logic [6:0] once_outer;
  logic [6:0] twice_outer;

  assign closed_once = cascade(depth, same);
  assign closed_twice = cascade(closed_once, same);

  always_comb begin
    once_outer = FAR;
    if (closed_once != 4'd0) begin
      once_outer = reach[closed_once[2:0]-3'd1];
    end
    twice_outer = FAR;
    if (closed_twice != 4'd0) begin
      twice_outer = reach[closed_twice[2:0]-3'd1];
    end
  end

  assign payload = skip || depth == levels;
  assign closing = payload && !continuation_more && inner <= {1'b0, count};

  // Side 0: the header goes on where the beat stands
  assign side_active[0] = !continuation_more && !payload;
  assign side_position[0] = first_cycle ? 6'd0 : position;
  assign side_depth[0] = depth;
  assign side_encoding[0] = codes[depth[2:0]];
  assign side_outer[0] = inner;
  assign side_closed_depth[0] = closed_once;
  assign side_closed_encoding[0] = codes[closed_once[2:0]];
  assign side_closed_outer[0] = once_outer;

  // Side 1: payload or skipped bytes run to the innermost close
  assign side_active[1] = inner < {1'b0, count};
  assign side_position[1] = inner[5:0];
  assign side_depth[1] = closed_once;
  assign side_encoding[1] = codes[closed_once[2:0]];
  assign side_outer[1] = once_outer;
  assign side_closed_depth[1] = closed_twice;
  assign side_closed_encoding[1] = codes[closed_twice[2:0]];
  assign side_closed_outer[1] = twice_outer;

  // Whether the level around each side's closed level also closes in the beat
  assign side_closed_near[0] = once_outer <= {1'b0, count};
  assign side_closed_near[1] = twice_outer <= {1'b0, count};

endmodule
