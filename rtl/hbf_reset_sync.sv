// Reset synchronizer

module hbf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_early,
  output logic rst
);

  logic stage1;
  logic stage2;
  logic stage3;

  // sample rst_n twice, then delay once more
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  assign rst_early = !stage2;
  assign rst       = !stage3;

endmodule
