// Cell receive

module fcu_cell_receive
  import fcu_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          reset,
  input  logic [NUM_LINKS-1:0]                          rx_valid,
  input  logic [NUM_LINKS-1:0]                          rx_sop,
  input  logic [NUM_LINKS-1:0][BEAT_W-1:0]              rx_data,
  output logic [NUM_LINKS-1:0][NUM_BASES-1:0]           base_hit,
  output logic [NUM_LINKS-1:0][2*GROUPS_PER_BASE-1:0]   codes,
  output logic [NUM_LINKS-1:0][NUM_PRIOS-1:0]           peer_congested,
  output logic [COUNT_W-1:0]                            st_rx_error
);

  logic [NUM_LINKS-1:0] error;

  // Link slices
  for (genvar l = 0; l < NUM_LINKS; l++) begin : g_link
    fcu_rx_link u_link (
      .clk            (clk),
      .reset          (reset),
      .rx_valid       (rx_valid[l]),
      .rx_sop         (rx_sop[l]),
      .rx_data        (rx_data[l]),
      .base_hit       (base_hit[l]),
      .codes          (codes[l]),
      .peer_congested (peer_congested[l]),
      .error          (error[l])
    );
  end

  // Count links with an error event
  fcu_link_count u_error_count (
    .clk    (clk),
    .reset  (reset),
    .events (error),
    .count  (st_rx_error)
  );

endmodule
