// Tile station

module fcu_station (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,

  // tile side
  output logic         tile_rst_n,
  input  logic         st_valid,
  input  logic         st_seg,
  input  logic [63:0]  st_data,
  input  logic [4:0]   st_drop,
  input  logic [4:0]   st_rx_error,
  output logic         fs_valid,
  output logic         fs_sop,
  output logic [31:0]  fs_data,
  output logic         cfg_thr_we,
  output logic [3:0]   cfg_thr_addr,
  output logic [9:0]   cfg_thr_data,
  output logic         cfg_age_tick,

  // packer side
  output logic [1:0]   segment_written,
  input  logic [1:0]   select_a,
  input  logic [1:0]   select_b,
  input  logic [1:0]   select_c,
  input  logic [191:0] slot_chain_in,
  output logic [191:0] slot_chain_out,
  input  logic [7:0]   fold_chain_in,
  output logic [7:0]   fold_chain_out,

  // stream and configuration from the centre
  input  logic         beat_valid,
  input  logic         beat_sop,
  input  logic [31:0]  beat_data,
  input  logic         thr_we,
  input  logic [3:0]   thr_addr,
  input  logic [9:0]   thr_data,
  input  logic         age_tick,

  // register reads
  input  logic         read_bitmap,
  input  logic         read_drop,
  input  logic         read_error,
  input  logic [1:0]   read_word,
  input  logic [31:0]  read_chain_in,
  output logic [31:0]  read_chain_out
);

  logic         station_rst_n;
  logic [63:0]  status_data;
  logic [4:0]   drop_step;
  logic [4:0]   error_step;
  logic [1:0]   segment_enable;
  logic [1:0]   segment_clk;
  logic [127:0] bitmap;
  logic [191:0] slot_part;
  logic [7:0]   fold;
  logic [7:0]   level_fold;
  logic [31:0]  drop_count;
  logic [31:0]  error_count;
  logic [31:0]  bitmap_word;
  logic [31:0]  read_part;

  // Stage the reset for the tile and, matching the tile's own stage, for the station
  always_ff @(posedge clk) begin
    tile_rst_n <= rst_sync_n;
    station_rst_n <= tile_rst_n;
  end

  // Register the tile status
  always_ff @(posedge clk) begin
    if (!station_rst_n) begin
      segment_written <= '0;
      drop_step <= '0;
      error_step <= '0;
    end else begin
      segment_written[0] <= st_valid & ~st_seg;
      segment_written[1] <= st_valid & st_seg;
      drop_step <= st_drop;
      error_step <= st_rx_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!station_rst_n) begin
      status_data <= '0;
    end else if (st_valid) begin
      status_data <= st_data;
    end
  end

  // Bitmap segments
  // The reset opens each gate and loads status_data, which the reset has cleared one edge
  // earlier, so the segment flops need no reset gate of their own.
  for (genvar s = 0; s < 2; s++) begin : g_segment
    logic [63:0] segment;

    assign segment_enable[s] = segment_written[s] | ~station_rst_n;

    fcu_clock_gate u_gate (
      .clk         (clk),
      .enable      (segment_enable[s]),
      .test_enable (scan_en),
      .gated_clk   (segment_clk[s])
    );

    always_ff @(posedge segment_clk[s]) begin
      segment <= status_data;
    end

    assign bitmap[64*s +: 64] = segment;
  end

  // Select this station's share of the three slots
  assign slot_part[63:0] = ({64{select_a[0]}} & bitmap[63:0]) | ({64{select_a[1]}} & bitmap[127:64]);
  assign slot_part[127:64] = ({64{select_b[0]}} & bitmap[63:0]) | ({64{select_b[1]}} & bitmap[127:64]);
  assign slot_part[191:128] = ({64{select_c[0]}} & bitmap[63:0]) | ({64{select_c[1]}} & bitmap[127:64]);

  // Add this station's share to the slots from the stations before it
  assign slot_chain_out = slot_chain_in | slot_part;

  // Fold the level bits by priority and pair
  always_comb begin
    fold = '0;
    for (int i = 0; i < 16; i++) begin
      fold = fold | bitmap[8*i +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (!station_rst_n) begin
      level_fold <= '0;
    end else begin
      level_fold <= fold;
    end
  end

  // Add the fold to those of the stations before this one
  assign fold_chain_out = fold_chain_in | level_fold;

  // Drop and error counters
  fcu_event_counter #(.STEP_W(5)) u_drop_counter (
    .clk   (clk),
    .rst_n (station_rst_n),
    .step  (drop_step),
    .count (drop_count)
  );

  fcu_event_counter #(.STEP_W(5)) u_error_counter (
    .clk   (clk),
    .rst_n (station_rst_n),
    .step  (error_step),
    .count (error_count)
  );

  // Register the word for a register read
  // The read selects are high only in the cycle that executes an access, so the word is 0 at other times.
  assign bitmap_word = bitmap[32*read_word +: 32];

  always_ff @(posedge clk) begin
    if (!station_rst_n) begin
      read_part <= '0;
    end else begin
      read_part <= ({32{read_bitmap}} & bitmap_word) | ({32{read_drop}} & drop_count) | ({32{read_error}} & error_count);
    end
  end

  // Add the word to those of the stations before this one
  assign read_chain_out = read_chain_in | read_part;

  // Register the stream and the configuration for the tile
  always_ff @(posedge clk) begin
    if (!station_rst_n) begin
      fs_valid <= 1'b0;
      fs_sop <= 1'b0;
      cfg_thr_we <= 1'b0;
      cfg_age_tick <= 1'b0;
    end else begin
      fs_valid <= beat_valid;
      fs_sop <= beat_sop;
      cfg_thr_we <= thr_we;
      cfg_age_tick <= age_tick;
    end
  end

  always_ff @(posedge clk) begin
    if (!station_rst_n) begin
      fs_data <= '0;
    end else if (beat_valid) begin
      fs_data <= beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!station_rst_n) begin
      cfg_thr_addr <= '0;
      cfg_thr_data <= '0;
    end else if (thr_we) begin
      cfg_thr_addr <= thr_addr;
      cfg_thr_data <= thr_data;
    end
  end

endmodule
