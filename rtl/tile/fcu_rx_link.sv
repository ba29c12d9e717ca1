// Link receive slice

module fcu_rx_link
  import fcu_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         rx_valid,
  input  logic                         rx_sop,
  input  logic [BEAT_W-1:0]            rx_data,
  output logic [NUM_BASES-1:0]         base_hit,
  output logic [2*GROUPS_PER_BASE-1:0] codes,
  output logic [NUM_PRIOS-1:0]         peer_congested,
  output logic                         error
);

  logic              beat_valid;
  logic              beat_sop;
  logic [BEAT_W-1:0] beat;
  logic              open;
  logic [2:0]        index;
  logic              flow_cell;
  logic              reach_cell;
  logic [BEAT_W-1:0] check;
  logic              summary_write;
  logic              first;
  logic              middle;
  logic              final_beat;
  logic              type_flow;
  logic              type_reach;
  logic              check_match;

  // Input registers
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      beat_sop <= 1'b0;
      beat <= '0;
    end else begin
      beat_valid <= rx_valid;
      beat_sop <= rx_sop;
      beat <= rx_data;
    end
  end

  // Classify the beat
  assign first = beat_valid && beat_sop;
  assign middle = beat_valid && !beat_sop && open;
  assign final_beat = middle && index == 3'd7;
  assign type_flow = beat[31:28] == TYPE_FLOW_STATUS;
  assign type_reach = beat[31:28] == TYPE_REACH;
  assign check_match = beat[BEAT_W-1:8] == fold_check(check, beat[7:0]);

  // Cell framing
  always_ff @(posedge clk) begin
    if (reset) begin
      open <= 1'b0;
      index <= 3'd0;
      flow_cell <= 1'b0;
      reach_cell <= 1'b0;
      check <= '0;
    end else if (first) begin
      open <= 1'b1;
      index <= 3'd1;
      flow_cell <= type_flow;
      reach_cell <= type_reach;
      check <= beat;
    end else if (middle) begin
      open <= !final_beat;
      index <= index + 3'd1;
      check <= check ^ beat;
    end
  end

  // Parse register
  always_ff @(posedge clk) begin
    if (reset) begin
      base_hit <= '0;
      codes <= '0;
      summary_write <= 1'b0;
      error <= 1'b0;
    end else begin
      for (int b = 0; b < NUM_BASES; b++) begin
        base_hit[b] <= middle && reach_cell && int'(beat[31:29]) == b;
      end
      codes <= beat[2*GROUPS_PER_BASE-1:0];
      summary_write <= final_beat && flow_cell && check_match;

      // Flag a stray beat, an abandoned cell, an unknown type or a failed check
      error <= (beat_valid && !beat_sop && !open)
            || (first && open)
            || (first && !type_flow && !type_reach)
            || (final_beat && flow_cell && !check_match);
    end
  end

  // Keep each priority's congested bit of the summary, which the codes register carries
  always_ff @(posedge clk) begin
    if (reset) begin
      peer_congested <= '0;
    end else if (summary_write) begin
      for (int p = 0; p < NUM_PRIOS; p++) begin
        peer_congested[p] <= codes[2*p+1];
      end
    end
  end

endmodule
