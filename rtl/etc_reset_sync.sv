// =============================================================================
// etc_reset_sync.sv: reset synchronizer, asynchronous assertion
// =============================================================================

module etc_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // These two flops are the only ones with an asynchronous reset. Release
  // comes on the second rising edge after rst_async_n rises.
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_n = stage2;

endmodule
