// Flop chain for a signal from outside the clock domain
module pfd_sync #(
  parameter int STAGES = 3
) (
  input  logic              clk,
  input  logic              async_in,
  output logic [STAGES-1:0] stage
);

  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], async_in};
  end

endmodule
