// Workload replay on the final netlists

module fcu_activity_replay;
  timeunit 1ps;
  timeprecision 1ps;

  logic          core_clk = 1'b0;
  logic          reg_clk = 1'b0;
  logic          rst_n;
  logic          reg_rst_n;
  logic          scan_en;
  logic [16:0]   scan_in;
  logic [16:0]   scan_out;
  logic [127:0]  rx_valid;
  logic [127:0]  rx_sop;
  logic [4095:0] rx_data;
  logic [127:0]  tx_valid;
  logic [127:0]  tx_sop;
  logic [4095:0] tx_data;
  logic [127:0]  tx_ready;
  logic [5119:0] qd_depth;
  logic [31:0]   lk_req_valid;
  logic [191:0]  lk_req_group;
  logic [63:0]   lk_req_prio;
  logic [31:0]   lk_rsp_valid;
  logic [511:0]  lk_rsp_mask;
  logic          reg_req;
  logic          reg_we;
  logic [15:0]   reg_addr;
  logic [31:0]   reg_wdata;
  logic          reg_ack;
  logic [31:0]   reg_rdata;

  fcu_top dut (.*);

  // Compare outputs only once the core reset has been released this long, since the first cycles start
  // from each model's own power-up state
  localparam int SETTLE_CYCLES = 32;

  int file;
  string path;
  string saif;
  bit ended;
  string kind;
  longint unsigned at;
  logic [3 + 17 + 3 * 128 - 1:0] control;
  logic [4095:0] data;
  logic [5119:0] depths;
  logic [32 + 192 + 64 + 2 + 16 + 32 - 1:0] requests;
  logic [2 * 128 - 1:0] expected_valid;
  logic [4095:0] expected_data;
  logic [32 + 512 + 1 + 32 - 1:0] expected_replies;
  logic [1:0] clocks;
  int released;
  longint compared;
  longint mismatches;

  always @(negedge core_clk) released = rst_n === 1'b1 ? released + 1 : 0;

  // Apply each recorded change at its time, and compare the outputs in the middle of each core cycle
  initial begin
    if (!$value$plusargs("stimulus=%s", path)) path = "stimulus.txt";
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "replay: can't read %s", path);
    if (!$value$plusargs("saif=%s", saif)) saif = "fcu_top.workload.saif";
    $display("replay: %s into %s", path, saif);

    // Dump the switching of every net of the block, tiles included, from time 0
    $dumpfile(saif);
    $dumpvars(0, dut);

    while (!ended && $fscanf(file, "%s %d", kind, at) == 2) begin
      if (at > $time) #(at - $time);
      case (kind)
        "c": begin
          void'($fscanf(file, "%b", clocks));
          {core_clk, reg_clk} = clocks;
        end
        "i": begin
          void'($fscanf(file, "%h %h %h %h", control, data, depths, requests));
          {rst_n, reg_rst_n, scan_en, scan_in, rx_valid, rx_sop, tx_ready} = control;
          rx_data = data;
          qd_depth = depths;
          {lk_req_valid, lk_req_group, lk_req_prio, reg_req, reg_we, reg_addr, reg_wdata} = requests;
        end
        "o": begin
          void'($fscanf(file, "%h %h %h", expected_valid, expected_data, expected_replies));
          #0;
          if (released > SETTLE_CYCLES) begin
            compared++;
            if ({tx_valid, tx_sop} !== expected_valid || tx_data !== expected_data ||
                {lk_rsp_valid, lk_rsp_mask, reg_ack, reg_rdata} !== expected_replies) begin
              mismatches++;
              if (mismatches <= 10) $display("replay: outputs differ from the capture at %0d ps", at);
            end
          end
        end
        "e": begin
          $display("replay: %0d core cycles compared, %0d mismatches, end at %0d ps", compared, mismatches, at);
          if (compared == 0 || mismatches != 0) $fatal(1, "replay: REPLAY FAIL");
          $display("REPLAY PASS");
          ended = 1;
        end
        default: $fatal(1, "replay: unreadable record '%s' at %0d ps", kind, at);
      endcase
    end
    if (!ended) $fatal(1, "replay: %s ended without its end record", path);
    $finish;
  end
endmodule
