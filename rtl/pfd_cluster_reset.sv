// Reset synchronizer of one clock domain, with a shortest reset of MINIMUM_CYCLES
module pfd_cluster_reset #(
  parameter int MINIMUM_CYCLES = 1
) (
  input  logic clk,
  input  logic rst_n,
  output logic ready_allowed,
  output logic logic_rst_n
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]                stage;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [MINIMUM_CYCLES-1:0] history;
  logic                      held_long_enough;

  pfd_sync #(
    .STAGES(2)
  ) u_sync (
    .clk     (clk),
    .async_in(rst_n),
    .stage   (stage)
  );

  // Ready registers drop with the second stage, a cycle before the logic
  // enters reset. A release waits until ready_allowed has been low for
  // MINIMUM_CYCLES cycles, so a shorter reset input is stretched to that
  // length and a longer one is released as before.
  assign held_long_enough = history == '0;
  assign ready_allowed    = stage[1] & (history[0] | held_long_enough);

  always_ff @(posedge clk) begin
    history <= MINIMUM_CYCLES'({history, ready_allowed});
  end

  assign logic_rst_n = history[0];

endmodule
