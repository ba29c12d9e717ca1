// Register port

module fcu_reg_port (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  // requester side, in reg_clk
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // command side, in core_clk
  output logic        command_valid,
  output logic        command_we,
  output logic [15:0] command_addr,
  output logic [31:0] command_wdata,
  input  logic [31:0] read_data
);

  logic        request_seen;
  logic        request_level;
  logic        request_we;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic        done_seen;
  logic        core_ready_seen;
  logic        request_start;
  logic        request_finish;

  logic        request_sync;
  logic        command_take;
  logic        read_valid;
  logic        done_level;
  logic        core_ready;
  logic [31:0] read_hold;

  // reg_clk side

  // Synchronize the completion and the core's reset state
  fcu_sync #(.STAGES(2), .WIDTH(1)) u_done_sync (
    .clk      (reg_clk),
    .data_in  (done_level),
    .data_out (done_seen)
  );

  fcu_sync #(.STAGES(2), .WIDTH(1)) u_core_ready_sync (
    .clk      (reg_clk),
    .data_in  (core_ready),
    .data_out (core_ready_seen)
  );

  // Start once the last completion has gone, finish on a completion from a running core
  assign request_start = request_seen & ~request_level & ~reg_ack & ~done_seen;
  assign request_finish = request_level & done_seen & core_ready_seen;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_seen <= 1'b0;
      request_level <= 1'b0;
    end else begin
      request_seen <= reg_req;
      if (request_start) begin
        request_level <= 1'b1;
      end else if (request_finish) begin
        request_level <= 1'b0;
      end
    end
  end

  // Hold the request fields for the core
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_we <= 1'b0;
      request_addr <= '0;
      request_wdata <= '0;
    end else if (request_start) begin
      request_we <= reg_we;
      request_addr <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  // Acknowledge with the held read data, drop after the request and the completion fall
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else if (request_finish) begin
      reg_ack <= 1'b1;
      reg_rdata <= read_hold;
    end else if (!request_seen && !done_seen) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end
  end

  // core_clk side

  fcu_sync #(.STAGES(2), .WIDTH(1)) u_request_sync (
    .clk      (core_clk),
    .data_in  (request_level),
    .data_out (request_sync)
  );

  // Take a new request, execute it in the next cycle, and hold done until the request falls
  // The read word is registered where it is read and reaches read_data one cycle after the execution,
  // so done is raised one cycle later still and no new request is taken before then.
  assign command_take = request_sync & ~done_level & ~command_valid & ~read_valid;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
      command_valid <= 1'b0;
      read_valid <= 1'b0;
      done_level <= 1'b0;
    end else begin
      core_ready <= 1'b1;
      command_valid <= command_take;
      read_valid <= command_valid;
      done_level <= request_sync & (done_level | read_valid);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      command_we <= 1'b0;
      command_addr <= '0;
      command_wdata <= '0;
    end else if (command_take) begin
      command_we <= request_we;
      command_addr <= request_addr;
      command_wdata <= request_wdata;
    end
  end

  // Keep the read data for the reg_clk side
  // It is left out of the reset, because every read writes it before the acknowledge samples it.
  always_ff @(posedge core_clk) begin
    if (read_valid) begin
      read_hold <= read_data;
    end
  end

endmodule
