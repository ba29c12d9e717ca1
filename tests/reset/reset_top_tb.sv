// Block reset from an unknown state

`timescale 1ns/1ps

module reset_top_tb;

  localparam realtime CORE_PERIOD = 1.0;
  localparam realtime REG_PERIOD = 4.0;
  localparam realtime REG_PHASE = 0.37;
  localparam int RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;
  localparam int AFTER_CYCLES = 64;
  localparam int PORTS = 32;
  localparam int ACK_CYCLES = 32;

  // Three synchronizer and two distribution stages stand before the core logic, two stages before the reg_clk logic
  localparam int RESET_LATENCY = 5;
  localparam int REG_RESET_LATENCY = 2;

  localparam logic [15:0] BITMAP_ADDRESS = 16'h0100;

  logic            core_clk = 1'b0;
  logic            reg_clk = 1'b0;
  logic            rst_n = 1'b0;
  logic            reg_rst_n = 1'b0;
  logic [31:0]     lk_req_valid = '0;
  logic [191:0]    lk_req_group = '0;
  logic            reg_req = 1'b0;
  logic [127:0]    tx_valid;
  logic [127:0]    tx_sop;
  logic [4095:0]   tx_data;
  logic [31:0]     lk_rsp_valid;
  logic [511:0]    lk_rsp_mask;
  logic            reg_ack;
  logic [31:0]     reg_rdata;
  logic [16:0]     scan_out;

  int failures = 0;
  bit core_checked = 1'b0;
  bit reg_checked = 1'b0;
  bit core_in_reset = 1'b1;
  bit reg_in_reset = 1'b1;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  initial begin
    #(REG_PHASE);
    forever #(REG_PERIOD / 2) reg_clk = !reg_clk;
  end

  // Hold every input known, valids low and every link ready
  fcu_top dut (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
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
    .reg_req      (reg_req),
    .reg_we       (1'b0),
    .reg_addr     (BITMAP_ADDRESS),
    .reg_wdata    ('0),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata)
  );

  // Return the names of the control outputs that are unknown
  function automatic string unknown_core();
    string names = "";
    if ($isunknown(tx_valid)) names = {names, " tx_valid"};
    if ($isunknown(tx_sop)) names = {names, " tx_sop"};
    if ($isunknown(lk_rsp_valid)) names = {names, " lk_rsp_valid"};
    return names;
  endfunction

  function automatic string unknown_register();
    string names = "";
    if ($isunknown(reg_ack)) names = {names, " reg_ack"};
    if ($isunknown(reg_rdata)) names = {names, " reg_rdata"};
    return names;
  endfunction

  // Check the core outputs before each rising edge, once the reset has reached them
  always @(negedge core_clk) begin
    if (core_checked) begin
      automatic string names = unknown_core();
      if (names != "") begin
        $error("reset_top: unknown at %0t:%s", $realtime, names);
        failures++;
      end
      if (core_in_reset && (tx_valid !== '0 || lk_rsp_valid !== '0)) begin
        $error("reset_top: a valid is high in reset at %0t", $realtime);
        failures++;
      end
      for (int port = 0; port < PORTS; port++) begin
        if (lk_rsp_valid[port] === 1'b1 && $isunknown(lk_rsp_mask[16*port +: 16])) begin
          $error("reset_top: lookup port %0d answers with an unknown mask at %0t", port, $realtime);
          failures++;
        end
      end
      for (int link = 0; link < 128; link++) begin
        if (tx_valid[link] === 1'b1 && $isunknown(tx_data[32*link +: 32])) begin
          $error("reset_top: link %0d offers an unknown beat at %0t", link, $realtime);
          failures++;
        end
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_checked) begin
      automatic string names = unknown_register();
      if (names != "") begin
        $error("reset_top: unknown at %0t:%s", $realtime, names);
        failures++;
      end
      if (reg_in_reset && reg_ack !== 1'b0) begin
        $error("reset_top: reg_ack is high in reset at %0t", $realtime);
        failures++;
      end
    end
  end

  // Core reset
  initial begin
    automatic int lookups = 0;
    automatic int answers = 0;
    automatic int beats = 0;

    // See the outputs unknown before any edge, which shows that the run began from X
    #(CORE_PERIOD / 4);
    if (unknown_core() == "" || unknown_register() == "") begin
      $error("reset_top: outputs are known before any edge, so the run did not start from X");
      failures++;
    end
    $display("reset_top: unknown at the start:%s%s", unknown_core(), unknown_register());

    $display("reset_top: rst_n low for %0d core_clk cycles", RESET_CYCLES);
    for (int edge_count = 1; edge_count <= RESET_CYCLES + AFTER_CYCLES; edge_count++) begin
      @(posedge core_clk);
      if (edge_count == RESET_LATENCY + 1) core_checked = 1'b1;
      if (edge_count == RESET_CYCLES + RESET_LATENCY + 1) core_in_reset = 1'b0;
      @(negedge core_clk);
      if (edge_count == RESET_CYCLES) begin
        rst_n = 1'b1;
        $display("reset_top: rst_n released after edge %0d", edge_count);
      end

      // Look up every group on every port from the first cycle out of reset
      lk_req_valid = lookups < 64 && edge_count >= RESET_CYCLES + RESET_LATENCY ? '1 : '0;
      for (int port = 0; port < PORTS; port++) begin
        lk_req_group[6*port +: 6] = 6'(lookups + port % 4);
      end
      lookups += lk_req_valid[0] ? 4 : 0;
      answers += $countones(lk_rsp_valid);
      beats += $countones(tx_valid & tx_sop);
    end

    // Require that lookups and cells came out, so that their data were checked
    if (answers < 16 * PORTS) begin
      $error("reset_top: %0d of %0d lookups answered", answers, 16 * PORTS);
      failures++;
    end
    if (beats < 128) begin
      $error("reset_top: %0d first beats offered, fewer than one a link", beats);
      failures++;
    end
    $display("reset_top: %0d lookups answered, %0d first beats offered", answers, beats);

    if (failures == 0) $display("RESET PASS");
    else $display("RESET FAIL, %0d faults", failures);
    $finish;
  end

  // Register port reset, then one bitmap read in the first cycle out of reset
  initial begin
    $display("reset_top: reg_rst_n low for %0d reg_clk cycles", REG_RESET_CYCLES);
    for (int edge_count = 1; edge_count <= REG_RESET_CYCLES; edge_count++) begin
      @(posedge reg_clk);
      if (edge_count == REG_RESET_LATENCY + 1) reg_checked = 1'b1;
      @(negedge reg_clk);
    end
    reg_rst_n = 1'b1;
    $display("reset_top: reg_rst_n released");
    reg_req = 1'b1;
    repeat (REG_RESET_LATENCY) @(posedge reg_clk);
    reg_in_reset = 1'b0;
    fork
      begin
        @(posedge reg_clk iff reg_ack === 1'b1);
        $display("reset_top: bitmap word 0 reads %h", reg_rdata);
      end
      begin
        repeat (ACK_CYCLES) @(posedge reg_clk);
        $error("reset_top: no acknowledge in %0d reg_clk cycles", ACK_CYCLES);
        failures++;
      end
    join_any
    disable fork;
    @(negedge reg_clk);
    reg_req = 1'b0;
  end

endmodule
