// ----------------------------------------------------------------------
// scan_shift_check.sv: pattern source and compare for every chain
// ----------------------------------------------------------------------

`timescale 1ns/10ps

module scan_shift_check #(
  parameter int CHAINS  = 2,
  parameter int LONGEST = 4096
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // Every chain gets its own 31-bit LFSR. The run fills the longest chain
  // twice over, so every flop of every chain is loaded and unloaded.
  integer      length     [0:CHAINS-1];
  integer      inverted   [0:CHAINS-1];
  integer      compared   [0:CHAINS-1];
  integer      mismatched [0:CHAINS-1];
  logic [30:0] state      [0:CHAINS-1];
  logic        sent       [0:CHAINS-1][0:2*LONGEST+63];

  integer longest;
  integer cycles;
  integer failed;
  integer value;
  logic   next;
  logic   expected;
  string  key;

  initial begin
    scan_in = '0;

    // Chain lengths, from the trace of the netlist
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      key = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(key, value) || value <= 0 || value > LONGEST) begin
        $display("chain %0d: no usable length given", chain);
        $display("SCAN FAIL");
        $finish;
      end
      length[chain] = value;
      key = $sformatf("inverted%0d=%%d", chain);
      if (!$value$plusargs(key, value)) value = 0;
      inverted[chain] = value;
      if (length[chain] > longest) longest = length[chain];
      state[chain] = 31'h1234567 + 31'(chain) * 31'h0badcafe;
      compared[chain] = 0;
      mismatched[chain] = 0;
    end
    cycles = 2 * longest + 64;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        next = state[chain][30] ^ state[chain][27];
        state[chain] = {state[chain][29:0], next};
        scan_in[chain] = next;
        sent[chain][cycle] = next;
      end

      // Sampled late in the cycle, after a lockup latch has opened
      #30;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = sent[chain][cycle - length[chain]] ^ inverted[chain][0];
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== expected) begin
            if (mismatched[chain] < 5)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            mismatched[chain] = mismatched[chain] + 1;
          end
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong",
               chain, length[chain], compared[chain], mismatched[chain]);
      if (mismatched[chain] != 0 || compared[chain] <= length[chain]) failed++;
    end
    if (failed == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
