// Per-cycle link event count

module fcu_link_count
  import fcu_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic [NUM_LINKS-1:0] events,
  output logic [COUNT_W-1:0]   count
);

  logic [7:0][1:0] pair_sum;
  logic [3:0][2:0] quad_sum;
  logic [1:0][3:0] half_sum;

  // Add as a balanced tree
  for (genvar i = 0; i < 8; i++) begin : g_pair
    assign pair_sum[i] = {1'b0, events[2*i]} + {1'b0, events[2*i+1]};
  end

  for (genvar i = 0; i < 4; i++) begin : g_quad
    assign quad_sum[i] = {1'b0, pair_sum[2*i]} + {1'b0, pair_sum[2*i+1]};
  end

  for (genvar i = 0; i < 2; i++) begin : g_half
    assign half_sum[i] = {1'b0, quad_sum[2*i]} + {1'b0, quad_sum[2*i+1]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= {1'b0, half_sum[0]} + {1'b0, half_sum[1]};
    end
  end

endmodule
