// Depth compare

module fcu_depth_compare
  import fcu_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic [NUM_QUEUES-1:0][DEPTH_W-1:0]  qd_depth,
  input  logic                                cfg_thr_we,
  input  logic [3:0]                          cfg_thr_addr,
  input  logic [DEPTH_W-1:0]                  cfg_thr_data,
  output logic [STATUS_W-1:0]                 level
);

  logic                               write_enable;
  logic [3:0]                         write_index;
  logic [DEPTH_W-1:0]                 write_value;
  logic [15:0][DEPTH_W-1:0]           threshold;
  logic [NUM_QUEUES-1:0][DEPTH_W-1:0] depth;

  // Threshold write registers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable <= 1'b0;
      write_index <= '0;
      write_value <= '0;
    end else begin
      write_enable <= cfg_thr_we;
      write_index <= cfg_thr_addr;
      write_value <= cfg_thr_data;
    end
  end

  // Thresholds, indexed by priority, pair and on or off
  for (genvar i = 0; i < 16; i++) begin : g_threshold
    localparam bit PAIR_B = (i / 2) % 2 == 1;
    localparam bit OFF = i % 2 == 1;
    localparam logic [DEPTH_W-1:0] RESET_VALUE = PAIR_B ? (OFF ? THR_B_OFF : THR_B_ON)
                                                        : (OFF ? THR_A_OFF : THR_A_ON);

    always_ff @(posedge clk) begin
      if (reset) begin
        threshold[i] <= RESET_VALUE;
      end else if (write_enable && write_index == 4'(i)) begin
        threshold[i] <= write_value;
      end
    end
  end

  // Depth registers
  always_ff @(posedge clk) begin
    if (reset) begin
      depth <= '0;
    end else begin
      depth <= qd_depth;
    end
  end

  // Levels with hysteresis, set winning over clear
  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_queue
    localparam int PRIO = q % NUM_PRIOS;

    for (genvar pair = 0; pair < 2; pair++) begin : g_pair
      localparam int ON = 4 * PRIO + 2 * pair;
      localparam int OFF = ON + 1;

      always_ff @(posedge clk) begin
        if (reset) begin
          level[2*q+pair] <= 1'b0;
        end else if (depth[q] >= threshold[ON]) begin
          level[2*q+pair] <= 1'b1;
        end else if (depth[q] < threshold[OFF]) begin
          level[2*q+pair] <= 1'b0;
        end
      end
    end
  end

endmodule
