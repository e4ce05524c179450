`timescale 1ns/1ps

// the kit's models have no delay, so a flop behind a clock gate or a deeper
// clock buffer could see its chain predecessor change in the same time step,
// depending on the order of evaluation. The scan flops get a 50 ps clock to
// QN here to avoid that race.

module SDFHx1_delayed (output QN, input D, input SE, input SI, input CLK);
  wire state;
  SDFHx1_ASAP7_75t_R flop (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.05 QN = state;
endmodule

module SDFHx2_delayed (output QN, input D, input SE, input SI, input CLK);
  wire state;
  SDFHx2_ASAP7_75t_R flop (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.05 QN = state;
endmodule

module SDFHx3_delayed (output QN, input D, input SE, input SI, input CLK);
  wire state;
  SDFHx3_ASAP7_75t_R flop (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.05 QN = state;
endmodule

module SDFHx4_delayed (output QN, input D, input SE, input SI, input CLK);
  wire state;
  SDFHx4_ASAP7_75t_R flop (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.05 QN = state;
endmodule
