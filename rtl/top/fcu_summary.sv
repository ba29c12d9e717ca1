// Chip congestion summary

module fcu_summary (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  west_fold,
  input  logic [7:0]  east_fold,
  output logic [7:0]  summary
);

  // Join the folds of the two halves of the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      summary <= '0;
    end else begin
      summary <= west_fold | east_fold;
    end
  end

endmodule
