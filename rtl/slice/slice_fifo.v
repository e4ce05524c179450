module slice_fifo #(
  parameter WIDTH    = 8,
  parameter PTR_BITS = 1
) (
  input  wire             clk,
  input  wire             reset,
  input  wire             hold,
  input  wire             in_valid,
  output wire             in_ready,
  input  wire [WIDTH-1:0] in_data,
  output wire             out_valid,
  output wire             out_valid_next,
  input  wire             out_ready,
  output wire [WIDTH-1:0] out_data
);

  localparam DEPTH = 1 << PTR_BITS;

  // entries shift towards the head, so the head is always entry 0
  reg [WIDTH-1:0]  entry [0:DEPTH-1];
  reg [PTR_BITS:0] count;
  reg              ready_q;

  wire              push = in_valid & ready_q;
  wire              pop = out_ready & (count != 0);
  wire [PTR_BITS:0] slot = count - {{PTR_BITS{1'b0}}, pop};
  wire [PTR_BITS:0] count_next = slot + {{PTR_BITS{1'b0}}, push};
  wire              ready_next = ~count_next[PTR_BITS] & ~hold;

  always @(posedge clk) begin
    if (reset) begin
      count <= {(PTR_BITS+1){1'b0}};
      ready_q <= 1'b0;
    end else begin
      count <= count_next;
      ready_q <= ready_next;
    end
  end

  integer index;
  always @(posedge clk) begin
    for (index = 0; index < DEPTH; index = index + 1) begin
      if (push & (slot == index[PTR_BITS:0]))
        entry[index] <= in_data;
      else if (pop & (index < DEPTH - 1))
        entry[index] <= entry[(index + 1) % DEPTH];
    end
  end

  assign in_ready = ready_q;
  assign out_valid = count != 0;
  assign out_valid_next = count_next != 0;
  assign out_data = entry[0];

endmodule
