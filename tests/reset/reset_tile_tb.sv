// Tile reset from an unknown state

`timescale 1ns/1ps

module reset_tile_tb;

  localparam realtime PERIOD = 1.0;
  localparam int RESET_CYCLES = 16;
  localparam int AFTER_CYCLES = 64;

  // The tile registers rst_n once, so it enters and leaves reset one edge after the port changes
  localparam int RESET_LATENCY = 1;

  logic          core_clk = 1'b0;
  logic          rst_n = 1'b0;
  logic [3:0]    lk_req_valid = '0;
  logic [23:0]   lk_req_group = '0;
  logic [15:0]   tx_valid;
  logic [15:0]   tx_sop;
  logic [511:0]  tx_data;
  logic [3:0]    lk_rsp_valid;
  logic [63:0]   lk_rsp_mask;
  logic          st_valid;
  logic          st_seg;
  logic [63:0]   st_data;
  logic [4:0]    st_drop;
  logic [4:0]    st_rx_error;
  logic [15:0]   scan_out;

  int failures = 0;

  always #(PERIOD / 2) core_clk = !core_clk;

  // Hold every input known, valids low and every link ready
  fcu_tile dut (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out),
    .rx_valid     ('0),
    .rx_sop       ('0),
    .rx_data      ('0),
    .tx_valid     (tx_valid),
    .tx_sop       (tx_sop),
    .tx_data      (tx_data),
    .tx_ready     ('1),
    .qd_depth     ('0),
    .lk_req_valid (lk_req_valid),
    .lk_req_group (lk_req_group),
    .lk_req_prio  ('0),
    .lk_rsp_valid (lk_rsp_valid),
    .lk_rsp_mask  (lk_rsp_mask),
    .st_valid     (st_valid),
    .st_seg       (st_seg),
    .st_data      (st_data),
    .st_drop      (st_drop),
    .st_rx_error  (st_rx_error),
    .fs_valid     (1'b0),
    .fs_sop       (1'b0),
    .fs_data      ('0),
    .cfg_thr_we   (1'b0),
    .cfg_thr_addr ('0),
    .cfg_thr_data ('0),
    .cfg_age_tick (1'b0)
  );

  // Return the names of the control outputs that are unknown
  function automatic string unknown_controls();
    string names = "";
    if ($isunknown(tx_valid)) names = {names, " tx_valid"};
    if ($isunknown(tx_sop)) names = {names, " tx_sop"};
    if ($isunknown(lk_rsp_valid)) names = {names, " lk_rsp_valid"};
    if ($isunknown(st_valid)) names = {names, " st_valid"};
    if ($isunknown(st_seg)) names = {names, " st_seg"};
    if ($isunknown(st_drop)) names = {names, " st_drop"};
    if ($isunknown(st_rx_error)) names = {names, " st_rx_error"};
    return names;
  endfunction

  // Check the outputs before a rising edge
  task automatic check(int edge_count, bit in_reset);
    string names = unknown_controls();
    if (names != "") begin
      $error("reset_tile: unknown before edge %0d:%s", edge_count + 1, names);
      failures++;
    end
    if (in_reset && (tx_valid !== '0 || lk_rsp_valid !== '0)) begin
      $error("reset_tile: a valid is high in reset before edge %0d", edge_count + 1);
      failures++;
    end
    for (int port = 0; port < 4; port++) begin
      if (lk_rsp_valid[port] === 1'b1 && $isunknown(lk_rsp_mask[16*port +: 16])) begin
        $error("reset_tile: lookup port %0d answers with an unknown mask before edge %0d", port, edge_count + 1);
        failures++;
      end
    end
  endtask

  initial begin
    automatic int edge_count = 0;
    automatic int lookups = 0;
    automatic int answers = 0;
    automatic int data_unknown = 0;

    // See the outputs unknown before any edge, which shows that the run began from X
    #(PERIOD / 4);
    if (unknown_controls() == "") begin
      $error("reset_tile: every control output is known before any edge, so the run did not start from X");
      failures++;
    end
    $display("reset_tile: unknown at the start:%s", unknown_controls());

    // Hold the reset for its minimum length
    $display("reset_tile: rst_n low for %0d cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) begin
      @(posedge core_clk);
      edge_count++;
      @(negedge core_clk);
      if (edge_count > RESET_LATENCY) check(edge_count, 1'b1);
    end

    // Release, and look up every group on every port from the first cycle out of reset
    rst_n = 1'b1;
    $display("reset_tile: released after edge %0d, checking %0d cycles", edge_count, AFTER_CYCLES);
    repeat (AFTER_CYCLES) begin
      lk_req_valid = lookups < 64 && edge_count >= RESET_CYCLES + RESET_LATENCY ? '1 : '0;
      for (int port = 0; port < 4; port++) begin
        lk_req_group[6*port +: 6] = 6'(lookups + port);
      end
      lookups += lk_req_valid[0] ? 4 : 0;
      @(posedge core_clk);
      edge_count++;
      @(negedge core_clk);
      check(edge_count, edge_count <= RESET_CYCLES + RESET_LATENCY);
      answers += $countones(lk_rsp_valid);
      data_unknown += $isunknown({tx_data, st_data});
    end

    // Require that the lookups were answered, so that their masks were checked
    if (answers < 64) begin
      $error("reset_tile: %0d of 64 lookups answered", answers);
      failures++;
    end
    $display("reset_tile: %0d lookups answered, cycles with unknown tx_data or st_data: %0d", answers, data_unknown);

    if (failures == 0) $display("RESET PASS");
    else $display("RESET FAIL, %0d faults", failures);
    $finish;
  end

endmodule
