// Reset synchronizer of one clock domain
module pfd_cluster_reset (
  input  logic clk,
  input  logic rst_n,
  output logic ready_allowed,
  output logic logic_rst_n
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0] stage;
  /* verilator lint_on UNUSEDSIGNAL */

  // Assertion and release both pass the chain. Ready registers drop from the
  // second stage so that they are low before the logic enters reset on the third.
  pfd_sync #(
    .STAGES(3)
  ) u_sync (
    .clk     (clk),
    .async_in(rst_n),
    .stage   (stage)
  );

  assign ready_allowed = stage[1];
  assign logic_rst_n   = stage[2];

endmodule
