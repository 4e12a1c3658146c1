// =============================================================================
// reset_x_tile_tb.sv: etc_tile control outputs known after reset
// =============================================================================

// The DUT is the tile's final netlist, or its RTL in reset-x-rtl; the bench
// reads its ports alone. Every register starts at X. rst_n is held for 16
// clk_core cycles, then feed_ready and res_valid are sampled at every falling
// edge. +access hands off one block in the first cycle in which feed_ready is
// high.
`timescale 1ns/1ps

module reset_x_tile_tb;

  localparam real HALF         = 0.4625;
  localparam int  RESET_CYCLES = 16;
  localparam int  CHECKS       = 1200;
  localparam int  REPORT_LIMIT = 10;

  logic         clk_core   = 1'b0;
  logic         rst_n      = 1'b0;
  logic         feed_valid = 1'b0;
  logic         feed_ready;
  logic [383:0] feed_data  = '0;
  logic [23:0]  feed_addr  = '0;
  logic         res_valid;
  logic [63:0]  res_data;
  logic [23:0]  res_addr;
  logic         scan_en    = 1'b0;
  logic [1:0]   scan_in    = '0;
  logic [1:0]   scan_out;

  int  unknowns = 0;
  int  results  = 0;
  bit  access   = 1'b0;
  string scenario = "idle";
  bit  handed   = 1'b0;

  etc_tile dut (.*);

  always #(HALF) clk_core = ~clk_core;

  // ---------------------------------------------------------------------------
  // Reset, then one sample per cycle
  // ---------------------------------------------------------------------------
  initial begin
    access = $test$plusargs("access");
    if (access)
      scenario = "access";
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < CHECKS; cycle++) begin
      @(negedge clk_core);
      check("feed_ready", feed_ready);
      check("res_valid", res_valid);
      if (res_valid === 1'b1)
        results++;
      feed_valid = 1'b0;
      if (access && !handed && feed_ready === 1'b1) begin
        feed_valid = 1'b1;
        feed_data  = {16{24'h30_a0_50}};
        feed_addr  = 24'h00_0042;
        handed     = 1'b1;
      end
    end
    $display("checked %0d clk_core cycles after reset, %0d unknown samples, %0d results", CHECKS, unknowns, results);
    if (access && results != 1)
      $display("expected one result of the block handed off, saw %0d", results);
    if (unknowns == 0 && (!access || results == 1))
      $display("RESET_X PASS etc_tile %s", scenario);
    else
      $display("RESET_X FAIL etc_tile %s", scenario);
    $finish;
  end

  task automatic check(input string name, input logic value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT)
        $display("unknown: %s = %b at %0.3f ns", name, value, $realtime);
    end
  endtask

endmodule
