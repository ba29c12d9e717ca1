// Workload stimulus capture

module fcu_activity_capture (
  input logic          core_clk,
  input logic          rst_n,
  input logic          reg_clk,
  input logic          reg_rst_n,
  input logic          scan_en,
  input logic [16:0]   scan_in,
  input logic [127:0]  rx_valid,
  input logic [127:0]  rx_sop,
  input logic [4095:0] rx_data,
  input logic [127:0]  tx_valid,
  input logic [127:0]  tx_sop,
  input logic [4095:0] tx_data,
  input logic [127:0]  tx_ready,
  input logic [5119:0] qd_depth,
  input logic [31:0]   lk_req_valid,
  input logic [191:0]  lk_req_group,
  input logic [63:0]   lk_req_prio,
  input logic [31:0]   lk_rsp_valid,
  input logic [511:0]  lk_rsp_mask,
  input logic          reg_req,
  input logic          reg_we,
  input logic [15:0]   reg_addr,
  input logic [31:0]   reg_wdata,
  input logic          reg_ack,
  input logic [31:0]   reg_rdata
);
  timeunit 1ps;
  timeprecision 1ps;

  int file;
  string path;

  initial begin
    if (!$value$plusargs("stimulus=%s", path)) path = "stimulus.txt";
    file = $fopen(path, "w");
    if (file == 0) $fatal(1, "capture: can't write %s", path);
  end

  // Record the clocks and the other inputs at each change, in ps
  always @(core_clk or reg_clk) $fwrite(file, "c %0d %b%b\n", $time, core_clk, reg_clk);

  // A field holds at most 8192 bits, the simulator's limit for one argument of $fwrite
  always @(rst_n or reg_rst_n or scan_en or scan_in or rx_valid or rx_sop or rx_data or tx_ready or qd_depth or
           lk_req_valid or lk_req_group or lk_req_prio or reg_req or reg_we or reg_addr or reg_wdata)
    $fwrite(file, "i %0d %h %h %h %h\n", $time, {rst_n, reg_rst_n, scan_en, scan_in, rx_valid, rx_sop, tx_ready},
      rx_data, qd_depth, {lk_req_valid, lk_req_group, lk_req_prio, reg_req, reg_we, reg_addr, reg_wdata});

  // Record the outputs in the middle of each core cycle, for the replay to compare
  always @(negedge core_clk)
    $fwrite(file, "o %0d %h %h %h\n", $time, {tx_valid, tx_sop}, tx_data, {lk_rsp_valid, lk_rsp_mask, reg_ack, reg_rdata});

  final begin
    $fwrite(file, "e %0d\n", $time);
    $fclose(file);
  end
endmodule

bind fcu_top fcu_activity_capture u_activity_capture (.*);
