module slice_out_queue #(
  parameter WIDTH      = 8,
  parameter CLEAR_BITS = 0,
  parameter ENTRIES    = 2
) (
  input  wire             clk,
  input  wire             reset,
  input  wire             reserve,
  input  wire             cancel,
  output wire             room,
  input  wire             push,
  input  wire [WIDTH-1:0] push_data,
  output wire             out_valid,
  input  wire             out_ready,
  output wire [WIDTH-1:0] out_data
);

  localparam STORED_BITS = $clog2(ENTRIES + 1);
  localparam TOTAL_BITS = $clog2(ENTRIES + 2);
  localparam [TOTAL_BITS-1:0] FULL = ENTRIES + 1;

  // An entry is reserved before its data arrive, and room counts
  // reservations as well as held entries. A reservation can be dropped in
  // place of its data.
  reg                   out_valid_q;
  reg [WIDTH-1:0]       out_data_q;
  reg [WIDTH-1:0]       entry [0:ENTRIES-1];
  reg [STORED_BITS-1:0] stored;
  reg [TOTAL_BITS-1:0]  total;
  reg                   room_q;

  wire                  out_taken = out_valid_q & out_ready;
  wire                  out_free = ~out_valid_q | out_ready;
  wire                  any_stored = stored != {STORED_BITS{1'b0}};
  wire                  shift = out_free & any_stored;
  wire [TOTAL_BITS-1:0] total_next = total + {{(TOTAL_BITS-1){1'b0}}, reserve} - {{(TOTAL_BITS-1){1'b0}}, out_taken} - {{(TOTAL_BITS-1){1'b0}}, cancel};

  always @(posedge clk) begin
    if (reset) begin
      out_valid_q <= 1'b0;
      stored <= {STORED_BITS{1'b0}};
      total <= {TOTAL_BITS{1'b0}};
      room_q <= 1'b0;
    end else begin
      total <= total_next;
      room_q <= total_next != FULL;
      if (out_free) begin
        out_valid_q <= any_stored | push;
      end
      if (shift)
        stored <= stored - {{(STORED_BITS-1){1'b0}}, 1'b1} + {{(STORED_BITS-1){1'b0}}, push};
      else if (~out_free | any_stored)
        stored <= stored + {{(STORED_BITS-1){1'b0}}, push};
    end
  end

  // output register
  // Its upper CLEAR_BITS bits (response code and other side fields) are
  // cleared by reset and loaded only with an entry, so that they are known
  // before the first transfer.
  localparam [WIDTH-1:0] CLEAR = ~({WIDTH{1'b1}} >> CLEAR_BITS);

  always @(posedge clk) begin
    if (reset) begin
      out_data_q <= out_data_q & ~CLEAR;
    end else if (out_free & (any_stored | push)) begin
      if (any_stored)
        out_data_q <= entry[0];
      else
        out_data_q <= push_data;
    end
  end

  // entries behind it, shifting towards the head
  wire [STORED_BITS-1:0] slot = shift ? stored - {{(STORED_BITS-1){1'b0}}, 1'b1} : stored;
  wire                   entry_push = push & ~(out_free & ~any_stored);

  integer index;
  always @(posedge clk) begin
    for (index = 0; index < ENTRIES; index = index + 1) begin
      if (entry_push & (slot == index[STORED_BITS-1:0]))
        entry[index] <= push_data;
      else if (shift & (index < ENTRIES - 1))
        entry[index] <= entry[(index + 1) % ENTRIES];
    end
  end

  assign room = room_q;
  assign out_valid = out_valid_q;
  assign out_data = out_data_q;

endmodule
