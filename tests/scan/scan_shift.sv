// Scan shift driver and checker

`timescale 1ns/1ps

module scan_shift #(
  parameter int COUNT = 1,
  parameter int LENGTH [COUNT] = '{default: 1},
  parameter bit INVERTS [COUNT] = '{default: 1'b0},
  parameter realtime PERIOD = 10.0
) (
  output logic             clock,
  output logic [COUNT-1:0] scan_in,
  input  logic [COUNT-1:0] scan_out
);

  function automatic int longest();
    int result = 0;
    foreach (LENGTH[chain]) result = LENGTH[chain] > result ? LENGTH[chain] : result;
    return result;
  endfunction

  // Fill once, then compare for two chain lengths
  localparam int CYCLES = 3 * longest();

  logic [COUNT-1:0] sent [CYCLES];
  logic [COUNT-1:0] seen [CYCLES];
  logic [30:0] lfsr [COUNT];
  int failures = 0;

  initial clock = 1'b0;
  always #(PERIOD / 2) clock = !clock;

  // Return the lag and polarity at which a chain's output follows its input, for the report
  function automatic string measured(int chain);
    for (int lag = 0; lag < CYCLES - 8; lag++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        bit match = 1'b1;
        for (int cycle = lag; cycle < CYCLES && match; cycle++) begin
          match = seen[cycle][chain] === (sent[cycle - lag][chain] ^ inverted[0]);
        end
        if (match) return $sformatf("after %0d cycles, %s", lag, inverted ? "inverted" : "true");
      end
    end
    return "at no lag";
  endfunction

  initial begin
    automatic int unknown_at_start = 0;

    // Seed each chain's sequence differently, so that crossed chains show
    foreach (lfsr[chain]) lfsr[chain] = 31'h1234_5678 ^ (31'(chain + 1) * 31'h0101_0101);
    $display("scan_shift: %0d chains, lengths %0d to %0d, %0d cycles of %0.1f ns",
             COUNT, LENGTH.min()[0], LENGTH.max()[0], CYCLES, PERIOD);

    // Shift, sampling each output after the rising edge and driving the next bit at the falling one
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      seen[cycle] = scan_out;
      foreach (lfsr[chain]) begin
        sent[cycle][chain] = lfsr[chain][30];
        lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
      end
      scan_in = sent[cycle];
      if (cycle % 200 == 0) $display("scan_shift: cycle %0d of %0d", cycle, CYCLES);
      @(negedge clock);
    end

    // Count the chains that start unknown, which shows that the run began from X
    foreach (LENGTH[chain]) unknown_at_start += $isunknown(seen[0][chain]);
    $display("scan_shift: %0d of %0d chain outputs unknown before the first edge", unknown_at_start, COUNT);
    if (unknown_at_start == 0) begin
      $error("scan_shift: every chain output is known before any edge, so the run did not start from X");
      failures++;
    end

    // Compare each chain's output with its input delayed by the chain's length
    foreach (LENGTH[chain]) begin
      automatic int mismatches = 0;
      automatic int unknown = 0;
      for (int cycle = LENGTH[chain]; cycle < CYCLES; cycle++) begin
        automatic logic expected = sent[cycle - LENGTH[chain]][chain] ^ INVERTS[chain];
        unknown += $isunknown(seen[cycle][chain]);
        mismatches += seen[cycle][chain] !== expected;
      end
      if (mismatches == 0) begin
        $display("scan_shift: chain %2d  %4d flops  %s  %0d bits out, all as shifted in", chain, LENGTH[chain],
                 INVERTS[chain] ? "inverting" : "true     ", CYCLES - LENGTH[chain]);
      end else begin
        $error("scan_shift: chain %0d fails, %0d of %0d bits wrong and %0d unknown; it has %0d flops, and its output follows the input %s",
               chain, mismatches, CYCLES - LENGTH[chain], unknown, LENGTH[chain], measured(chain));
        failures++;
      end
    end

    if (failures == 0) $display("SCAN PASS");
    else $display("SCAN FAIL, %0d faults", failures);
    $finish;
  end

endmodule
