module slice_request_unpacker (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,

  input  wire        request_valid,
  input  wire [70:0] request_head,
  output wire        request_pop,

  input  wire        aw_free,
  output wire        aw_load,
  input  wire        ar_free,
  output wire        ar_load,
  output wire [76:0] address_fields,

  input  wire        ott_free,
  output wire        ott_allocate,
  output wire        ott_read,
  output wire [11:0] ott_id,
  output wire [3:0]  ott_beats,
  output wire [5:0]  ott_base,

  input  wire        length_ready,
  output wire        length_push,
  output wire [3:0]  length_beats,

  output wire        buffer_want,
  input  wire        buffer_grant,
  output wire [5:0]  buffer_addr,
  output wire [63:0] buffer_data,
  output wire [7:0]  buffer_strobe
);

  wire [2:0]  phase = request_head[66:64];
  wire [63:0] data = request_head[63:0];
  wire        is_sp = phase == 3'b011;
  wire        is_co = phase == 3'b100;
  wire        is_address = (phase == 3'b101) | (phase == 3'b111);
  wire        is_wd = phase == 3'b110;
  wire        strobes = is_sp & (data[62:61] == 2'b00);

  reg  [39:0] held_addr;
  reg         addr_seen;
  reg         in_write;
  reg  [3:0]  data_left;
  reg         strobe_pending;
  reg  [7:0]  strobe;
  reg  [5:0]  write_ptr;
  reg  [5:0]  response_ptr;

  wire [39:0] source_write_next [0:7];
  wire [28:0] source_write_control [0:7];
  wire [39:0] source_read_next [0:7];

  // restore the omitted header of a request
  wire [3:0]  start_source = request_head[70:67];
  wire [2:0]  index = start_source[2:0];
  wire        start_write = ~is_co | data[25];
  wire [28:0] co_control = {data[7:0], data[24:21], data[20:18], data[17:14], data[13], data[12:11], data[10:8], data[51:48]};
  // the banks are written a cycle after a start, from registers. No start of
  // the same kind can come in that cycle, because the m_axi address register
  // it loaded is still full, so the banks need no bypass.
  reg         pending_valid;
  reg         pending_write;
  reg  [3:0]  pending_source;
  reg  [39:0] pending_addr;
  reg  [11:0] pending_bytes;
  reg  [28:0] pending_control;
  wire [12:0] pending_low = {1'b0, pending_addr[11:0]} + {1'b0, pending_bytes};
  wire [27:0] pending_high = pending_low[12] ? pending_addr[39:12] + 28'd1 : pending_addr[39:12];
  wire [39:0] pending_next = {pending_high, pending_low[11:0]};

  wire [28:0] start_control = is_co ? co_control : source_write_control[index];
  wire [39:0] start_addr = addr_seen ? held_addr : start_write ? source_write_next[index] : source_read_next[index];

  wire [7:0]  start_id = start_control[28:21];
  wire [3:0]  start_qos = start_control[20:17];
  wire [2:0]  start_prot = start_control[16:14];
  wire [3:0]  start_cache = start_control[13:10];
  wire        start_lock = start_control[9];
  wire [1:0]  start_burst = start_control[8:7];
  wire [2:0]  start_size = start_control[6:4];
  wire [3:0]  start_beats = start_control[3:0];
  wire [11:0] start_bytes = {7'd0, {1'b0, start_beats} + 5'd1} << start_size;

  wire write_room = aw_free & length_ready & ott_free;
  wire read_room = ar_free & ott_free;
  wire headerless = request_valid & is_wd & ~in_write;
  wire co_go = request_valid & is_co & (data[25] ? write_room : read_room);
  wire wd_go = request_valid & is_wd & buffer_grant;
  wire start = co_go | (headerless & write_room & buffer_grant);
  wire start_writes = start & start_write;
  wire start_reads = start & ~start_write;

  assign buffer_want = request_valid & is_wd & (in_write | write_room);
  assign request_pop = request_valid & (is_sp | is_address | co_go | wd_go);

  assign aw_load = start_writes;
  assign ar_load = start_reads;
  assign address_fields = {start_source, start_id, start_addr, 4'd0, start_beats, start_size, start_burst, start_lock, start_cache, start_prot, start_qos};

  assign ott_allocate = start;
  assign ott_read = ~start_write;
  assign ott_id = {start_source, start_id};
  assign ott_beats = start_beats;
  assign ott_base = response_ptr;

  assign length_push = start_writes;
  assign length_beats = start_beats;

  assign buffer_addr = write_ptr;
  assign buffer_data = data;
  assign buffer_strobe = strobe_pending ? strobe : 8'hff;

  // state per source
  // Port 8 never omits a phase, so it has no state here.
  genvar source;
  generate
    for (source = 0; source < 8; source = source + 1) begin : g_source
      localparam [3:0] NUMBER = source;

      wire write_clk;
      wire read_clk;
      reg [39:0] write_next;
      reg [28:0] write_control;
      reg [39:0] read_next;

      clock_gate u_write_gate (
        .clk         (clk),
        .enable      (pending_valid & pending_write & (pending_source == NUMBER)),
        .test_enable (scan_en),
        .gclk        (write_clk)
      );

      clock_gate u_read_gate (
        .clk         (clk),
        .enable      (pending_valid & ~pending_write & (pending_source == NUMBER)),
        .test_enable (scan_en),
        .gclk        (read_clk)
      );

      always @(posedge write_clk) begin
        write_next <= pending_next;
        write_control <= pending_control;
      end

      always @(posedge read_clk) begin
        read_next <= pending_next;
      end

      assign source_write_next[source] = write_next;
      assign source_write_control[source] = write_control;
      assign source_read_next[source] = read_next;
    end
  endgenerate

  always @(posedge clk) begin
    if (reset)
      pending_valid <= 1'b0;
    else
      pending_valid <= start;
  end

  always @(posedge clk) begin
    if (start) begin
      pending_write <= start_write;
      pending_source <= start_source;
      pending_addr <= start_addr;
      pending_bytes <= start_bytes;
      pending_control <= start_control;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      addr_seen <= 1'b0;
      in_write <= 1'b0;
      strobe_pending <= 1'b0;
      write_ptr <= 6'd0;
      response_ptr <= 6'd0;
    end else begin
      if (request_valid & is_address)
        addr_seen <= 1'b1;
      else if (start)
        addr_seen <= 1'b0;
      if (request_valid & strobes)
        strobe_pending <= 1'b1;
      else if (wd_go)
        strobe_pending <= 1'b0;
      if (wd_go)
        write_ptr <= write_ptr + 6'd1;
      if (start_reads)
        response_ptr <= response_ptr + {2'd0, start_beats} + 6'd1;
      if (co_go & data[25])
        in_write <= 1'b1;
      else if (wd_go)
        in_write <= in_write ? (data_left != 4'd0) : (start_beats != 4'd0);
    end
  end

  always @(posedge clk) begin
    if (request_valid & is_address)
      held_addr <= data[39:0];
    if (request_valid & strobes)
      strobe <= data[7:0];
    if (co_go & data[25])
      data_left <= data[51:48];
    else if (wd_go)
      data_left <= (in_write ? data_left : start_beats) - 4'd1;
  end

endmodule
