// Control and status registers

module fcu_registers (
  input  logic         clk,
  input  logic         rst_n,

  // command from the register port
  input  logic         command_valid,
  input  logic         command_we,
  input  logic [15:0]  command_addr,
  input  logic [31:0]  command_wdata,

  // counters and station reads
  input  logic [31:0]  cell_count,
  input  logic [31:0]  segment_count,
  output logic [7:0]   read_bitmap,
  output logic [7:0]   read_drop,
  output logic [7:0]   read_error,
  output logic [1:0]   read_word,
  input  logic [31:0]  read_chain_in,
  output logic [31:0]  read_chain_out,

  // settings
  output logic         broadcast_enable,
  output logic         refresh_enable,
  output logic [15:0]  age_interval,
  output logic         age_restart,
  output logic         thr_we,
  output logic [3:0]   thr_addr,
  output logic [9:0]   thr_data
);

  import fcu_pkg::*;

  logic        aligned;
  logic        hit_id;
  logic        hit_control;
  logic        hit_age;
  logic        hit_cell;
  logic        hit_segment;
  logic        hit_threshold;
  logic        hit_drop;
  logic        hit_error;
  logic        hit_bitmap;
  logic        write;
  logic [3:0]  thr_index;
  logic [9:0]  threshold [16];
  logic [31:0] id_word;
  logic [31:0] central_word;
  logic [31:0] read_part;

  // Decode the address
  assign aligned = command_addr[1:0] == 2'b00;
  assign hit_id = command_addr == ADDR_ID;
  assign hit_control = command_addr == ADDR_CONTROL;
  assign hit_age = command_addr == ADDR_AGE_INTERVAL;
  assign hit_cell = command_addr == ADDR_CELL_COUNT;
  assign hit_segment = command_addr == ADDR_SEGMENT_COUNT;
  assign hit_threshold = aligned && command_addr[15:6] == ADDR_THRESHOLD[15:6];
  assign hit_drop = aligned && command_addr[15:5] == ADDR_DROP_COUNT[15:5];
  assign hit_error = aligned && command_addr[15:5] == ADDR_ERROR_COUNT[15:5];
  assign hit_bitmap = aligned && command_addr[15:7] == ADDR_BITMAP[15:7];
  assign write = command_valid && command_we;
  assign thr_index = command_addr[5:2];

  // Address the stations in the cycle that executes the command
  for (genvar t = 0; t < 8; t++) begin : g_station_read
    assign read_bitmap[t] = command_valid && hit_bitmap && command_addr[6:4] == 3'(t);
    assign read_drop[t] = command_valid && hit_drop && command_addr[4:2] == 3'(t);
    assign read_error[t] = command_valid && hit_error && command_addr[4:2] == 3'(t);
  end

  assign read_word = command_addr[3:2];

  // Control and age interval
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      broadcast_enable <= 1'b1;
      refresh_enable <= 1'b1;
      age_interval <= AGE_INTERVAL_RESET;
    end else if (write && hit_control) begin
      broadcast_enable <= command_wdata[0];
      refresh_enable <= command_wdata[1];
    end else if (write && hit_age) begin
      age_interval <= command_wdata[15:0];
    end
  end

  assign age_restart = write && hit_age;

  // Thresholds, pair A then pair B, on then off, for each priority
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i += 4) begin
        threshold[i] <= THR_A_ON;
        threshold[i+1] <= THR_A_OFF;
        threshold[i+2] <= THR_B_ON;
        threshold[i+3] <= THR_B_OFF;
      end
    end else if (write && hit_threshold) begin
      threshold[thr_index] <= command_wdata[9:0];
    end
  end

  // Send a threshold write to every tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      thr_we <= 1'b0;
    end else begin
      thr_we <= write && hit_threshold;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      thr_addr <= '0;
      thr_data <= '0;
    end else if (write && hit_threshold) begin
      thr_addr <= thr_index;
      thr_data <= command_wdata[9:0];
    end
  end

  // Select the word of a central register
  assign id_word = {ID_CODE, 8'(NUM_GROUPS), VERSION};

  assign central_word = ({32{hit_id}} & id_word)
                      | ({32{hit_control}} & {30'h0, refresh_enable, broadcast_enable})
                      | ({32{hit_age}} & {16'h0, age_interval})
                      | ({32{hit_cell}} & cell_count)
                      | ({32{hit_segment}} & segment_count)
                      | ({32{hit_threshold}} & {22'h0, threshold[thr_index]});

  // Register it at the edge that executes the command, as the stations do
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_part <= '0;
    end else begin
      read_part <= {32{command_valid}} & central_word;
    end
  end

  // Add it to the words of the eastern stations
  assign read_chain_out = read_chain_in | read_part;

endmodule
