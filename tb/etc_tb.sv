// =============================================================================
// etc_tb.sv: self-checking testbench of the encoder block
// =============================================================================

module etc_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================
  localparam int MAX_BEATS      = 16384;
  localparam int MAX_BLOCKS     = 8192;
  localparam int MAX_FAILS      = 10;
  localparam int BIN_BEATS      = 256;
  localparam int BIN_BLOCKS     = 64;
  localparam int CORE_RESET_MIN = 16;
  localparam int APB_RESET_MIN  = 4;
  localparam int PCLK_PERIOD_PS = 5000;
  localparam int STATUS_LAG     = 16;
  localparam int SETTLE_PCLK    = 40;
  localparam int LONE_DEADLINE  = 3000;
  localparam real APB_DRIVE_NS  = 0.5;

  // register offsets
  localparam logic [11:0] REG_CTRL         = 12'h000;
  localparam logic [11:0] REG_PITCH        = 12'h004;
  localparam logic [11:0] REG_STATUS       = 12'h008;
  localparam logic [11:0] REG_BLOCKS_OUT   = 12'h00C;
  localparam logic [11:0] REG_TLAST_ERRORS = 12'h010;

  // STATUS fields
  localparam logic [31:0] STATUS_BUSY        = 32'h1;
  localparam logic [31:0] STATUS_SLOTS_FULL  = 32'h2;
  localparam logic [31:0] STATUS_TLAST_ERROR = 32'h4;

  // output ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;

  // reset kinds of the resets run
  localparam int RESET_CORE = 0;
  localparam int RESET_APB  = 1;
  localparam int RESET_BOTH = 2;

  // ===========================================================================
  // Device under test
  // ===========================================================================
  logic         clk_core      = 1'b0;
  logic         pclk          = 1'b0;
  logic         rst_core_n    = 1'b1;
  logic         presetn       = 1'b1;
  logic [127:0] s_axis_tdata  = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast  = 1'b0;
  logic [23:0]  s_axis_tuser  = '0;
  logic         m_blk_valid;
  logic         m_blk_ready   = 1'b0;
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

  // ===========================================================================
  // Run state
  // ===========================================================================
  string       test_name      = "";
  string       case_root      = "tests/cases";
  string       phase          = "start";
  int unsigned seed           = 1;
  real         period_ns      = 0.925;
  int          core_period_ps = 925;
  int          pclk_phase_ps  = 1000;
  int          fails          = 0;
  longint      core_cycle     = 0;
  longint      pclk_cycle     = 0;
  longint      cycle_limit    = 50000;
  bit          run_done       = 1'b0;

  // random sources
  int unsigned rng_core = 32'h1234_5678;
  int unsigned rng_test = 32'h8765_4321;

  // ===========================================================================
  // Vectors
  // ===========================================================================
  logic [159:0] beats  [MAX_BEATS];
  logic [87:0]  blocks [MAX_BLOCKS];
  logic [31:0]  counts [4];
  int           beat_total;
  int           block_total;
  int           case_pitch;
  int           case_errors;
  int           bin_total;

  // ===========================================================================
  // Input stream
  // ===========================================================================
  logic [159:0] stream [MAX_BEATS];
  int           stream_len       = 0;
  int           beat_next        = 0;
  int           beat_limit       = 0;
  int           in_gap           = 1;
  bit           in_random        = 1'b0;
  bit           garbage_idle     = 1'b0;
  bit           offering         = 1'b0;
  longint       next_offer_cycle = 0;
  longint       in_pause_until   = 0;
  int           stall_at_beat    = -1;

  // ===========================================================================
  // Expected blocks
  // ===========================================================================
  logic [23:0]  exp_addr  [MAX_BLOCKS];
  logic [63:0]  exp_data  [MAX_BLOCKS];
  longint       out_cycle [MAX_BLOCKS];
  int           exp_count          = 0;
  int           out_count          = 0;
  int           blocks_since_reset = 0;
  bit           hold_pending       = 1'b0;
  logic [23:0]  held_addr;
  logic [63:0]  held_data;

  // output ready pattern
  int           ready_mode  = READY_ALWAYS;
  bit           ready_level = 1'b1;
  longint       ready_until = 0;

  // ===========================================================================
  // Reset tracking and cycle checks
  // ===========================================================================
  logic [1:0]   core_low_history     = 2'b00;
  logic [1:0]   apb_low_history      = 2'b00;
  bit           core_checks_on       = 1'b0;
  bit           apb_checks_on        = 1'b0;
  bit           tready_low_expected  = 1'b1;
  bit           tready_high_expected = 1'b0;
  int           count_history [64]   = '{default: 0};
  longint       apb_reset_cycle      = 0;

  // APB bus
  bit           apb_lock      = 1'b0;
  realtime      apb_done_time = -1.0;
  int           apb_last_waits;
  bit           reader_on     = 1'b0;
  bit           reader_paused = 1'b0;

  // ===========================================================================
  // Random numbers
  // ===========================================================================
  function automatic int unsigned xorshift(int unsigned x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic int unsigned rnd_core();
    rng_core = xorshift(rng_core);
    return rng_core;
  endfunction

  function automatic int unsigned rnd_test();
    rng_test = xorshift(rng_test);
    return rng_test;
  endfunction

  function automatic int rnd_range(int low, int high);
    return low + int'(rnd_test() % (high - low + 1));
  endfunction

  // ===========================================================================
  // Failures and the end of a run
  // ===========================================================================
  function automatic void fail(string message);
    fails++;
    $display("FAIL cycle %0d: %s", core_cycle, message);
    if (fails >= MAX_FAILS) begin
      $display("stopped after %0d failures", MAX_FAILS);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  task automatic finish_run();
    run_done = 1'b1;
    $display("FIGURE cycles %0d", core_cycle);
    $display("test=%s blocks %0d beats %0d failures %0d", test_name, out_count, beat_next, fails);
    if (fails == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // ===========================================================================
  // Clocks
  // ===========================================================================
  task automatic run_core_clock();
    realtime high_ns;
    realtime low_ns;
    high_ns = real'(core_period_ps / 2) / 1000.0;
    low_ns  = real'(core_period_ps - core_period_ps / 2) / 1000.0;
    #(1.0);
    forever begin
      clk_core = 1'b1;
      #(high_ns);
      clk_core = 1'b0;
      #(low_ns);
    end
  endtask

  task automatic run_pclk();
    realtime half_ns;
    half_ns = real'(PCLK_PERIOD_PS / 2) / 1000.0;
    #(real'(pclk_phase_ps) / 1000.0);
    forever begin
      pclk = 1'b1;
      #(half_ns);
      pclk = 1'b0;
      #(half_ns);
    end
  endtask

  // ===========================================================================
  // clk_core edge: checks, output monitor, input and ready drivers
  // ===========================================================================
  always @(posedge clk_core) begin
    bit sync_active;
    bit taken;

    core_cycle++;
    sync_active = !rst_core_n || core_low_history[0] || core_low_history[1];
    if (!rst_core_n && core_low_history[0])
      core_checks_on = 1'b1;
    core_low_history = {core_low_history[0], !rst_core_n};

    if (core_checks_on) begin
      check_core_outputs(sync_active);
      monitor_blocks(sync_active);
    end

    taken = s_axis_tvalid && s_axis_tready;
    if (taken) begin
      beat_next++;
      offering = 1'b0;
    end
    drive_input();
    drive_ready();

    if (core_cycle > cycle_limit) begin
      fail($sformatf("watchdog: %0d cycles reached while %s (blocks %0d of %0d, beats %0d of %0d)",
                     cycle_limit, phase, out_count, exp_count, beat_next, stream_len));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Output flags in every cycle
  // ---------------------------------------------------------------------------
  task automatic check_core_outputs(bit sync_active);
    if ($isunknown({s_axis_tready, m_blk_valid}))
      fail($sformatf("s_axis_tready %b or m_blk_valid %b unknown", s_axis_tready, m_blk_valid));

    // No transfer is taken or offered while the core's synchronized reset is active.
    if (sync_active && s_axis_tready)
      fail("s_axis_tready high while the core reset is active");
    if (sync_active && m_blk_valid)
      fail("m_blk_valid high while the core reset is active");

    if (tready_low_expected && s_axis_tready)
      fail($sformatf("s_axis_tready high at beat %0d while ENABLE is 0 at the core", beat_next));
    if (stall_at_beat == beat_next && s_axis_tready)
      fail($sformatf("s_axis_tready high at the bin boundary before beat %0d while ENABLE is 0", beat_next));
    if (tready_high_expected && !s_axis_tready)
      fail("s_axis_tready low in an idle and enabled core");
  endtask

  // ---------------------------------------------------------------------------
  // Block output
  // ---------------------------------------------------------------------------
  task automatic monitor_blocks(bit sync_active);
    if (hold_pending && !sync_active) begin
      if (!m_blk_valid)
        fail($sformatf("block %0d: m_blk_valid fell while m_blk_ready was low", out_count));
      else if (m_blk_addr !== held_addr || m_blk_data !== held_data)
        fail($sformatf("block %0d: changed while m_blk_ready was low, %06x %016x then %06x %016x",
                       out_count, held_addr, held_data, m_blk_addr, m_blk_data));
    end

    if (m_blk_valid && m_blk_ready) begin
      if (out_count >= exp_count)
        fail($sformatf("block %0d: none expected, seen %06x %016x", out_count, m_blk_addr, m_blk_data));
      else if (m_blk_addr !== exp_addr[out_count] || m_blk_data !== exp_data[out_count])
        fail($sformatf("block %0d: expected %06x %016x, seen %06x %016x", out_count,
                       exp_addr[out_count], exp_data[out_count], m_blk_addr, m_blk_data));
      if (out_count < MAX_BLOCKS)
        out_cycle[out_count] = core_cycle;
      out_count++;
      blocks_since_reset++;
    end else if (m_blk_valid && !hold_pending && out_count >= exp_count) begin
      fail($sformatf("block %0d: none expected, offered %06x %016x", out_count, m_blk_addr, m_blk_data));
    end

    hold_pending = m_blk_valid && !m_blk_ready;
    held_addr    = m_blk_addr;
    held_data    = m_blk_data;
  endtask

  // ---------------------------------------------------------------------------
  // Input beats
  // ---------------------------------------------------------------------------
  function automatic bit input_may_offer();
    if (beat_next >= beat_limit || beat_next >= stream_len)
      return 1'b0;
    if (core_cycle < next_offer_cycle)
      return 1'b0;
    if (!in_random)
      return 1'b1;
    if (core_cycle < in_pause_until)
      return 1'b0;
    if (rnd_core() % 128 == 0) begin
      in_pause_until = core_cycle + 20 + longint'(rnd_core() % 400);
      return 1'b0;
    end
    return (rnd_core() % 4) != 0;
  endfunction

  task automatic drive_input();
    if (offering)
      return;
    if (input_may_offer()) begin
      s_axis_tdata     <= stream[beat_next][127:0];
      s_axis_tuser     <= stream[beat_next][151:128];
      s_axis_tlast     <= stream[beat_next][152];
      s_axis_tvalid    <= 1'b1;
      offering         = 1'b1;
      next_offer_cycle = core_cycle + longint'(in_gap);
    end else begin
      s_axis_tvalid <= 1'b0;
      // Payload while tvalid is low is noise, except in the power runs.
      if (garbage_idle) begin
        s_axis_tdata <= {rnd_core(), rnd_core(), rnd_core(), rnd_core()};
        s_axis_tuser <= rnd_core();
        s_axis_tlast <= rnd_core() % 2;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Output ready
  // ---------------------------------------------------------------------------
  task automatic drive_ready();
    case (ready_mode)
      READY_ALWAYS: m_blk_ready <= 1'b1;
      READY_LOW:    m_blk_ready <= 1'b0;
      default: begin
        if (core_cycle >= ready_until) begin
          ready_level = !ready_level;
          if (ready_level)
            ready_until = core_cycle + 1 + longint'(rnd_core() % 100);
          else if (rnd_core() % 128 == 0)
            ready_until = core_cycle + 1000 + longint'(rnd_core() % 1500);
          else if (rnd_core() % 4 == 0)
            ready_until = core_cycle + 1;
          else
            ready_until = core_cycle + 1 + longint'(rnd_core() % 40);
        end
        m_blk_ready <= ready_level;
      end
    endcase
  endtask

  // ===========================================================================
  // pclk edge: ready flag in every cycle, block count history
  // ===========================================================================
  always @(posedge pclk) begin
    bit sync_active;

    pclk_cycle++;
    sync_active = !presetn || apb_low_history[0] || apb_low_history[1];
    if (!presetn && apb_low_history[0])
      apb_checks_on = 1'b1;
    apb_low_history = {apb_low_history[0], !presetn};
    if (sync_active)
      apb_reset_cycle = pclk_cycle;
    count_history[pclk_cycle % 64] = blocks_since_reset;

    // Zero wait states: apb_pready is high exactly when the synchronized presetn is not.
    if (apb_checks_on) begin
      if ($isunknown({apb_pready, apb_pslverr}))
        fail($sformatf("apb_pready %b or apb_pslverr %b unknown", apb_pready, apb_pslverr));
      else if (apb_pready != !sync_active)
        fail($sformatf("apb_pready %b at pclk cycle %0d, expected %b", apb_pready, pclk_cycle, !sync_active));
      if (sync_active && apb_pslverr)
        fail($sformatf("apb_pslverr high at pclk cycle %0d while presetn is active", pclk_cycle));
    end
  end

  // ===========================================================================
  // APB master
  // ===========================================================================
  // Inputs change a fixed time after the pclk edge and outputs are sampled
  // at the edge, since tasks of an initial block get no nonblocking drive.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input bit immediate, output logic [31:0] rdata, output bit slverr);
    int waits;
    wait (!apb_lock);
    apb_lock = 1'b1;
    if (!immediate && $realtime != apb_done_time) begin
      @(posedge pclk);
      #(APB_DRIVE_NS);
    end

    // setup phase
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    @(posedge pclk);
    #(APB_DRIVE_NS);

    // access phase
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1)
        break;
      waits++;
      if (waits > 100) begin
        fail($sformatf("APB access to %03x never completes", address));
        break;
      end
    end
    rdata  = apb_prdata;
    slverr = apb_pslverr;
    if ($isunknown(slverr))
      fail($sformatf("apb_pslverr unknown at the end of an access to %03x", address));

    #(APB_DRIVE_NS);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    if (garbage_idle) begin
      apb_pwrite = rnd_test() % 2;
      apb_paddr  = rnd_test();
      apb_pwdata = rnd_test();
    end
    apb_last_waits = waits;
    apb_done_time  = $realtime;
    apb_lock       = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit error_expected = 1'b0,
                           bit immediate = 1'b0);
    logic [31:0] rdata;
    bit          slverr;
    apb_access(1'b1, address, data, immediate, rdata, slverr);
    if (slverr !== error_expected)
      fail($sformatf("APB write %03x: apb_pslverr %b, expected %b", address, slverr, error_expected));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, input bit error_expected = 1'b0,
                          input bit immediate = 1'b0);
    bit slverr;
    apb_access(1'b0, address, 32'h0, immediate, data, slverr);
    if (slverr !== error_expected)
      fail($sformatf("APB read %03x: apb_pslverr %b, expected %b", address, slverr, error_expected));
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("APB read %03x: expected %08x (mask %08x), seen %08x", address, expected, mask, data));
  endtask

  // BLOCKS_OUT against the block count of the last STATUS_LAG pclk cycles
  task automatic check_blocks_out();
    logic [31:0] data;
    int          low;
    int          high;
    int          value;
    longint      start;
    start = pclk_cycle;
    apb_read(REG_BLOCKS_OUT, data);

    // The pclk copy reads 0 after presetn until the next status transfer.
    if (start - apb_reset_cycle <= longint'(SETTLE_PCLK))
      return;
    if (pclk_cycle - apb_reset_cycle <= longint'(SETTLE_PCLK))
      return;
    low  = count_history[pclk_cycle % 64];
    high = low;
    // One extra cycle covers the order of this process and the pclk edge process.
    for (int j = 1; j <= STATUS_LAG + 1; j++) begin
      value = count_history[(pclk_cycle - j) % 64];
      if (value < low)
        low = value;
      if (value > high)
        high = value;
    end
    if (blocks_since_reset > high)
      high = blocks_since_reset;
    if (int'(data) < low || int'(data) > high)
      fail($sformatf("BLOCKS_OUT %0d outside the blocks accepted in the last %0d pclk cycles, %0d to %0d",
                     data, STATUS_LAG, low, high));
  endtask

  task automatic status_reader(int interval);
    while (!run_done) begin
      repeat (interval) @(posedge pclk);
      if (reader_on && !reader_paused && !run_done)
        check_blocks_out();
    end
  endtask

  task automatic wait_pclk(int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================
  // Reset edges fall between clock edges, at a fraction of the cycle.
  function automatic realtime core_fraction();
    return real'(core_period_ps) * (0.2 + 0.6 * real'(rnd_test() % 1000) / 1000.0) / 1000.0;
  endfunction

  function automatic realtime pclk_fraction();
    return real'(PCLK_PERIOD_PS) * (0.2 + 0.6 * real'(rnd_test() % 1000) / 1000.0) / 1000.0;
  endfunction

  // A core reset discards every block in the core, so expectations end here.
  task automatic core_reset_begin();
    rst_core_n         = 1'b0;
    exp_count          = out_count;
    blocks_since_reset = 0;
  endtask

  task automatic core_reset(int cycles);
    core_reset_begin();
    repeat (cycles) @(posedge clk_core);
    #(core_fraction());
    rst_core_n = 1'b1;
  endtask

  task automatic apb_reset(int cycles);
    presetn = 1'b0;
    repeat (cycles) @(posedge pclk);
    #(pclk_fraction());
    presetn = 1'b1;
  endtask

  task automatic power_up();
    phase = "power-up reset";
    #(0.2);
    rst_core_n = 1'b0;
    presetn    = 1'b0;
    fork
      begin
        repeat (CORE_RESET_MIN + 4) @(posedge clk_core);
        #(core_fraction());
        rst_core_n = 1'b1;
      end
      begin
        repeat (APB_RESET_MIN + 2) @(posedge pclk);
        #(pclk_fraction());
        presetn = 1'b1;
      end
    join
    wait_pclk(4);
    wait_core(4);
  endtask

  // ===========================================================================
  // Vectors and stream
  // ===========================================================================
  task automatic load_case(string name);
    string folder;
    int    tlasts;
    folder = {case_root, "/", name};
    for (int i = 0; i < MAX_BEATS; i++)
      beats[i] = '1;
    for (int i = 0; i < MAX_BLOCKS; i++)
      blocks[i] = '1;
    for (int i = 0; i < 4; i++)
      counts[i] = '1;
    $readmemh({folder, "/counts.hex"}, counts);
    $readmemh({folder, "/beats.hex"}, beats);
    $readmemh({folder, "/blocks.hex"}, blocks);

    beat_total  = int'(counts[0]);
    block_total = int'(counts[1]);
    case_pitch  = int'(counts[2]);
    case_errors = int'(counts[3]);
    if (counts[3] === '1 || beat_total > MAX_BEATS - 1 || block_total > MAX_BLOCKS - 1) begin
      fail($sformatf("%s/counts.hex unreadable or too large", folder));
      finish_run();
    end
    if ((beat_total > 0 && beats[beat_total - 1][159]) || !beats[beat_total][159])
      fail($sformatf("%s/beats.hex does not hold %0d beats", folder, beat_total));
    if ((block_total > 0 && blocks[block_total - 1] === '1) || blocks[block_total] !== '1)
      fail($sformatf("%s/blocks.hex does not hold %0d blocks", folder, block_total));

    tlasts = 0;
    for (int i = 0; i < beat_total; i++)
      tlasts += int'(beats[i][152]);
    bin_total = tlasts;
  endtask

  // Bins of a case without framing errors: 256 beats and 64 blocks each.
  task automatic require_plain_bins();
    logic [23:0] base;
    logic [23:0] address;
    bit          whole;
    whole = beat_total == bin_total * BIN_BEATS && block_total == bin_total * BIN_BLOCKS && case_errors == 0;
    if (!whole) begin
      fail("case is not made of whole bins");
      finish_run();
    end
    for (int b = 0; b < bin_total; b++) begin
      base = beats[b * BIN_BEATS][151:128];
      for (int j = 0; j < BIN_BLOCKS; j++) begin
        address = base + 24'((j / 8) * case_pitch + j % 8);
        if (blocks[b * BIN_BLOCKS + j][87:64] !== address)
          fail($sformatf("vector block %0d: address %06x against %06x from the address rule",
                         b * BIN_BLOCKS + j, blocks[b * BIN_BLOCKS + j][87:64], address));
      end
    end
  endtask

  task automatic stream_whole_case();
    for (int i = 0; i < beat_total; i++)
      stream[i] = beats[i];
    stream_len = beat_total;
  endtask

  task automatic expect_whole_case();
    for (int i = 0; i < block_total; i++) begin
      exp_addr[exp_count] = blocks[i][87:64];
      exp_data[exp_count] = blocks[i][63:0];
      exp_count++;
    end
  endtask

  // count beats of bin b, with tlast moved to the last of them or removed
  task automatic append_beats(int bin, int first, int count, int tlast_at);
    for (int i = 0; i < count; i++) begin
      stream[stream_len] = beats[bin * BIN_BEATS + (first + i) % BIN_BEATS];
      stream[stream_len][152] = (i == tlast_at);
      stream_len++;
    end
  endtask

  task automatic append_bin(int bin);
    append_beats(bin, 0, BIN_BEATS, BIN_BEATS - 1);
  endtask

  // Expected blocks of bin b: data from the vectors, address from the address rule
  task automatic expect_bin(int bin, int pitch);
    logic [23:0] base;
    base = beats[bin * BIN_BEATS][151:128];
    for (int j = 0; j < BIN_BLOCKS; j++) begin
      exp_addr[exp_count] = base + 24'((j / 8) * pitch + j % 8);
      exp_data[exp_count] = blocks[bin * BIN_BLOCKS + j][63:0];
      exp_count++;
    end
  endtask

  // ===========================================================================
  // Common sequences
  // ===========================================================================
  task automatic program_start(int pitch);
    phase = "programming";
    apb_write(REG_PITCH, pitch);
    apb_write(REG_CTRL, 32'h1);
    tready_low_expected = 1'b0;
  endtask

  task automatic wait_input_done();
    phase = "waiting for the input to be taken";
    while (beat_next < stream_len)
      @(posedge clk_core);
  endtask

  task automatic wait_blocks(int count);
    phase = $sformatf("waiting for block %0d", count - 1);
    while (out_count < count)
      @(posedge clk_core);
  endtask

  task automatic wait_drained();
    wait_input_done();
    wait_blocks(exp_count);
    phase = "checking that nothing more leaves";
    wait_core(300);
  endtask

  task automatic check_status(logic [31:0] expected, logic [31:0] mask);
    read_expect(REG_STATUS, expected, mask);
  endtask

  // Registers at the end of a run, once the snapshots have settled
  task automatic final_checks(int errors, int pitch);
    phase = "final register checks";
    reader_on = 1'b0;
    wait_pclk(SETTLE_PCLK);
    check_status(errors > 0 ? STATUS_TLAST_ERROR : 32'h0, '1);
    read_expect(REG_BLOCKS_OUT, blocks_since_reset);
    read_expect(REG_TLAST_ERRORS, errors);
    read_expect(REG_CTRL, 32'h1);
    read_expect(REG_PITCH, pitch);
    if (exp_count != out_count)
      fail($sformatf("%0d blocks expected, %0d seen", exp_count, out_count));
  endtask

  task automatic start_reader(int interval);
    reader_on = 1'b1;
    fork
      status_reader(interval);
    join_none
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Stream of a whole case
  // ---------------------------------------------------------------------------
  task automatic run_whole_case(string name, int gap, bit random_input, int ready, bit power_run);
    load_case(name);
    stream_whole_case();
    expect_whole_case();
    in_gap       = gap;
    in_random    = random_input;
    ready_mode   = ready;
    garbage_idle = !power_run;
    program_start(case_pitch);
    start_reader(power_run ? 400 : 97);
    beat_limit = stream_len;
  endtask

  task automatic test_workload();
    cycle_limit = 50000;
    run_whole_case("workload", 8, 1'b0, READY_ALWAYS, 1'b1);
    wait_drained();
    final_checks(case_errors, case_pitch);
  endtask

  task automatic test_quarter();
    cycle_limit = 50000;
    run_whole_case("quarter", 32, 1'b0, READY_ALWAYS, 1'b1);
    wait_drained();
    final_checks(case_errors, case_pitch);
  endtask

  task automatic test_idle();
    cycle_limit  = 50000;
    garbage_idle = 1'b0;
    ready_mode   = READY_ALWAYS;
    stream_len   = 0;
    program_start(24'h000100);
    phase = "idle";
    wait_core(400);
    tready_high_expected = 1'b1;
    for (int i = 0; i < 10; i++) begin
      wait_pclk(180);
      check_status(32'h0, '1);
      read_expect(REG_BLOCKS_OUT, 0);
    end
    final_checks(0, 24'h000100);
    tready_high_expected = 1'b0;
  endtask

  task automatic test_throughput();
    int     first;
    int     last;
    real    figure;
    cycle_limit = 40000;
    run_whole_case("throughput", 1, 1'b0, READY_ALWAYS, 1'b0);
    wait_drained();
    first = BIN_BLOCKS;
    last  = out_count - 1;
    if (last <= first) begin
      fail("throughput: too few blocks for a steady-state window");
    end else begin
      figure = 16.0 * real'(last - first) / real'(out_cycle[last] - out_cycle[first]);
      $display("FIGURE pixels_per_cycle %0.4f", figure);
      if (figure < 0.5)
        fail($sformatf("pixels_per_cycle %0.4f below 0.5 (blocks %0d to %0d, cycles %0d to %0d)",
                       figure, first, last, out_cycle[first], out_cycle[last]));
    end
    final_checks(case_errors, case_pitch);
  endtask

  task automatic test_stalls();
    cycle_limit = 60000;
    run_whole_case("stalls", 1, 1'b1, READY_RANDOM, 1'b0);

    // A long stall early in bin 0: the queue and the tiles fill, and the
    // later bins fill the other three slots
    phase = "waiting for the long stall";
    wait_blocks(8);
    ready_mode = READY_LOW;
    phase = "long output stall";
    wait_input_done();
    wait_core(200);
    reader_paused = 1'b1;
    wait_pclk(SETTLE_PCLK);
    check_status(STATUS_BUSY | STATUS_SLOTS_FULL, STATUS_BUSY | STATUS_SLOTS_FULL | STATUS_TLAST_ERROR);
    reader_paused = 1'b0;
    wait_core(500);
    ready_mode = READY_RANDOM;

    wait_drained();
    final_checks(case_errors, case_pitch);
  endtask

  task automatic test_malformed();
    cycle_limit = 60000;
    run_whole_case("malformed", 1, 1'b1, READY_ALWAYS, 1'b0);
    wait_drained();
    final_checks(case_errors, case_pitch);

    // the sticky flag clears on a write of 1 and the count stays
    apb_write(REG_STATUS, STATUS_TLAST_ERROR);
    wait_pclk(SETTLE_PCLK);
    check_status(32'h0, '1);
    read_expect(REG_TLAST_ERRORS, case_errors);
  endtask

  task automatic test_corners();
    cycle_limit = 60000;
    run_whole_case("corners", 1, 1'b0, READY_ALWAYS, 1'b0);
    wait_drained();
    final_checks(case_errors, case_pitch);
  endtask

  task automatic test_lone();
    longint last_beat_cycle;
    cycle_limit = 20000;
    run_whole_case("lone", 1, 1'b0, READY_ALWAYS, 1'b0);
    wait_input_done();
    last_beat_cycle = core_cycle;
    phase = "waiting for the lone bin's blocks";
    while (out_count < exp_count && core_cycle < last_beat_cycle + LONE_DEADLINE)
      @(posedge clk_core);
    if (out_count < exp_count)
      fail($sformatf("block %0d of %0d not out within %0d cycles of the last beat",
                     out_count, exp_count, LONE_DEADLINE));
    wait_drained();
    final_checks(case_errors, case_pitch);
  endtask

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  task automatic test_apb();
    logic [11:0] bad_addresses [48];
    int          bad_count;
    int          s1_len;
    int          pitch_x;
    logic [31:0] data;

    cycle_limit  = 60000;
    garbage_idle = 1'b1;
    ready_mode   = READY_ALWAYS;
    load_case("apb");
    require_plain_bins();

    // reset values
    phase = "reset values";
    read_expect(REG_CTRL, 32'h0);
    read_expect(REG_PITCH, 32'h0);
    check_status(32'h0, '1);
    read_expect(REG_BLOCKS_OUT, 32'h0);
    read_expect(REG_TLAST_ERRORS, 32'h0);

    // CTRL and PITCH read back; unused bits read 0
    phase = "write and read back";
    apb_write(REG_CTRL, 32'hFFFF_FFFE);
    read_expect(REG_CTRL, 32'h0);
    tready_low_expected = 1'b0;
    apb_write(REG_CTRL, 32'hFFFF_FFFF);
    read_expect(REG_CTRL, 32'h1);
    apb_write(REG_CTRL, 32'h0);
    read_expect(REG_CTRL, 32'h0);
    apb_write(REG_PITCH, 32'hFFFF_FFFF);
    read_expect(REG_PITCH, 32'h00FF_FFFF);
    for (int b = 0; b < 32; b++) begin
      apb_write(REG_PITCH, 32'h1 << b);
      read_expect(REG_PITCH, (32'h1 << b) & 32'h00FF_FFFF);
    end
    apb_write(REG_PITCH, 32'h5A5A_A5A5);
    read_expect(REG_PITCH, 32'h005A_A5A5);
    wait_pclk(SETTLE_PCLK);
    tready_low_expected = 1'b1;

    // read-only registers ignore writes
    phase = "read-only registers";
    apb_write(REG_STATUS, 32'hFFFF_FFFF);
    check_status(32'h0, '1);
    apb_write(REG_BLOCKS_OUT, 32'hFFFF_FFFF);
    read_expect(REG_BLOCKS_OUT, 32'h0);
    apb_write(REG_TLAST_ERRORS, 32'hFFFF_FFFF);
    read_expect(REG_TLAST_ERRORS, 32'h0);
    read_expect(REG_CTRL, 32'h0);
    read_expect(REG_PITCH, 32'h005A_A5A5);

    // unmapped and unaligned addresses: error, read 0, change nothing
    phase = "unmapped and unaligned addresses";
    bad_count = 0;
    for (int a = 1; a < 32; a++) begin
      if (a % 4 != 0 || a >= 20) begin
        bad_addresses[bad_count] = 12'(a);
        bad_count++;
      end
    end
    for (int b = 5; b < 12; b++) begin
      bad_addresses[bad_count] = 12'h004 | (12'h1 << b);
      bad_count++;
    end
    bad_addresses[bad_count] = 12'hFFC;
    bad_count++;
    for (int i = 0; i < bad_count; i++) begin
      apb_read(bad_addresses[i], data, 1'b1);
      if (data !== 32'h0)
        fail($sformatf("APB read %03x (unmapped): expected 00000000, seen %08x", bad_addresses[i], data));
      apb_write(bad_addresses[i], 32'hFFFF_FFFF, 1'b1);
    end
    read_expect(REG_CTRL, 32'h0);
    read_expect(REG_PITCH, 32'h005A_A5A5);
    check_status(32'h0, '1);
    wait_pclk(SETTLE_PCLK);

    // traffic: a short bin, bin 0, bin 1 with a new PITCH, bin 0 held by
    // ENABLE = 0, an overlong bin, bin 1
    stream_len = 0;
    append_beats(0, 0, 10, 9);
    s1_len = stream_len;
    append_bin(0);
    append_bin(1);
    append_bin(0);
    append_beats(1, 0, BIN_BEATS + 3, BIN_BEATS + 2);
    append_bin(1);
    pitch_x = 24'h0003C1 + (rnd_test() % 1024) * 24'h001001;
    expect_bin(0, case_pitch);
    expect_bin(1, pitch_x);
    expect_bin(0, case_pitch);
    expect_bin(1, case_pitch);
    in_gap = 1;
    program_start(case_pitch);
    beat_limit = stream_len;

    // PITCH changes in the middle of bin 0 and acts from bin 1
    phase = "PITCH change in bin 0";
    while (beat_next < s1_len + 128)
      @(posedge clk_core);
    apb_write(REG_PITCH, pitch_x);

    // ENABLE = 0 in the middle of bin 1: bin 1 ends, the next bin waits
    phase = "ENABLE = 0 in bin 1";
    while (beat_next < s1_len + BIN_BEATS + 100)
      @(posedge clk_core);
    apb_write(REG_CTRL, 32'h0);
    stall_at_beat = s1_len + 2 * BIN_BEATS;
    phase = "bin 1 to its end";
    while (beat_next < s1_len + 2 * BIN_BEATS)
      @(posedge clk_core);

    // sticky framing flag and W1C while input waits
    phase = "TLAST_ERROR write-1-to-clear";
    wait_pclk(SETTLE_PCLK);
    check_status(STATUS_TLAST_ERROR, STATUS_TLAST_ERROR);
    read_expect(REG_TLAST_ERRORS, 32'h1);
    apb_write(REG_STATUS, 32'hFFFF_FFFB);
    wait_pclk(SETTLE_PCLK);
    check_status(STATUS_TLAST_ERROR, STATUS_TLAST_ERROR);
    apb_write(REG_STATUS, STATUS_TLAST_ERROR);
    wait_pclk(SETTLE_PCLK);
    check_status(32'h0, STATUS_TLAST_ERROR);
    read_expect(REG_TLAST_ERRORS, 32'h1);
    wait_core(600);
    if (beat_next != s1_len + 2 * BIN_BEATS)
      fail("input taken past a bin boundary while ENABLE is 0");

    // PITCH back, then ENABLE: the held bin goes with PITCH restored
    phase = "ENABLE = 1 again";
    apb_write(REG_PITCH, case_pitch);
    read_expect(REG_PITCH, case_pitch);
    stall_at_beat = -1;
    apb_write(REG_CTRL, 32'h1);

    wait_drained();
    final_checks(2, case_pitch);
  endtask

  // ---------------------------------------------------------------------------
  // rst_core_n alone in mid-traffic
  // ---------------------------------------------------------------------------
  // Rule: blocks out before the reset match the expected order; every block
  // still in the core is discarded; the rest of the bin in progress becomes
  // a short bin that is dropped and counted; every later bin comes out whole.
  task automatic test_reset_core();
    int reset_beat;
    cycle_limit  = 60000;
    garbage_idle = 1'b1;
    ready_mode   = READY_ALWAYS;
    load_case("reset");
    require_plain_bins();
    stream_whole_case();
    expect_whole_case();
    in_gap = 8;
    program_start(case_pitch);
    start_reader(97);
    beat_limit = stream_len;

    // blocks pile up in the queue and the tiles
    phase = "first blocks";
    wait_blocks(4);
    ready_mode = READY_LOW;

    // reset with a beat in flight in the middle of bin 1
    phase = "waiting for beat 356";
    reset_beat = BIN_BEATS + 100;
    forever begin
      @(posedge clk_core);
      #(core_fraction());
      if (beat_next >= reset_beat && offering)
        break;
    end
    if (!m_blk_valid)
      fail("no block waiting in the output queue at the reset");
    reset_beat = beat_next;
    phase = "core reset";
    core_reset_begin();
    ready_mode = READY_ALWAYS;
    for (int b = 2; b < bin_total; b++)
      expect_bin(b, case_pitch);

    // APB keeps its values through a core reset and answers at once
    fork
      begin
        read_expect(REG_CTRL, 32'h1);
        read_expect(REG_PITCH, case_pitch);
      end
      begin
        repeat (CORE_RESET_MIN) @(posedge clk_core);
        #(core_fraction());
        rst_core_n = 1'b1;
      end
    join

    // an access in the first pclk cycle after the reset ends
    read_expect(REG_PITCH, case_pitch);
    if (apb_last_waits != 0)
      fail("APB wait state after a core reset");

    wait_drained();
    if (beat_next != stream_len)
      fail("input stream not taken to its end after the core reset");
    final_checks(1, case_pitch);
  endtask

  // ---------------------------------------------------------------------------
  // presetn alone in mid-traffic
  // ---------------------------------------------------------------------------
  task automatic test_reset_apb();
    int          pitch_q;
    logic [31:0] data;
    cycle_limit  = 60000;
    garbage_idle = 1'b1;
    ready_mode   = READY_ALWAYS;
    load_case("reset");
    require_plain_bins();
    stream_whole_case();
    expect_bin(0, case_pitch);
    expect_bin(1, case_pitch);
    in_gap = 8;
    program_start(case_pitch);
    start_reader(97);
    beat_limit = stream_len;

    // blocks of bin 0 out, so the core's BLOCKS_OUT is not 0 at the reset
    phase = "waiting for bin 1";
    while (beat_next < BIN_BEATS + 24 || out_count < 8)
      @(posedge clk_core);

    // presetn alone, then a read in the first cycle after it; no write
    // follows, so only the transfer of the reset values can stop the input
    phase = "APB reset";
    reader_paused = 1'b1;
    wait (!apb_lock);
    @(posedge pclk);
    #(pclk_fraction());
    apb_reset(APB_RESET_MIN);
    apb_read(REG_PITCH, data, 1'b0, 1'b1);
    if (apb_last_waits == 0)
      fail("APB access in the first cycle after presetn did not wait");
    if (data !== 32'h0)
      fail($sformatf("PITCH reads %08x after presetn, expected 00000000", data));

    // The pclk copy reads 0 until the next status transfer, whose request
    // synchronizer leaves reset with the release cycles and takes two more
    // pclk edges (the specification, sections 7.5 and 8.1). The access
    // right after the first one falls before that transfer.
    apb_read(REG_BLOCKS_OUT, data);
    if (data !== 32'h0)
      fail($sformatf("BLOCKS_OUT reads %0d right after presetn, before a status transfer, expected 0", data));
    read_expect(REG_CTRL, 32'h0);
    wait_pclk(SETTLE_PCLK);
    reader_paused = 1'b0;

    // the reset values stop the input at the end of bin 1; blocks still leave
    stall_at_beat = 2 * BIN_BEATS;
    phase = "bin 1 to its end";
    while (beat_next < 2 * BIN_BEATS)
      @(posedge clk_core);
    in_gap = 1;
    wait_blocks(2 * BIN_BLOCKS);
    wait_core(400);
    if (beat_next != 2 * BIN_BEATS)
      fail("input taken past a bin boundary after presetn");
    check_status(32'h0, STATUS_BUSY);

    // re-programming restarts the stream with a new PITCH
    phase = "re-programmed stream";
    pitch_q = 24'h00ABCD + (rnd_test() % 4096) * 24'h000101;
    apb_write(REG_PITCH, pitch_q);
    for (int b = 2; b < bin_total; b++)
      expect_bin(b, pitch_q);
    stall_at_beat = -1;
    apb_write(REG_CTRL, 32'h1);
    wait_drained();
    final_checks(0, pitch_q);
  endtask

  // ---------------------------------------------------------------------------
  // Both resets and each alone at minimum length, across a control transfer
  // ---------------------------------------------------------------------------
  task automatic test_resets();
    int      plan_kind  [96];
    int      plan_delay [96];
    int      plan_count;
    int      swap;
    int      next_bin;
    int      pitch_copy;
    bit      enable_copy;
    int      target;
    realtime delay;
    bit      first_write;
    int      first_pitch;

    cycle_limit  = 250000;
    garbage_idle = 1'b1;
    ready_mode   = READY_ALWAYS;
    in_gap       = 1;
    load_case("reset");
    require_plain_bins();

    // core reset in each clk_core cycle of the transfer, presetn in each
    // pclk cycle, both together every third clk_core cycle
    plan_count = 0;
    for (int d = 0; d < 28; d++) begin
      plan_kind[plan_count]  = RESET_CORE;
      plan_delay[plan_count] = d;
      plan_count++;
    end
    for (int d = 0; d < 32; d += 5) begin
      plan_kind[plan_count]  = RESET_APB;
      plan_delay[plan_count] = d + rnd_range(0, 4);
      plan_count++;
    end
    for (int d = 0; d < 28; d += 3) begin
      plan_kind[plan_count]  = RESET_BOTH;
      plan_delay[plan_count] = d + rnd_range(0, 2);
      plan_count++;
    end
    for (int i = plan_count - 1; i > 0; i--) begin
      target = rnd_range(0, i);
      swap = plan_kind[i];
      plan_kind[i] = plan_kind[target];
      plan_kind[target] = swap;
      swap = plan_delay[i];
      plan_delay[i] = plan_delay[target];
      plan_delay[target] = swap;
    end

    // random start: one bin in flight
    pitch_copy  = int'(rnd_test() % 32'h100_0000);
    enable_copy = 1'b1;
    stream_len  = 0;
    expect_bin(0, pitch_copy);
    append_bin(0);
    program_start(pitch_copy);
    beat_limit = stream_len;
    next_bin = 1;
    wait_core(rnd_range(0, 1200));

    for (int i = 0; i < plan_count; i++) begin
      phase = $sformatf("reset %0d of %0d", i, plan_count);
      wait_input_done();

      // a control transfer
      if (rnd_test() % 2 == 0) begin
        pitch_copy = int'(rnd_test() % 32'h100_0000);
        apb_write(REG_PITCH, pitch_copy);
      end else begin
        enable_copy = (rnd_test() % 3) != 0;
        apb_write(REG_CTRL, 32'(enable_copy));
      end

      // the reset, plan_delay clk_core cycles after the write
      delay = real'(plan_delay[i] * core_period_ps) / 1000.0 + core_fraction();
      #(delay);
      case (plan_kind[i])
        RESET_CORE: core_reset(CORE_RESET_MIN);
        RESET_APB: begin
          apb_reset(APB_RESET_MIN);
          first_write = rnd_test() % 2 == 0;
          if (first_write) begin
            first_pitch = int'(rnd_test() % 32'h100_0000);
            apb_write(REG_PITCH, first_pitch, 1'b0, 1'b1);
            if (apb_last_waits == 0)
              fail("APB access in the first cycle after presetn did not wait");
          end
        end
        default: begin
          core_reset_begin();
          fork
            apb_reset(APB_RESET_MIN);
            begin
              repeat (CORE_RESET_MIN) @(posedge clk_core);
              #(core_fraction());
              rst_core_n = 1'b1;
            end
          join
        end
      endcase
      if (plan_kind[i] != RESET_CORE) begin
        pitch_copy  = plan_kind[i] == RESET_APB && first_write ? first_pitch : 0;
        enable_copy = 1'b0;
      end

      // the APB copy
      wait_pclk(SETTLE_PCLK);
      read_expect(REG_CTRL, 32'(enable_copy));
      read_expect(REG_PITCH, pitch_copy);

      // a disabled core holds the next bin at its first beat
      append_bin(next_bin);
      if (!enable_copy) begin
        stall_at_beat = beat_next;
        beat_limit    = stream_len;
        wait_core(300);
        if (rnd_test() % 2 == 0) begin
          pitch_copy = int'(rnd_test() % 32'h100_0000);
          apb_write(REG_PITCH, pitch_copy);
        end
        stall_at_beat = -1;
        expect_bin(next_bin, pitch_copy);
        apb_write(REG_CTRL, 32'h1);
        enable_copy = 1'b1;
      end else begin
        expect_bin(next_bin, pitch_copy);
        beat_limit = stream_len;
      end

      // the core uses the APB copy: rows 0 and 1 of the bin
      wait_blocks(exp_count - BIN_BLOCKS + 9);
      next_bin = (next_bin + 1) % bin_total;
    end

    wait_drained();
    final_checks(0, pitch_copy);
  endtask

  // ---------------------------------------------------------------------------
  // presetn alone against beat 0 of the next bin, cycle by cycle
  // ---------------------------------------------------------------------------
  // Rule: a bin takes ENABLE and PITCH from one control transfer. Beat 0 is
  // offered in each clk_core cycle around the arrival of presetn's reset
  // values, so the bin either waits for ENABLE or starts with the old PITCH.
  task automatic test_reset_race();
    int pitch_old;
    int pitch_new;
    int next_bin;
    int first_beat;
    int started;
    int held;

    cycle_limit  = 150000;
    garbage_idle = 1'b1;
    ready_mode   = READY_ALWAYS;
    in_gap       = 1;
    load_case("reset");
    require_plain_bins();
    stream_len = 0;
    beat_limit = 0;
    next_bin   = 0;
    started    = 0;
    held       = 0;

    for (int offset = 0; offset < 24; offset++) begin
      phase = $sformatf("beat 0 offered %0d cycles after the release of presetn", offset);
      wait_blocks(exp_count);
      pitch_old = 1 + int'(rnd_test() % 32'hFF_FFFE);
      program_start(pitch_old);
      wait_core(40);

      // presetn alone at its minimum length, the input at a bin boundary
      wait (!apb_lock);
      @(posedge pclk);
      #(pclk_fraction());
      apb_reset(APB_RESET_MIN);
      wait_pclk(2);

      first_beat = stream_len;
      append_bin(next_bin);
      next_offer_cycle = core_cycle + longint'(offset);
      beat_limit = stream_len;
      wait_core(80);

      if (beat_next > first_beat) begin
        started++;
        expect_bin(next_bin, pitch_old);
      end else begin
        held++;
        pitch_new = int'(rnd_test() % 32'h100_0000);
        expect_bin(next_bin, pitch_new);
        program_start(pitch_new);
      end
      wait_input_done();
      next_bin = (next_bin + 1) % bin_total;
    end
    $display("bins started with the old values %0d, held %0d", started, held);
    if (started == 0 || held == 0)
      fail($sformatf("the race was not reached: %0d bins started, %0d held", started, held));

    pitch_new = int'(rnd_test() % 32'h100_0000);
    program_start(pitch_new);
    wait_drained();
    final_checks(0, pitch_new);
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================
  initial begin
    int unsigned mix;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cases=%s", case_root));
    core_period_ps = int'(period_ns * 1000.0 + 0.5);

    // the seed and the run's name give the random sources and the pclk phase
    mix = seed * 32'h9E37_79B9;
    for (int i = 0; i < test_name.len(); i++)
      mix = xorshift(mix ^ int'(test_name[i]));
    if (mix == 0)
      mix = 32'h1;
    rng_core      = mix;
    rng_test      = xorshift(mix ^ 32'h5A5A_5A5A);
    pclk_phase_ps = 1000 + int'(xorshift(mix) % PCLK_PERIOD_PS);

    fork
      run_core_clock();
      run_pclk();
    join_none

    power_up();

    case (test_name)
      "workload":   test_workload();
      "quarter":    test_quarter();
      "idle":       test_idle();
      "throughput": test_throughput();
      "stalls":     test_stalls();
      "apb":        test_apb();
      "malformed":  test_malformed();
      "reset_core": test_reset_core();
      "reset_apb":  test_reset_apb();
      "resets":     test_resets();
      "corners":    test_corners();
      "lone":       test_lone();
      "reset_race": test_reset_race();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

endmodule
