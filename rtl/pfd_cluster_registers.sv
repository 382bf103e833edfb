// Register file of the cluster, on axi_clk
module pfd_cluster_registers (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  write_valid,
  input  logic [11:2]           write_address,
  input  logic [7:0]            write_data,
  input  logic [3:0]            write_strobe,
  input  logic [11:2]           read_address,
  output logic [31:0]           read_data,

  input  logic [3:0][4:0][31:0] lane_count,
  input  logic [3:0][31:0]      window_count,
  input  logic [3:0]            irq_event,
  output logic                  clear_strobe,
  output logic [5:0]            clear_target,
  output logic [7:0]            extract,
  output logic                  irq
);

  localparam logic [31:0] ID_VALUE      = 32'h5046_4443;
  localparam logic [7:0]  EXTRACT_RESET = 8'h0E;

  // Lane counters sit at 0x100 + 0x20k + 4n (n up to 4), window counters at 0x200 + 4j
  logic write_lane_counter;
  logic write_window_counter;
  logic read_lane_counter;
  logic read_window_counter;

  assign write_lane_counter   = (write_address[11:7] == 5'b00010) && (write_address[4:2] <= 3'd4);
  assign write_window_counter = (write_address[11:4] == 8'h20);
  assign read_lane_counter    = (read_address[11:7] == 5'b00010) && (read_address[4:2] <= 3'd4);
  assign read_window_counter  = (read_address[11:4] == 8'h20);

  logic write_extract;
  logic write_status;
  logic write_enable;
  logic write_counter;

  assign write_extract = write_valid & (write_address == 10'h001) & write_strobe[0];
  assign write_status  = write_valid & (write_address == 10'h002) & write_strobe[0];
  assign write_enable  = write_valid & (write_address == 10'h003) & write_strobe[0];
  assign write_counter = write_valid & (|write_strobe) & (write_lane_counter | write_window_counter);

  // Configuration
  logic [3:0] irq_status;
  logic [3:0] irq_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      extract    <= EXTRACT_RESET;
      irq_enable <= '0;
    end else begin
      if (write_extract) begin
        extract <= write_data;
      end
      if (write_enable) begin
        irq_enable <= write_data[3:0];
      end
    end
  end

  // A set in the same cycle as a clear wins
  logic [3:0] status_clear;

  assign status_clear = write_status ? write_data[3:0] : 4'b0000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq        <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~status_clear) | irq_event;
      irq        <= |(irq_status & irq_enable);
    end
  end

  // Counter clears go to core_clk as a one-cycle strobe. The target is
  // {0, lane, counter} for a lane counter and {1, 0, slot} for a window counter.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_strobe <= 1'b0;
    end else begin
      clear_strobe <= write_counter;
    end
  end

  always_ff @(posedge clk) begin
    if (write_counter) begin
      clear_target <= {write_address[9], write_address[6:2]};
    end
  end

  // Read. Lane counters are indexed by address bits 6:2.
  logic [31:0] lane_word [32];
  logic [31:0] window_word [4];
  logic [4:0]  lane_index;
  logic [1:0]  window_index;

  assign lane_index   = read_address[6:2];
  assign window_index = read_address[3:2];

  for (genvar k = 0; k < 4; k++) begin : g_lane
    for (genvar n = 0; n < 8; n++) begin : g_counter
      if (n < 5) begin : g_mapped
        assign lane_word[8 * k + n] = lane_count[k][n];
      end else begin : g_hole
        assign lane_word[8 * k + n] = '0;
      end
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_window
    assign window_word[j] = window_count[j];
  end

  always_comb begin
    read_data = '0;
    if (read_lane_counter) begin
      read_data = lane_word[lane_index];
    end else if (read_window_counter) begin
      read_data = window_word[window_index];
    end else begin
      case (read_address)
        10'h000: read_data = ID_VALUE;
        10'h001: read_data = {24'd0, extract};
        10'h002: read_data = {28'd0, irq_status};
        10'h003: read_data = {28'd0, irq_enable};
        default: read_data = '0;
      endcase
    end
  end

endmodule
