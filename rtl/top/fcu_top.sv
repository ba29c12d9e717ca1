// Champagne-FCU block top

module fcu_top (
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic          reg_clk,
  input  logic          reg_rst_n,
  input  logic          scan_en,
  input  logic [16:0]   scan_in,
  output logic [16:0]   scan_out,
  input  logic [127:0]  rx_valid,
  input  logic [127:0]  rx_sop,
  input  logic [4095:0] rx_data,
  output logic [127:0]  tx_valid,
  output logic [127:0]  tx_sop,
  output logic [4095:0] tx_data,
  input  logic [127:0]  tx_ready,
  input  logic [5119:0] qd_depth,
  input  logic [31:0]   lk_req_valid,
  input  logic [191:0]  lk_req_group,
  input  logic [63:0]   lk_req_prio,
  output logic [31:0]   lk_rsp_valid,
  output logic [511:0]  lk_rsp_mask,
  input  logic          reg_req,
  input  logic          reg_we,
  input  logic [15:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata
);

  logic          rst_sync_n;
  logic          rst_stage_n;
  logic          core_rst_n;
  logic          reg_rst_sync_n;

  logic [15:0]   scan_chain [7];
  logic [15:0]   segment_written;
  logic [15:0]   select_a;
  logic [15:0]   select_b;
  logic [15:0]   select_c;
  logic [2:0]    slot_valid;
  logic [3:0]    id_a;
  logic [3:0]    id_b;
  logic [3:0]    id_c;
  logic [7:0]    summary;
  logic          choose;
  logic          cell_start;
  logic          beat_valid;
  logic          beat_sop;
  logic [31:0]   beat_data;
  logic [31:0]   cell_count;
  logic [31:0]   segment_count;

  logic          command_valid;
  logic          command_we;
  logic [15:0]   command_addr;
  logic [31:0]   command_wdata;
  logic [31:0]   read_centre;
  logic [7:0]    read_bitmap;
  logic [7:0]    read_drop;
  logic [7:0]    read_error;
  logic [1:0]    read_word;
  logic          broadcast_enable;
  logic          refresh_enable;
  logic [15:0]   age_interval;
  logic          age_restart;
  logic          age_tick;
  logic          thr_we;
  logic [3:0]    thr_addr;
  logic [9:0]    thr_data;

  // Tile and station links
  logic          tile_rst_n [8];
  logic          st_valid [8];
  logic          st_seg [8];
  logic [63:0]   st_data [8];
  logic [4:0]    st_drop [8];
  logic [4:0]    st_rx_error [8];
  logic          fs_valid [8];
  logic          fs_sop [8];
  logic [31:0]   fs_data [8];
  logic          cfg_thr_we [8];
  logic [3:0]    cfg_thr_addr [8];
  logic [9:0]    cfg_thr_data [8];
  logic          cfg_age_tick [8];

  // Chains along the spine
  // Each is indexed by the station that drives it. Slots and folds run from each end of the spine to the
  // centre, and read words from the east end to the register port at the west end, north before south in
  // each column.
  logic [191:0]  slot_chain [8];
  logic [7:0]    fold_chain [8];
  logic [31:0]   read_chain [8];

  // Resets
  fcu_reset_sync #(.STAGES(3)) u_core_reset_sync (
    .clk         (core_clk),
    .reset_n_in  (rst_n),
    .reset_n_out (rst_sync_n)
  );

  fcu_reset_sync #(.STAGES(2)) u_reg_reset_sync (
    .clk         (reg_clk),
    .reset_n_in  (reg_rst_n),
    .reset_n_out (reg_rst_sync_n)
  );

  // Delay the top's own reset by the two stages of the tile path
  always_ff @(posedge core_clk) begin
    rst_stage_n <= rst_sync_n;
    core_rst_n <= rst_stage_n;
  end

  // Tie the scan outputs, since the chains are stitched after placement
  assign scan_out = '0;

  // Tile 0
  fcu_station u_station_0 (
    .clk             (core_clk),
    .rst_sync_n      (rst_sync_n),
    .scan_en         (scan_en),
    .tile_rst_n      (tile_rst_n[0]),
    .st_valid        (st_valid[0]),
    .st_seg          (st_seg[0]),
    .st_data         (st_data[0]),
    .st_drop         (st_drop[0]),
    .st_rx_error     (st_rx_error[0]),
    .fs_valid        (fs_valid[0]),
    .fs_sop          (fs_sop[0]),
    .fs_data         (fs_data[0]),
    .cfg_thr_we      (cfg_thr_we[0]),
    .cfg_thr_addr    (cfg_thr_addr[0]),
    .cfg_thr_data    (cfg_thr_data[0]),
    .cfg_age_tick    (cfg_age_tick[0]),
    .segment_written (segment_written[1:0]),
    .select_a        (select_a[1:0]),
    .select_b        (select_b[1:0]),
    .select_c        (select_c[1:0]),
    .slot_chain_in   ('0),
    .slot_chain_out  (slot_chain[0]),
    .fold_chain_in   ('0),
    .fold_chain_out  (fold_chain[0]),
    .beat_valid      (beat_valid),
    .beat_sop        (beat_sop),
    .beat_data       (beat_data),
    .thr_we          (thr_we),
    .thr_addr        (thr_addr),
    .thr_data        (thr_data),
    .age_tick        (age_tick),
    .read_bitmap     (read_bitmap[0]),
    .read_drop       (read_drop[0]),
    .read_error      (read_error[0]),
    .read_word       (read_word),
    .read_chain_in   (read_chain[5]),
    .read_chain_out  (read_chain[0])
  );

  fcu_tile u_tile_0 (
    .core_clk     (core_clk),
    .rst_n        (tile_rst_n[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:0]),
    .scan_out     (scan_chain[0]),
    .rx_valid     (rx_valid[15:0]),
    .rx_sop       (rx_sop[15:0]),
    .rx_data      (rx_data[511:0]),
    .tx_valid     (tx_valid[15:0]),
    .tx_sop       (tx_sop[15:0]),
    .tx_data      (tx_data[511:0]),
    .tx_ready     (tx_ready[15:0]),
    .qd_depth     (qd_depth[639:0]),
    .lk_req_valid (lk_req_valid[3:0]),
    .lk_req_group (lk_req_group[23:0]),
    .lk_req_prio  (lk_req_prio[7:0]),
    .lk_rsp_valid (lk_rsp_valid[3:0]),
    .lk_rsp_mask  (lk_rsp_mask[63:0]),
    .st_valid     (st_valid[0]),
    .st_seg       (st_seg[0]),
    .st_data      (st_data[0]),
    .st_drop      (st_drop[0]),
    .st_rx_error  (st_rx_error[0]),
    .fs_valid     (fs_valid[0]),
    .fs_sop       (fs_sop[0]),
    .fs_data      (fs_data[0]),
    .cfg_thr_we   (cfg_thr_we[0]),
    .cfg_thr_addr (cfg_thr_addr[0]),
    .cfg_thr_data (cfg_thr_data[0]),
    .cfg_age_tick (cfg_age_tick[0])
  );

  // Tile 1
  fcu_station u_station_1 (
    .clk             (core_clk),
    .rst_sync_n      (rst_sync_n),
    .scan_en         (scan_en),
    .tile_rst_n      (tile_rst_n[1]),
    .st_valid        (st_valid[1]),
    .st_seg          (st_seg[1]),
    .st_data         (st_data[1]),
    .st_drop         (st_drop[1]),
    .st_rx_error     (st_rx_error[1]),
    .fs_valid        (fs_valid[1]),
    .fs_sop          (fs_sop[1]),
    .fs_data         (fs_data[1]),
    .cfg_thr_we      (cfg_thr_we[1]),
    .cfg_thr_addr    (cfg_thr_addr[1]),
    .cfg_thr_data    (cfg_thr_data[1]),
    .cfg_age_tick    (cfg_age_tick[1]),
    .segment_written (segment_written[3:2]),
    .select_a        (select_a[3:2]),
    .select_b        (select_b[3:2]),
    .select_c        (select_c[3:2]),
    .slot_chain_in   (slot_chain[4]),
    .slot_chain_out  (slot_chain[1]),
    .fold_chain_in   (fold_chain[4]),
    .fold_chain_out  (fold_chain[1]),
    .beat_valid      (beat_valid),
    .beat_sop        (beat_sop),
    .beat_data       (beat_data),
    .thr_we          (thr_we),
    .thr_addr        (thr_addr),
    .thr_data        (thr_data),
    .age_tick        (age_tick),
    .read_bitmap     (read_bitmap[1]),
    .read_drop       (read_drop[1]),
    .read_error      (read_error[1]),
    .read_word       (read_word),
    .read_chain_in   (read_centre),
    .read_chain_out  (read_chain[1])
  );

  fcu_tile u_tile_1 (
    .core_clk     (core_clk),
    .rst_n        (tile_rst_n[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_chain[0]),
    .scan_out     (scan_chain[1]),
    .rx_valid     (rx_valid[31:16]),
    .rx_sop       (rx_sop[31:16]),
    .rx_data      (rx_data[1023:512]),
    .tx_valid     (tx_valid[31:16]),
    .tx_sop       (tx_sop[31:16]),
    .tx_data      (tx_data[1023:512]),
    .tx_ready     (tx_ready[31:16]),
    .qd_depth     (qd_depth[1279:640]),
    .lk_req_valid (lk_req_valid[7:4]),
    .lk_req_group (lk_req_group[47:24]),
    .lk_req_prio  (lk_req_prio[15:8]),
    .lk_rsp_valid (lk_rsp_valid[7:4]),
    .lk_rsp_mask  (lk_rsp_mask[127:64]),
    .st_valid     (st_valid[1]),
    .st_seg       (st_seg[1]),
    .st_data      (st_data[1]),
    .st_drop      (st_drop[1]),
    .st_rx_error  (st_rx_error[1]),
    .fs_valid     (fs_valid[1]),
    .fs_sop       (fs_sop[1]),
    .fs_data      (fs_data[1]),
    .cfg_thr_we   (cfg_thr_we[1]),
    .cfg_thr_addr (cfg_thr_addr[1]),
    .cfg_thr_data (cfg_thr_data[1]),
    .cfg_age_tick (cfg_age_tick[1])
  );

  // Tile 2
  fcu_station u_station_2 (
    .clk             (core_clk),
    .rst_sync_n      (rst_sync_n),
    .scan_en         (scan_en),
    .tile_rst_n      (tile_rst_n[2]),
    .st_valid        (st_valid[2]),
    .st_seg          (st_seg[2]),
    .st_data         (st_data[2]),
    .st_drop         (st_drop[2]),
    .st_rx_error     (st_rx_error[2]),
    .fs_valid        (fs_valid[2]),
    .fs_sop          (fs_sop[2]),
    .fs_data         (fs_data[2]),
    .cfg_thr_we      (cfg_thr_we[2]),
    .cfg_thr_addr    (cfg_thr_addr[2]),
    .cfg_thr_data    (cfg_thr_data[2]),
    .cfg_age_tick    (cfg_age_tick[2]),
    .segment_written (segment_written[5:4]),
    .select_a        (select_a[5:4]),
    .select_b        (select_b[5:4]),
    .select_c        (select_c[5:4]),
    .slot_chain_in   (slot_chain[7]),
    .slot_chain_out  (slot_chain[2]),
    .fold_chain_in   (fold_chain[7]),
    .fold_chain_out  (fold_chain[2]),
    .beat_valid      (beat_valid),
    .beat_sop        (beat_sop),
    .beat_data       (beat_data),
    .thr_we          (thr_we),
    .thr_addr        (thr_addr),
    .thr_data        (thr_data),
    .age_tick        (age_tick),
    .read_bitmap     (read_bitmap[2]),
    .read_drop       (read_drop[2]),
    .read_error      (read_error[2]),
    .read_word       (read_word),
    .read_chain_in   (read_chain[7]),
    .read_chain_out  (read_chain[2])
  );

  fcu_tile u_tile_2 (
    .core_clk     (core_clk),
    .rst_n        (tile_rst_n[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_chain[1]),
    .scan_out     (scan_chain[2]),
    .rx_valid     (rx_valid[47:32]),
    .rx_sop       (rx_sop[47:32]),
    .rx_data      (rx_data[1535:1024]),
    .tx_valid     (tx_valid[47:32]),
    .tx_sop       (tx_sop[47:32]),
    .tx_data      (tx_data[1535:1024]),
    .tx_ready     (tx_ready[47:32]),
    .qd_depth     (qd_depth[1919:1280]),
    .lk_req_valid (lk_req_valid[11:8]),
    .lk_req_group (lk_req_group[71:48]),
    .lk_req_prio  (lk_req_prio[23:16]),
    .lk_rsp_valid (lk_rsp_valid[11:8]),
    .lk_rsp_mask  (lk_rsp_mask[191:128]),
    .st_valid     (st_valid[2]),
    .st_seg       (st_seg[2]),
    .st_data      (st_data[2]),
    .st_drop      (st_drop[2]),
    .st_rx_error  (st_rx_error[2]),
    .fs_valid     (fs_valid[2]),
    .fs_sop       (fs_sop[2]),
    .fs_data      (fs_data[2]),
    .cfg_thr_we   (cfg_thr_we[2]),
    .cfg_thr_addr (cfg_thr_addr[2]),
    .cfg_thr_data (cfg_thr_data[2]),
    .cfg_age_tick (cfg_age_tick[2])
  );

  // Tile 3
  fcu_station u_station_3 (
    .clk             (core_clk),
    .rst_sync_n      (rst_sync_n),
    .scan_en         (scan_en),
    .tile_rst_n      (tile_rst_n[3]),
    .st_valid        (st_valid[3]),
    .st_seg          (st_seg[3]),
    .st_data         (st_data[3]),
    .st_drop         (st_drop[3]),
    .st_rx_error     (st_rx_error[3]),
    .fs_valid        (fs_valid[3]),
    .fs_sop          (fs_sop[3]),
    .fs_data         (fs_data[3]),
    .cfg_thr_we      (cfg_thr_we[3]),
    .cfg_thr_addr    (cfg_thr_addr[3]),
    .cfg_thr_data    (cfg_thr_data[3]),
    .cfg_age_tick    (cfg_age_tick[3]),
    .segment_written (segment_written[7:6]),
    .select_a        (select_a[7:6]),
    .select_b        (select_b[7:6]),
    .select_c        (select_c[7:6]),
    .slot_chain_in   ('0),
    .slot_chain_out  (slot_chain[3]),
    .fold_chain_in   ('0),
    .fold_chain_out  (fold_chain[3]),
    .beat_valid      (beat_valid),
    .beat_sop        (beat_sop),
    .beat_data       (beat_data),
    .thr_we          (thr_we),
    .thr_addr        (thr_addr),
    .thr_data        (thr_data),
    .age_tick        (age_tick),
    .read_bitmap     (read_bitmap[3]),
    .read_drop       (read_drop[3]),
    .read_error      (read_error[3]),
    .read_word       (read_word),
    .read_chain_in   ('0),
    .read_chain_out  (read_chain[3])
  );

  fcu_tile u_tile_3 (
    .core_clk     (core_clk),
    .rst_n        (tile_rst_n[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_chain[2]),
    .scan_out     (scan_chain[3]),
    .rx_valid     (rx_valid[63:48]),
    .rx_sop       (rx_sop[63:48]),
    .rx_data      (rx_data[2047:1536]),
    .tx_valid     (tx_valid[63:48]),
    .tx_sop       (tx_sop[63:48]),
    .tx_data      (tx_data[2047:1536]),
    .tx_ready     (tx_ready[63:48]),
    .qd_depth     (qd_depth[2559:1920]),
    .lk_req_valid (lk_req_valid[15:12]),
    .lk_req_group (lk_req_group[95:72]),
    .lk_req_prio  (lk_req_prio[31:24]),
    .lk_rsp_valid (lk_rsp_valid[15:12]),
    .lk_rsp_mask  (lk_rsp_mask[255:192]),
    .st_valid     (st_valid[3]),
    .st_seg       (st_seg[3]),
    .st_data      (st_data[3]),
    .st_drop      (st_drop[3]),
    .st_rx_error  (st_rx_error[3]),
    .fs_valid     (fs_valid[3]),
    .fs_sop       (fs_sop[3]),
    .fs_data      (fs_data[3]),
    .cfg_thr_we   (cfg_thr_we[3]),
    .cfg_thr_addr (cfg_thr_addr[3]),
    .cfg_thr_data (cfg_thr_data[3]),
    .cfg_age_tick (cfg_age_tick[3])
  );

  // Tile 4
  fcu_station u_station_4 (
    .clk             (core_clk),
    .rst_sync_n      (rst_sync_n),
    .scan_en         (scan_en),
    .tile_rst_n      (tile_rst_n[4]),
    .st_valid        (st_valid[4]),
    .st_seg          (st_seg[4]),
    .st_data         (st_data[4]),
    .st_drop         (st_drop[4]),
    .st_rx_error     (st_rx_error[4]),
    .fs_valid        (fs_valid[4]),
    .fs_sop          (fs_sop[4]),
    .fs_data         (fs_data[4]),
    .cfg_thr_we      (cfg_thr_we[4]),
    .cfg_thr_addr    (cfg_thr_addr[4]),
    .cfg_thr_data    (cfg_thr_data[4]),
    .cfg_age_tick    (cfg_age_tick[4]),
    .segment_written (segment_written[9:8]),
    .select_a        (select_a[9:8]),
    .select_b        (select_b[9:8]),
    .select_c        (select_c[9:8]),
    .slot_chain_in   (slot_chain[0]),
    .slot_chain_out  (slot_chain[4]),
    .fold_chain_in   (fold_chain[0]),
    .fold_chain_out  (fold_chain[4]),
    .beat_valid      (beat_valid),
    .beat_sop        (beat_sop),
    .beat_data       (beat_data),
    .thr_we          (thr_we),
    .thr_addr        (thr_addr),
    .thr_data        (thr_data),
    .age_tick        (age_tick),
    .read_bitmap     (read_bitmap[4]),
    .read_drop       (read_drop[4]),
    .read_error      (read_error[4]),
    .read_word       (read_word),
    .read_chain_in   (read_chain[0]),
    .read_chain_out  (read_chain[4])
  );

  fcu_tile u_tile_4 (
    .core_clk     (core_clk),
    .rst_n        (tile_rst_n[4]),
    .scan_en      (scan_en),
    .scan_in      (scan_chain[3]),
    .scan_out     (scan_chain[4]),
    .rx_valid     (rx_valid[79:64]),
    .rx_sop       (rx_sop[79:64]),
    .rx_data      (rx_data[2559:2048]),
    .tx_valid     (tx_valid[79:64]),
    .tx_sop       (tx_sop[79:64]),
    .tx_data      (tx_data[2559:2048]),
    .tx_ready     (tx_ready[79:64]),
    .qd_depth     (qd_depth[3199:2560]),
    .lk_req_valid (lk_req_valid[19:16]),
    .lk_req_group (lk_req_group[119:96]),
    .lk_req_prio  (lk_req_prio[39:32]),
    .lk_rsp_valid (lk_rsp_valid[19:16]),
    .lk_rsp_mask  (lk_rsp_mask[319:256]),
    .st_valid     (st_valid[4]),
    .st_seg       (st_seg[4]),
    .st_data      (st_data[4]),
    .st_drop      (st_drop[4]),
    .st_rx_error  (st_rx_error[4]),
    .fs_valid     (fs_valid[4]),
    .fs_sop       (fs_sop[4]),
    .fs_data      (fs_data[4]),
    .cfg_thr_we   (cfg_thr_we[4]),
    .cfg_thr_addr (cfg_thr_addr[4]),
    .cfg_thr_data (cfg_thr_data[4]),
    .cfg_age_tick (cfg_age_tick[4])
  );

  // Tile 5
  fcu_station u_station_5 (
    .clk             (core_clk),
    .rst_sync_n      (rst_sync_n),
    .scan_en         (scan_en),
    .tile_rst_n      (tile_rst_n[5]),
    .st_valid        (st_valid[5]),
    .st_seg          (st_seg[5]),
    .st_data         (st_data[5]),
    .st_drop         (st_drop[5]),
    .st_rx_error     (st_rx_error[5]),
    .fs_valid        (fs_valid[5]),
    .fs_sop          (fs_sop[5]),
    .fs_data         (fs_data[5]),
    .cfg_thr_we      (cfg_thr_we[5]),
    .cfg_thr_addr    (cfg_thr_addr[5]),
    .cfg_thr_data    (cfg_thr_data[5]),
    .cfg_age_tick    (cfg_age_tick[5]),
    .segment_written (segment_written[11:10]),
    .select_a        (select_a[11:10]),
    .select_b        (select_b[11:10]),
    .select_c        (select_c[11:10]),
    .slot_chain_in   (slot_chain[1]),
    .slot_chain_out  (slot_chain[5]),
    .fold_chain_in   (fold_chain[1]),
    .fold_chain_out  (fold_chain[5]),
    .beat_valid      (beat_valid),
    .beat_sop        (beat_sop),
    .beat_data       (beat_data),
    .thr_we          (thr_we),
    .thr_addr        (thr_addr),
    .thr_data        (thr_data),
    .age_tick        (age_tick),
    .read_bitmap     (read_bitmap[5]),
    .read_drop       (read_drop[5]),
    .read_error      (read_error[5]),
    .read_word       (read_word),
    .read_chain_in   (read_chain[1]),
    .read_chain_out  (read_chain[5])
  );

  fcu_tile u_tile_5 (
    .core_clk     (core_clk),
    .rst_n        (tile_rst_n[5]),
    .scan_en      (scan_en),
    .scan_in      (scan_chain[4]),
    .scan_out     (scan_chain[5]),
    .rx_valid     (rx_valid[95:80]),
    .rx_sop       (rx_sop[95:80]),
    .rx_data      (rx_data[3071:2560]),
    .tx_valid     (tx_valid[95:80]),
    .tx_sop       (tx_sop[95:80]),
    .tx_data      (tx_data[3071:2560]),
    .tx_ready     (tx_ready[95:80]),
    .qd_depth     (qd_depth[3839:3200]),
    .lk_req_valid (lk_req_valid[23:20]),
    .lk_req_group (lk_req_group[143:120]),
    .lk_req_prio  (lk_req_prio[47:40]),
    .lk_rsp_valid (lk_rsp_valid[23:20]),
    .lk_rsp_mask  (lk_rsp_mask[383:320]),
    .st_valid     (st_valid[5]),
    .st_seg       (st_seg[5]),
    .st_data      (st_data[5]),
    .st_drop      (st_drop[5]),
    .st_rx_error  (st_rx_error[5]),
    .fs_valid     (fs_valid[5]),
    .fs_sop       (fs_sop[5]),
    .fs_data      (fs_data[5]),
    .cfg_thr_we   (cfg_thr_we[5]),
    .cfg_thr_addr (cfg_thr_addr[5]),
    .cfg_thr_data (cfg_thr_data[5]),
    .cfg_age_tick (cfg_age_tick[5])
  );

  // Tile 6
  fcu_station u_station_6 (
    .clk             (core_clk),
    .rst_sync_n      (rst_sync_n),
    .scan_en         (scan_en),
    .tile_rst_n      (tile_rst_n[6]),
    .st_valid        (st_valid[6]),
    .st_seg          (st_seg[6]),
    .st_data         (st_data[6]),
    .st_drop         (st_drop[6]),
    .st_rx_error     (st_rx_error[6]),
    .fs_valid        (fs_valid[6]),
    .fs_sop          (fs_sop[6]),
    .fs_data         (fs_data[6]),
    .cfg_thr_we      (cfg_thr_we[6]),
    .cfg_thr_addr    (cfg_thr_addr[6]),
    .cfg_thr_data    (cfg_thr_data[6]),
    .cfg_age_tick    (cfg_age_tick[6]),
    .segment_written (segment_written[13:12]),
    .select_a        (select_a[13:12]),
    .select_b        (select_b[13:12]),
    .select_c        (select_c[13:12]),
    .slot_chain_in   (slot_chain[2]),
    .slot_chain_out  (slot_chain[6]),
    .fold_chain_in   (fold_chain[2]),
    .fold_chain_out  (fold_chain[6]),
    .beat_valid      (beat_valid),
    .beat_sop        (beat_sop),
    .beat_data       (beat_data),
    .thr_we          (thr_we),
    .thr_addr        (thr_addr),
    .thr_data        (thr_data),
    .age_tick        (age_tick),
    .read_bitmap     (read_bitmap[6]),
    .read_drop       (read_drop[6]),
    .read_error      (read_error[6]),
    .read_word       (read_word),
    .read_chain_in   (read_chain[2]),
    .read_chain_out  (read_chain[6])
  );

  fcu_tile u_tile_6 (
    .core_clk     (core_clk),
    .rst_n        (tile_rst_n[6]),
    .scan_en      (scan_en),
    .scan_in      (scan_chain[5]),
    .scan_out     (scan_chain[6]),
    .rx_valid     (rx_valid[111:96]),
    .rx_sop       (rx_sop[111:96]),
    .rx_data      (rx_data[3583:3072]),
    .tx_valid     (tx_valid[111:96]),
    .tx_sop       (tx_sop[111:96]),
    .tx_data      (tx_data[3583:3072]),
    .tx_ready     (tx_ready[111:96]),
    .qd_depth     (qd_depth[4479:3840]),
    .lk_req_valid (lk_req_valid[27:24]),
    .lk_req_group (lk_req_group[167:144]),
    .lk_req_prio  (lk_req_prio[55:48]),
    .lk_rsp_valid (lk_rsp_valid[27:24]),
    .lk_rsp_mask  (lk_rsp_mask[447:384]),
    .st_valid     (st_valid[6]),
    .st_seg       (st_seg[6]),
    .st_data      (st_data[6]),
    .st_drop      (st_drop[6]),
    .st_rx_error  (st_rx_error[6]),
    .fs_valid     (fs_valid[6]),
    .fs_sop       (fs_sop[6]),
    .fs_data      (fs_data[6]),
    .cfg_thr_we   (cfg_thr_we[6]),
    .cfg_thr_addr (cfg_thr_addr[6]),
    .cfg_thr_data (cfg_thr_data[6]),
    .cfg_age_tick (cfg_age_tick[6])
  );

  // Tile 7
  fcu_station u_station_7 (
    .clk             (core_clk),
    .rst_sync_n      (rst_sync_n),
    .scan_en         (scan_en),
    .tile_rst_n      (tile_rst_n[7]),
    .st_valid        (st_valid[7]),
    .st_seg          (st_seg[7]),
    .st_data         (st_data[7]),
    .st_drop         (st_drop[7]),
    .st_rx_error     (st_rx_error[7]),
    .fs_valid        (fs_valid[7]),
    .fs_sop          (fs_sop[7]),
    .fs_data         (fs_data[7]),
    .cfg_thr_we      (cfg_thr_we[7]),
    .cfg_thr_addr    (cfg_thr_addr[7]),
    .cfg_thr_data    (cfg_thr_data[7]),
    .cfg_age_tick    (cfg_age_tick[7]),
    .segment_written (segment_written[15:14]),
    .select_a        (select_a[15:14]),
    .select_b        (select_b[15:14]),
    .select_c        (select_c[15:14]),
    .slot_chain_in   (slot_chain[3]),
    .slot_chain_out  (slot_chain[7]),
    .fold_chain_in   (fold_chain[3]),
    .fold_chain_out  (fold_chain[7]),
    .beat_valid      (beat_valid),
    .beat_sop        (beat_sop),
    .beat_data       (beat_data),
    .thr_we          (thr_we),
    .thr_addr        (thr_addr),
    .thr_data        (thr_data),
    .age_tick        (age_tick),
    .read_bitmap     (read_bitmap[7]),
    .read_drop       (read_drop[7]),
    .read_error      (read_error[7]),
    .read_word       (read_word),
    .read_chain_in   (read_chain[3]),
    .read_chain_out  (read_chain[7])
  );

  fcu_tile u_tile_7 (
    .core_clk     (core_clk),
    .rst_n        (tile_rst_n[7]),
    .scan_en      (scan_en),
    .scan_in      (scan_chain[6]),
    .scan_out     (),
    .rx_valid     (rx_valid[127:112]),
    .rx_sop       (rx_sop[127:112]),
    .rx_data      (rx_data[4095:3584]),
    .tx_valid     (tx_valid[127:112]),
    .tx_sop       (tx_sop[127:112]),
    .tx_data      (tx_data[4095:3584]),
    .tx_ready     (tx_ready[127:112]),
    .qd_depth     (qd_depth[5119:4480]),
    .lk_req_valid (lk_req_valid[31:28]),
    .lk_req_group (lk_req_group[191:168]),
    .lk_req_prio  (lk_req_prio[63:56]),
    .lk_rsp_valid (lk_rsp_valid[31:28]),
    .lk_rsp_mask  (lk_rsp_mask[511:448]),
    .st_valid     (st_valid[7]),
    .st_seg       (st_seg[7]),
    .st_data      (st_data[7]),
    .st_drop      (st_drop[7]),
    .st_rx_error  (st_rx_error[7]),
    .fs_valid     (fs_valid[7]),
    .fs_sop       (fs_sop[7]),
    .fs_data      (fs_data[7]),
    .cfg_thr_we   (cfg_thr_we[7]),
    .cfg_thr_addr (cfg_thr_addr[7]),
    .cfg_thr_data (cfg_thr_data[7]),
    .cfg_age_tick (cfg_age_tick[7])
  );

  // Packer and cell sender
  fcu_packer u_packer (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .segment_written (segment_written),
    .refresh_enable  (refresh_enable),
    .choose          (choose),
    .cell_start      (cell_start),
    .select_a        (select_a),
    .select_b        (select_b),
    .select_c        (select_c),
    .slot_valid      (slot_valid),
    .id_a            (id_a),
    .id_b            (id_b),
    .id_c            (id_c)
  );

  fcu_summary u_summary (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .west_fold   (fold_chain[5]),
    .east_fold   (fold_chain[6]),
    .summary     (summary)
  );

  fcu_sender u_sender (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .broadcast_enable (broadcast_enable),
    .choose           (choose),
    .cell_start       (cell_start),
    .slot_valid       (slot_valid),
    .id_a             (id_a),
    .id_b             (id_b),
    .id_c             (id_c),
    .west_slots       (slot_chain[5]),
    .east_slots       (slot_chain[6]),
    .summary          (summary),
    .beat_valid       (beat_valid),
    .beat_sop         (beat_sop),
    .beat_data        (beat_data),
    .cell_count       (cell_count),
    .segment_count    (segment_count)
  );

  // Registers, age tick and register port
  fcu_registers u_registers (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .command_valid    (command_valid),
    .command_we       (command_we),
    .command_addr     (command_addr),
    .command_wdata    (command_wdata),
    .cell_count       (cell_count),
    .segment_count    (segment_count),
    .read_bitmap      (read_bitmap),
    .read_drop        (read_drop),
    .read_error       (read_error),
    .read_word        (read_word),
    .read_chain_in    (read_chain[6]),
    .read_chain_out   (read_centre),
    .broadcast_enable (broadcast_enable),
    .refresh_enable   (refresh_enable),
    .age_interval     (age_interval),
    .age_restart      (age_restart),
    .thr_we           (thr_we),
    .thr_addr         (thr_addr),
    .thr_data         (thr_data)
  );

  fcu_age_tick u_age_tick (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .interval (age_interval),
    .restart  (age_restart),
    .tick     (age_tick)
  );

  fcu_reg_port u_reg_port (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_sync_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .command_valid (command_valid),
    .command_we    (command_we),
    .command_addr  (command_addr),
    .command_wdata (command_wdata),
    .read_data     (read_chain[4])
  );

endmodule
