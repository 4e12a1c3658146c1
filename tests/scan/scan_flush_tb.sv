// =============================================================================
// scan_flush_tb.sv: pseudo-random pattern through every scan chain
// =============================================================================

// scan_dut.svh comes from scripts/scan_flush.py for the netlist under test.
// It sets CHAINS and CYCLES and instantiates the netlist as dut, with every
// clock on shift_clock and scan_en held at 1.
`timescale 1ns/1ps

module scan_flush_tb;

  logic shift_clock = 1'b0;

  `include "scan_dut.svh"

  logic [CHAINS-1:0] scan_in_bits = '0;
  logic [31:0]       lfsr [CHAINS];
  logic              sent [CHAINS][CYCLES];
  logic              seen [CHAINS][CYCLES];

  // 100 MHz shift
  always #5 shift_clock = ~shift_clock;

  assign scan_in = scan_in_bits;

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  // scan_out is sampled and scan_in changed at the falling edge, so a chain of
  // N flops returns the bit sent at cycle t in the sample of cycle t + N.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++)
      lfsr[chain] = 32'h1 + 32'h9e3779b9 * (chain + 1);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        lfsr[chain] = lfsr[chain] ^ (lfsr[chain] << 13);
        lfsr[chain] = lfsr[chain] ^ (lfsr[chain] >> 17);
        lfsr[chain] = lfsr[chain] ^ (lfsr[chain] << 5);
        sent[chain][cycle] = lfsr[chain][0];
        scan_in_bits[chain] = lfsr[chain][0];
      end
    end

    // -------------------------------------------------------------------------
    // Bit streams for scripts/scan_flush.py
    // -------------------------------------------------------------------------
    for (int chain = 0; chain < CHAINS; chain++) begin
      $write("SENT %0d ", chain);
      for (int cycle = 0; cycle < CYCLES; cycle++)
        $write("%b", sent[chain][cycle]);
      $write("\n");
      $write("SEEN %0d ", chain);
      for (int cycle = 0; cycle < CYCLES; cycle++)
        $write("%b", seen[chain][cycle]);
      $write("\n");
    end
    $display("SHIFT DONE %0d cycles", CYCLES);
    $finish;
  end

endmodule
