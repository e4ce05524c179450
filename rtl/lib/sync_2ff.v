module sync_2ff (
  input  wire clk,
  input  wire d,
  output wire q
);

  reg stage1;
  reg stage2;

  // no reset, so nothing but the foreign signal reaches the first stage
  always @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
