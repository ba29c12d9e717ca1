// Status builder

module fcu_status_builder
  import fcu_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic [STATUS_W-1:0] level,
  output logic                st_valid,
  output logic                st_seg,
  output logic [SEG_W-1:0]    st_data
);

  logic [1:0][SEG_W-1:0] status;
  logic [1:0][SEG_W-1:0] sent;
  logic [1:0]            differ;
  logic                  last_seg;
  logic                  send;
  logic                  pick;

  assign status = level;

  // Pick a differing segment, the other one first when both differ
  assign differ[0] = status[0] != sent[0];
  assign differ[1] = status[1] != sent[1];
  assign send = differ[0] || differ[1];
  assign pick = differ[1] && (!differ[0] || !last_seg);

  // Segment output
  always_ff @(posedge clk) begin
    if (reset) begin
      st_valid <= 1'b0;
      st_seg <= 1'b0;
      st_data <= '0;
      last_seg <= 1'b1;
    end else begin
      st_valid <= send;
      st_seg <= pick;
      st_data <= status[pick];
      if (send) begin
        last_seg <= pick;
      end
    end
  end

  // Last-sent copies
  for (genvar s = 0; s < 2; s++) begin : g_sent
    always_ff @(posedge clk) begin
      if (reset) begin
        sent[s] <= '0;
      end else if (send && pick == 1'(s)) begin
        sent[s] <= status[s];
      end
    end
  end

endmodule
