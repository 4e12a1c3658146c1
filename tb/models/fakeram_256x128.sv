// =============================================================================
// fakeram_256x128.sv: behavioural model of the 256x128 SRAM macro
// =============================================================================

// The project's own model, with the macro's pins. A write stores wd_in as
// it is. A read (ce_in high, we_in low) puts the word on rd_out after the
// rising edge. After a write or a cycle with ce_in low, rd_out is unknown,
// so no design may rely on it outside the cycle after a read.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  // ---------------------------------------------------------------------------
  // Write
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // ---------------------------------------------------------------------------
  // Read
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
