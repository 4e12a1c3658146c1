// =============================================================================
// feeder_tb.sv: etc_feeder harness, feed column stages cycle by cycle
// =============================================================================

`timescale 1ns/1ps

module feeder_tb;

  import etc_pkg::*;

  // ---------------------------------------------------------------------------
  // Sizes and timing
  // ---------------------------------------------------------------------------
  // A read decided in cycle t loads the bank pins, reads the banks in cycle
  // t + 1 and is captured beside them in cycle t + 2. The capture is on
  // capture_data in cycle t + 3, and the column-0 stage presents the block
  // in cycle t + 4. Each further column adds one register stage.
  // CREDITS is the value that etc_top gives, its 16 queue entries plus one.
  // The tile model takes T_START and T_RESULT of the specification.
  localparam int COLUMNS          = 4;
  localparam int CREDITS          = 17;
  localparam int READ_TO_CAPTURE  = 3;
  localparam int READ_TO_COLUMN   = 4;
  localparam int HANDOFF_TO_START = 4;
  localparam int START_TO_RESULT  = 11;
  localparam int RESULT_TO_OUT    = 4;
  localparam int RESET_CYCLES     = 16;
  localparam int MAX_BLOCKS       = 4096;
  localparam longint NEVER        = 64'h3fff_ffff_ffff_ffff;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  int unsigned seed;
  int          lanes;
  int          slots;
  int          corrupt_data;
  int          corrupt_addr;
  int          skew;
  int          ready_early;
  int          credit_limit;
  int          reset_tail;
  int          silent_tile;
  int          slow_tiles;
  bit          extra_out;
  int          shown;

  // ---------------------------------------------------------------------------
  // Feeder
  // ---------------------------------------------------------------------------
  logic                              clk_core;
  logic                              rst_n;
  logic                              read_ready;
  logic                              read_go;
  logic [23:0]                       read_base;
  logic [23:0]                       read_pitch;
  logic [2:0]                        read_by;
  logic [2:0]                        read_bx;
  logic [FEED_BITS-1:0]              capture_data;
  logic                              block_out;
  logic                              busy;
  logic [COLUMNS-1:0]                column_rst_n;
  logic [TILES-1:0]                  tile_feed_valid;
  logic [TILES-1:0]                  tile_feed_ready;
  logic [COLUMNS-1:0][FEED_BITS-1:0] column_feed_data;
  logic [COLUMNS-1:0][ADDR_BITS-1:0] column_feed_addr;

  etc_feeder #(.CREDITS(CREDITS)) dut (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .read_ready       (read_ready),
    .read_go          (read_go),
    .read_base        (read_base),
    .read_pitch       (read_pitch),
    .read_by          (read_by),
    .read_bx          (read_bx),
    .capture_data     (capture_data),
    .block_out        (block_out),
    .busy             (busy),
    .column_rst_n     (column_rst_n),
    .tile_feed_valid  (tile_feed_valid),
    .tile_feed_ready  (tile_feed_ready),
    .column_feed_data (column_feed_data),
    .column_feed_addr (column_feed_addr)
  );

  initial clk_core = 1'b0;
  always #0.5 clk_core = !clk_core;

  // ---------------------------------------------------------------------------
  // Blocks
  // ---------------------------------------------------------------------------
  logic [FEED_BITS-1:0] block_data    [MAX_BLOCKS];
  logic [FEED_BITS-1:0] expected_data [MAX_BLOCKS];
  logic [ADDR_BITS-1:0] expected_addr [MAX_BLOCKS];
  logic [23:0]          block_base    [MAX_BLOCKS];
  logic [23:0]          block_pitch   [MAX_BLOCKS];
  logic [2:0]           block_by      [MAX_BLOCKS];
  logic [2:0]           block_bx      [MAX_BLOCKS];
  int                   block_tile    [MAX_BLOCKS];
  longint               block_read    [MAX_BLOCKS];
  longint               block_result  [MAX_BLOCKS];
  bit                   block_handed  [MAX_BLOCKS];

  int spine [$];
  int outstanding [$];

  // ---------------------------------------------------------------------------
  // Tiles, after the Sarcolite-ETC interface, section 7.2
  // ---------------------------------------------------------------------------
  typedef struct {
    longint handoff;
    longint start;
  } buffered_t;

  buffered_t buffered [TILES][$];
  longint    tile_last_start [TILES];
  longint    tile_reset_low  [TILES];
  longint    tile_reset_high [TILES];
  bit        tile_in_reset   [TILES];

  // ---------------------------------------------------------------------------
  // State of the run
  // ---------------------------------------------------------------------------
  longint cycle;
  bit     armed;
  longint first_reset;
  bit     extra_out_due;
  longint column_reset_seen [COLUMNS];
  bit     reset_previous_edge;
  int     reset_request;
  bit     reset_previous;
  int     turn;
  int     next_block;
  int     block_limit;
  int     in_flight;
  int     in_flight_max;
  int     want_percent;
  int     out_percent;
  int     tile_extra;
  int     handed;
  int     cancelled;
  int     resets;
  int     errors;
  int     hold_checks [COLUMNS];
  int     stage_loads [COLUMNS];
  int     entering    [COLUMNS];

  logic [COLUMNS-1:0][FEED_BITS-1:0] previous_data;
  logic [COLUMNS-1:0][ADDR_BITS-1:0] previous_addr;

  function automatic void fail(input string message);
    errors++;
    if (errors <= shown)
      $display("MISS cycle %0d: %s", cycle, message);
  endfunction

  function automatic int column_of(input int tile);
    return tile % COLUMNS;
  endfunction

  function automatic longint arrival(input int block, input int column);
    return block_read[block] + READ_TO_COLUMN + column + skew;
  endfunction

  // ---------------------------------------------------------------------------
  // Cycle count
  // ---------------------------------------------------------------------------
  // Cycle c runs from rising edge c to rising edge c + 1. Monitor and models
  // act on the falling edge, when every output of the feeder is settled, and
  // the feeder samples what they set at the next rising edge.
  initial cycle = -1;

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // Monitor, models and driver, in that order in every cycle
  // ---------------------------------------------------------------------------
  always @(negedge clk_core) begin
    bit rst_now;
    bit go;
    bit out;

    // reset of this cycle
    rst_now = 1'b1;
    if (reset_request > 0) begin
      rst_now = 1'b0;
      reset_request--;
    end
    rst_n = rst_now;

    // blocks entering each column stage in this cycle
    for (int c = 0; c < COLUMNS; c++)
      entering[c] = -1;
    foreach (spine[i]) begin
      for (int c = 0; c <= column_of(block_tile[spine[i]]); c++) begin
        if (arrival(spine[i], c) == cycle)
          entering[c] = spine[i];
      end
    end

    if (armed) begin
      check_stages();
      check_handoffs();
      if (read_ready === 1'b1 && in_flight >= credit_limit)
        fail($sformatf("read_ready with %0d blocks in flight and no free queue entry", in_flight));
      if (busy !== (in_flight != 0))
        fail($sformatf("busy %b with %0d blocks in flight", busy, in_flight));
    end

    // blocks past their column leave the spine
    for (int i = spine.size() - 1; i >= 0; i--) begin
      if (arrival(spine[i], column_of(block_tile[spine[i]])) <= cycle)
        spine.delete(i);
    end

    tiles();
    for (int c = 0; c < COLUMNS; c++) begin
      if (column_rst_n[c] !== 1'b1)
        column_reset_seen[c] = cycle;
    end

    // output queue: blocks leave in order, after their result
    out = rst_now && outstanding.size() != 0 && block_handed[outstanding[0]]
          && cycle >= block_result[outstanding[0]] + RESULT_TO_OUT
          && $urandom_range(99) < out_percent;
    if (out)
      void'(outstanding.pop_front());
    block_out = out;
    if (extra_out_due && rst_now && in_flight == 0) begin
      block_out     = 1'b1;
      extra_out_due = 1'b0;
    end

    // stager: a read whenever the feeder is ready and a block is wanted
    go = rst_now && read_ready === 1'b1 && next_block < block_limit
         && $urandom_range(99) < want_percent;
    read_go = go;
    if (go) begin
      new_block();
    end else begin
      read_base  = 24'($urandom());
      read_pitch = 24'($urandom());
      read_by    = 3'($urandom());
      read_bx    = 3'($urandom());
    end

    // capture: valid only in the cycle that the feeder takes it
    capture_data = {12{$urandom()}};
    foreach (spine[i]) begin
      if (block_read[spine[i]] + READ_TO_CAPTURE == cycle)
        capture_data = block_data[spine[i]];
    end

    // credits
    in_flight = in_flight + int'(go) - int'(out);
    if (in_flight > in_flight_max)
      in_flight_max = in_flight;

    // A reset in this cycle clears the feeder at its end. Blocks still on
    // their way are lost, and the queue empties with it.
    if (!rst_now) begin
      if (!armed)
        first_reset = cycle;
      armed = 1'b1;
      cancelled += spine.size();
      spine.delete();
      outstanding.delete();
      in_flight = 0;
      turn      = 0;
    end

    previous_data  = column_feed_data;
    previous_addr  = column_feed_addr;
    reset_previous = rst_now;
  end

  // ---------------------------------------------------------------------------
  // Column stages
  // ---------------------------------------------------------------------------
  // A column stage loads only for a block that passes to its column or
  // beyond (the Sarcolite-ETC specification, sections 1.1 and 6.4). In
  // every cycle it presents the block that entered it in that cycle, or
  // else exactly what it presented in the cycle before. Its gate opens at
  // every edge of reset (section 6.5), so after a reset edge it may hold
  // anything.
  task automatic check_stages();
    for (int c = 0; c < COLUMNS; c++) begin
      if (entering[c] >= 0) begin
        stage_loads[c]++;
        if (column_feed_data[c] !== expected_data[entering[c]] || column_feed_addr[c] !== expected_addr[entering[c]])
          fail($sformatf("column %0d stage holds @%06h, expected block %0d @%06h%s",
                         c, column_feed_addr[c], entering[c], expected_addr[entering[c]],
                         column_feed_data[c] !== expected_data[entering[c]] ? " with other data" : ""));
      end else if (reset_previous) begin
        hold_checks[c]++;
        if (column_feed_data[c] !== previous_data[c] || column_feed_addr[c] !== previous_addr[c])
          fail($sformatf("column %0d stage changed with no hand-off entering it (@%06h to @%06h)",
                         c, previous_addr[c], column_feed_addr[c]));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Hand-offs
  // ---------------------------------------------------------------------------
  // feed_valid is high at tile k exactly when the block read for turn k
  // reaches its column stage. The tile must be out of reset and its input
  // buffer free, which feed_ready shows only after the turn-around.
  task automatic check_handoffs();
    for (int k = 0; k < TILES; k++) begin
      int  block;
      bit  wanted;
      block  = entering[column_of(k)];
      wanted = block >= 0 && block_tile[block] == k;
      if (tile_feed_valid[k] !== wanted) begin
        fail($sformatf("tile %0d feed_valid %b, expected %b", k, tile_feed_valid[k], wanted));
      end else if (wanted) begin
        if (column_rst_n[column_of(k)] !== 1'b1 || cycle <= column_reset_seen[column_of(k)] + reset_tail)
          fail($sformatf("hand-off of block %0d to tile %0d in reset", block, k));
        foreach (buffered[k][i]) begin
          if (buffered[k][i].start > cycle)
            fail($sformatf("hand-off of block %0d to tile %0d with its input buffer full", block, k));
        end
        tile_handoff(k, block);
      end
    end
  endtask

  // An idle tile starts a block HANDOFF_TO_START cycles after its hand-off,
  // a busy one 512/L cycles after the current block started, and the result
  // follows START_TO_RESULT cycles after the last slot. tile_extra delays
  // starts further, to move feed_ready against the feeder's hold-off.
  task automatic tile_handoff(input int k, input int block);
    longint start;
    start = cycle + HANDOFF_TO_START;
    if (start < tile_last_start[k] + slots)
      start = tile_last_start[k] + slots;
    start += $urandom_range(tile_extra);
    buffered[k].push_back('{cycle, start});
    tile_last_start[k]  = start;
    block_result[block] = start + slots + START_TO_RESULT;
    block_handed[block] = 1'b1;
    handed++;
  endtask

  // feed_ready: low from the second cycle after a hand-off until the block
  // starts, and from the second cycle of the tile's reset until the second
  // cycle after it. ready_early raises it too soon, as a fault.
  task automatic tiles();
    for (int k = 0; k < TILES; k++) begin
      bit ready;
      if (column_rst_n[column_of(k)] !== 1'b1) begin
        if (!tile_in_reset[k]) begin
          tile_in_reset[k]   = 1'b1;
          tile_reset_low[k]  = cycle;
          tile_reset_high[k] = NEVER;
        end
        buffered[k].delete();
        tile_last_start[k] = -NEVER;
      end else if (tile_in_reset[k]) begin
        tile_in_reset[k]   = 1'b0;
        tile_reset_high[k] = cycle;
      end

      ready = !(cycle >= tile_reset_low[k] + 2 && cycle < tile_reset_high[k] + 2);
      foreach (buffered[k][i]) begin
        if (cycle >= buffered[k][i].handoff + 2 && cycle < buffered[k][i].start - ready_early)
          ready = 1'b0;
      end
      while (buffered[k].size() != 0 && buffered[k][0].start <= cycle)
        void'(buffered[k].pop_front());
      if (k == silent_tile && cycle > first_reset + 400)
        ready = 1'b0;
      tile_feed_ready[k] = ready;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Stager
  // ---------------------------------------------------------------------------
  // Bases and pitches are random, with some near 2^24 so that addresses wrap.
  task automatic new_block();
    int          b;
    logic [23:0] address;
    b = next_block;
    block_data[b]  = {12{$urandom()}};
    block_base[b]  = ($urandom_range(3) == 0) ? 24'hffffff - 24'($urandom_range(4095)) : 24'($urandom());
    block_pitch[b] = ($urandom_range(3) == 0) ? 24'($urandom_range(1024)) : 24'($urandom());
    block_by[b]    = 3'($urandom());
    block_bx[b]    = 3'($urandom());
    block_tile[b]  = turn;
    block_read[b]  = cycle;
    block_handed[b] = 1'b0;

    address = block_base[b] + 24'(block_by[b]) * block_pitch[b] + 24'(block_bx[b]);
    expected_addr[b] = address;
    expected_data[b] = block_data[b];
    if (b == corrupt_data)
      expected_data[b][0] = !expected_data[b][0];
    if (b == corrupt_addr)
      expected_addr[b][23] = !expected_addr[b][23];

    read_base  = block_base[b];
    read_pitch = block_pitch[b];
    read_by    = block_by[b];
    read_bx    = block_bx[b];

    spine.push_back(b);
    outstanding.push_back(b);
    turn = (turn + 1) % TILES;
    next_block++;
  endtask

  // ---------------------------------------------------------------------------
  // Column gates
  // ---------------------------------------------------------------------------
  // Each stage's gate pulses at every edge of reset and, outside reset, only
  // at an edge at which a block enters the stage (sections 6.4 and 6.5).
  // The pulses since the last sample belong to the edge that opened the cycle.
  logic [COLUMNS-1:0] gate_clock;
  bit                 gate_pulsed [COLUMNS];

  assign gate_clock = dut.feed_clk;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_gate
    always @(posedge gate_clock[c])
      gate_pulsed[c] = 1'b1;
  end

  always @(negedge clk_core) begin
    bit reset_edge;
    #0.25;
    reset_edge = !reset_previous_edge;
    if (armed && cycle > first_reset) begin
      for (int c = 0; c < COLUMNS; c++) begin
        if (reset_edge && !gate_pulsed[c])
          fail($sformatf("column %0d gate closed at an edge of reset", c));
        else if (!reset_edge && gate_pulsed[c] && entering[c] < 0)
          fail($sformatf("column %0d gate open at an edge with no hand-off entering", c));
      end
    end
    for (int c = 0; c < COLUMNS; c++)
      gate_pulsed[c] = 1'b0;
    reset_previous_edge = rst_n;
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  // Phases change their settings at a rising edge, between two passes of the
  // models.
  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic run_until(input int limit, input int budget, input string phase);
    longint deadline;
    deadline    = cycle + budget;
    block_limit = limit;
    while ((next_block < block_limit || spine.size() != 0) && cycle < deadline)
      @(posedge clk_core);
    if (cycle >= deadline)
      fail($sformatf("%s: stalled at block %0d of %0d, %0d in flight", phase, next_block, block_limit, in_flight));
  endtask

  task automatic drain(input int budget);
    longint deadline;
    deadline = cycle + budget;
    while ((outstanding.size() != 0 || spine.size() != 0) && cycle < deadline)
      @(posedge clk_core);
    if (outstanding.size() != 0)
      fail($sformatf("drain: %0d blocks still in flight", outstanding.size()));
    wait_cycles(4);
  endtask

  // Watchdog
  initial begin
    #2000000;
    $display("FAIL feeder: watchdog at cycle %0d", cycle);
    $finish;
  end

  initial begin
    longint first_read;
    longint last_read;
    int     rate_from;
    int     rate_to;
    real    interval;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("lanes=%d", lanes))
      lanes = 2;
    if (!$value$plusargs("corrupt_data=%d", corrupt_data))
      corrupt_data = -1;
    if (!$value$plusargs("corrupt_addr=%d", corrupt_addr))
      corrupt_addr = -1;
    if (!$value$plusargs("skew=%d", skew))
      skew = 0;
    if (!$value$plusargs("ready_early=%d", ready_early))
      ready_early = 0;
    if (!$value$plusargs("credit_limit=%d", credit_limit))
      credit_limit = CREDITS;
    if (!$value$plusargs("reset_tail=%d", reset_tail))
      reset_tail = 0;
    if (!$value$plusargs("silent_tile=%d", silent_tile))
      silent_tile = -1;
    if (!$value$plusargs("slow_tiles=%d", slow_tiles))
      slow_tiles = 0;
    extra_out = $test$plusargs("extra_out");
    if (!$value$plusargs("shown=%d", shown))
      shown = 20;
    void'($urandom(seed));
    slots = 512 / lanes;

    for (int k = 0; k < TILES; k++) begin
      tile_last_start[k] = -NEVER;
      tile_reset_low[k]  = -1;
      tile_reset_high[k] = NEVER;
      tile_in_reset[k]   = 1'b0;
    end
    armed          = 1'b0;
    reset_previous = 1'b1;
    reset_previous_edge = 1'b1;
    extra_out_due  = 1'b0;
    for (int c = 0; c < COLUMNS; c++)
      column_reset_seen[c] = -NEVER;
    want_percent   = 100;
    out_percent    = 100;
    tile_extra     = 0;
    block_limit    = 0;
    rst_n          = 1'b1;
    read_go        = 1'b0;
    block_out      = 1'b0;
    tile_feed_ready = '0;

    // Power-up: a few cycles from the random start, then the reset
    wait_cycles(3);
    reset_request = RESET_CYCLES;
    wait_cycles(RESET_CYCLES + 8);
    resets++;

    // Rate: every tile at its own pace, reads always wanted, output always
    // ready. The window leaves out the first 64 reads.
    tile_extra = slow_tiles;
    run_until(448, 448 * slots, "rate");
    tile_extra = 0;
    rate_from  = 64;
    rate_to    = 447;
    first_read = block_read[rate_from];
    last_read  = block_read[rate_to];
    interval   = real'(last_read - first_read) / real'(rate_to - rate_from);
    if (interval > real'(64 / lanes))
      fail($sformatf("rate: %0.2f cycles per block, more than 64/L = %0d", interval, 64 / lanes));
    drain(4 * slots);
    extra_out_due = extra_out;

    // Random gaps in reads and output, slow tiles, and one long output
    // stall that uses up every credit
    for (int window = 0; window < 24; window++) begin
      want_percent = 10 + $urandom_range(90);
      out_percent  = 20 + $urandom_range(80);
      tile_extra   = $urandom_range(3) == 0 ? 0 : $urandom_range(2 * slots);
      if (window == 6) begin
        out_percent = 0;
        block_limit = next_block + 2 * CREDITS;
        wait_cycles(6 * slots);
      end else begin
        run_until(next_block + 16 + $urandom_range(16), 64 * slots, "gaps");
      end
    end
    want_percent = 100;
    out_percent  = 100;
    tile_extra   = 0;
    drain(40 * slots);

    // Resets at random points of the traffic, of 1 to 20 cycles
    for (int r = 0; r < 16; r++) begin
      want_percent = 30 + $urandom_range(70);
      out_percent  = 50 + $urandom_range(50);
      block_limit  = next_block + 40;
      wait_cycles($urandom_range(4 * slots));
      if (r % 2 == 1) begin
        repeat (16 * slots) begin
          if (spine.size() != 0)
            break;
          @(posedge clk_core);
        end
        wait_cycles($urandom_range(READ_TO_COLUMN + COLUMNS));
      end
      reset_request = (r % 4 == 0) ? 1 + $urandom_range(2) : RESET_CYCLES + $urandom_range(4);
      resets++;
      wait_cycles(reset_request + 1);
      run_until(next_block + 8, 64 * slots, "after reset");
    end
    want_percent = 100;
    out_percent  = 100;
    run_until(next_block, 16 * slots, "end");
    drain(40 * slots);

    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE blocks_read %0d", next_block);
    $display("FIGURE blocks_handed_off %0d", handed);
    $display("FIGURE blocks_lost_to_reset %0d", cancelled);
    $display("FIGURE resets %0d", resets);
    $display("FIGURE cycles_per_block %0.2f", interval);
    $display("FIGURE in_flight_max %0d", in_flight_max);
    for (int c = 0; c < COLUMNS; c++)
      $display("FIGURE column %0d: %0d loads, %0d hold checks", c, stage_loads[c], hold_checks[c]);
    $display("FIGURE cycles %0d", cycle);
    if (in_flight_max < credit_limit)
      fail($sformatf("the credit limit of %0d was never reached", credit_limit));
    if (errors == 0 && handed + cancelled == next_block)
      $display("PASS feeder LANES=%0d: %0d hand-offs checked", lanes, handed);
    else
      $display("FAIL feeder LANES=%0d: %0d misses, %0d of %0d blocks accounted", lanes, errors, handed + cancelled, next_block);
    $finish;
  end

endmodule
