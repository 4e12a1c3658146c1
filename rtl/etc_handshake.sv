// =============================================================================
// etc_handshake.sv: toggle handshake with held data between clocks
// =============================================================================

module etc_handshake #(
  parameter int WIDTH = 8
) (
  // source clock
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic             scan_en,
  input  logic             source_send,
  input  logic [WIDTH-1:0] source_data,
  output logic             source_idle,

  // destination clock
  input  logic             destination_clk,
  input  logic             destination_rst_n,
  output logic             destination_strobe,
  output logic [WIDTH-1:0] destination_data
);

  logic             request;
  logic             request_synced;
  logic             request_seen;
  logic             acknowledge_synced;
  logic             load;
  logic             held_clk;
  logic [WIDTH-1:0] held_data;

  // ---------------------------------------------------------------------------
  // Source: held data and request toggle
  // ---------------------------------------------------------------------------
  assign source_idle = (acknowledge_synced == request);
  assign load        = source_send & source_idle & source_rst_n;

  always_ff @(posedge source_clk) begin
    if (!source_rst_n) begin
      request <= 1'b0;
    end else if (load) begin
      request <= ~request;
    end
  end

  etc_cg u_held_cg (
    .clk         (source_clk),
    .enable      (load | ~source_rst_n),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  // The held word stays stable from the toggle until the acknowledge
  // returns, so the destination reads it without a synchronizer.
  always_ff @(posedge held_clk) begin
    held_data <= source_data;
  end

  etc_sync2 u_acknowledge_sync (
    .clk   (source_clk),
    .rst_n (source_rst_n),
    .d     (request_seen),
    .q     (acknowledge_synced)
  );

  // ---------------------------------------------------------------------------
  // Destination: synchronized toggle, edge and acknowledge
  // ---------------------------------------------------------------------------
  etc_sync2 u_request_sync (
    .clk   (destination_clk),
    .rst_n (destination_rst_n),
    .d     (request),
    .q     (request_synced)
  );

  always_ff @(posedge destination_clk) begin
    if (!destination_rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_synced;
    end
  end

  assign destination_strobe = (request_synced != request_seen) & destination_rst_n;
  assign destination_data   = held_data;

endmodule
