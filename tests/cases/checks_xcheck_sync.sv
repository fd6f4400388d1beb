// Synchronizer whose output reads one stage past its chain, for the four-state check
// q never leaves X, so neither reset reaches the design behind it.
module vhm_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [STAGES:0][WIDTH-1:0] stage_q;

  always_ff @(posedge clk) begin
    stage_q[0] <= d;
    for (int i = 1; i < STAGES; i++) begin
      stage_q[i] <= stage_q[i-1];
    end
  end

  assign q = stage_q[STAGES];

endmodule
