// Flow-status cell sender

module fcu_sender (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         broadcast_enable,
  output logic         choose,
  output logic         cell_start,
  input  logic [2:0]   slot_valid,
  input  logic [3:0]   id_a,
  input  logic [3:0]   id_b,
  input  logic [3:0]   id_c,
  input  logic [191:0] west_slots,
  input  logic [191:0] east_slots,
  input  logic [7:0]   summary,
  output logic         beat_valid,
  output logic         beat_sop,
  output logic [31:0]  beat_data,
  output logic [31:0]  cell_count,
  output logic [31:0]  segment_count
);

  logic [2:0]   beat_index;
  logic         boundary;
  logic         cell_active;
  logic [1:0]   slot_count;
  logic [191:0] slot_data;
  logic [20:0]  header;
  logic [191:0] cell_slots;
  logic [7:0]   cell_summary;
  logic [31:0]  check_xor;
  logic [31:0]  next_beat;
  logic [1:0]   segment_step;

  // Free-running beat counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= '0;
    end else begin
      beat_index <= beat_index + 3'd1;
    end
  end

  assign choose = beat_index == 3'd6;
  assign boundary = beat_index == 3'd7;
  assign cell_start = boundary & broadcast_enable;

  // Keep the cell going until the next boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_active <= 1'b0;
    end else if (boundary) begin
      cell_active <= broadcast_enable;
    end
  end

  // Count the valid slots
  assign slot_count = 2'(slot_valid[2]) + 2'(slot_valid[1]) + 2'(slot_valid[0]);

  // Join the slot values of the two halves of the spine
  assign slot_data = west_slots | east_slots;

  // Capture the cell at the boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header <= '0;
      cell_slots <= '0;
    end else if (cell_start) begin
      header <= {cell_count[3:0], slot_count, id_a, id_b, id_c, slot_valid};
      cell_slots <= slot_data;
    end
  end

  // Take the summary of the bitmap as it stood at the boundary
  // The summary pipeline runs two edges behind the bitmap, so it is sampled at beat index 1.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_summary <= '0;
    end else if (cell_active && beat_index == 3'd1) begin
      cell_summary <= summary;
    end
  end

  // Select the next beat
  always_comb begin
    case (beat_index)
      3'd0: next_beat = {fcu_pkg::TYPE_FLOW_STATUS, header, 7'h0};
      3'd1: next_beat = cell_slots[31:0];
      3'd2: next_beat = cell_slots[63:32];
      3'd3: next_beat = cell_slots[95:64];
      3'd4: next_beat = cell_slots[127:96];
      3'd5: next_beat = cell_slots[159:128];
      3'd6: next_beat = cell_slots[191:160];
      default: next_beat = {fcu_pkg::fold_check(check_xor, cell_summary), cell_summary};
    endcase
  end

  // Accumulate the check over beats 0 to 6
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_xor <= '0;
    end else if (cell_active && beat_index == 3'd0) begin
      check_xor <= next_beat;
    end else if (cell_active && !boundary) begin
      check_xor <= check_xor ^ next_beat;
    end
  end

  // Central beat register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_sop <= 1'b0;
    end else begin
      beat_valid <= cell_active;
      beat_sop <= cell_active && beat_index == 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_data <= '0;
    end else if (cell_active) begin
      beat_data <= next_beat;
    end
  end

  // Cell and segment counters
  assign segment_step = cell_start ? slot_count : 2'd0;

  fcu_event_counter #(.STEP_W(1)) u_cell_counter (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (cell_start),
    .count (cell_count)
  );

  fcu_event_counter #(.STEP_W(2)) u_segment_counter (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (segment_step),
    .count (segment_count)
  );

endmodule
