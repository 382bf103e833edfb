// Four-state check of pfd_cluster: no control output may be X or Z once reset has acted
`timescale 1ps / 1ps

module four_state_tb;

  localparam int CORE_HALF    = 625;
  localparam int RESET_CYCLES = 16;
  localparam int ARM_CYCLE    = 12;
  localparam int IDLE_CYCLES  = 300;
  localparam int DRAIN_CYCLES = 300;
  localparam int WAIT_LIMIT   = 200;
  localparam int ITEMS        = 22;
  localparam int ITEM_WINDOW  = 19;
  localparam int ITEM_AXI     = 20;
  localparam int ITEM_STUCK   = 21;

  logic core_clk;
  logic axi_clk;
  logic core_rst_n;
  logic axi_rst_n;
  logic scan_en;
  logic test_mode;
  logic [pfd_pkg::CLUSTER_CHAINS-1:0] scan_in;
  logic [pfd_pkg::CLUSTER_CHAINS-1:0] scan_out;

  logic [3:0]         ing_valid;
  logic [3:0]         ing_ready;
  logic [3:0][255:0]  ing_data;
  logic [3:0]         ing_first;
  logic [3:0]         ing_last;
  logic [3:0][4:0]    ing_bytes;
  logic [3:0][15:0]   ing_handle;
  logic [3:0]         ing_open;
  logic [3:0][23:0]   ing_program;

  logic [3:0]         mat_valid;
  logic [3:0][127:0]  mat_window;
  logic [3:0][47:0]   mat_desc;
  logic [3:0]         mat_credit;
  logic               mat_active;

  logic [11:0] axi_awaddr;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [11:0] axi_araddr;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic        axi_rready;
  logic        irq;

  pfd_cluster dut (
    .core_clk    (core_clk),
    .axi_clk     (axi_clk),
    .core_rst_n  (core_rst_n),
    .axi_rst_n   (axi_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .ing0_valid  (ing_valid[0]),
    .ing0_ready  (ing_ready[0]),
    .ing0_data   (ing_data[0]),
    .ing0_first  (ing_first[0]),
    .ing0_last   (ing_last[0]),
    .ing0_bytes  (ing_bytes[0]),
    .ing0_handle (ing_handle[0]),
    .ing0_open   (ing_open[0]),
    .ing0_program(ing_program[0]),
    .ing1_valid  (ing_valid[1]),
    .ing1_ready  (ing_ready[1]),
    .ing1_data   (ing_data[1]),
    .ing1_first  (ing_first[1]),
    .ing1_last   (ing_last[1]),
    .ing1_bytes  (ing_bytes[1]),
    .ing1_handle (ing_handle[1]),
    .ing1_open   (ing_open[1]),
    .ing1_program(ing_program[1]),
    .ing2_valid  (ing_valid[2]),
    .ing2_ready  (ing_ready[2]),
    .ing2_data   (ing_data[2]),
    .ing2_first  (ing_first[2]),
    .ing2_last   (ing_last[2]),
    .ing2_bytes  (ing_bytes[2]),
    .ing2_handle (ing_handle[2]),
    .ing2_open   (ing_open[2]),
    .ing2_program(ing_program[2]),
    .ing3_valid  (ing_valid[3]),
    .ing3_ready  (ing_ready[3]),
    .ing3_data   (ing_data[3]),
    .ing3_first  (ing_first[3]),
    .ing3_last   (ing_last[3]),
    .ing3_bytes  (ing_bytes[3]),
    .ing3_handle (ing_handle[3]),
    .ing3_open   (ing_open[3]),
    .ing3_program(ing_program[3]),
    .mat0_valid  (mat_valid[0]),
    .mat0_window (mat_window[0]),
    .mat0_desc   (mat_desc[0]),
    .mat0_credit (mat_credit[0]),
    .mat1_valid  (mat_valid[1]),
    .mat1_window (mat_window[1]),
    .mat1_desc   (mat_desc[1]),
    .mat1_credit (mat_credit[1]),
    .mat2_valid  (mat_valid[2]),
    .mat2_window (mat_window[2]),
    .mat2_desc   (mat_desc[2]),
    .mat2_credit (mat_credit[2]),
    .mat3_valid  (mat_valid[3]),
    .mat3_window (mat_window[3]),
    .mat3_desc   (mat_desc[3]),
    .mat3_credit (mat_credit[3]),
    .mat_active  (mat_active),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .irq         (irq)
  );

  // Clocks
  // axi_clk rises on every other rising edge of core_clk, as the chip's divider makes it.
  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  initial begin
    axi_clk = 1'b0;
    #(CORE_HALF);
    forever begin
      axi_clk = ~axi_clk;
      #(2 * CORE_HALF);
    end
  end

  // Control outputs
  string         item_name [ITEMS];
  logic [83:0]   item_value;
  bit            item_bad [ITEMS];
  longint        item_time [ITEMS];
  bit            armed;
  int            cycle;
  int            windows_seen;
  bit            axi_id_ok;
  bit            stuck;

  initial begin
    for (int k = 0; k < 4; k++) begin
      item_name[k]     = $sformatf("ing%0d_ready", k);
      item_name[4 + k] = $sformatf("mat%0d_valid", k);
    end
    item_name[8]  = "mat_active";
    item_name[9]  = "axi_awready";
    item_name[10] = "axi_wready";
    item_name[11] = "axi_bvalid";
    item_name[12] = "axi_bresp";
    item_name[13] = "axi_arready";
    item_name[14] = "axi_rvalid";
    item_name[15] = "axi_rresp";
    item_name[16] = "irq";
    item_name[17] = "scan_out";
    item_name[18] = "mat_desc while valid";
    item_name[ITEM_WINDOW] = "traffic reached a matcher slot";
    item_name[ITEM_AXI]    = "AXI read of ID returned 0x50464443";
    item_name[ITEM_STUCK]  = "every handshake completed within 200 cycles";
  end

  function automatic logic [83:0] control_value(int item);
    case (item)
      0, 1, 2, 3: return 84'(ing_ready[item]);
      4, 5, 6, 7: return 84'(mat_valid[item - 4]);
      8:  return 84'(mat_active);
      9:  return 84'(axi_awready);
      10: return 84'(axi_wready);
      11: return 84'(axi_bvalid);
      12: return 84'(axi_bresp);
      13: return 84'(axi_arready);
      14: return 84'(axi_rvalid);
      15: return 84'(axi_rresp);
      16: return 84'(irq);
      17: return scan_out;
      default: return '0;
    endcase
  endfunction

  // The check samples what each rising edge of core_clk sees. axi_clk's edges are among them.
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (armed) begin
      for (int item = 0; item < 18; item++) begin
        item_value = control_value(item);
        if ((^item_value) === 1'bx && !item_bad[item]) begin
          item_bad[item]  = 1'b1;
          item_time[item] = $time;
        end
      end
      for (int j = 0; j < 4; j++) begin
        if (mat_valid[j] === 1'b1 && (^mat_desc[j]) === 1'bx && !item_bad[18]) begin
          item_bad[18]  = 1'b1;
          item_time[18] = $time;
        end
        if (mat_valid[j] === 1'b1) begin
          windows_seen = windows_seen + 1;
        end
      end
    end
  end

  // Stimulus helpers, all driven on the falling edge of core_clk
  task automatic idle(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic send_beat(int stream, bit first, bit last, bit open, logic [4:0] bytes,
                           logic [15:0] handle, logic [23:0] flow_program, logic [255:0] data);
    int waited;
    ing_valid[stream]   = 1'b1;
    ing_first[stream]   = first;
    ing_last[stream]    = last;
    ing_open[stream]    = open;
    ing_bytes[stream]   = bytes;
    ing_handle[stream]  = handle;
    ing_program[stream] = flow_program;
    ing_data[stream]    = data;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (ing_ready[stream] !== 1'b1 && waited < WAIT_LIMIT);
    @(negedge core_clk);
    ing_valid[stream] = 1'b0;
    stuck |= (waited == WAIT_LIMIT);
  endtask

  // A TLS record header with a 16-bit length, then a running byte pattern
  function automatic logic [255:0] tls_beat(int start, logic [15:0] length, bit header);
    logic [255:0] data;
    for (int i = 0; i < 32; i++) begin
      data[8 * i +: 8] = 8'(start + i);
    end
    if (header) begin
      data[7:0]   = 8'h17;
      data[15:8]  = 8'h03;
      data[23:16] = 8'h03;
      data[31:24] = length[15:8];
      data[39:32] = length[7:0];
    end
    return data;
  endfunction

  task automatic credit_pulses(int count);
    repeat (count) begin
      mat_credit = 4'hF;
      @(negedge core_clk);
      mat_credit = 4'h0;
      @(negedge core_clk);
    end
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    int waited;
    axi_awaddr  = address;
    axi_awvalid = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = 4'hF;
    axi_wvalid  = 1'b1;
    fork
      begin
        int waited = 0;
        do begin
          @(posedge axi_clk);
          waited++;
        end while (axi_awready !== 1'b1 && waited < WAIT_LIMIT);
        @(negedge core_clk);
        axi_awvalid = 1'b0;
        stuck |= (waited == WAIT_LIMIT);
      end
      begin
        int waited = 0;
        do begin
          @(posedge axi_clk);
          waited++;
        end while (axi_wready !== 1'b1 && waited < WAIT_LIMIT);
        @(negedge core_clk);
        axi_wvalid = 1'b0;
        stuck |= (waited == WAIT_LIMIT);
      end
    join
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (axi_bvalid !== 1'b1 && waited < WAIT_LIMIT);
    stuck |= (waited == WAIT_LIMIT);
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    int waited;
    axi_araddr  = address;
    axi_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (axi_arready !== 1'b1 && waited < WAIT_LIMIT);
    @(negedge core_clk);
    axi_arvalid = 1'b0;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (axi_rvalid !== 1'b1 && waited < WAIT_LIMIT);
    stuck |= (waited == WAIT_LIMIT);
    data = axi_rdata;
  endtask

  // Main sequence
  logic [31:0] read_word;

  initial begin
    cycle        = 0;
    armed        = 1'b0;
    windows_seen = 0;
    axi_id_ok    = 1'b0;
    stuck        = 1'b0;
    for (int item = 0; item < ITEMS; item++) begin
      item_bad[item]  = 1'b0;
      item_time[item] = 0;
    end

    core_rst_n  = 1'b0;
    axi_rst_n   = 1'b0;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = '0;
    ing_valid   = '0;
    ing_data    = '0;
    ing_first   = '0;
    ing_last    = '0;
    ing_bytes   = '0;
    ing_handle  = '0;
    ing_open    = '0;
    ing_program = '0;
    mat_credit  = '0;
    axi_awaddr  = '0;
    axi_awvalid = 1'b0;
    axi_wdata   = '0;
    axi_wstrb   = '0;
    axi_wvalid  = 1'b0;
    axi_bready  = 1'b1;
    axi_araddr  = '0;
    axi_arvalid = 1'b0;
    axi_rready  = 1'b1;

    // Reset both domains
    idle(ARM_CYCLE);
    armed = 1'b1;
    idle(RESET_CYCLES - ARM_CYCLE);
    core_rst_n = 1'b1;
    axi_rst_n  = 1'b1;

    // Idle
    idle(IDLE_CYCLES);

    // Credits and configuration
    credit_pulses(4);
    axi_write(12'h004, 32'h0000_000E);
    axi_read(12'h000, read_word);
    axi_id_ok = (read_word === 32'h5046_4443);

    // Traffic: a two-beat TLS segment on lane 1, a one-beat one on lane 2 and
    // a three-beat one on lane 3, on three streams at once
    fork
      begin
        send_beat(0, 1'b1, 1'b0, 1'b1, 5'd31, 16'h0015, 24'h000003, tls_beat(0, 16'd59, 1'b1));
        send_beat(0, 1'b0, 1'b1, 1'b0, 5'd31, 16'h0015, 24'h000000, tls_beat(32, 16'd0, 1'b0));
        idle(12);
        send_beat(0, 1'b1, 1'b1, 1'b0, 5'd31, 16'h0015, 24'h000000, tls_beat(192, 16'd27, 1'b1));
      end
      begin
        idle(3);
        send_beat(1, 1'b1, 1'b1, 1'b1, 5'd23, 16'h0022, 24'h000003, tls_beat(64, 16'd19, 1'b1));
      end
      begin
        send_beat(2, 1'b1, 1'b0, 1'b1, 5'd31, 16'h0007, 24'h000003, tls_beat(96, 16'd91, 1'b1));
        send_beat(2, 1'b0, 1'b0, 1'b0, 5'd31, 16'h0007, 24'h000000, tls_beat(128, 16'd0, 1'b0));
        send_beat(2, 1'b0, 1'b1, 1'b0, 5'd31, 16'h0007, 24'h000000, tls_beat(160, 16'd0, 1'b0));
      end
    join

    // Drain
    credit_pulses(4);
    idle(DRAIN_CYCLES);
    axi_read(12'h100, read_word);
    idle(20);

    item_bad[ITEM_WINDOW] = (windows_seen == 0);
    item_bad[ITEM_AXI]    = !axi_id_ok;
    item_bad[ITEM_STUCK]  = stuck;
    report_items();
    $finish;
  end

  task automatic report_items();
    int passed;
    int failed;
    passed = 0;
    failed = 0;
    $display("four-state: armed at core cycle %0d, resets released at %0d, %0d cycles run, %0d windows seen",
             ARM_CYCLE, RESET_CYCLES, cycle, windows_seen);
    for (int item = 0; item < ITEMS; item++) begin
      if (item_bad[item]) begin
        failed++;
        if (item < ITEM_WINDOW) begin
          $display("FAIL %s: X or Z at %0t ps (core cycle %0d)", item_name[item], item_time[item],
                   item_time[item] / (2 * CORE_HALF));
        end else begin
          $display("FAIL %s", item_name[item]);
        end
      end else begin
        passed++;
        $display("PASS %s", item_name[item]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
  endtask

  // Guard against a hang in a handshake
  initial begin
    #(2 * CORE_HALF * 20000);
    $display("FAIL simulation timed out");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
