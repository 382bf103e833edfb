// Two-entry ingress buffer of one stream, with a registered ready
module pfd_cluster_skid (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ready_allowed,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [4:0]   in_bytes,
  input  logic [15:0]  in_handle,
  input  logic         in_open,
  input  logic [23:0]  in_program,

  output logic         head_valid,
  input  logic         head_take,
  output logic [255:0] head_data,
  output logic         head_last,
  output logic [4:0]   head_bytes,
  output logic [15:0]  head_handle,
  output logic         head_open,
  output logic [23:0]  head_program
);

  localparam int WIDTH = 256 + 1 + 5 + 16 + 1 + 24;

  logic [WIDTH-1:0] in_word;
  logic [WIDTH-1:0] head_word;
  logic [WIDTH-1:0] spare_word;
  logic             spare_valid;
  logic             aligned;
  logic             accept;
  logic             push;
  logic             head_free;
  logic             head_valid_next;
  logic             spare_valid_next;
  logic             head_clock;
  logic             spare_clock;

  assign in_word = {in_program, in_open, in_handle, in_bytes, in_last, in_data};

  // Beats before the first segment start after reset are taken and dropped
  assign accept = in_valid & in_ready;
  assign push   = accept & (aligned | in_first);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned <= 1'b0;
    end else if (accept & in_first) begin
      aligned <= 1'b1;
    end
  end

  // Head and spare entries
  assign head_free = ~head_valid | head_take;

  always_comb begin
    head_valid_next  = head_valid;
    spare_valid_next = spare_valid;
    if (head_free) begin
      head_valid_next  = spare_valid | push;
      spare_valid_next = spare_valid & push;
    end else if (push) begin
      spare_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid  <= head_valid_next;
      spare_valid <= spare_valid_next;
    end
  end

  // The gates open without in_valid, which arrives from the pin too late. A head that frees with
  // nothing arriving, or an empty spare, takes junk that is never valid. No beat is pushed while
  // both are full, because in_ready is low then.
  pfd_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_free),
    .test_enable(scan_en),
    .gated_clk  (head_clock)
  );

  pfd_clock_gate u_spare_gate (
    .clk        (clk),
    .enable     (~spare_valid),
    .test_enable(scan_en),
    .gated_clk  (spare_clock)
  );

  always_ff @(posedge head_clock) begin
    head_word <= spare_valid ? spare_word : in_word;
  end

  always_ff @(posedge spare_clock) begin
    spare_word <= in_word;
  end

  // Ready falls with the second synchronizer stage, a cycle before the logic
  // enters reset, and rises on the cycle the logic leaves it with both entries empty
  always_ff @(posedge clk) begin
    if (!ready_allowed) begin
      in_ready <= 1'b0;
    end else if (!rst_n) begin
      in_ready <= 1'b1;
    end else begin
      in_ready <= ~(head_valid_next & spare_valid_next);
    end
  end

  assign {head_program, head_open, head_handle, head_bytes, head_last, head_data} = head_word;

endmodule
