// =============================================================================
// reset_x_top_tb.sv: etc_top control outputs known after reset
// =============================================================================

// The DUT is the top's final netlist with the tile's, or its RTL in
// reset-x-rtl; the bench reads its ports alone. Every register starts at X.
// Both resets are held for their minimum lengths, then each control output is
// sampled at every falling edge of its clock. +access adds an APB read in the
// first pclk cycle after presetn and a beat offered from the first clk_core
// cycle after rst_core_n.
`timescale 1ns/1ps

module reset_x_top_tb;

  localparam real CORE_HALF     = 0.4625;
  localparam real APB_HALF      = 2.5;
  localparam int  CORE_RESET    = 16;
  localparam int  APB_RESET     = 4;
  localparam int  CORE_CHECKS   = 600;
  localparam int  APB_CHECKS    = 120;
  localparam int  REPORT_LIMIT  = 10;

  logic         clk_core = 1'b0;
  logic         pclk     = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         presetn    = 1'b0;
  logic [127:0] s_axis_tdata  = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast  = 1'b0;
  logic [23:0]  s_axis_tuser  = '0;
  logic         m_blk_valid;
  logic         m_blk_ready = 1'b1;
  logic [63:0]  m_blk_data;
  logic [23:0]  m_blk_addr;
  logic [11:0]  apb_paddr   = '0;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [31:0]  apb_pwdata  = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  int  unknowns    = 0;
  int  core_checks = 0;
  int  apb_checks  = 0;
  int  apb_reads   = 0;
  bit  access      = 1'b0;
  string scenario = "idle";
  bit  core_done   = 1'b0;
  bit  apb_done    = 1'b0;

  etc_top dut (.*);

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(APB_HALF)  pclk     = ~pclk;

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------
  initial begin
    access = $test$plusargs("access");
    if (access)
      scenario = "access";
    repeat (CORE_RESET) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    if (access) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata  = {4{32'h00_80_40_20}};
      s_axis_tuser  = 24'h00_0100;
    end
    repeat (CORE_CHECKS) begin
      @(negedge clk_core);
      core_checks++;
      check("s_axis_tready", s_axis_tready);
      check("m_blk_valid", m_blk_valid);
    end
    core_done = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // APB side
  // ---------------------------------------------------------------------------
  initial begin
    repeat (APB_RESET) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    if (access) begin
      apb_psel  = 1'b1;
      apb_paddr = 12'h008;
    end
    repeat (APB_CHECKS) begin
      @(negedge pclk);
      apb_checks++;
      check("apb_pready", apb_pready);
      check("apb_pslverr", apb_pslverr);
      if (apb_psel && apb_penable && apb_pready === 1'b1) begin
        apb_reads++;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
      end else if (apb_psel) begin
        apb_penable = 1'b1;
      end
    end
    apb_done = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------
  initial begin
    wait (core_done && apb_done);
    $display("checked %0d clk_core and %0d pclk cycles after reset, %0d unknown samples, %0d APB reads", core_checks, apb_checks, unknowns, apb_reads);
    if (access && apb_reads != 1)
      $display("expected the APB read to complete once, saw %0d", apb_reads);
    if (unknowns == 0 && (!access || apb_reads == 1))
      $display("RESET_X PASS etc_top %s", scenario);
    else
      $display("RESET_X FAIL etc_top %s", scenario);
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
