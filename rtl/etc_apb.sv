// =============================================================================
// etc_apb.sv: APB3 registers and their crossings to the core
// =============================================================================

module etc_apb (
  // APB port, pclk
  input  logic        pclk,
  input  logic        pclk_rst_n,
  input  logic        pclk_core_rst_n,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // core side, clk_core
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        core_apb_rst_n,
  input  logic        scan_en,
  output logic        config_enable,
  output logic [23:0] config_pitch,
  output logic        config_valid,
  input  logic        status_busy,
  input  logic        status_slots_full,
  input  logic        block_out,
  input  logic        framing_error
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [9:0] INDEX_CTRL         = 10'd0;
  localparam logic [9:0] INDEX_PITCH        = 10'd1;
  localparam logic [9:0] INDEX_STATUS       = 10'd2;
  localparam logic [9:0] INDEX_BLOCKS_OUT   = 10'd3;
  localparam logic [9:0] INDEX_TLAST_ERRORS = 10'd4;

  localparam int CONTROL_BITS = 26;
  localparam int STATUS_BITS  = 67;

  // Each end of both crossings resets with either reset, so a reset of one
  // domain alone puts both ends of each handshake in their reset state.
  logic pclk_link_rst_n;
  logic core_link_rst_n;

  assign pclk_link_rst_n = pclk_rst_n & pclk_core_rst_n;
  assign core_link_rst_n = core_rst_n & core_apb_rst_n;

  // ---------------------------------------------------------------------------
  // APB decode
  // ---------------------------------------------------------------------------
  logic [9:0] index;
  logic       address_ok;
  logic       access;
  logic       write_ok;
  logic       write_ctrl;
  logic       write_pitch;
  logic       write_clear;

  assign index       = apb_paddr[11:2];
  assign address_ok  = (apb_paddr[1:0] == 2'b00) & (index <= INDEX_TLAST_ERRORS);
  assign access      = apb_psel & apb_penable & pclk_rst_n;
  assign write_ok    = access & apb_pwrite & address_ok;
  assign write_ctrl  = write_ok & (index == INDEX_CTRL);
  assign write_pitch = write_ok & (index == INDEX_PITCH);
  assign write_clear = write_ok & (index == INDEX_STATUS) & apb_pwdata[2];

  assign apb_pready  = pclk_rst_n;

  // ---------------------------------------------------------------------------
  // Master copy of the control registers
  // ---------------------------------------------------------------------------
  logic        ctrl_enable;
  logic [23:0] pitch;

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      ctrl_enable <= 1'b0;
      pitch       <= 24'd0;
    end else begin
      if (write_ctrl) begin
        ctrl_enable <= apb_pwdata[0];
      end
      if (write_pitch) begin
        pitch <= apb_pwdata[23:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Control transfer to the core
  // ---------------------------------------------------------------------------
  // A reset of either domain leaves a transfer pending, which is the core's
  // refresh after its reset and the single reset-value transfer after presetn.
  // A clear of TLAST_ERROR waits for the next transfer and never rides on a
  // refresh of its own accord.
  logic                    send_pending;
  logic                    clear_pending;
  logic                    control_idle;
  logic                    control_send;
  logic                    control_strobe;
  logic [CONTROL_BITS-1:0] control_data;

  assign control_send = send_pending & control_idle & pclk_link_rst_n;

  always_ff @(posedge pclk) begin
    if (!pclk_link_rst_n) begin
      send_pending <= 1'b1;
    end else begin
      send_pending <= (send_pending & ~control_send) | write_ctrl | write_pitch | write_clear;
    end
  end

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      clear_pending <= 1'b0;
    end else begin
      clear_pending <= (clear_pending & ~control_send) | write_clear;
    end
  end

  etc_handshake #(
    .WIDTH (CONTROL_BITS)
  ) u_control_link (
    .source_clk         (pclk),
    .source_rst_n       (pclk_link_rst_n),
    .scan_en            (scan_en),
    .source_send        (send_pending),
    .source_data        ({clear_pending, ctrl_enable, pitch}),
    .source_idle        (control_idle),
    .destination_clk    (clk_core),
    .destination_rst_n  (core_link_rst_n),
    .destination_strobe (control_strobe),
    .destination_data   (control_data)
  );

  // ---------------------------------------------------------------------------
  // Core copy of the control registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      config_enable <= 1'b0;
      config_pitch  <= 24'd0;
      config_valid  <= 1'b0;
    end else if (control_strobe) begin
      config_enable <= control_data[24];
      config_pitch  <= control_data[23:0];
      config_valid  <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Core counters and sticky flag
  // ---------------------------------------------------------------------------
  logic [31:0] blocks_out;
  logic [31:0] tlast_errors;
  logic        tlast_error;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      blocks_out   <= 32'd0;
      tlast_errors <= 32'd0;
    end else begin
      if (block_out) begin
        blocks_out <= blocks_out + 32'd1;
      end
      if (framing_error) begin
        tlast_errors <= tlast_errors + 32'd1;
      end
    end
  end

  // presetn clears the flag with the rest of STATUS, so a clear still
  // pending at presetn is not lost. A new error wins over a clear.
  always_ff @(posedge clk_core) begin
    if (!core_link_rst_n) begin
      tlast_error <= 1'b0;
    end else if (framing_error) begin
      tlast_error <= 1'b1;
    end else if (control_strobe & control_data[25]) begin
      tlast_error <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Status transfers to pclk
  // ---------------------------------------------------------------------------
  logic                   status_strobe;
  logic [STATUS_BITS-1:0] status_data;

  etc_handshake #(
    .WIDTH (STATUS_BITS)
  ) u_status_link (
    .source_clk         (clk_core),
    .source_rst_n       (core_link_rst_n),
    .scan_en            (scan_en),
    .source_send        (1'b1),
    .source_data        ({status_busy, status_slots_full, tlast_error, blocks_out, tlast_errors}),
    .source_idle        (),
    .destination_clk    (pclk),
    .destination_rst_n  (pclk_link_rst_n),
    .destination_strobe (status_strobe),
    .destination_data   (status_data)
  );

  // ---------------------------------------------------------------------------
  // Status snapshot on pclk
  // ---------------------------------------------------------------------------
  logic        snapshot_busy;
  logic        snapshot_slots_full;
  logic        snapshot_tlast_error;
  logic [31:0] snapshot_blocks_out;
  logic [31:0] snapshot_tlast_errors;

  always_ff @(posedge pclk) begin
    if (!pclk_link_rst_n) begin
      snapshot_busy         <= 1'b0;
      snapshot_slots_full   <= 1'b0;
      snapshot_tlast_error  <= 1'b0;
      snapshot_blocks_out   <= 32'd0;
      snapshot_tlast_errors <= 32'd0;
    end else if (status_strobe) begin
      snapshot_busy         <= status_data[66];
      snapshot_slots_full   <= status_data[65];
      snapshot_tlast_error  <= status_data[64];
      snapshot_blocks_out   <= status_data[63:32];
      snapshot_tlast_errors <= status_data[31:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  logic [31:0] read_value;

  always_comb begin
    case (index)
      INDEX_CTRL:         read_value = {31'd0, ctrl_enable};
      INDEX_PITCH:        read_value = {8'd0, pitch};
      INDEX_STATUS:       read_value = {29'd0, snapshot_tlast_error, snapshot_slots_full, snapshot_busy};
      INDEX_BLOCKS_OUT:   read_value = snapshot_blocks_out;
      INDEX_TLAST_ERRORS: read_value = snapshot_tlast_errors;
      default:            read_value = 32'd0;
    endcase
  end

  // The address is stable from the setup phase, and the input and output
  // budgets of 2.5 ns each fill the 5 ns pclk period. Read data and the
  // error therefore leave registers that load on every cycle, so they are
  // ready in the access phase with no wait state. They take no reset: an
  // access held by presetn completes in the first cycle after it and must
  // see the values of that cycle's address. The error is held low while
  // pready is low.
  logic slave_error;

  always_ff @(posedge pclk) begin
    apb_prdata  <= (apb_psel & ~apb_pwrite & address_ok) ? read_value : 32'd0;
    slave_error <= apb_psel & ~address_ok;
  end

  assign apb_pslverr = slave_error & pclk_rst_n;

endmodule
