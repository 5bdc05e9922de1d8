// Reset synchronizer

module llrt_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic stage1;
  // The core copy also clears the cfg_clk divider asynchronously
  /* verilator lint_off SYNCASYNCNET */
  logic stage2;
  /* verilator lint_on SYNCASYNCNET */

  // Assert at once, release on the second clock edge
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_n_out = stage2;

endmodule
