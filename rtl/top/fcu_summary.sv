// Chip congestion summary

module fcu_summary (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] level_folds,
  output logic [7:0]  summary
);

  logic [7:0] chip_fold;

  // Combine the folds of the eight stations
  always_comb begin
    chip_fold = '0;
    for (int t = 0; t < 8; t++) begin
      chip_fold = chip_fold | level_folds[8*t +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      summary <= '0;
    end else begin
      summary <= chip_fold;
    end
  end

endmodule
