// Lookup

module fcu_lookup
  import fcu_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic [NUM_LOOKUPS-1:0]               lk_req_valid,
  input  logic [NUM_LOOKUPS-1:0][GROUP_W-1:0]  lk_req_group,
  input  logic [NUM_LOOKUPS-1:0][PRIO_W-1:0]   lk_req_prio,
  input  logic [NUM_LINKS-1:0][NUM_GROUPS-1:0] reachable,
  input  logic [STATUS_W-1:0]                  level,
  input  logic [NUM_LINKS-1:0][NUM_PRIOS-1:0]  peer_congested,
  output logic [NUM_LOOKUPS-1:0]               lk_rsp_valid,
  output logic [NUM_LOOKUPS-1:0][NUM_LINKS-1:0] lk_rsp_mask
);

  logic [NUM_LOOKUPS-1:0]                request_valid;
  logic [NUM_LOOKUPS-1:0][GROUP_W-1:0]   request_group;
  logic [NUM_LOOKUPS-1:0][PRIO_W-1:0]    request_prio;
  logic [NUM_LOOKUPS-1:0]                select_valid;
  logic [NUM_LINKS-1:0][NUM_LOOKUPS-1:0] select;

  // Request registers
  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= '0;
      request_group <= '0;
      request_prio <= '0;
    end else begin
      request_valid <= lk_req_valid;
      request_group <= lk_req_group;
      request_prio <= lk_req_prio;
    end
  end

  // Select each port's bit in every link column
  for (genvar l = 0; l < NUM_LINKS; l++) begin : g_column
    logic [2**GROUP_W-1:0]  row;
    logic [NUM_LOOKUPS-1:0] bits;

    // Pad the row so that a group at or above NUM_GROUPS reads 0
    assign row = (2**GROUP_W)'(reachable[l]);

    always_ff @(posedge clk) begin
      for (int p = 0; p < NUM_LOOKUPS; p++) begin
        if (reset) begin
          bits[p] <= 1'b0;
        end else begin
          bits[p] <= request_valid[p]
                  && row[request_group[p]]
                  && !level[2*(NUM_PRIOS*l + int'(request_prio[p])) + 1]
                  && !peer_congested[l][request_prio[p]];
        end
      end
    end

    assign select[l] = bits;
  end

  // Carry the valid bits alongside
  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= '0;
    end else begin
      select_valid <= request_valid;
    end
  end

  // Gather the columns into the result registers
  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_LOOKUPS; p++) begin
      if (reset) begin
        lk_rsp_valid[p] <= 1'b0;
        lk_rsp_mask[p] <= '0;
      end else begin
        lk_rsp_valid[p] <= select_valid[p];
        for (int l = 0; l < NUM_LINKS; l++) begin
          lk_rsp_mask[p][l] <= select[l][p];
        end
      end
    end
  end

endmodule
