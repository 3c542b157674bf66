// Two-stage synchronizer for the asynchronous rst_n input
module qeq_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  // Both stages stay off the scan chains
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  assign rst_n_sync = stage2;

endmodule
