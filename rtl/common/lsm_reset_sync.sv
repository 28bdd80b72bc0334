// Reset synchronizer: asynchronous assertion, release after two edges

module lsm_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic rst_sync_n
);

  logic clear_n;
  logic stage1;
  logic stage2;

  // Scan shift must not be cut short by a reset, so the reset is held
  // released while scan_en is high.
  assign clear_n = rst_n | scan_en;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_sync_n = stage2 | scan_en;

endmodule
