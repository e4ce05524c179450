module slice_axi_return (
  input  wire        clk,
  input  wire        reset,

  output wire [7:0]  s_axi_bid,
  output wire [1:0]  s_axi_bresp,
  output wire        s_axi_bvalid,
  input  wire        s_axi_bready,
  output wire [7:0]  s_axi_rid,
  output wire [63:0] s_axi_rdata,
  output wire [1:0]  s_axi_rresp,
  output wire        s_axi_rlast,
  output wire        s_axi_rvalid,
  input  wire        s_axi_rready,

  input  wire        b_reserve,
  input  wire        b_cancel,
  input  wire        b_push,
  input  wire [9:0]  b_data,
  output wire        b_room,

  input  wire        burst_push,
  input  wire [16:0] burst_data,
  output wire        burst_room,

  output wire        read_want,
  input  wire        read_grant,
  output wire [5:0]  read_addr,
  input  wire        read_filled,
  input  wire [1:0]  read_code,
  input  wire [63:0] buffer_rdata,
  output wire        ring_release
);

  wire [9:0] b_out;

  // one entry for every write part that the manager-side OTT can hold, so
  // that a write response always sinks while BREADY is low
  slice_out_queue #(.WIDTH(10), .CLEAR_BITS(10), .ENTRIES(31)) u_b_out (
    .clk       (clk),
    .reset     (reset),
    .reserve   (b_reserve),
    .cancel    (b_cancel),
    .room      (b_room),
    .push      (b_push),
    .push_data (b_data),
    .out_valid (s_axi_bvalid),
    .out_ready (s_axi_bready),
    .out_data  (b_out)
  );

  assign s_axi_bid = b_out[9:2];
  assign s_axi_bresp = b_out[1:0];

  // read bursts leave in issue order, never interleaved
  wire        burst_valid;
  wire [16:0] burst_head;
  wire        burst_decerr = burst_head[16];
  wire [7:0]  burst_len = burst_head[15:8];
  wire        r_room;
  reg  [7:0]  r_beat;
  reg  [5:0]  r_ptr;
  reg         landing;
  reg         landing_zero;
  reg  [10:0] landing_side;

  wire r_last = r_beat == burst_len;
  wire r_issue = burst_valid & r_room & (burst_decerr | (read_filled & read_grant));

  // one entry for every read that the OTT and the response region can hold
  slice_fifo #(.WIDTH(17), .PTR_BITS(5)) u_bursts (
    .clk            (clk),
    .reset          (reset),
    .hold           (1'b0),
    .in_valid       (burst_push),
    .in_ready       (burst_room),
    .in_data        (burst_data),
    .out_valid      (burst_valid),
    .out_valid_next (),
    .out_ready      (r_issue & r_last),
    .out_data       (burst_head)
  );

  assign read_want = burst_valid & ~burst_decerr & read_filled & r_room;
  assign read_addr = r_ptr;
  assign ring_release = r_issue & ~burst_decerr;

  always @(posedge clk) begin
    if (reset) begin
      r_beat <= 8'd0;
      r_ptr <= 6'd0;
      landing <= 1'b0;
    end else begin
      landing <= r_issue;
      if (r_issue)
        r_beat <= r_last ? 8'd0 : r_beat + 8'd1;
      if (r_issue & ~burst_decerr)
        r_ptr <= r_ptr + 6'd1;
    end
  end

  always @(posedge clk) begin
    if (r_issue) begin
      landing_zero <= burst_decerr;
      landing_side <= {burst_head[7:0], burst_decerr ? 2'b11 : read_code, r_last};
    end
  end

  wire [74:0] r_out;

  slice_out_queue #(.WIDTH(75), .CLEAR_BITS(11)) u_r_out (
    .clk       (clk),
    .reset     (reset),
    .reserve   (r_issue),
    .cancel    (1'b0),
    .room      (r_room),
    .push      (landing),
    .push_data ({landing_side, landing_zero ? 64'd0 : buffer_rdata}),
    .out_valid (s_axi_rvalid),
    .out_ready (s_axi_rready),
    .out_data  (r_out)
  );

  assign s_axi_rid = r_out[74:67];
  assign s_axi_rresp = r_out[66:65];
  assign s_axi_rlast = r_out[64];
  assign s_axi_rdata = r_out[63:0];

endmodule
