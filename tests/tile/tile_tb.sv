// =============================================================================
// tile_tb.sv: etc_tile harness against the model's tile vectors
// =============================================================================

`timescale 1ns/1ps

module tile_tb;

  parameter int LANES = 2;

  // ---------------------------------------------------------------------------
  // Timing of the tile
  // ---------------------------------------------------------------------------
  localparam int SLOTS            = 512 / LANES;
  localparam int HANDOFF_TO_START = 4;
  localparam int START_TO_RESULT  = SLOTS + 11;
  localparam int MAX_BLOCKS       = 8192;
  localparam int RESET_CYCLES     = 16;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  string       cases;
  int unsigned seed;
  int          corrupt;
  int          skew;
  int          ready_skew;

  // ---------------------------------------------------------------------------
  // Tile
  // ---------------------------------------------------------------------------
  logic         clk_core;
  logic         rst_n;
  logic         feed_valid;
  logic         feed_ready;
  logic [383:0] feed_data;
  logic [23:0]  feed_addr;
  logic         res_valid;
  logic [63:0]  res_data;
  logic [23:0]  res_addr;
  logic [1:0]   scan_out;

  etc_tile #(.LANES(LANES)) dut (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .feed_valid (feed_valid),
    .feed_ready (feed_ready),
    .feed_data  (feed_data),
    .feed_addr  (feed_addr),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_addr   (res_addr),
    .scan_en    (1'b0),
    .scan_in    (2'b0),
    .scan_out   (scan_out)
  );

  initial clk_core = 1'b0;
  always #0.5 clk_core = !clk_core;

  // ---------------------------------------------------------------------------
  // Vectors: {word, address, pixels}
  // ---------------------------------------------------------------------------
  logic [471:0] vector [MAX_BLOCKS];
  logic [31:0]  count_line [1];
  int           blocks;

  // ---------------------------------------------------------------------------
  // Expected results and the reference timing
  // ---------------------------------------------------------------------------
  typedef struct {
    logic [63:0] word;
    logic [23:0] address;
    longint      due;
    int          number;
  } expected_t;

  typedef struct {
    longint handoff;
    longint start;
  } buffered_t;

  expected_t expected [$];
  buffered_t buffered [$];
  longint    cycle;
  longint    last_start;
  longint    last_handoff;
  longint    reset_low;
  longint    reset_high;
  int        next_block;
  int        checked;
  int        dropped;
  int        errors;
  int        idle_checks;
  int        issued;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("MISS cycle %0d: %s", cycle, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Cycle count
  // ---------------------------------------------------------------------------
  // Cycle c runs from rising edge c to rising edge c + 1. The monitor and
  // the driver both act on the falling edge, when every output is settled,
  // and the tile samples what the driver set at the next rising edge.
  initial cycle = -1;

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // Monitor
  // ---------------------------------------------------------------------------
  // Checks start in cycle 1, when the first reset has reached every flop.
  always @(negedge clk_core) begin
    logic ready_expected;

    if (cycle >= 1) begin
      if (res_valid) begin
        if (expected.size() == 0) begin
          fail("res_valid with no block outstanding");
        end else begin
          expected_t head;
          head = expected.pop_front();
          if (cycle != head.due + skew)
            fail($sformatf("block %0d result at cycle %0d, due %0d", head.number, cycle, head.due + skew));
          if (res_data !== head.word || res_addr !== head.address)
            fail($sformatf("block %0d: got %016h @%06h, expected %016h @%06h",
                           head.number, res_data, res_addr, head.word, head.address));
          checked++;
        end
      end
      if (expected.size() != 0 && cycle > expected[0].due + skew) begin
        fail($sformatf("block %0d missing, due %0d", expected[0].number, expected[0].due + skew));
        void'(expected.pop_front());
      end

      // feed_ready: low from the second cycle after a hand-off until the
      // block starts, and from the second cycle of a reset until the second
      // cycle after it.
      ready_expected = !(cycle >= reset_low + 2 && cycle < reset_high + 2);
      foreach (buffered[i]) begin
        if (cycle >= buffered[i].handoff + 2 + ready_skew && cycle < buffered[i].start)
          ready_expected = 1'b0;
      end
      while (buffered.size() != 0 && buffered[0].start <= cycle)
        void'(buffered.pop_front());
      if (feed_ready !== ready_expected)
        fail($sformatf("feed_ready %b, expected %b", feed_ready, ready_expected));
    end
  end

  // Issued slots, counted at lane 0's operand gate
  always @(negedge clk_core) begin
    if (dut.issue_valid[0])
      issued++;
  end

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------
  // Every gated clock pulses at each edge at which the tile's reset is active
  // (the specification, section 6.5). Outside reset, each gate other than the
  // root gate opens only for an edge at which its registers take new data,
  // since its enable comes from the schedule or a valid bit (sections 6, 6.2
  // and 6.3). That is the pin registers on feed_valid, the base sums on
  // the hand-off and the base levels one cycle later, the current block at
  // its start, each lane and accumulator stage on the valid bit entering it,
  // the pack snapshot and the packer on the end-of-block strobes.
  localparam int GATES = 1 + 4 + 5 * LANES + 3 + 8 + 4;

  logic [GATES-1:0] gate_clock;
  logic [GATES-1:0] gate_load;
  string            gate_name [GATES];
  bit               gate_pulsed [GATES];
  logic [GATES-1:0] gate_load_sample;
  logic             gate_reset_sample;

  assign gate_clock[0]   = dut.root_clk;
  assign gate_load[0]    = 1'b1;
  assign gate_clock[1]   = dut.pin_clk;
  assign gate_load[1]    = feed_valid;
  assign gate_clock[2]   = dut.u_base.sums_clk;
  assign gate_load[2]    = dut.handoff;
  assign gate_clock[3]   = dut.u_base.levels_clk;
  assign gate_load[3]    = dut.load_levels;
  assign gate_clock[4]   = dut.current_clk;
  assign gate_load[4]    = dut.load_current;

  for (genvar l = 0; l < LANES; l++) begin : g_lane_gates
    assign gate_clock[5 + 5*l +: 5] = {dut.g_lane[l].u_lane.minimum_clk,
                                       dut.g_lane[l].u_lane.error_clk,
                                       dut.g_lane[l].u_lane.square_clk,
                                       dut.g_lane[l].u_lane.distance_clk,
                                       dut.g_lane[l].u_lane.operand_clk};
    assign gate_load[5 + 5*l +: 5]  = {dut.g_lane[l].u_lane.error_valid,
                                       dut.g_lane[l].u_lane.square_valid,
                                       dut.g_lane[l].u_lane.distance_valid,
                                       dut.g_lane[l].u_lane.operand_valid,
                                       dut.issue_valid[l]};
  end

  localparam int TACC_GATE = 5 + 5 * LANES;
  localparam int PACK_GATE = TACC_GATE + 11;

  assign gate_clock[TACC_GATE +: 3]     = {dut.u_tacc.running_clk, dut.u_tacc.accumulate_clk, dut.u_tacc.sum_clk};
  assign gate_load[TACC_GATE +: 3]      = {dut.u_tacc.table_done, dut.u_tacc.sum_valid, dut.lane_valid[0]};
  assign gate_clock[TACC_GATE + 3 +: 8] = dut.u_tacc.entry_clk;
  assign gate_load[TACC_GATE + 3 +: 8]  = dut.u_tacc.candidate_done;
  assign gate_clock[PACK_GATE +: 4]     = {dut.u_pack.result_clk, dut.u_pack.choice_clk,
                                           dut.u_pack.entries_clk, dut.u_pack.colors_clk};
  assign gate_load[PACK_GATE +: 4]      = {dut.u_pack.choice_valid, dut.u_pack.snapshot_valid,
                                           dut.take_entries, dut.take_colors};

  initial begin
    gate_name[0] = "root";
    gate_name[1] = "pin";
    gate_name[2] = "base sums";
    gate_name[3] = "base levels";
    gate_name[4] = "current block";
    for (int l = 0; l < LANES; l++) begin
      gate_name[5 + 5*l]     = $sformatf("lane %0d operand", l);
      gate_name[5 + 5*l + 1] = $sformatf("lane %0d distance", l);
      gate_name[5 + 5*l + 2] = $sformatf("lane %0d square", l);
      gate_name[5 + 5*l + 3] = $sformatf("lane %0d error", l);
      gate_name[5 + 5*l + 4] = $sformatf("lane %0d minimum", l);
    end
    gate_name[TACC_GATE]     = "accumulator sum";
    gate_name[TACC_GATE + 1] = "accumulator total";
    gate_name[TACC_GATE + 2] = "accumulator running best";
    for (int c = 0; c < 8; c++)
      gate_name[TACC_GATE + 3 + c] = $sformatf("accumulator entry %0d", c);
    gate_name[PACK_GATE]     = "pack colors";
    gate_name[PACK_GATE + 1] = "pack entries";
    gate_name[PACK_GATE + 2] = "pack choice";
    gate_name[PACK_GATE + 3] = "pack result";
  end

  for (genvar g = 0; g < GATES; g++) begin : g_gate_pulse
    always @(posedge gate_clock[g])
      gate_pulsed[g] = 1'b1;
  end

  // The enables are sampled in the low phase, after the driver, and the
  // pulses since the last sample belong to the edge that they reached.
  always @(negedge clk_core) begin
    #0.25;
    if (cycle >= 1) begin
      for (int g = 0; g < GATES; g++) begin
        if (gate_reset_sample && !gate_pulsed[g])
          fail($sformatf("%s gate closed at an edge of reset", gate_name[g]));
        else if (!gate_reset_sample && gate_pulsed[g] && !gate_load_sample[g])
          fail($sformatf("%s gate open at an edge with no load", gate_name[g]));
      end
    end
    for (int g = 0; g < GATES; g++)
      gate_pulsed[g] = 1'b0;
    gate_reset_sample = dut.reset;
    gate_load_sample  = gate_load;
  end

  // ---------------------------------------------------------------------------
  // Lane valid bits
  // ---------------------------------------------------------------------------
  // A lane's valid bit travels with its slot (the specification, section
  // 1.3): each lane result comes five cycles after an issued slot, and a
  // reset empties the lanes.
  logic [LANES-1:0][4:0] issue_history;

  always @(negedge clk_core) begin
    #0.25;
    if (cycle >= 1) begin
      for (int l = 0; l < LANES; l++) begin
        if (dut.lane_valid[l] !== issue_history[l][4])
          fail($sformatf("lane %0d result valid %b, expected %b from the slots issued",
                         l, dut.lane_valid[l], issue_history[l][4]));
      end
    end
    for (int l = 0; l < LANES; l++) begin
      if (dut.reset)
        issue_history[l] = '0;
      else
        issue_history[l] = {issue_history[l][3:0], dut.issue_valid[l]};
    end
  end

  // ---------------------------------------------------------------------------
  // Driver
  // ---------------------------------------------------------------------------
  task automatic wait_cycles(input int n);
    repeat (n) @(negedge clk_core);
  endtask

  // Hands off the next block in the first cycle in which feed_ready is high
  // and the previous hand-off is two or more cycles back, or at once.
  task automatic handoff(input bit at_once = 1'b0);
    logic [471:0] line;
    expected_t    item;
    longint       start;

    @(negedge clk_core);
    while (!at_once && !(feed_ready && cycle >= last_handoff + 2))
      @(negedge clk_core);

    line       = vector[next_block];
    feed_valid = 1'b1;
    feed_data  = line[383:0];
    feed_addr  = line[407:384];

    start = cycle + HANDOFF_TO_START;
    if (last_start >= 0 && start < last_start + SLOTS)
      start = last_start + SLOTS;

    item.word    = line[471:408];
    item.address = line[407:384];
    item.due     = start + START_TO_RESULT;
    item.number  = next_block;
    if (next_block == corrupt)
      item.word[0] = !item.word[0];
    expected.push_back(item);

    buffered.push_back('{cycle, start});
    last_start   = start;
    last_handoff = cycle;
    next_block++;

    @(negedge clk_core);
    feed_valid = 1'b0;
    feed_data  = {12{$urandom()}};
    feed_addr  = 24'($urandom());
  endtask

  // Reset for the given number of cycles. Results due up to one cycle after
  // rst_n falls still leave, and later ones are discarded. The next block
  // is handed off in the first cycle after the reset.
  task automatic pulse_reset(input int length);
    @(negedge clk_core);
    rst_n      = 1'b0;
    reset_low  = cycle;
    reset_high = 64'h7fff_ffff;
    while (expected.size() != 0 && expected[$].due + skew > reset_low + 1) begin
      void'(expected.pop_back());
      dropped++;
    end
    last_start = -1;
    foreach (buffered[i]) begin
      if (buffered[i].start > reset_low + 2)
        buffered[i].start = reset_low + 2;
    end
    wait_cycles(length);
    rst_n      = 1'b1;
    reset_high = cycle;
    feed_valid = 1'b1;
    handoff_in_reset_exit();
  endtask

  task automatic handoff_in_reset_exit();
    logic [471:0] line;
    expected_t    item;

    line      = vector[next_block];
    feed_data = line[383:0];
    feed_addr = line[407:384];

    item.word    = line[471:408];
    item.address = line[407:384];
    item.due     = cycle + HANDOFF_TO_START + START_TO_RESULT;
    item.number  = next_block;
    expected.push_back(item);

    last_start   = cycle + HANDOFF_TO_START;
    last_handoff = cycle;
    buffered.push_back('{cycle, last_start});
    next_block++;

    @(negedge clk_core);
    feed_valid = 1'b0;
    feed_data  = {12{$urandom()}};
    feed_addr  = 24'($urandom());
  endtask

  task automatic drain();
    while (expected.size() != 0)
      @(negedge clk_core);
    wait_cycles(4);
  endtask

  // ---------------------------------------------------------------------------
  // Idle power: the root gate stays closed while nothing is in the tile
  // ---------------------------------------------------------------------------
  task automatic check_idle(input int cycles);
    int open;
    open = 0;
    repeat (cycles) begin
      @(negedge clk_core);
      if (dut.root_enable)
        open++;
    end
    if (open != 0)
      fail($sformatf("root gate open for %0d of %0d idle cycles", open, cycles));
    idle_checks++;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    int phase_end;
    int n;

    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases/tile";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("corrupt=%d", corrupt))
      corrupt = -1;
    if (!$value$plusargs("skew=%d", skew))
      skew = 0;
    if (!$value$plusargs("ready_skew=%d", ready_skew))
      ready_skew = 0;
    void'($urandom(seed));

    // Deliberate faults, for the checks to be seen failing
    if ($test$plusargs("stuck_root"))
      force dut.root_enable = 1'b1;
    if ($test$plusargs("no_skip"))
      force dut.u_sched.delta_ok = 2'b11;

    count_line[0] = '0;
    $readmemh({cases, "/counts.hex"}, count_line);
    $readmemh({cases, "/blocks.hex"}, vector);
    blocks = int'(count_line[0]);
    if (blocks < 64 || blocks > MAX_BLOCKS) begin
      $display("MISS: %0d blocks read from %s", blocks, cases);
      $fatal(1);
    end

    last_start   = -1;
    last_handoff = -8;
    reset_low    = -1;
    reset_high   = 64'h7fff_ffff;
    rst_n        = 1'b0;
    feed_valid   = 1'b0;
    feed_data    = '0;
    feed_addr    = '0;
    wait_cycles(RESET_CYCLES);
    rst_n      = 1'b1;
    reset_high = cycle;
    wait_cycles(4);

    // Back to back: a third of the blocks
    phase_end = blocks / 3;
    while (next_block < phase_end)
      handoff();
    drain();

    // Lone block, then the tile idles with its root gate closed
    handoff();
    drain();
    check_idle(200);

    // Random gaps from 0 to 600 cycles
    phase_end = blocks / 2;
    while (next_block < phase_end) begin
      handoff();
      if ($urandom_range(3) == 0)
        wait_cycles($urandom_range(600));
      else
        wait_cycles($urandom_range(8));
    end
    drain();

    // Resets in mid-block, each followed by a hand-off in the first cycle
    // after it ends
    for (int r = 0; r < 12; r++) begin
      if (next_block + 8 > blocks)
        break;
      n = 1 + $urandom_range(3);
      for (int b = 0; b < n; b++)
        handoff();
      wait_cycles($urandom_range(n * SLOTS + 20));
      pulse_reset(r % 3 == 0 ? 1 : RESET_CYCLES + $urandom_range(4));
      for (int b = 0; b < 4; b++)
        handoff();
      drain();
    end

    // The rest back to back with occasional gaps
    while (next_block < blocks - 1) begin
      handoff();
      if ($urandom_range(15) == 0)
        wait_cycles($urandom_range(2 * SLOTS));
    end
    drain();

    // The last block of the vectors has its flip 1 delta out of range. Alone,
    // its final quarter of slots is skipped with the lanes' gates closed, its
    // result still leaves, and the tile then idles.
    issued = 0;
    handoff();
    drain();
    if (SLOTS - issued < SLOTS / 4)
      fail($sformatf("last block: %0d of %0d slots issued, expected a skipped quarter", issued, SLOTS));
    check_idle(50);

    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE handoff_to_start %0d", HANDOFF_TO_START);
    $display("FIGURE start_to_result %0d", START_TO_RESULT);
    $display("FIGURE blocks_checked %0d", checked);
    $display("FIGURE blocks_dropped_by_reset %0d", dropped);
    $display("FIGURE idle_checks %0d", idle_checks);
    $display("FIGURE last_block_slots_issued %0d of %0d", issued, SLOTS);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0 && checked + dropped == blocks)
      $display("PASS tile LANES=%0d: %0d blocks checked", LANES, checked);
    else
      $display("FAIL tile LANES=%0d: %0d misses, %0d of %0d blocks accounted", LANES, errors, checked + dropped, blocks);
    $finish;
  end

endmodule
