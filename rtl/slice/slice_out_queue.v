module slice_out_queue #(
  parameter WIDTH      = 8,
  parameter CLEAR_BITS = 0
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

  // An entry is reserved a cycle before its data arrive, and room counts
  // reservations as well as held entries. A reservation can be dropped in the
  // cycle its data would have arrived.
  reg             out_valid_q;
  reg [WIDTH-1:0] out_data_q;
  reg [WIDTH-1:0] entry0;
  reg [WIDTH-1:0] entry1;
  reg [1:0]       stored;
  reg [1:0]       total;
  reg             room_q;

  wire       out_taken = out_valid_q & out_ready;
  wire       out_free = ~out_valid_q | out_ready;
  wire [1:0] total_next = total + {1'b0, reserve} - {1'b0, out_taken} - {1'b0, cancel};

  always @(posedge clk) begin
    if (reset) begin
      out_valid_q <= 1'b0;
      stored <= 2'd0;
      total <= 2'd0;
      room_q <= 1'b0;
    end else begin
      total <= total_next;
      room_q <= total_next != 2'd3;
      if (out_free) begin
        out_valid_q <= (stored != 2'd0) | push;
      end
      if (out_free & (stored != 2'd0))
        stored <= stored - 2'd1 + {1'b0, push};
      else if (~out_free | (stored != 2'd0))
        stored <= stored + {1'b0, push};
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
    end else if (out_free & ((stored != 2'd0) | push)) begin
      if (stored != 2'd0)
        out_data_q <= entry0;
      else
        out_data_q <= push_data;
    end
  end

  // two entries behind it
  always @(posedge clk) begin
    if (out_free & (stored != 2'd0)) begin
      if (stored == 2'd2)
        entry0 <= entry1;
      else
        entry0 <= push_data;
      entry1 <= push_data;
    end else if (push & ~(out_free & (stored == 2'd0))) begin
      if (stored == 2'd0)
        entry0 <= push_data;
      else
        entry1 <= push_data;
    end
  end

  assign room = room_q;
  assign out_valid = out_valid_q;
  assign out_data = out_data_q;

endmodule
