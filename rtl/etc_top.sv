// =============================================================================
// etc_top.sv: ETC1 render-to-texture encoder block
// =============================================================================

module etc_top
  import etc_pkg::*;
(
  // clocks and resets
  input  logic         clk_core,
  input  logic         pclk,
  input  logic         rst_core_n,
  input  logic         presetn,

  // pixel input, west edge
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [23:0]  s_axis_tuser,

  // block output, east edge
  output logic         m_blk_valid,
  input  logic         m_blk_ready,
  output logic [63:0]  m_blk_data,
  output logic [23:0]  m_blk_addr,

  // APB3, north edge
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // test
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  localparam int QUEUE_ENTRIES = 16;

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------
  logic core_rst_n;
  logic core_apb_rst_n;
  logic pclk_rst_n;
  logic pclk_core_rst_n;

  etc_reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .rst_n       (core_rst_n)
  );

  etc_reset_sync u_core_apb_reset_sync (
    .clk         (clk_core),
    .rst_async_n (presetn),
    .rst_n       (core_apb_rst_n)
  );

  etc_reset_sync u_pclk_reset_sync (
    .clk         (pclk),
    .rst_async_n (presetn),
    .rst_n       (pclk_rst_n)
  );

  etc_reset_sync u_pclk_core_reset_sync (
    .clk         (pclk),
    .rst_async_n (rst_core_n),
    .rst_n       (pclk_core_rst_n)
  );

  // ---------------------------------------------------------------------------
  // APB registers and crossings
  // ---------------------------------------------------------------------------
  logic        config_enable;
  logic [23:0] config_pitch;
  logic        config_valid;
  logic        stager_busy;
  logic        feeder_busy;
  logic        slots_full;
  logic        block_out;
  logic        framing_error;

  etc_apb u_apb (
    .pclk              (pclk),
    .pclk_rst_n        (pclk_rst_n),
    .pclk_core_rst_n   (pclk_core_rst_n),
    .apb_paddr         (apb_paddr),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .clk_core          (clk_core),
    .core_rst_n        (core_rst_n),
    .core_apb_rst_n    (core_apb_rst_n),
    .scan_en           (scan_en),
    .config_enable     (config_enable),
    .config_pitch      (config_pitch),
    .config_valid      (config_valid),
    .status_busy       (stager_busy | feeder_busy),
    .status_slots_full (slots_full),
    .block_out         (block_out),
    .framing_error     (framing_error)
  );

  // ---------------------------------------------------------------------------
  // Stager and banks
  // ---------------------------------------------------------------------------
  logic                   read_ready;
  logic                   read_go;
  logic [23:0]            read_base;
  logic [23:0]            read_pitch;
  logic [2:0]             read_by;
  logic [2:0]             read_bx;
  logic [FEED_BITS-1:0]   capture_data;
  logic [3:0]             bank_ce;
  logic [3:0]             bank_we;
  logic [3:0][7:0]        bank_addr;
  logic [3:0][127:0]      bank_wdata;
  logic [3:0][127:0]      bank_rdata;

  etc_stager u_stager (
    .clk_core      (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .config_enable (config_enable),
    .config_pitch  (config_pitch),
    .config_valid  (config_valid),
    .read_ready    (read_ready),
    .read_go       (read_go),
    .read_base     (read_base),
    .read_pitch    (read_pitch),
    .read_by       (read_by),
    .read_bx       (read_bx),
    .capture_data  (capture_data),
    .bank_ce       (bank_ce),
    .bank_we       (bank_we),
    .bank_addr     (bank_addr),
    .bank_wdata    (bank_wdata),
    .bank_rdata    (bank_rdata),
    .busy          (stager_busy),
    .slots_full    (slots_full),
    .framing_error (framing_error)
  );

  etc_bank u_bank0 (
    .clk   (clk_core),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  etc_bank u_bank1 (
    .clk   (clk_core),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  etc_bank u_bank2 (
    .clk   (clk_core),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  etc_bank u_bank3 (
    .clk   (clk_core),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  // ---------------------------------------------------------------------------
  // Feeder
  // ---------------------------------------------------------------------------
  logic [3:0]                      column_rst_n;
  logic [TILES-1:0]                tile_feed_valid;
  logic [TILES-1:0]                tile_feed_ready;
  logic [3:0][FEED_BITS-1:0]       column_feed_data;
  logic [3:0][ADDR_BITS-1:0]       column_feed_addr;
  logic [TILES-1:0]                tile_res_valid;
  logic [TILES-1:0][WORD_BITS-1:0] tile_res_data;
  logic [TILES-1:0][ADDR_BITS-1:0] tile_res_addr;

  etc_feeder #(
    .CREDITS (QUEUE_ENTRIES + 1)
  ) u_feeder (
    .clk_core         (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .read_ready       (read_ready),
    .read_go          (read_go),
    .read_base        (read_base),
    .read_pitch       (read_pitch),
    .read_by          (read_by),
    .read_bx          (read_bx),
    .capture_data     (capture_data),
    .block_out        (block_out),
    .busy             (feeder_busy),
    .column_rst_n     (column_rst_n),
    .tile_feed_valid  (tile_feed_valid),
    .tile_feed_ready  (tile_feed_ready),
    .column_feed_data (column_feed_data),
    .column_feed_addr (column_feed_addr)
  );

  // ---------------------------------------------------------------------------
  // Tiles: 0 to 3 north, 4 to 7 south, column k mod 4
  // ---------------------------------------------------------------------------

  etc_tile u_tile0 (
    .clk_core   (clk_core),
    .rst_n      (column_rst_n[0]),
    .feed_valid (tile_feed_valid[0]),
    .feed_ready (tile_feed_ready[0]),
    .feed_data  (column_feed_data[0]),
    .feed_addr  (column_feed_addr[0]),
    .res_valid  (tile_res_valid[0]),
    .res_data   (tile_res_data[0]),
    .res_addr   (tile_res_addr[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0])
  );

  etc_tile u_tile1 (
    .clk_core   (clk_core),
    .rst_n      (column_rst_n[1]),
    .feed_valid (tile_feed_valid[1]),
    .feed_ready (tile_feed_ready[1]),
    .feed_data  (column_feed_data[1]),
    .feed_addr  (column_feed_addr[1]),
    .res_valid  (tile_res_valid[1]),
    .res_data   (tile_res_data[1]),
    .res_addr   (tile_res_addr[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2])
  );

  etc_tile u_tile2 (
    .clk_core   (clk_core),
    .rst_n      (column_rst_n[2]),
    .feed_valid (tile_feed_valid[2]),
    .feed_ready (tile_feed_ready[2]),
    .feed_data  (column_feed_data[2]),
    .feed_addr  (column_feed_addr[2]),
    .res_valid  (tile_res_valid[2]),
    .res_data   (tile_res_data[2]),
    .res_addr   (tile_res_addr[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4])
  );

  etc_tile u_tile3 (
    .clk_core   (clk_core),
    .rst_n      (column_rst_n[3]),
    .feed_valid (tile_feed_valid[3]),
    .feed_ready (tile_feed_ready[3]),
    .feed_data  (column_feed_data[3]),
    .feed_addr  (column_feed_addr[3]),
    .res_valid  (tile_res_valid[3]),
    .res_data   (tile_res_data[3]),
    .res_addr   (tile_res_addr[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6])
  );

  etc_tile u_tile4 (
    .clk_core   (clk_core),
    .rst_n      (column_rst_n[0]),
    .feed_valid (tile_feed_valid[4]),
    .feed_ready (tile_feed_ready[4]),
    .feed_data  (column_feed_data[0]),
    .feed_addr  (column_feed_addr[0]),
    .res_valid  (tile_res_valid[4]),
    .res_data   (tile_res_data[4]),
    .res_addr   (tile_res_addr[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[9:8]),
    .scan_out   (scan_out[9:8])
  );

  etc_tile u_tile5 (
    .clk_core   (clk_core),
    .rst_n      (column_rst_n[1]),
    .feed_valid (tile_feed_valid[5]),
    .feed_ready (tile_feed_ready[5]),
    .feed_data  (column_feed_data[1]),
    .feed_addr  (column_feed_addr[1]),
    .res_valid  (tile_res_valid[5]),
    .res_data   (tile_res_data[5]),
    .res_addr   (tile_res_addr[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:10]),
    .scan_out   (scan_out[11:10])
  );

  etc_tile u_tile6 (
    .clk_core   (clk_core),
    .rst_n      (column_rst_n[2]),
    .feed_valid (tile_feed_valid[6]),
    .feed_ready (tile_feed_ready[6]),
    .feed_data  (column_feed_data[2]),
    .feed_addr  (column_feed_addr[2]),
    .res_valid  (tile_res_valid[6]),
    .res_data   (tile_res_data[6]),
    .res_addr   (tile_res_addr[6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[13:12]),
    .scan_out   (scan_out[13:12])
  );

  etc_tile u_tile7 (
    .clk_core   (clk_core),
    .rst_n      (column_rst_n[3]),
    .feed_valid (tile_feed_valid[7]),
    .feed_ready (tile_feed_ready[7]),
    .feed_data  (column_feed_data[3]),
    .feed_addr  (column_feed_addr[3]),
    .res_valid  (tile_res_valid[7]),
    .res_data   (tile_res_data[7]),
    .res_addr   (tile_res_addr[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:14]),
    .scan_out   (scan_out[15:14])
  );

  // Chains 16 to 19 are stitched in the layout.
  assign scan_out[19:16] = 4'd0;

  // ---------------------------------------------------------------------------
  // Output queue
  // ---------------------------------------------------------------------------
  etc_outq #(
    .ENTRIES (QUEUE_ENTRIES)
  ) u_outq (
    .clk_core       (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .tile_res_valid (tile_res_valid),
    .tile_res_data  (tile_res_data),
    .tile_res_addr  (tile_res_addr),
    .m_blk_valid    (m_blk_valid),
    .m_blk_ready    (m_blk_ready),
    .m_blk_data     (m_blk_data),
    .m_blk_addr     (m_blk_addr),
    .block_out      (block_out)
  );

endmodule
