module slice_inbound_buffer (
  input  wire        clk,
  input  wire        reset,

  input  wire        request_want,
  output wire        request_grant,
  input  wire [5:0]  request_addr,
  input  wire [63:0] request_data,
  input  wire [7:0]  request_strobe,

  input  wire        response_want,
  output wire        response_grant,
  input  wire [5:0]  response_addr,
  input  wire [63:0] response_data,
  input  wire [1:0]  response_code,

  input  wire        w_read_want,
  output wire        w_read_grant,
  input  wire [5:0]  w_read_addr,
  output wire [7:0]  w_read_strobe,

  input  wire        r_read_want,
  output wire        r_read_grant,
  input  wire [5:0]  r_read_addr,
  output wire        r_read_filled,
  output wire [1:0]  r_read_code,

  output wire [63:0] rdata
);

  // port turns
  reg write_prefer_response;
  reg read_prefer_r;

  assign request_grant = request_want & (~response_want | ~write_prefer_response);
  assign response_grant = response_want & (~request_want | write_prefer_response);
  assign w_read_grant = w_read_want & (~r_read_want | ~read_prefer_r);
  assign r_read_grant = r_read_want & (~w_read_want | read_prefer_r);

  always @(posedge clk) begin
    if (reset) begin
      write_prefer_response <= 1'b0;
      read_prefer_r <= 1'b0;
    end else begin
      if (request_want & response_want)
        write_prefer_response <= ~write_prefer_response;
      if (w_read_want & r_read_want)
        read_prefer_r <= ~read_prefer_r;
    end
  end

  rf_128x64 u_ram (
    .clk   (clk),
    .ren   (w_read_grant | r_read_grant),
    .raddr (r_read_grant ? {1'b1, r_read_addr} : {1'b0, w_read_addr}),
    .rdata (rdata),
    .wen   (request_grant | response_grant),
    .waddr (response_grant ? {1'b1, response_addr} : {1'b0, request_addr}),
    .wdata (response_grant ? response_data : request_data)
  );

  // strobes of the request region
  reg [7:0] strobe [0:63];

  always @(posedge clk) begin
    if (request_grant)
      strobe[request_addr] <= request_strobe;
  end

  assign w_read_strobe = strobe[w_read_addr];

  // response codes and fill marks
  // The entry under the s_axi R pointer is looked up a cycle ahead, for the
  // pointer as it will be, to keep the select off the R issue path.
  reg [1:0]  code [0:63];
  reg [63:0] filled;
  reg        r_filled_ahead;
  reg [1:0]  r_code_ahead;
  wire [63:0] one = 64'd1;
  wire [5:0]  r_read_next = r_read_addr + 6'd1;
  wire        hold_written = response_grant & (response_addr == r_read_addr);
  wire        next_written = response_grant & (response_addr == r_read_next);
  wire        hold_filled = filled[r_read_addr] | hold_written;
  wire        next_filled = filled[r_read_next] | next_written;
  wire [1:0]  hold_code = hold_written ? response_code : code[r_read_addr];
  wire [1:0]  next_code = next_written ? response_code : code[r_read_next];

  always @(posedge clk) begin
    if (reset)
      r_filled_ahead <= 1'b0;
    else
      r_filled_ahead <= r_read_grant ? next_filled : hold_filled;
  end

  always @(posedge clk) begin
    r_code_ahead <= r_read_grant ? next_code : hold_code;
  end

  always @(posedge clk) begin
    if (response_grant)
      code[response_addr] <= response_code;
  end

  always @(posedge clk) begin
    if (reset)
      filled <= 64'd0;
    else
      filled <= (filled & ~({64{r_read_grant}} & (one << r_read_addr))) | ({64{response_grant}} & (one << response_addr));
  end

  assign r_read_filled = r_filled_ahead;
  assign r_read_code = r_code_ahead;

endmodule
