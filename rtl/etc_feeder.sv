// =============================================================================
// etc_feeder.sv: block hand-off to the tiles along the spine
// =============================================================================

module etc_feeder
  import etc_pkg::*;
#(
  parameter int CREDITS = 17
) (
  input  logic                           clk_core,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // block reads from the stager
  output logic                           read_ready,
  input  logic                           read_go,
  input  logic [23:0]                    read_base,
  input  logic [23:0]                    read_pitch,
  input  logic [2:0]                     read_by,
  input  logic [2:0]                     read_bx,
  input  logic [FEED_BITS-1:0]           capture_data,

  // queue credit
  input  logic                           block_out,
  output logic                           busy,

  // tiles, by column
  output logic [3:0]                     column_rst_n,
  output logic [TILES-1:0]               tile_feed_valid,
  input  logic [TILES-1:0]               tile_feed_ready,
  output logic [3:0][FEED_BITS-1:0]      column_feed_data,
  output logic [3:0][ADDR_BITS-1:0]      column_feed_addr
);

  // ---------------------------------------------------------------------------
  // Sizes and timing
  // ---------------------------------------------------------------------------
  // Tile k sits in column k mod 4. From the read decision the block reaches
  // a column-c tile's pins in READ_TO_TILE + c cycles; the tile drops
  // feed_ready TILE_RESPONSE cycles later, and that reaches the feeder after
  // 1 + c more. HOLD covers the farthest column.
  localparam int COLUMNS       = 4;
  localparam int READ_TO_TILE  = 4;
  localparam int TILE_RESPONSE = 2;
  localparam int HOLD          = READ_TO_TILE + TILE_RESPONSE + 2 * (COLUMNS - 1);
  localparam int CREDIT_BITS   = $clog2(CREDITS + 1);

  // ---------------------------------------------------------------------------
  // Ready return, one register per column
  // ---------------------------------------------------------------------------
  // Columns 3 to 1 have a register each. The column-0 register is ready_q
  // below, which takes the turn's tile from ready_input[0].
  logic [COLUMNS-1:0][TILES-1:0] ready_input;
  logic [COLUMNS-1:1][TILES-1:0] ready_stage;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_ready
    for (genvar k = 0; k < TILES; k++) begin : g_tile
      if (k % COLUMNS == c) begin : g_own
        assign ready_input[c][k] = tile_feed_ready[k];
      end else if (k % COLUMNS > c) begin : g_pass
        assign ready_input[c][k] = ready_stage[c+1][k];
      end else begin : g_none
        assign ready_input[c][k] = 1'b0;
      end
    end

    if (c > 0) begin : g_register
      always_ff @(posedge clk_core) begin
        if (!rst_n) begin
          ready_stage[c] <= '0;
        end else begin
          ready_stage[c] <= ready_input[c];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Turn, hold-off and credits
  // ---------------------------------------------------------------------------
  // After a hand-off the tile's returning feed_ready is stale for HOLD
  // cycles, so the tile counts as busy until it is fresh.
  logic [2:0]             turn_q;
  logic [TILES-1:0][3:0]  hold_q;
  logic [CREDIT_BITS-1:0] credit_q;

  for (genvar k = 0; k < TILES; k++) begin : g_hold
    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        hold_q[k] <= 4'd0;
      end else if (read_go && turn_q == k) begin
        hold_q[k] <= 4'(HOLD);
      end else if (hold_q[k] != 4'd0) begin
        hold_q[k] <= hold_q[k] - 4'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      turn_q   <= 3'd0;
      credit_q <= CREDIT_BITS'(CREDITS);
    end else begin
      if (read_go) begin
        turn_q <= turn_q + 3'd1;
      end
      credit_q <= credit_q - CREDIT_BITS'(read_go) + CREDIT_BITS'(block_out);
    end
  end

  // ---------------------------------------------------------------------------
  // Read ready, one cycle ahead
  // ---------------------------------------------------------------------------
  // read_ready is registered from the next-state values, so the read
  // decision starts from a flop. A tile with the turn is free when its
  // returning feed_ready is high and its hold-off has run out. A hand-off
  // in this cycle passes the turn on, so both outcomes are prepared and
  // read_go picks one.
  logic [TILES-1:0] free_next;
  logic             ready_stay;
  logic             ready_move;
  logic             ready_q;

  for (genvar k = 0; k < TILES; k++) begin : g_free
    assign free_next[k] = ready_input[0][k] & (hold_q[k][3:1] == 3'd0);
  end

  assign ready_stay = free_next[turn_q] & ((credit_q != '0) | block_out);
  assign ready_move = free_next[turn_q + 3'd1] & ((credit_q != CREDIT_BITS'(1)) | block_out);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= read_go ? ready_move : ready_stay;
    end
  end

  assign read_ready = ready_q;

  assign busy = (credit_q != CREDIT_BITS'(CREDITS));

  // ---------------------------------------------------------------------------
  // Target tile and block address, read to capture
  // ---------------------------------------------------------------------------
  // Three stages match the bank pins, the read and the capture.
  logic [TILES-1:0]     target_pins;
  logic [TILES-1:0]     target_read;
  logic [TILES-1:0]     target_capture;
  logic                 position_clk;
  logic [23:0]          position_base;
  logic [23:0]          position_pitch;
  logic [2:0]           position_by;
  logic [2:0]           position_bx;
  logic [ADDR_BITS-1:0] block_addr;
  logic [ADDR_BITS-1:0] block_addr_read;
  logic [ADDR_BITS-1:0] block_addr_capture;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      target_pins    <= '0;
      target_read    <= '0;
      target_capture <= '0;
    end else begin
      target_pins    <= read_go ? TILES'(1) << turn_q : '0;
      target_read    <= target_pins;
      target_capture <= target_read;
    end
  end

  // One gate serves all three stages. Each stage is read only in the cycle
  // after its block enters it, so a load of stale values behind it is
  // harmless.
  etc_cg u_position_cg (
    .clk         (clk_core),
    .enable      (read_go | (|target_pins) | (|target_read) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk) begin
    position_base  <= read_base;
    position_pitch <= read_pitch;
    position_by    <= read_by;
    position_bx    <= read_bx;
  end

  // base + by * PITCH + bx, modulo 2^24
  assign block_addr = position_base
                    + (position_by[0] ? position_pitch        : 24'd0)
                    + (position_by[1] ? position_pitch << 1   : 24'd0)
                    + (position_by[2] ? position_pitch << 2   : 24'd0)
                    + {21'd0, position_bx};

  always_ff @(posedge position_clk) begin
    block_addr_read    <= block_addr;
    block_addr_capture <= block_addr_read;
  end

  // ---------------------------------------------------------------------------
  // Feed spine, one stage per column
  // ---------------------------------------------------------------------------
  // A stage loads only when a block passes to its column or beyond, so the
  // spine holds still when idle and past the target column.
  logic [COLUMNS-1:0][TILES-1:0] feed_target;
  logic [COLUMNS-1:0]            feed_clk;
  logic [COLUMNS-1:0]            rst_stage;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic [TILES-1:0]     incoming_target;
    logic [TILES-1:0]     reach;
    logic                 load;
    logic [FEED_BITS-1:0] incoming_data;
    logic [ADDR_BITS-1:0] incoming_addr;
    logic [FEED_BITS-1:0] data;
    logic [ADDR_BITS-1:0] addr;

    for (genvar k = 0; k < TILES; k++) begin : g_reach
      assign reach[k] = (k % COLUMNS >= c);
    end

    if (c == 0) begin : g_first
      assign incoming_target = target_capture;
      assign incoming_data   = capture_data;
      assign incoming_addr   = block_addr_capture;
    end else begin : g_next
      assign incoming_target = feed_target[c-1];
      assign incoming_data   = column_feed_data[c-1];
      assign incoming_addr   = column_feed_addr[c-1];
    end

    assign load = |(incoming_target & reach);

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        feed_target[c] <= '0;
      end else begin
        feed_target[c] <= incoming_target & reach;
      end
    end

    etc_cg u_feed_cg (
      .clk         (clk_core),
      .enable      (load | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (feed_clk[c])
    );

    always_ff @(posedge feed_clk[c]) begin
      data <= incoming_data;
      addr <= incoming_addr;
    end

    assign column_feed_data[c] = data;
    assign column_feed_addr[c] = addr;

    // tile reset, one register per column like the feed
    if (c == 0) begin : g_reset_first
      always_ff @(posedge clk_core) begin
        rst_stage[c] <= rst_n;
      end
    end else begin : g_reset_next
      always_ff @(posedge clk_core) begin
        rst_stage[c] <= rst_stage[c-1];
      end
    end

    assign tile_feed_valid[c]         = feed_target[c][c];
    assign tile_feed_valid[c+COLUMNS] = feed_target[c][c+COLUMNS];
  end

  assign column_rst_n = rst_stage;

endmodule
