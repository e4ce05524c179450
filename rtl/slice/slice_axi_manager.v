module slice_axi_manager (
  input  wire        clk,
  input  wire        reset,

  output wire [11:0] m_axi_awid,
  output wire [39:0] m_axi_awaddr,
  output wire [7:0]  m_axi_awlen,
  output wire [2:0]  m_axi_awsize,
  output wire [1:0]  m_axi_awburst,
  output wire        m_axi_awlock,
  output wire [3:0]  m_axi_awcache,
  output wire [2:0]  m_axi_awprot,
  output wire [3:0]  m_axi_awqos,
  output wire        m_axi_awvalid,
  input  wire        m_axi_awready,
  output wire [63:0] m_axi_wdata,
  output wire [7:0]  m_axi_wstrb,
  output wire        m_axi_wlast,
  output wire        m_axi_wvalid,
  input  wire        m_axi_wready,
  input  wire [11:0] m_axi_bid,
  input  wire [1:0]  m_axi_bresp,
  input  wire        m_axi_bvalid,
  output wire        m_axi_bready,
  output wire [11:0] m_axi_arid,
  output wire [39:0] m_axi_araddr,
  output wire [7:0]  m_axi_arlen,
  output wire [2:0]  m_axi_arsize,
  output wire [1:0]  m_axi_arburst,
  output wire        m_axi_arlock,
  output wire [3:0]  m_axi_arcache,
  output wire [2:0]  m_axi_arprot,
  output wire [3:0]  m_axi_arqos,
  output wire        m_axi_arvalid,
  input  wire        m_axi_arready,
  input  wire [11:0] m_axi_rid,
  input  wire [63:0] m_axi_rdata,
  input  wire [1:0]  m_axi_rresp,
  input  wire        m_axi_rlast,
  input  wire        m_axi_rvalid,
  output wire        m_axi_rready,

  input  wire        aw_load,
  input  wire        ar_load,
  input  wire [76:0] address_fields,
  output wire        aw_free,
  output wire        ar_free,

  input  wire        length_push,
  input  wire [3:0]  length_beats,
  output wire        length_ready,
  input  wire        beat_written,

  output wire        w_read_want,
  input  wire        w_read_grant,
  output wire [5:0]  w_read_addr,
  input  wire [7:0]  w_read_strobe,
  input  wire [63:0] buffer_rdata,

  output wire        r_valid,
  output wire [11:0] r_id,
  output wire        r_last,
  input  wire        r_hit,
  output wire        r_commit,
  output wire        r_write_want,
  input  wire        r_write_grant,
  output wire [63:0] r_write_data,
  output wire [1:0]  r_write_code,

  output reg         b_valid,
  output reg  [11:0] b_id,
  output reg  [1:0]  b_resp
);

  // address registers at the pins
  reg        aw_valid_q;
  reg [76:0] aw_q;
  reg        ar_valid_q;
  reg [76:0] ar_q;

  always @(posedge clk) begin
    if (reset) begin
      aw_valid_q <= 1'b0;
      ar_valid_q <= 1'b0;
    end else begin
      if (aw_load)
        aw_valid_q <= 1'b1;
      else if (m_axi_awready)
        aw_valid_q <= 1'b0;
      if (ar_load)
        ar_valid_q <= 1'b1;
      else if (m_axi_arready)
        ar_valid_q <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (aw_load)
      aw_q <= address_fields;
    if (ar_load)
      ar_q <= address_fields;
  end

  assign aw_free = ~aw_valid_q;
  assign ar_free = ~ar_valid_q;

  assign m_axi_awid = aw_q[76:65];
  assign m_axi_awaddr = aw_q[64:25];
  assign m_axi_awlen = aw_q[24:17];
  assign m_axi_awsize = aw_q[16:14];
  assign m_axi_awburst = aw_q[13:12];
  assign m_axi_awlock = aw_q[11];
  assign m_axi_awcache = aw_q[10:7];
  assign m_axi_awprot = aw_q[6:4];
  assign m_axi_awqos = aw_q[3:0];
  assign m_axi_awvalid = aw_valid_q;
  assign m_axi_arid = ar_q[76:65];
  assign m_axi_araddr = ar_q[64:25];
  assign m_axi_arlen = ar_q[24:17];
  assign m_axi_arsize = ar_q[16:14];
  assign m_axi_arburst = ar_q[13:12];
  assign m_axi_arlock = ar_q[11];
  assign m_axi_arcache = ar_q[10:7];
  assign m_axi_arprot = ar_q[6:4];
  assign m_axi_arqos = ar_q[3:0];
  assign m_axi_arvalid = ar_valid_q;

  // write data from the inbound buffer
  wire       length_valid;
  wire [3:0] length_head;
  reg  [3:0] w_count;
  reg  [5:0] w_ptr;
  reg  [6:0] w_available;
  reg        w_landing_last;
  reg  [7:0] w_landing_strobe;
  reg        w_landing;
  wire       w_room;
  wire       w_issue = w_read_want & w_read_grant;
  wire       w_last = w_count == length_head;

  slice_fifo #(.WIDTH(4), .PTR_BITS(2)) u_length (
    .clk            (clk),
    .reset          (reset),
    .hold           (1'b0),
    .in_valid       (length_push),
    .in_ready       (length_ready),
    .in_data        (length_beats),
    .out_valid      (length_valid),
    .out_valid_next (),
    .out_ready      (w_issue & w_last),
    .out_data       (length_head)
  );

  assign w_read_want = length_valid & (w_available != 7'd0) & w_room;
  assign w_read_addr = w_ptr;

  always @(posedge clk) begin
    if (reset) begin
      w_count <= 4'd0;
      w_ptr <= 6'd0;
      w_available <= 7'd0;
      w_landing <= 1'b0;
    end else begin
      if (w_issue)
        w_count <= w_last ? 4'd0 : w_count + 4'd1;
      if (w_issue)
        w_ptr <= w_ptr + 6'd1;
      w_available <= w_available + {6'd0, beat_written} - {6'd0, w_issue};
      w_landing <= w_issue;
    end
  end

  always @(posedge clk) begin
    if (w_issue) begin
      w_landing_last <= w_last;
      w_landing_strobe <= w_read_strobe;
    end
  end

  wire [72:0] w_out;

  slice_out_queue #(.WIDTH(73), .CLEAR_BITS(9)) u_w_out (
    .clk       (clk),
    .reset     (reset),
    .reserve   (w_issue),
    .cancel    (1'b0),
    .room      (w_room),
    .push      (w_landing),
    .push_data ({w_landing_last, w_landing_strobe, buffer_rdata}),
    .out_valid (m_axi_wvalid),
    .out_ready (m_axi_wready),
    .out_data  (w_out)
  );

  assign m_axi_wlast = w_out[72];
  assign m_axi_wstrb = w_out[71:64];
  assign m_axi_wdata = w_out[63:0];

  // write responses are always taken
  reg b_ready_q;

  always @(posedge clk) begin
    if (reset) begin
      b_ready_q <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      b_ready_q <= 1'b1;
      b_valid <= m_axi_bvalid & b_ready_q;
    end
  end

  always @(posedge clk) begin
    if (m_axi_bvalid & b_ready_q) begin
      b_id <= m_axi_bid;
      b_resp <= m_axi_bresp;
    end
  end

  assign m_axi_bready = b_ready_q;

  // read data into the outbound buffer
  wire [78:0] r_head;

  slice_fifo #(.WIDTH(79), .PTR_BITS(1)) u_r_fifo (
    .clk            (clk),
    .reset          (reset),
    .hold           (1'b0),
    .in_valid       (m_axi_rvalid),
    .in_ready       (m_axi_rready),
    .in_data        ({m_axi_rid, m_axi_rresp, m_axi_rlast, m_axi_rdata}),
    .out_valid      (r_valid),
    .out_valid_next (),
    .out_ready      (r_commit | (r_valid & ~r_hit)),
    .out_data       (r_head)
  );

  assign r_id = r_head[78:67];
  assign r_write_code = r_head[66:65];
  assign r_last = r_head[64];
  assign r_write_data = r_head[63:0];
  assign r_write_want = r_hit;
  assign r_commit = r_hit & r_write_grant;

endmodule
