// Header cut at the end of the previous beat or segment, finished in the beat that follows. The
// partial header comes late in the loop cycle and the beat early, so each kind of header is worked
// out on its own, from the reach to the size line verdicts, and the encoding picks one at the end.
module pfd_lane_resume (
  input  logic [29:0] header,
  input  logic [2:0]  code,
  input  logic        payload,
  input  logic [31:0] first_bytes,
  input  logic [5:0]  count,
  input  logic [31:0] line_fits,
  input  logic [2:0]  size_kind,
  input  logic [5:0]  size_end,
  input  logic [23:0] size_value,
  input  logic [2:0]  size_digits,
  input  logic [1:0]  size_phase,
  input  logic [1:0]  extension_kind,
  input  logic [5:0]  extension_end,
  input  logic        line_feed,

  output logic        resume,
  output logic [2:0]  kind,
  output logic [5:0]  header_end,
  output logic [23:0] value,
  output logic [29:0] header_out,
  output logic [6:0]  reach,
  output logic        zero,
  output logic        end_line,
  output logic        reach_line
);

  localparam logic [2:0] KIND_DONE = 3'd0;
  localparam logic [2:0] KIND_BAD = 3'd1;
  localparam logic [2:0] KIND_OVER = 3'd2;
  localparam logic [2:0] KIND_OPEN = 3'd3;

  localparam logic [1:0] PHASE_SIZE = 2'd1;
  localparam logic [1:0] PHASE_EXT = 2'd2;
  localparam logic [1:0] PHASE_CR = 2'd3;

  localparam logic [2:0] ENC_HTTP2 = 3'd2;
  localparam logic [2:0] ENC_TLS = 3'd3;

  localparam int TLS = 0;
  localparam int HTTP2 = 1;
  localparam int SIZE = 2;
  localparam int EXTENSION = 3;
  localparam int LINE_END = 4;

  // 127 stands for any end at least 127 bytes on
  function automatic logic [6:0] reach_from(input logic [5:0] start, input logic [6:0] low, input logic high);
    logic [7:0] sum;
    sum = {2'd0, start} + {1'b0, low};
    return (high || sum >= 8'd127) ? 7'd127 : sum[6:0];
  endfunction

  // Size line verdicts at a place, and at the unit's end indexed by the length into the verdicts
  // moved down by the header's end, so that no adder comes before the lookup
  function automatic logic line_at(input logic [31:0] fits, input logic [5:0] place);
    return place < 6'd32 && fits[place[4:0]];
  endfunction

  function automatic logic line_after(input logic [31:0] fits, input logic [5:0] start, input logic [4:0] low,
                                      input logic high);
    logic [63:0] moved;
    moved = {32'd0, fits} >> start;
    return !high && moved[{1'b0, low}];
  endfunction

  logic [3:0][7:0] bytes;
  logic [3:0]      place;
  logic [2:0]      digits;
  logic [23:0]     gathered;

  assign bytes = first_bytes;
  assign place = header[27:24];
  assign digits = header[26:24];
  assign gathered = header[23:0];

  logic [4:0][2:0]  branch_kind;
  logic [4:0][5:0]  branch_end;
  logic [4:0][23:0] branch_value;
  logic [4:0][29:0] branch_header;
  logic [4:0][6:0]  branch_reach;
  logic [4:0]       branch_zero;
  logic [4:0]       branch_end_line;
  logic [4:0]       branch_reach_line;

  // TLS and HTTP/2 headers take their lengths from the first bytes of the beat. Size digits move the
  // gathered ones up by four bits for each new one, and only the bits that the reach and the checks
  // need are formed from the gathered value for each count of new digits, so that no shifter comes
  // before them.
  always_comb begin
    logic [4:0]  total;
    logic        over;
    logic [5:0]  size_stop;
    logic [6:0]  moved_low;
    logic        moved_high;
    logic        moved_any;
    logic [6:0]  low;
    logic        high;

    for (int b = TLS; b <= HTTP2; b++) begin
      logic [5:0] stop;
      logic [23:0] length;
      logic [3:0] seen;
      branch_header[b] = '0;
      seen = place + count[3:0];
      if (b == TLS) begin
        stop = 6'd5 - {2'd0, place};
        case (place)
          4'd4: length = {8'd0, gathered[7:0], bytes[0]};
          4'd3: length = {8'd0, bytes[0], bytes[1]};
          4'd2: length = {8'd0, bytes[1], bytes[2]};
          default: length = {8'd0, bytes[2], bytes[3]};
        endcase
        if (stop > count) begin
          branch_header[b][27:24] = seen;
          if (seen == 4'd4) begin
            branch_header[b][7:0] = bytes[2'(3 - place)];
          end
        end
      end else begin
        stop = 6'd9 - {2'd0, place};
        case (place)
          4'd1: length = {gathered[7:0], bytes[0], bytes[1]};
          4'd2: length = {gathered[15:0], bytes[0]};
          default: length = gathered;
        endcase
        if (stop > count) begin
          branch_header[b][27:24] = seen;
          if (place == 4'd1 && count == 6'd1) begin
            branch_header[b][23:0] = {8'd0, gathered[7:0], bytes[0]};
          end else if (place < 4'd3) begin
            branch_header[b][23:0] = length;
          end else begin
            branch_header[b][23:0] = gathered;
          end
        end
      end
      branch_kind[b] = (stop > count) ? KIND_OPEN : KIND_DONE;
      branch_end[b] = stop;
      branch_value[b] = length;
      branch_reach[b] = reach_from(stop, length[6:0], length[23:7] != '0);
      branch_zero[b] = length == '0;
      branch_end_line[b] = line_at(line_fits, stop);
      branch_reach_line[b] = line_after(line_fits, stop, length[4:0], length[23:5] != '0);
    end

    total = {2'd0, digits} + {2'd0, size_digits};
    over = total >= 5'd7;
    size_stop = over ? 6'd7 - {3'd0, digits} : size_end;
    case (size_digits)
      3'd0: begin
        moved_low = gathered[6:0];
        moved_high = gathered[23:7] != '0;
        moved_any = gathered != '0;
      end
      3'd1: begin
        moved_low = {gathered[2:0], 4'd0};
        moved_high = gathered[19:3] != '0;
        moved_any = gathered[19:0] != '0;
      end
      3'd2: begin
        moved_low = '0;
        moved_high = gathered[15:0] != '0;
        moved_any = moved_high;
      end
      3'd3: begin
        moved_low = '0;
        moved_high = gathered[11:0] != '0;
        moved_any = moved_high;
      end
      3'd4: begin
        moved_low = '0;
        moved_high = gathered[7:0] != '0;
        moved_any = moved_high;
      end
      3'd5: begin
        moved_low = '0;
        moved_high = gathered[3:0] != '0;
        moved_any = moved_high;
      end
      default: begin
        moved_low = '0;
        moved_high = 1'b0;
        moved_any = 1'b0;
      end
    endcase
    low = moved_low | size_value[6:0];
    high = moved_high || size_value[23:7] != '0;
    branch_kind[SIZE] = over ? KIND_OVER : size_kind;
    branch_end[SIZE] = size_stop;
    branch_value[SIZE] = (gathered << (4 * int'(size_digits))) | size_value;
    branch_header[SIZE] = '0;
    if (!over) begin
      branch_header[SIZE][29:28] = size_phase;
      branch_header[SIZE][26:24] = total[2:0];
      branch_header[SIZE][23:0] = branch_value[SIZE];
    end
    branch_reach[SIZE] = reach_from(size_stop, low, high);
    branch_zero[SIZE] = !moved_any && size_value == '0;
    branch_end_line[SIZE] = line_at(line_fits, size_stop);
    branch_reach_line[SIZE] = line_after(line_fits, size_stop, low[4:0], high || low[6:5] != '0);

    branch_header[EXTENSION] = header;
    case (extension_kind)
      2'd0: branch_kind[EXTENSION] = KIND_OPEN;
      2'd1: begin
        branch_kind[EXTENSION] = KIND_OPEN;
        branch_header[EXTENSION][29:28] = PHASE_CR;
      end
      2'd2: branch_kind[EXTENSION] = KIND_DONE;
      default: branch_kind[EXTENSION] = KIND_BAD;
    endcase
    branch_end[EXTENSION] = extension_end;
    branch_kind[LINE_END] = line_feed ? KIND_DONE : KIND_BAD;
    branch_end[LINE_END] = 6'd1;
    branch_header[LINE_END] = '0;
    for (int b = EXTENSION; b <= LINE_END; b++) begin
      branch_value[b] = gathered;
      branch_reach[b] = reach_from(branch_end[b], gathered[6:0], gathered[23:7] != '0);
      branch_zero[b] = gathered == '0;
      branch_end_line[b] = line_at(line_fits, branch_end[b]);
      branch_reach_line[b] = line_after(line_fits, branch_end[b], gathered[4:0], gathered[23:5] != '0);
    end
  end

  logic [2:0] picked;

  always_comb begin
    if (code == ENC_TLS) begin
      picked = 3'(TLS);
    end else if (code == ENC_HTTP2) begin
      picked = 3'(HTTP2);
    end else if (header[29:28] == PHASE_SIZE) begin
      picked = 3'(SIZE);
    end else if (header[29:28] == PHASE_EXT) begin
      picked = 3'(EXTENSION);
    end else begin
      picked = 3'(LINE_END);
    end
  end

  assign resume = header != '0 && !payload;
  assign kind = branch_kind[picked];
  assign header_end = branch_end[picked];
  assign value = branch_value[picked];
  assign header_out = branch_header[picked];
  assign reach = branch_reach[picked];
  assign zero = branch_zero[picked];
  assign end_line = branch_end_line[picked];
  assign reach_line = branch_reach_line[picked];

endmodule
