// Tile scan shift testbench

`timescale 1ns/1ps

module scan_tile_tb;
  `include "chains.svh"

  logic clock;
  logic [CHAIN_COUNT-1:0] scan_in;
  logic [CHAIN_COUNT-1:0] scan_out;

  scan_shift #(
    .COUNT   (CHAIN_COUNT),
    .LENGTH  (CHAIN_LENGTH),
    .INVERTS (CHAIN_INVERTS)
  ) u_shift (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Hold every functional input low, since only the chains are under test
  fcu_tile dut (
    .core_clk     (clock),
    .rst_n        (1'b0),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .rx_valid     ('0),
    .rx_sop       ('0),
    .rx_data      ('0),
    .tx_valid     (),
    .tx_sop       (),
    .tx_data      (),
    .tx_ready     ('0),
    .qd_depth     ('0),
    .lk_req_valid ('0),
    .lk_req_group ('0),
    .lk_req_prio  ('0),
    .lk_rsp_valid (),
    .lk_rsp_mask  (),
    .st_valid     (),
    .st_seg       (),
    .st_data      (),
    .st_drop      (),
    .st_rx_error  (),
    .fs_valid     (1'b0),
    .fs_sop       (1'b0),
    .fs_data      ('0),
    .cfg_thr_we   (1'b0),
    .cfg_thr_addr ('0),
    .cfg_thr_data ('0),
    .cfg_age_tick (1'b0)
  );

endmodule
