// Header cut at the end of the previous beat or segment, finished in the beat that follows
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

  logic [3:0][7:0] bytes;

  assign bytes = first_bytes;

  always_comb begin
    logic [3:0]  place;
    logic [2:0]  digits;
    logic [23:0] gathered;
    logic [4:0]  total;
    place = header[27:24];
    digits = header[26:24];
    gathered = header[23:0];
    total = {2'd0, digits} + {2'd0, size_digits};
    resume = header != '0 && !payload;
    kind = KIND_DONE;
    header_end = 6'd1;
    value = gathered;
    header_out = '0;
    if (code == ENC_TLS) begin
      header_end = 6'd5 - {2'd0, place};
      case (place)
        4'd4: value = {8'd0, gathered[7:0], bytes[0]};
        4'd3: value = {8'd0, bytes[0], bytes[1]};
        4'd2: value = {8'd0, bytes[1], bytes[2]};
        default: value = {8'd0, bytes[2], bytes[3]};
      endcase
      if (header_end > count) begin
        kind = KIND_OPEN;
        header_out[27:24] = place + count[3:0];
        if (place + count[3:0] == 4'd4) begin
          header_out[7:0] = bytes[2'(3 - place)];
        end
      end
    end else if (code == ENC_HTTP2) begin
      header_end = 6'd9 - {2'd0, place};
      case (place)
        4'd1: value = {gathered[7:0], bytes[0], bytes[1]};
        4'd2: value = {gathered[15:0], bytes[0]};
        default: value = gathered;
      endcase
      if (header_end > count) begin
        kind = KIND_OPEN;
        header_out[27:24] = place + count[3:0];
        if (place == 4'd1 && count == 6'd1) begin
          header_out[23:0] = {8'd0, gathered[7:0], bytes[0]};
        end else if (place < 4'd3) begin
          header_out[23:0] = value;
        end else begin
          header_out[23:0] = gathered;
        end
      end
    end else begin
      case (header[29:28])
        PHASE_SIZE: begin
          value = (gathered << (4 * int'(size_digits))) | size_value;
          if (total >= 5'd7) begin
            kind = KIND_OVER;
            header_end = 6'd7 - {3'd0, digits};
          end else begin
            kind = size_kind;
            header_end = size_end;
            header_out[29:28] = size_phase;
            header_out[26:24] = total[2:0];
            header_out[23:0] = value;
          end
        end
        PHASE_EXT: begin
          header_out = header;
          case (extension_kind)
            2'd0: kind = KIND_OPEN;
            2'd1: begin
              kind = KIND_OPEN;
              header_out[29:28] = PHASE_CR;
            end
            2'd2: kind = KIND_DONE;
            default: kind = KIND_BAD;
          endcase
          header_end = extension_end;
        end
        default: begin
          kind = line_feed ? KIND_DONE : KIND_BAD;
          header_end = 6'd1;
        end
      endcase
    end
  end

  // Reach of the resumed unit: 127 stands for any end at least 127 bytes on
  always_comb begin
    logic [7:0] sum;
    sum = {2'd0, header_end} + {1'b0, value[6:0]};
    if (value[23:7] != '0 || sum >= 8'd127) begin
      reach = 7'd127;
    end else begin
      reach = sum[6:0];
    end
  end

  assign zero = value == '0;

  // Size line verdicts at the header's end and at the unit's end. The one at the unit's end is
  // indexed by the length into the verdicts moved down by the header's end, so that the adder
  // of the reach is not in front of the lookup.
  logic [63:0] fits_after;

  assign fits_after = {32'd0, line_fits} >> header_end;
  assign end_line = header_end < 6'd32 && line_fits[header_end[4:0]];
  assign reach_line = value[23:5] == '0 && fits_after[{1'b0, value[4:0]}];

endmodule
