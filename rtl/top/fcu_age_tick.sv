// Age tick generator

module fcu_age_tick (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] interval,
  input  logic        restart,
  output logic        tick
);

  logic [15:0] elapsed;
  logic [15:0] elapsed_next;
  logic        interval_end;

  assign elapsed_next = elapsed + 16'd1;
  assign interval_end = interval != '0 && elapsed_next == interval;

  // Count the cycles of the interval
  // An interval of 0 holds the count at 0, so no tick is sent.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      elapsed <= '0;
      tick <= 1'b0;
    end else if (restart || interval == '0 || interval_end) begin
      elapsed <= '0;
      tick <= interval_end && !restart;
    end else begin
      elapsed <= elapsed_next;
      tick <= 1'b0;
    end
  end

endmodule
