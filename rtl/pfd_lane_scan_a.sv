// Byte classes of a beat, hex digit runs and chunk extension ends
module pfd_lane_scan_a (
  input  logic [255:0]    data,
  input  logic [5:0]      count,
  output logic [31:0]     hex,
  output logic [31:0][3:0] nibble,
  output logic [31:0]     cr,
  output logic [31:0]     lf,
  output logic [31:0]     semicolon,
  output logic [31:0][2:0] run,
  output logic [32:0][1:0] ext_kind,
  output logic [32:0][5:0] ext_end
);

  localparam logic [1:0] EXT_OPEN = 2'd0;
  localparam logic [1:0] EXT_CR = 2'd1;
  localparam logic [1:0] EXT_DONE = 2'd2;
  localparam logic [1:0] EXT_BAD = 2'd3;

  // Classes, with bytes past the count left empty
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      logic [7:0] value;
      logic       present;
      value = data[8*i +: 8];
      present = 6'(i) < count;
      hex[i] = 1'b0;
      nibble[i] = value[3:0];
      if (value >= 8'h30 && value <= 8'h39) begin
        hex[i] = present;
      end else if ((value >= 8'h41 && value <= 8'h46) || (value >= 8'h61 && value <= 8'h66)) begin
        hex[i] = present;
        nibble[i] = value[3:0] + 4'd9;
      end
      cr[i] = present && value == 8'h0d;
      lf[i] = present && value == 8'h0a;
      semicolon[i] = present && value == 8'h3b;
    end
  end

  // Hex run from each byte, counted up to seven
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      logic unbroken;
      unbroken = 1'b1;
      run[i] = 3'd0;
      for (int j = 0; j < 7; j++) begin
        if (i + j < 32) begin
          unbroken = unbroken && hex[i+j];
        end else begin
          unbroken = 1'b0;
        end
        if (unbroken) begin
          run[i] = 3'(j + 1);
        end
      end
    end
  end

  // Extension from each byte: outcome at the first CR, found by doubling
  logic [32:0]      found [6];
  logic [32:0][1:0] kind_step [6];
  logic [32:0][5:0] end_step [6];

  always_comb begin
    for (int i = 0; i < 33; i++) begin
      found[0][i] = 1'b0;
      kind_step[0][i] = EXT_OPEN;
      end_step[0][i] = 6'd0;
      if (i < 32 && cr[i]) begin
        found[0][i] = 1'b1;
        end_step[0][i] = 6'(i + 2);
        if (6'(i + 1) >= count) begin
          kind_step[0][i] = EXT_CR;
        end else if (i < 31 && lf[i+1]) begin
          kind_step[0][i] = EXT_DONE;
        end else begin
          kind_step[0][i] = EXT_BAD;
        end
      end
    end
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < 33; i++) begin
        found[level+1][i] = found[level][i];
        kind_step[level+1][i] = kind_step[level][i];
        end_step[level+1][i] = end_step[level][i];
        if (!found[level][i] && i + (1 << level) < 33) begin
          found[level+1][i] = found[level][i+(1<<level)];
          kind_step[level+1][i] = kind_step[level][i+(1<<level)];
          end_step[level+1][i] = end_step[level][i+(1<<level)];
        end
      end
    end
    ext_kind = kind_step[5];
    ext_end = end_step[5];
  end

endmodule
