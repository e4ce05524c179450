module slice_response_unpacker (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,

  input  wire        response_valid,
  input  wire [70:0] response_head,
  output wire        response_pop,

  output wire        write_response,
  output wire [2:0]  response_source,
  output wire [1:0]  response_code,
  output wire [2:0]  lookup_source,
  input  wire [5:0]  lookup_base,
  output wire        read_done,
  output wire [2:0]  read_done_source,

  output wire        buffer_want,
  input  wire        buffer_grant,
  output wire [5:0]  buffer_addr,
  output wire [63:0] buffer_data,
  output wire [1:0]  buffer_code
);

  wire [2:0]  phase = response_head[66:64];
  wire [63:0] data = response_head[63:0];
  wire        is_rp = phase == 3'b001;
  wire        is_rd = phase == 3'b010;
  wire        is_sp = phase == 3'b011;
  wire        code_change = is_sp & (data[62:61] == 2'b01);
  wire        rp_write = is_rp & data[25];
  wire        rp_read = is_rp & ~data[25];

  reg         active;
  reg  [4:0]  left;
  reg  [1:0]  current_code;
  reg  [5:0]  current_addr;
  reg  [2:0]  current_source;
  wire [5:0]  source_last_read [0:7];

  // a read response without RP takes the source's last read RP
  wire [2:0]  start_source = response_head[69:67];
  wire [5:0]  restored = source_last_read[start_source];
  wire [4:0]  beats_now = active ? left : {1'b0, restored[3:0]} + 5'd1;
  wire [1:0]  code_now = active ? current_code : restored[5:4];
  wire [5:0]  addr_now = active ? current_addr : lookup_base;
  wire [2:0]  source_now = active ? current_source : start_source;

  wire rd_go = response_valid & is_rd & buffer_grant;
  wire rd_last = rd_go & (beats_now == 5'd1);

  assign lookup_source = start_source;
  assign write_response = response_valid & rp_write;
  assign response_source = start_source;
  assign response_code = data[9:8];
  assign read_done = rd_last;
  assign read_done_source = source_now;
  assign response_pop = response_valid & (is_sp | rp_read | write_response | rd_go);

  assign buffer_want = response_valid & is_rd;
  assign buffer_addr = addr_now;
  assign buffer_data = data;
  assign buffer_code = code_now;

  genvar source;
  generate
    for (source = 0; source < 8; source = source + 1) begin : g_source
      localparam [3:0] NUMBER = source;

      wire gated_clk;
      reg [5:0] last_read;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (response_valid & rp_read & (data[59:56] == NUMBER)),
        .test_enable (scan_en),
        .gclk        (gated_clk)
      );

      always @(posedge gated_clk) begin
        last_read <= {data[9:8], data[51:48]};
      end

      assign source_last_read[source] = last_read;
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
    end else begin
      if (response_valid & rp_read)
        active <= 1'b1;
      else if (rd_go)
        active <= ~rd_last;
    end
  end

  always @(posedge clk) begin
    if (response_valid & rp_read) begin
      left <= {1'b0, data[51:48]} + 5'd1;
      current_code <= data[9:8];
      current_addr <= lookup_base;
      current_source <= data[58:56];
    end else if (rd_go) begin
      left <= beats_now - 5'd1;
      current_code <= code_now;
      current_addr <= addr_now + 6'd1;
      current_source <= source_now;
    end else if (response_valid & code_change) begin
      current_code <= data[1:0];
    end
  end

endmodule
