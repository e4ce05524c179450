module reset_sync (
  input  wire clk,
  input  wire arst_n,
  input  wire test_mode,
  output wire rst_sync_n
);

  reg stage1;
  reg stage2;

  always @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // bypassed in test mode so that scan controls the reset
  assign rst_sync_n = test_mode ? arst_n : stage2;

endmodule
