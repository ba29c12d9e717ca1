// Mask table

module fcu_mask_table
  import fcu_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           reset,
  input  logic                                           scan_en,
  input  logic                                           cfg_age_tick,
  input  logic [NUM_LINKS-1:0][NUM_BASES-1:0]            base_hit,
  input  logic [NUM_LINKS-1:0][2*GROUPS_PER_BASE-1:0]    codes,
  output logic [NUM_LINKS-1:0][NUM_GROUPS-1:0]           reachable
);

  logic                                     tick;
  logic [NUM_LINKS-1:0][NUM_BASES-1:0]      base_enable;
  logic [NUM_LINKS-1:0][NUM_BASES-1:0]      base_clk;

  // Age tick register
  always_ff @(posedge clk) begin
    if (reset) begin
      tick <= 1'b0;
    end else begin
      tick <= cfg_age_tick;
    end
  end

  for (genvar l = 0; l < NUM_LINKS; l++) begin : g_link

    // Gate each link's entries per base group
    for (genvar b = 0; b < NUM_BASES; b++) begin : g_base
      assign base_enable[l][b] = reset || tick || base_hit[l][b];

      fcu_clock_gate u_gate (
        .clk         (clk),
        .enable      (base_enable[l][b]),
        .test_enable (scan_en),
        .gated_clk   (base_clk[l][b])
      );
    end

    // Merge beat codes and the tick into each entry
    for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_entry
      localparam int BASE = g / GROUPS_PER_BASE;
      localparam int CODE = g % GROUPS_PER_BASE;

      logic [1:0] code;
      logic       named;
      logic [1:0] age;

      assign code = codes[l][2*CODE +: 2];
      assign named = base_hit[l][BASE] && (code == CODE_REFRESH || code == CODE_WITHDRAW);

      always_ff @(posedge base_clk[l][BASE]) begin
        if (reset) begin
          age <= 2'd0;
        end else if (named) begin
          age <= code == CODE_REFRESH ? 2'd3 : 2'd0;
        end else if (tick && age != 2'd0) begin
          age <= age - 2'd1;
        end
      end

      // Derive the reachable bit from the age, because refresh, withdraw and tick keep the two equal
      assign reachable[l][g] = age != 2'd0;
    end

  end

endmodule
