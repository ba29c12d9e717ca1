// Champagne-FCU tile

module fcu_tile
  import fcu_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic [15:0]  rx_valid,
  input  logic [15:0]  rx_sop,
  input  logic [511:0] rx_data,
  output logic [15:0]  tx_valid,
  output logic [15:0]  tx_sop,
  output logic [511:0] tx_data,
  input  logic [15:0]  tx_ready,
  input  logic [639:0] qd_depth,
  input  logic [3:0]   lk_req_valid,
  input  logic [23:0]  lk_req_group,
  input  logic [7:0]   lk_req_prio,
  output logic [3:0]   lk_rsp_valid,
  output logic [63:0]  lk_rsp_mask,
  output logic         st_valid,
  output logic         st_seg,
  output logic [63:0]  st_data,
  output logic [4:0]   st_drop,
  output logic [4:0]   st_rx_error,
  input  logic         fs_valid,
  input  logic         fs_sop,
  input  logic [31:0]  fs_data,
  input  logic         cfg_thr_we,
  input  logic [3:0]   cfg_thr_addr,
  input  logic [9:0]   cfg_thr_data,
  input  logic         cfg_age_tick
);

  logic                                         reset;
  logic [STATUS_W-1:0]                          level;
  logic [NUM_LINKS-1:0][NUM_BASES-1:0]          base_hit;
  logic [NUM_LINKS-1:0][2*GROUPS_PER_BASE-1:0]  codes;
  logic [NUM_LINKS-1:0][NUM_PRIOS-1:0]          peer_congested;
  logic [NUM_LINKS-1:0][NUM_GROUPS-1:0]         reachable;

  // Chains are stitched after placement
  assign scan_out = '0;

  // Reset register, the second distribution stage behind the top's synchronizer
  always_ff @(posedge core_clk) begin
    reset <= !rst_n;
  end

  fcu_depth_compare u_depth_compare (
    .clk          (core_clk),
    .reset        (reset),
    .qd_depth     (qd_depth),
    .cfg_thr_we   (cfg_thr_we),
    .cfg_thr_addr (cfg_thr_addr),
    .cfg_thr_data (cfg_thr_data),
    .level        (level)
  );

  fcu_status_builder u_status_builder (
    .clk      (core_clk),
    .reset    (reset),
    .level    (level),
    .st_valid (st_valid),
    .st_seg   (st_seg),
    .st_data  (st_data)
  );

  fcu_cell_receive u_cell_receive (
    .clk            (core_clk),
    .reset          (reset),
    .rx_valid       (rx_valid),
    .rx_sop         (rx_sop),
    .rx_data        (rx_data),
    .base_hit       (base_hit),
    .codes          (codes),
    .peer_congested (peer_congested),
    .st_rx_error    (st_rx_error)
  );

  fcu_mask_table u_mask_table (
    .clk          (core_clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .cfg_age_tick (cfg_age_tick),
    .base_hit     (base_hit),
    .codes        (codes),
    .reachable    (reachable)
  );

  fcu_lookup u_lookup (
    .clk            (core_clk),
    .reset          (reset),
    .lk_req_valid   (lk_req_valid),
    .lk_req_group   (lk_req_group),
    .lk_req_prio    (lk_req_prio),
    .reachable      (reachable),
    .level          (level),
    .peer_congested (peer_congested),
    .lk_rsp_valid   (lk_rsp_valid),
    .lk_rsp_mask    (lk_rsp_mask)
  );

  fcu_cell_inject u_cell_inject (
    .clk      (core_clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .fs_valid (fs_valid),
    .fs_sop   (fs_sop),
    .fs_data  (fs_data),
    .tx_ready (tx_ready),
    .tx_valid (tx_valid),
    .tx_sop   (tx_sop),
    .tx_data  (tx_data),
    .st_drop  (st_drop)
  );

endmodule
