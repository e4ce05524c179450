module slice_outbound_buffer (
  input  wire        clk,
  input  wire        reset,

  input  wire        w_want,
  output wire        w_grant,
  input  wire [5:0]  w_addr,
  input  wire [63:0] w_data,
  input  wire [7:0]  w_strobe,

  input  wire        r_likely,
  input  wire        r_want,
  output wire        r_grant,
  input  wire [5:0]  r_addr,
  input  wire [63:0] r_data,
  input  wire [1:0]  r_code,

  input  wire        request_read_want,
  input  wire        request_read_likely,
  output wire        request_read_grant,
  input  wire [5:0]  request_read_addr,
  output wire [7:0]  request_read_strobe,

  input  wire        response_read_want,
  output wire        response_read_grant,
  input  wire [5:0]  response_slot,
  output wire        response_slot_filled,
  output wire [1:0]  response_slot_code,
  input  wire        response_slot_clear,

  output wire [63:0] rdata
);

  // port turns
  reg write_prefer_r;
  reg read_turn_response;

  // m_axi R decides late, after its table lookup, so s_axi W is granted from
  // the turn and the mere presence of an R beat
  assign w_grant = w_want & (~r_likely | ~write_prefer_r);
  assign r_grant = r_want & ~w_grant;
  // The request side decides late in the cycle. The response side is
  // therefore granted from its own turn and an early estimate of the request
  // side.
  assign response_read_grant = response_read_want & (read_turn_response | ~request_read_likely);
  assign request_read_grant = request_read_want & ~response_read_grant;

  always @(posedge clk) begin
    if (reset) begin
      write_prefer_r <= 1'b0;
      read_turn_response <= 1'b0;
    end else begin
      if (w_want & r_want)
        write_prefer_r <= ~write_prefer_r;
      read_turn_response <= ~read_turn_response;
    end
  end

  rf_128x64 u_ram (
    .clk   (clk),
    .ren   (request_read_grant | response_read_grant),
    .raddr (response_read_grant ? {1'b1, response_slot} : {1'b0, request_read_addr}),
    .rdata (rdata),
    .wen   (w_grant | r_grant),
    .waddr (r_grant ? {1'b1, r_addr} : {1'b0, w_addr}),
    .wdata (r_grant ? r_data : w_data)
  );

  // request region strobes
  // The strobe under the packer's pointer is looked up a cycle ahead, for the
  // pointer as it will be.
  reg [7:0] strobe [0:63];
  reg [7:0] strobe_ahead;

  wire [5:0] request_read_next = request_read_addr + 6'd1;
  wire [7:0] strobe_hold = (w_grant & (w_addr == request_read_addr)) ? w_strobe : strobe[request_read_addr];
  wire [7:0] strobe_next = (w_grant & (w_addr == request_read_next)) ? w_strobe : strobe[request_read_next];

  always @(posedge clk) begin
    if (w_grant)
      strobe[w_addr] <= w_strobe;
  end

  always @(posedge clk) begin
    strobe_ahead <= request_read_grant ? strobe_next : strobe_hold;
  end

  assign request_read_strobe = strobe_ahead;

  // response codes and fill marks
  // The entry under the packer's slot is looked up a cycle ahead, for the slot
  // as it will be.
  reg [1:0]  code [0:63];
  reg [63:0] filled;
  reg        slot_filled_ahead;
  reg [1:0]  slot_code_ahead;
  wire [63:0] one = 64'd1;
  wire [5:0]  slot_next = response_slot + 6'd1;
  wire        slot_written = r_grant & (r_addr == response_slot);
  wire        next_written = r_grant & (r_addr == slot_next);
  wire        hold_filled = filled[response_slot] | slot_written;
  wire        next_filled = filled[slot_next] | next_written;
  wire [1:0]  hold_code = slot_written ? r_code : code[response_slot];
  wire [1:0]  next_code = next_written ? r_code : code[slot_next];

  always @(posedge clk) begin
    if (reset)
      slot_filled_ahead <= 1'b0;
    else
      slot_filled_ahead <= response_slot_clear ? next_filled : hold_filled;
  end

  always @(posedge clk) begin
    slot_code_ahead <= response_slot_clear ? next_code : hold_code;
  end

  always @(posedge clk) begin
    if (r_grant)
      code[r_addr] <= r_code;
  end

  always @(posedge clk) begin
    if (reset)
      filled <= 64'd0;
    else
      filled <= (filled & ~({64{response_slot_clear}} & (one << response_slot))) | ({64{r_grant}} & (one << r_addr));
  end

  assign response_slot_filled = slot_filled_ahead;
  assign response_slot_code = slot_code_ahead;

endmodule
