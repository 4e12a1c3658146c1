// =============================================================================
// etc_outq.sv: result paths, block queue and output port
// =============================================================================

module etc_outq
  import etc_pkg::*;
#(
  parameter int ENTRIES = 16
) (
  input  logic                            clk_core,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // tile results
  input  logic [TILES-1:0]                tile_res_valid,
  input  logic [TILES-1:0][WORD_BITS-1:0] tile_res_data,
  input  logic [TILES-1:0][ADDR_BITS-1:0] tile_res_addr,

  // block output
  output logic                            m_blk_valid,
  input  logic                            m_blk_ready,
  output logic [WORD_BITS-1:0]            m_blk_data,
  output logic [ADDR_BITS-1:0]            m_blk_addr,
  output logic                            block_out
);

  localparam int COLUMNS      = 4;
  localparam int ROWS         = 2;
  localparam int RESULT_BITS  = ADDR_BITS + WORD_BITS;
  localparam int POINTER_BITS = $clog2(ENTRIES);

  // ---------------------------------------------------------------------------
  // Result paths, one register per column and row
  // ---------------------------------------------------------------------------
  // A column-c result passes 4 - c stages, and a block passes c + 1 feed
  // stages on its way in, so every result reaches the queue a fixed time
  // after its start and the two rows never meet in one cycle.
  logic [ROWS-1:0][COLUMNS-1:0]                  path_valid;
  logic [ROWS-1:0][COLUMNS-1:0][RESULT_BITS-1:0] path_word;
  logic [ROWS-1:0][COLUMNS-1:0]                  path_clk;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    for (genvar c = 0; c < COLUMNS; c++) begin : g_column
      localparam int K = r * COLUMNS + c;

      logic                   upstream_valid;
      logic [RESULT_BITS-1:0] upstream_word;
      logic                   load;
      logic                   valid;
      logic [RESULT_BITS-1:0] word;

      if (c == 0) begin : g_first
        assign upstream_valid = 1'b0;
        assign upstream_word  = '0;
      end else begin : g_next
        assign upstream_valid = path_valid[r][c-1];
        assign upstream_word  = path_word[r][c-1];
      end

      assign load = tile_res_valid[K] | upstream_valid;

      always_ff @(posedge clk_core) begin
        if (!rst_n) begin
          valid <= 1'b0;
        end else begin
          valid <= load;
        end
      end

      etc_cg u_path_cg (
        .clk         (clk_core),
        .enable      (load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (path_clk[r][c])
      );

      always_ff @(posedge path_clk[r][c]) begin
        word <= tile_res_valid[K] ? {tile_res_addr[K], tile_res_data[K]} : upstream_word;
      end

      assign path_valid[r][c] = valid;
      assign path_word[r][c]  = word;
    end
  end

  // ---------------------------------------------------------------------------
  // Queue
  // ---------------------------------------------------------------------------
  logic                                push;
  logic [RESULT_BITS-1:0]              push_word;
  logic                                pull;
  logic [POINTER_BITS-1:0]             write_q;
  logic [POINTER_BITS-1:0]             read_q;
  logic [POINTER_BITS:0]               count_q;
  logic [ENTRIES-1:0]                  entry_clk;
  logic [ENTRIES-1:0][RESULT_BITS-1:0] entry_word;

  assign push      = path_valid[0][COLUMNS-1] | path_valid[1][COLUMNS-1];
  assign push_word = path_valid[0][COLUMNS-1] ? path_word[0][COLUMNS-1] : path_word[1][COLUMNS-1];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_q <= '0;
      read_q  <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_q <= write_q + 1'b1;
      end
      if (pull) begin
        read_q <= read_q + 1'b1;
      end
      count_q <= count_q + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pull);
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                   entry_load;
    logic [RESULT_BITS-1:0] word;

    assign entry_load = push & (write_q == e);

    etc_cg u_entry_cg (
      .clk         (clk_core),
      .enable      (entry_load | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      word <= push_word;
    end

    assign entry_word[e] = word;
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  logic                   out_valid_q;
  logic                   out_clk;
  logic [RESULT_BITS-1:0] out_word;

  logic                   block_out_q;

  assign m_blk_valid = out_valid_q & rst_n;
  assign pull        = (count_q != '0) & (~out_valid_q | m_blk_ready);

  // The 460 ps input budget of m_blk_ready leaves no room for the credit
  // and counter adds, so a delivered block is reported one cycle later.
  // The feeder then returns its credit a cycle late, which only delays it.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      block_out_q <= 1'b0;
    end else begin
      block_out_q <= m_blk_valid & m_blk_ready;
    end
  end

  assign block_out = block_out_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (pull) begin
      out_valid_q <= 1'b1;
    end else if (m_blk_ready) begin
      out_valid_q <= 1'b0;
    end
  end

  // The gate opens on registered state alone, and pull selects the data,
  // so m_blk_ready reaches no clock-gate enable.
  etc_cg u_out_cg (
    .clk         (clk_core),
    .enable      ((count_q != '0) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (pull) begin
      out_word <= entry_word[read_q];
    end
  end

  assign m_blk_addr = out_word[RESULT_BITS-1:WORD_BITS];
  assign m_blk_data = out_word[WORD_BITS-1:0];

endmodule
