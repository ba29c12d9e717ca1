// Cell inject

module fcu_cell_inject
  import fcu_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,
  input  logic                              fs_valid,
  input  logic                              fs_sop,
  input  logic [BEAT_W-1:0]                 fs_data,
  input  logic [NUM_LINKS-1:0]              tx_ready,
  output logic [NUM_LINKS-1:0]              tx_valid,
  output logic [NUM_LINKS-1:0]              tx_sop,
  output logic [NUM_LINKS-1:0][BEAT_W-1:0]  tx_data,
  output logic [COUNT_W-1:0]                st_drop
);

  logic                               newest_half;
  logic [3:0]                         stored;
  logic                               write_first;
  logic                               write_next;
  logic [3:0]                         write_slot;
  logic [3:0]                         stored_next;
  logic                               wrote;
  logic                               wrote_first;
  logic [3:0]                         wrote_slot;
  logic                               start_window;
  logic                               window_closed;
  logic [STORE_BEATS-1:0]             slot_enable;
  logic [STORE_BEATS-1:0]             slot_clk;
  logic [STORE_BEATS-1:0][BEAT_W-1:0] store;
  logic [BEAT_W-1:0]                  first_beat;
  logic [NUM_LINKS-1:0]               drop;

  // Address the store straight from the spine ports, since the store is the stream's input register
  assign write_first = fs_valid && fs_sop;
  assign write_next = fs_valid && !fs_sop && stored != 4'd0 && stored != 4'd8;
  assign write_slot = write_first ? {!newest_half, 3'd0} : {newest_half, stored[2:0]};

  always_comb begin
    stored_next = stored;
    if (write_first) begin
      stored_next = 4'd1;
    end else if (write_next) begin
      stored_next = stored + 4'd1;
    end
  end

  // Write state
  always_ff @(posedge clk) begin
    if (reset) begin
      newest_half <= 1'b0;
      stored <= 4'd0;
      start_window <= 1'b0;
      wrote <= 1'b0;
      wrote_first <= 1'b0;
      wrote_slot <= 4'd0;
      window_closed <= 1'b0;
    end else begin
      if (write_first) begin
        newest_half <= !newest_half;
      end
      stored <= stored_next;
      start_window <= stored_next != 4'd0 && stored_next <= 4'd5;
      wrote <= write_first || write_next;
      wrote_first <= write_first;
      wrote_slot <= write_slot;
      window_closed <= write_next && stored == 4'd5;
    end
  end

  // Store, gated per beat position
  for (genvar s = 0; s < STORE_BEATS; s++) begin : g_slot
    logic [BEAT_W-1:0] value;

    assign slot_enable[s] = reset || ((write_first || write_next) && write_slot == 4'(s));

    fcu_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_enable[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[s])
    );

    always_ff @(posedge slot_clk[s]) begin
      if (reset) begin
        value <= '0;
      end else begin
        value <= fs_data;
      end
    end

    assign store[s] = value;
  end

  // Select beat 0 of the newest cell for links that start
  assign first_beat = store[{newest_half, 3'd0}];

  // Link slices
  for (genvar l = 0; l < NUM_LINKS; l++) begin : g_link
    fcu_tx_link u_link (
      .clk           (clk),
      .reset         (reset),
      .store         (store),
      .first_beat    (first_beat),
      .start_window  (start_window),
      .newest_half   (newest_half),
      .wrote         (wrote),
      .wrote_first   (wrote_first),
      .wrote_slot    (wrote_slot),
      .window_closed (window_closed),
      .tx_ready      (tx_ready[l]),
      .tx_valid      (tx_valid[l]),
      .tx_sop        (tx_sop[l]),
      .tx_data       (tx_data[l]),
      .drop          (drop[l])
    );
  end

  // Count drops
  fcu_link_count u_drop_count (
    .clk    (clk),
    .reset  (reset),
    .events (drop),
    .count  (st_drop)
  );

endmodule
