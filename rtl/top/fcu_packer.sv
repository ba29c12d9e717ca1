// Segment packer

module fcu_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] segment_written,
  input  logic        refresh_enable,
  input  logic        choose,
  input  logic        cell_start,
  output logic [15:0] select_a,
  output logic [15:0] select_b,
  output logic [15:0] select_c,
  output logic [2:0]  slot_valid,
  output logic [3:0]  id_a,
  output logic [3:0]  id_b,
  output logic [3:0]  id_c
);

  logic        refresh_slot;
  logic [15:0] pending;
  logic [15:0] pending_next;
  logic [15:0] taken;
  logic [4:0]  refresh_step;
  logic [3:0]  repeat_segment;
  logic [3:0]  refresh_segment;
  logic [15:0] refresh_select;
  logic [15:0] search_first;
  logic [15:0] candidate;
  logic [31:0] order;
  logic [31:0] at_least_1;
  logic [31:0] at_least_2;
  logic [31:0] at_least_3;
  logic [31:0] previous_1;
  logic [31:0] previous_2;
  logic [31:0] previous_3;
  logic [31:0] ahead_1;
  logic [31:0] ahead_2;
  logic [31:0] ahead_3;
  logic [31:0] pick_a;
  logic [31:0] pick_b;
  logic [31:0] pick_c;
  logic [3:0]  last_taken;
  logic [3:0]  last_segment;

  // Encode a one-hot segment select
  function automatic logic [3:0] segment_id(input logic [15:0] select);
    logic [3:0] id;
    id = '0;
    for (int i = 0; i < 16; i++) begin
      id = id | ({4{select[i]}} & 4'(i));
    end
    return id;
  endfunction

  // Pending flags
  // A segment written at the boundary edge stays pending, since its new value is not in the cell.
  assign taken = cell_start ? (select_a | select_b | select_c) : '0;
  assign pending_next = (pending & ~taken) | segment_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= pending_next;
    end
  end

  // Refresh sequence of 17 cells
  assign refresh_segment = refresh_step[4] ? repeat_segment : refresh_step[3:0];
  assign refresh_select = 16'(1) << refresh_segment;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refresh_step <= '0;
      repeat_segment <= '0;
    end else if (cell_start && refresh_slot) begin
      if (refresh_step[4]) begin
        refresh_step <= '0;
        repeat_segment <= repeat_segment + 4'd1;
      end else begin
        refresh_step <= refresh_step + 5'd1;
      end
    end
  end

  // Order the candidates for the round robin
  // Segments above the last one taken come first, the rest follow in the upper half.
  assign search_first[0] = 1'b0;

  for (genvar i = 1; i < 16; i++) begin : g_search_first
    assign search_first[i] = 4'(i) > last_segment;
  end

  assign candidate = pending_next & ~(refresh_enable ? refresh_select : 16'h0);
  assign order = {candidate & ~search_first, candidate & search_first};

  // Count the candidates up to each position, saturating at three
  always_comb begin
    at_least_1 = order;
    at_least_2 = '0;
    at_least_3 = '0;
    for (int span = 1; span < 32; span = span * 2) begin
      previous_1 = at_least_1;
      previous_2 = at_least_2;
      previous_3 = at_least_3;
      for (int i = span; i < 32; i++) begin
        at_least_1[i] = previous_1[i] | previous_1[i-span];
        at_least_2[i] = previous_2[i] | previous_2[i-span] | (previous_1[i] & previous_1[i-span]);
        at_least_3[i] = previous_3[i] | previous_3[i-span] | (previous_2[i] & previous_1[i-span]) | (previous_1[i] & previous_2[i-span]);
      end
    end
  end

  // Pick the first three candidates
  assign ahead_1 = {at_least_1[30:0], 1'b0};
  assign ahead_2 = {at_least_2[30:0], 1'b0};
  assign ahead_3 = {at_least_3[30:0], 1'b0};
  assign pick_a = order & ~ahead_1;
  assign pick_b = order & ahead_1 & ~ahead_2;
  assign pick_c = order & ahead_2 & ~ahead_3;

  // Register the choice in the cycle before the boundary
  // It is made from pending_next, so a segment written at this edge is still chosen, and the
  // stations then select the values in the boundary cycle from registered selects.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_a <= '0;
      select_b <= '0;
      select_c <= '0;
      refresh_slot <= 1'b0;
    end else if (choose) begin
      select_a <= pick_a[15:0] | pick_a[31:16];
      select_b <= pick_b[15:0] | pick_b[31:16];
      select_c <= refresh_enable ? refresh_select : (pick_c[15:0] | pick_c[31:16]);
      refresh_slot <= refresh_enable;
    end
  end

  // Encode the chosen slots
  assign slot_valid = {select_a != '0, select_b != '0, select_c != '0};
  assign id_a = segment_id(select_a);
  assign id_b = segment_id(select_b);
  assign id_c = segment_id(select_c);

  // Find the last segment taken from the pending set
  always_comb begin
    if (!refresh_slot && slot_valid[0]) begin
      last_taken = id_c;
    end else if (slot_valid[1]) begin
      last_taken = id_b;
    end else begin
      last_taken = id_a;
    end
  end

  // Start the next search after it
  // After reset the search starts at segment 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_segment <= 4'd15;
    end else if (cell_start && slot_valid[2]) begin
      last_segment <= last_taken;
    end
  end

endmodule
