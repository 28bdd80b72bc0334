// Reset synchronizer with the port clear and, one edge later, the internal reset

module lsm_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic rst_sync_n,
  output logic core_rst_n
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

  // Internal reset
  // rst_sync_n falls asynchronously when reset is asserted, so this flop can
  // go metastable at the edge that samples the fall. Every load takes it as a
  // synchronous reset at the following edge, which leaves a full cycle to
  // resolve.
  always_ff @(posedge clk) begin
    core_rst_n <= rst_sync_n;
  end

endmodule
