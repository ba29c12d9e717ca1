// Link transmit slice

module fcu_tx_link
  import fcu_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic [STORE_BEATS-1:0][BEAT_W-1:0]  store,
  input  logic [BEAT_W-1:0]                   first_beat,
  input  logic                                start_window,
  input  logic                                newest_half,
  input  logic                                wrote,
  input  logic                                wrote_first,
  input  logic [3:0]                          wrote_slot,
  input  logic                                window_closed,
  input  logic                                tx_ready,
  output logic                                tx_valid,
  output logic                                tx_sop,
  output logic [BEAT_W-1:0]                   tx_data,
  output logic                                drop
);

  logic              read_half;
  logic [2:0]        next_beat;
  logic              invalid;
  logic              on_newest;
  logic              drop_held;
  logic              last;
  logic              boundary;
  logic              start;
  logic              advance;
  logic              overwritten;
  logic              dropped;
  logic              invalidated;
  logic [BEAT_W-1:0] next_data;

  // Decide the cell boundary from tx_ready in this cycle
  // The read position wraps to 0 once beat 7 is loaded, so 0 marks the last beat on offer.
  assign last = next_beat == 3'd0;
  assign boundary = !tx_valid || (tx_ready && last);
  assign start = boundary && start_window;
  assign advance = tx_valid && tx_ready && !last;

  // Detect the stream overwriting the beat this link needs next
  // The registered write slot shows it a cycle late. A beat loaded at the edge that overwrites
  // its slot is still the old beat, so only a later load finds the cell broken.
  assign overwritten = wrote
                    && !on_newest
                    && tx_valid
                    && !last
                    && wrote_slot == {read_half, next_beat};

  // Read the next beat and spoil the check of a broken cell
  always_comb begin
    next_data = store[{read_half, next_beat}];
    if (next_beat == 3'd7 && (invalid || overwritten)) begin
      next_data[BEAT_W-1:8] = ~next_data[BEAT_W-1:8];
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (reset) begin
      tx_valid <= 1'b0;
      tx_sop <= 1'b0;
      tx_data <= '0;
    end else if (start) begin
      tx_valid <= 1'b1;
      tx_sop <= 1'b1;
      tx_data <= first_beat;
    end else if (advance) begin
      tx_sop <= 1'b0;
      tx_data <= next_data;
    end else if (tx_ready) begin
      tx_valid <= 1'b0;
    end
  end

  // Read position
  always_ff @(posedge clk) begin
    if (reset) begin
      read_half <= 1'b0;
      next_beat <= 3'd0;
    end else if (start) begin
      read_half <= newest_half;
      next_beat <= 3'd1;
    end else if (advance) begin
      next_beat <= next_beat + 3'd1;
    end
  end

  // Track whether this link carries the newest cell
  always_ff @(posedge clk) begin
    if (reset) begin
      on_newest <= 1'b0;
    end else if (start) begin
      on_newest <= 1'b1;
    end else if (wrote_first) begin
      on_newest <= 1'b0;
    end
  end

  // Mark a cell whose unread beat was overwritten
  always_ff @(posedge clk) begin
    if (reset || start) begin
      invalid <= 1'b0;
    end else if (overwritten) begin
      invalid <= 1'b1;
    end
  end

  // Report one drop per cycle and hold a second
  // A third never meets them, because window closings are eight cycles apart and a cell is invalidated once.
  assign dropped = window_closed && !on_newest;
  assign invalidated = overwritten && !invalid;

  always_ff @(posedge clk) begin
    if (reset) begin
      drop <= 1'b0;
      drop_held <= 1'b0;
    end else begin
      drop <= dropped || invalidated || drop_held;
      drop_held <= (dropped && invalidated) || (drop_held && (dropped || invalidated));
    end
  end

endmodule
