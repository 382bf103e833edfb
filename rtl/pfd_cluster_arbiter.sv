// Round-robin choice among four requesters
module pfd_cluster_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] request,
  output logic [3:0] grant
);

  // Bit i is set when any bit below i is set
  function automatic logic [3:0] below(input logic [2:0] bits);
    return {bits[2] | bits[1] | bits[0], bits[1] | bits[0], bits[0], 1'b0};
  endfunction

  // Requesters above the last winner go first, then the lowest of the rest
  logic [3:0] above_last;
  logic [3:0] preferred;

  assign preferred = request & above_last;
  assign grant     = (|preferred) ? (preferred & ~below(preferred[2:0])) : (request & ~below(request[2:0]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= 4'b0000;
    end else if (|request) begin
      above_last <= below(grant[2:0]);
    end
  end

endmodule
