// Reset synchronizer

module fcu_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_out
);

  // Assert and release on the clock, because the scan flops have no asynchronous reset
  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    stage[0] <= reset_n_in;
    for (int i = 1; i < STAGES; i++) begin
      stage[i] <= stage[i-1];
    end
  end

  assign reset_n_out = stage[STAGES-1];

endmodule
