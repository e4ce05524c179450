`timescale 1ns/1ps

module scan_shift_tb;

  localparam integer CHAINS = `CHAINS;
  localparam integer CYCLES = `CYCLES;

  reg              clk = 1'b0;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;
  reg [CHAINS-1:0] pattern [0:CYCLES-1];
  integer          cycle;
  integer          trace;

  // every other input is left open, so it reads as unknown
  `DESIGN dut (
    .clk       (clk),
    .rst_n     (1'b1),
`ifdef APB_CLOCK
    .pclk      (clk),
    .presetn   (1'b1),
`endif
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // 100 MHz shift, scan_out sampled before each falling edge
  initial begin
    $readmemb("pattern.mem", pattern);
    trace = $fopen("scan_out.trace", "w");
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #5 clk = 1'b1;
      #4 $fdisplay(trace, "%b", scan_out);
      #1 clk = 1'b0;
    end
    $fclose(trace);
    $finish;
  end

endmodule
