// =============================================================================
// apb_bus_tb.sv: etc_top on an APB bus that it shares with another slave
// =============================================================================
// On an APB3 bus, apb_penable, apb_pwrite, apb_paddr and apb_pwdata are
// shared by every slave, and apb_psel is the slave's own. A transfer to
// another slave therefore shows etc_top apb_penable high with apb_psel low.
// Such a transfer must change no register of etc_top. The harness drives
// etc_top from its ports alone:
//   1. both resets, then PITCH written and read back;
//   2. writes of CTRL and PITCH with apb_psel low: CTRL and PITCH keep
//      their values and s_axis_tready stays low, since ENABLE stays 0;
//   3. CTRL.ENABLE written with apb_psel high: s_axis_tready rises;
//   4. a short bin (tlast on beat 9) sets STATUS.TLAST_ERROR;
//   5. a write of 1 to STATUS bit 2 with apb_psel low: TLAST_ERROR stays;
//   6. the same write with apb_psel high: TLAST_ERROR clears.
// Each miss prints a line 'MISS <phase>: <text>'; the last line is PASS or
// FAIL. +fault=NAME damages the harness's own stimulus, so that each check
// is seen to fail: select_other (the other slave's transfers select
// etc_top), no_enable (step 3 left out), no_short_bin (step 4 left out) and
// no_clear (step 6 left out).

`timescale 1ns/1ps

module apb_bus_tb;

  localparam logic [11:0] REG_CTRL           = 12'h000;
  localparam logic [11:0] REG_PITCH          = 12'h004;
  localparam logic [11:0] REG_STATUS         = 12'h008;
  localparam logic [11:0] REG_TLAST_ERRORS   = 12'h010;
  localparam logic [31:0] STATUS_TLAST_ERROR = 32'h4;
  localparam real         PCLK_HALF_NS       = 2.5;
  localparam real         APB_DRIVE_NS       = 0.5;
  localparam int          SETTLE_PCLK        = 40;
  localparam int          CORE_LIMIT         = 20000;

  // ---------------------------------------------------------------------------
  // Ports of etc_top
  // ---------------------------------------------------------------------------
  logic         clk_core      = 1'b0;
  logic         pclk          = 1'b0;
  logic         rst_core_n    = 1'b0;
  logic         presetn       = 1'b0;
  logic [127:0] s_axis_tdata  = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast  = 1'b0;
  logic [23:0]  s_axis_tuser  = '0;
  logic         m_blk_valid;
  logic         m_blk_ready   = 1'b1;
  logic [63:0]  m_blk_data;
  logic [23:0]  m_blk_addr;
  logic [11:0]  apb_paddr     = '0;
  logic         apb_psel      = 1'b0;
  logic         apb_penable   = 1'b0;
  logic         apb_pwrite    = 1'b0;
  logic [31:0]  apb_pwdata    = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en       = 1'b0;
  logic [19:0]  scan_in       = '0;
  logic [19:0]  scan_out;

  etc_top dut (
    .clk_core      (clk_core),
    .pclk          (pclk),
    .rst_core_n    (rst_core_n),
    .presetn       (presetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_blk_valid   (m_blk_valid),
    .m_blk_ready   (m_blk_ready),
    .m_blk_data    (m_blk_data),
    .m_blk_addr    (m_blk_addr),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Misses, faults and the watchdog
  // ---------------------------------------------------------------------------
  string phase  = "start";
  string fault  = "";
  int    misses = 0;
  int    core_cycle = 0;
  bit    tready_low_expected = 1'b0;

  function automatic void miss(string text);
    misses++;
    $display("MISS %s: %s", phase, text);
  endfunction

  function automatic bit faulted(string name);
    return fault == name;
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks: clk_core at +period_ns, pclk at 5 ns with its own phase
  // ---------------------------------------------------------------------------
  real core_half_ns = 0.4625;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      core_half_ns = period_ns / 2.0;
    #(1.0);
    forever begin
      clk_core = 1'b1;
      #(core_half_ns);
      clk_core = 1'b0;
      #(core_half_ns);
    end
  end

  initial begin
    #(1.3);
    forever begin
      pclk = 1'b1;
      #(PCLK_HALF_NS);
      pclk = 1'b0;
      #(PCLK_HALF_NS);
    end
  end

  // ENABLE is 0 at the core while tready_low_expected: no beat is taken.
  always @(posedge clk_core) begin
    core_cycle++;
    if (tready_low_expected && s_axis_tready !== 1'b0)
      miss($sformatf("s_axis_tready %b at clk_core cycle %0d while ENABLE is 0", s_axis_tready, core_cycle));
    if (core_cycle > CORE_LIMIT) begin
      miss($sformatf("watchdog: %0d clk_core cycles reached", CORE_LIMIT));
      $display("FAIL");
      $finish;
    end
  end

  // ---------------------------------------------------------------------------
  // APB master: selected transfers and transfers to another slave
  // ---------------------------------------------------------------------------
  // Inputs change APB_DRIVE_NS after the pclk edge; outputs are read at the
  // edge. A selected transfer ends at the edge where apb_pready is high. A
  // transfer to another slave keeps apb_psel low and its access phase lasts
  // 1 + waits cycles, as that slave's ready gives it.
  task automatic apb_transfer(input bit selected, input bit write, input logic [11:0] address,
                              input logic [31:0] wdata, input int waits,
                              output logic [31:0] rdata, output logic slverr);
    int cycles;
    @(posedge pclk);
    #(APB_DRIVE_NS);
    apb_psel    = selected;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    @(posedge pclk);
    #(APB_DRIVE_NS);
    apb_penable = 1'b1;
    cycles = 0;
    forever begin
      @(posedge pclk);
      cycles++;
      if (selected ? apb_pready === 1'b1 : cycles > waits)
        break;
      if (cycles > 100) begin
        miss($sformatf("APB access to %03x never completes", address));
        break;
      end
    end
    rdata  = apb_prdata;
    slverr = apb_pslverr;
    #(APB_DRIVE_NS);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_pwdata  = 32'h0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    logic        slverr;
    apb_transfer(1'b1, 1'b1, address, data, 0, rdata, slverr);
    if (slverr !== 1'b0)
      miss($sformatf("write %03x: apb_pslverr %b", address, slverr));
  endtask

  task automatic other_slave_write(logic [11:0] address, logic [31:0] data, int waits);
    logic [31:0] rdata;
    logic        slverr;
    apb_transfer(faulted("select_other"), 1'b1, address, data, waits, rdata, slverr);
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] rdata;
    logic        slverr;
    apb_transfer(1'b1, 1'b0, address, 32'h0, 0, rdata, slverr);
    if (slverr !== 1'b0 || (rdata & mask) !== (expected & mask))
      miss($sformatf("%s: read %03x gives %08x (apb_pslverr %b), expected %08x under mask %08x",
                     what, address, rdata, slverr, expected, mask));
  endtask

  // ---------------------------------------------------------------------------
  // Pixel input: n beats, tlast on beat tlast_at
  // ---------------------------------------------------------------------------
  task automatic send_beats(int n, int tlast_at);
    int waited;
    @(posedge clk_core);
    for (int i = 0; i < n; i++) begin
      s_axis_tdata  <= {4{32'h0101_0101 * 32'(i + 1)}};
      s_axis_tuser  <= 24'h0;
      s_axis_tlast  <= (i == tlast_at);
      s_axis_tvalid <= 1'b1;
      waited = 0;
      do begin
        @(posedge clk_core);
        waited++;
      end while (s_axis_tready !== 1'b1 && waited < 2000);
      if (s_axis_tready !== 1'b1) begin
        miss($sformatf("beat %0d not taken in 2000 clk_core cycles", i));
        break;
      end
    end
    s_axis_tvalid <= 1'b0;
    s_axis_tlast  <= 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // The run
  // ---------------------------------------------------------------------------
  initial begin
    int waited;
    void'($value$plusargs("fault=%s", fault));

    phase = "reset";
    repeat (20) @(posedge clk_core);
    #(0.3);
    rst_core_n = 1'b1;
    repeat (2) @(posedge pclk);
    #(1.7);
    presetn = 1'b1;
    repeat (8) @(posedge pclk);
    read_expect(REG_CTRL, 32'h0, '1, "CTRL after reset");

    phase = "selected write";
    apb_write(REG_PITCH, 32'h005A_A5A5);
    read_expect(REG_PITCH, 32'h005A_A5A5, '1, "PITCH after a selected write");

    // Writes with apb_psel low: nothing changes, and input stays held.
    phase = "transfers to another slave";
    tready_low_expected = 1'b1;
    other_slave_write(REG_CTRL, 32'hFFFF_FFFF, 0);
    other_slave_write(REG_PITCH, 32'h00C3_3C3C, 2);
    read_expect(REG_CTRL, 32'h0, '1, "CTRL after another slave's write");
    read_expect(REG_PITCH, 32'h005A_A5A5, '1, "PITCH after another slave's write");
    repeat (SETTLE_PCLK) @(posedge pclk);
    read_expect(REG_CTRL, 32'h0, '1, "CTRL after another slave's write, settled");
    tready_low_expected = 1'b0;

    // ENABLE with apb_psel high: input is taken.
    phase = "selected ENABLE";
    if (!faulted("no_enable"))
      apb_write(REG_CTRL, 32'h1);
    read_expect(REG_CTRL, 32'h1, '1, "CTRL after a selected write");
    waited = 0;
    while (s_axis_tready !== 1'b1 && waited < 400) begin
      @(posedge clk_core);
      waited++;
    end
    if (s_axis_tready !== 1'b1)
      miss("s_axis_tready not high in 400 clk_core cycles after ENABLE = 1");

    // A short bin sets the sticky framing flag.
    phase = "short bin";
    if (!faulted("no_short_bin") && s_axis_tready === 1'b1)
      send_beats(10, 9);
    repeat (SETTLE_PCLK) @(posedge pclk);
    read_expect(REG_STATUS, STATUS_TLAST_ERROR, STATUS_TLAST_ERROR, "STATUS.TLAST_ERROR after a short bin");
    read_expect(REG_TLAST_ERRORS, 32'h1, '1, "TLAST_ERRORS after a short bin");

    // Write-1-to-clear with apb_psel low: the flag stays.
    phase = "clear by another slave";
    other_slave_write(REG_STATUS, STATUS_TLAST_ERROR, 1);
    repeat (SETTLE_PCLK) @(posedge pclk);
    read_expect(REG_STATUS, STATUS_TLAST_ERROR, STATUS_TLAST_ERROR,
                "STATUS.TLAST_ERROR after another slave's write of 1");

    // Write-1-to-clear with apb_psel high: the flag clears, the count stays.
    phase = "selected clear";
    if (!faulted("no_clear"))
      apb_write(REG_STATUS, STATUS_TLAST_ERROR);
    repeat (SETTLE_PCLK) @(posedge pclk);
    read_expect(REG_STATUS, 32'h0, STATUS_TLAST_ERROR, "STATUS.TLAST_ERROR after a selected write of 1");
    read_expect(REG_TLAST_ERRORS, 32'h1, '1, "TLAST_ERRORS after a selected write of 1");
    read_expect(REG_PITCH, 32'h005A_A5A5, '1, "PITCH at the end");

    $display("clk_core cycles %0d, misses %0d", core_cycle, misses);
    if (misses == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
