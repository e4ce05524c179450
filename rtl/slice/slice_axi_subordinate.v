module slice_axi_subordinate (
  input  wire        clk,
  input  wire        reset,

  input  wire [7:0]  s_axi_awid,
  input  wire [39:0] s_axi_awaddr,
  input  wire [7:0]  s_axi_awlen,
  input  wire [2:0]  s_axi_awsize,
  input  wire [1:0]  s_axi_awburst,
  input  wire        s_axi_awlock,
  input  wire [3:0]  s_axi_awcache,
  input  wire [2:0]  s_axi_awprot,
  input  wire [3:0]  s_axi_awqos,
  input  wire        s_axi_awvalid,
  output wire        s_axi_awready,
  input  wire [63:0] s_axi_wdata,
  input  wire [7:0]  s_axi_wstrb,
  input  wire        s_axi_wlast,
  input  wire        s_axi_wvalid,
  output wire        s_axi_wready,
  input  wire [7:0]  s_axi_arid,
  input  wire [39:0] s_axi_araddr,
  input  wire [7:0]  s_axi_arlen,
  input  wire [2:0]  s_axi_arsize,
  input  wire [1:0]  s_axi_arburst,
  input  wire        s_axi_arlock,
  input  wire [3:0]  s_axi_arcache,
  input  wire [2:0]  s_axi_arprot,
  input  wire [3:0]  s_axi_arqos,
  input  wire        s_axi_arvalid,
  output wire        s_axi_arready,

  output wire [27:0] aw_page,
  input  wire        aw_hit,
  input  wire [2:0]  aw_target,
  output wire [27:0] ar_page,
  input  wire        ar_hit,
  input  wire [2:0]  ar_target,

  output wire        buffer_write_want,
  input  wire        buffer_write_grant,
  output wire [5:0]  buffer_write_addr,
  output wire [63:0] buffer_write_data,
  output wire [7:0]  buffer_write_strobe,
  input  wire        buffer_release,

  output wire        write_part_valid,
  output wire        write_part_valid_next,
  output wire [73:0] write_part,
  input  wire        write_part_take,

  output wire        read_part_valid,
  output wire        read_part_valid_next,
  output wire [73:0] read_part,
  output wire        read_part_first,
  output wire [7:0]  read_part_len,
  input  wire        read_part_take
);

  // address registers at the pins
  reg        aw_full;
  reg        aw_ready_q;
  reg [72:0] aw_hold;
  reg        ar_full;
  reg        ar_ready_q;
  reg [72:0] ar_hold;

  wire aw_push = s_axi_awvalid & aw_ready_q;
  wire ar_push = s_axi_arvalid & ar_ready_q;
  wire aw_pop;
  wire ar_pop;
  wire aw_full_next = aw_push | (aw_full & ~aw_pop);
  wire ar_full_next = ar_push | (ar_full & ~ar_pop);

  always @(posedge clk) begin
    if (reset) begin
      aw_full <= 1'b0;
      aw_ready_q <= 1'b0;
      ar_full <= 1'b0;
      ar_ready_q <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      aw_ready_q <= ~aw_full_next;
      ar_full <= ar_full_next;
      ar_ready_q <= ~ar_full_next;
    end
  end

  always @(posedge clk) begin
    if (aw_push)
      aw_hold <= {s_axi_awid, s_axi_awqos, s_axi_awprot, s_axi_awcache, s_axi_awlock, s_axi_awburst, s_axi_awsize, s_axi_awlen, s_axi_awaddr};
    if (ar_push)
      ar_hold <= {s_axi_arid, s_axi_arqos, s_axi_arprot, s_axi_arcache, s_axi_arlock, s_axi_arburst, s_axi_arsize, s_axi_arlen, s_axi_araddr};
  end

  assign s_axi_awready = aw_ready_q;
  assign s_axi_arready = ar_ready_q;

  // write allowance
  // An accepted address adds its beats a cycle after its handshake, to keep
  // the AW pins off the adder.
  reg        aw_pushed;
  reg  [9:0] write_allowance;
  wire       w_fifo_ready;
  wire       w_push = s_axi_wvalid & w_fifo_ready;
  wire [9:0] write_allowance_added = write_allowance + (aw_pushed ? {2'b0, aw_hold[47:40]} + 10'd1 : 10'd0);
  wire [9:0] write_allowance_next = write_allowance_added - {9'd0, w_push};
  wire       write_allowance_empty = w_push ? (write_allowance_added == 10'd1) : (write_allowance_added == 10'd0);

  always @(posedge clk) begin
    if (reset) begin
      aw_pushed <= 1'b0;
      write_allowance <= 10'd0;
    end else begin
      aw_pushed <= aw_push;
      write_allowance <= write_allowance_next;
    end
  end

  wire        w_valid;
  wire        w_pop;
  wire [71:0] w_head;

  slice_fifo #(.WIDTH(72), .PTR_BITS(1)) u_w_fifo (
    .clk            (clk),
    .reset          (reset),
    .hold           (write_allowance_empty),
    .in_valid       (s_axi_wvalid),
    .in_ready       (w_fifo_ready),
    .in_data        ({s_axi_wstrb, s_axi_wdata}),
    .out_valid      (w_valid),
    .out_valid_next (),
    .out_ready      (w_pop),
    .out_data       (w_head)
  );

  assign s_axi_wready = w_fifo_ready;

  // decode in the cycle after the handshake
  // The route is kept beside the held address, so that a region write that
  // lands while the address waits for the decoded queue cannot change it.
  reg        aw_fresh;
  reg        aw_route_hit;
  reg  [2:0] aw_route_target;
  reg        ar_fresh;
  reg        ar_route_hit;
  reg  [2:0] ar_route_target;
  wire       aw_decoded_ready;
  wire       ar_decoded_ready;

  assign aw_page = aw_hold[39:12];
  assign ar_page = ar_hold[39:12];
  assign aw_pop = aw_full & aw_decoded_ready;
  assign ar_pop = ar_full & ar_decoded_ready;

  wire       aw_miss = aw_fresh ? ~aw_hit : ~aw_route_hit;
  wire [2:0] aw_dest = aw_fresh ? aw_target : aw_route_target;
  wire       ar_miss = ar_fresh ? ~ar_hit : ~ar_route_hit;
  wire [2:0] ar_dest = ar_fresh ? ar_target : ar_route_target;

  always @(posedge clk) begin
    if (reset) begin
      aw_fresh <= 1'b0;
      ar_fresh <= 1'b0;
    end else begin
      aw_fresh <= aw_push;
      ar_fresh <= ar_push;
    end
  end

  always @(posedge clk) begin
    if (aw_fresh) begin
      aw_route_hit <= aw_hit;
      aw_route_target <= aw_target;
    end
    if (ar_fresh) begin
      ar_route_hit <= ar_hit;
      ar_route_target <= ar_target;
    end
  end

  wire        aw_decoded_valid;
  wire        aw_decoded_pop;
  wire [76:0] aw_decoded;
  wire        ar_decoded_valid;
  wire        ar_decoded_pop;
  wire [76:0] ar_decoded;

  slice_fifo #(.WIDTH(77), .PTR_BITS(1)) u_aw_decoded (
    .clk            (clk),
    .reset          (reset),
    .hold           (1'b0),
    .in_valid       (aw_pop),
    .in_ready       (aw_decoded_ready),
    .in_data        ({aw_miss, aw_dest, aw_hold}),
    .out_valid      (aw_decoded_valid),
    .out_valid_next (),
    .out_ready      (aw_decoded_pop),
    .out_data       (aw_decoded)
  );

  slice_fifo #(.WIDTH(77), .PTR_BITS(1)) u_ar_decoded (
    .clk            (clk),
    .reset          (reset),
    .hold           (1'b0),
    .in_valid       (ar_pop),
    .in_ready       (ar_decoded_ready),
    .in_data        ({ar_miss, ar_dest, ar_hold}),
    .out_valid      (ar_decoded_valid),
    .out_valid_next (read_part_valid_next),
    .out_ready      (ar_decoded_pop),
    .out_data       (ar_decoded)
  );

  // write bursts: beats into the buffer, parts of 16
  // A slot read by the packer is counted free a cycle late, to keep the
  // packer's grant off the fill count.
  wire        aw_decerr = aw_decoded[76];
  wire [7:0]  aw_len = aw_decoded[47:40];
  wire [2:0]  aw_size = aw_decoded[50:48];
  wire [24:0] aw_control = aw_decoded[72:48];

  reg         write_first;
  reg  [39:0] write_part_addr;
  reg  [3:0]  write_part_count;
  reg  [8:0]  write_left;
  reg  [5:0]  write_ptr;
  reg  [6:0]  write_fill;
  reg         release_q;
  wire        parts_ready;

  wire [39:0] write_addr = write_first ? aw_decoded[39:0] : write_part_addr;
  wire [8:0]  write_left_now = write_first ? {1'b0, aw_len} + 9'd1 : write_left;
  wire [3:0]  write_count_now = write_first ? 4'd0 : write_part_count;
  wire        write_part_end = (write_count_now == 4'd15) | (write_left_now == 9'd1);
  wire        write_burst_end = write_left_now == 9'd1;
  wire        beat_ready = aw_decoded_valid & w_valid & parts_ready;
  wire        beat_go = beat_ready & (aw_decerr | buffer_write_grant);

  wire [11:0] write_step = 12'd16 << aw_size;
  wire [11:0] write_aligned = write_addr[11:0] & ~((12'd1 << aw_size) - 12'd1);
  wire [11:0] write_next_low = write_aligned + write_step;

  assign buffer_write_want = beat_ready & ~aw_decerr & ~write_fill[6];
  assign buffer_write_addr = write_ptr;
  assign buffer_write_data = w_head[63:0];
  assign buffer_write_strobe = w_head[71:64];
  assign w_pop = beat_go;
  assign aw_decoded_pop = beat_go & write_burst_end;

  always @(posedge clk) begin
    if (reset) begin
      write_first <= 1'b1;
      write_ptr <= 6'd0;
      write_fill <= 7'd0;
      release_q <= 1'b0;
    end else begin
      if (beat_go)
        write_first <= write_burst_end;
      if (beat_go & ~aw_decerr)
        write_ptr <= write_ptr + 6'd1;
      release_q <= buffer_release;
      write_fill <= write_fill + {6'd0, beat_go & ~aw_decerr} - {6'd0, release_q};
    end
  end

  always @(posedge clk) begin
    if (beat_go) begin
      write_left <= write_left_now - 9'd1;
      if (write_part_end) begin
        write_part_count <= 4'd0;
        write_part_addr <= {write_addr[39:12], write_next_low};
      end else begin
        write_part_count <= write_count_now + 4'd1;
        write_part_addr <= write_addr;
      end
    end
  end

  // completed parts
  // A miss queues a single entry, once its last beat has been taken.
  wire part_push = beat_go & write_part_end & (~aw_decerr | write_burst_end);

  slice_fifo #(.WIDTH(74), .PTR_BITS(1)) u_write_parts (
    .clk            (clk),
    .reset          (reset),
    .hold           (1'b0),
    .in_valid       (part_push),
    .in_ready       (parts_ready),
    .in_data        ({aw_decerr, write_burst_end, aw_decoded[75:73], aw_control, write_count_now, write_addr}),
    .out_valid      (write_part_valid),
    .out_valid_next (write_part_valid_next),
    .out_ready      (write_part_take),
    .out_data       (write_part)
  );

  // read bursts: parts of 16 as they are issued
  wire        ar_decerr = ar_decoded[76];
  wire [7:0]  ar_len = ar_decoded[47:40];
  wire [2:0]  ar_size = ar_decoded[50:48];

  reg         read_first;
  reg  [39:0] read_part_addr;
  reg  [8:0]  read_left;

  wire [39:0] read_addr = read_first ? ar_decoded[39:0] : read_part_addr;
  wire [8:0]  read_left_now = read_first ? {1'b0, ar_len} + 9'd1 : read_left;
  wire        read_last = ar_decerr | (read_left_now <= 9'd16);
  wire [3:0]  read_beats = read_last ? read_left_now[3:0] - 4'd1 : 4'd15;

  wire [11:0] read_step = 12'd16 << ar_size;
  wire [11:0] read_aligned = read_addr[11:0] & ~((12'd1 << ar_size) - 12'd1);
  wire [11:0] read_next_low = read_aligned + read_step;

  assign read_part_valid = ar_decoded_valid;
  assign read_part = {ar_decerr, read_last, ar_decoded[75:73], ar_decoded[72:48], read_beats, read_addr};
  assign read_part_first = read_first;
  assign read_part_len = ar_len;
  assign ar_decoded_pop = read_part_take & read_last;

  always @(posedge clk) begin
    if (reset)
      read_first <= 1'b1;
    else if (read_part_take)
      read_first <= read_last;
  end

  always @(posedge clk) begin
    if (read_part_take) begin
      read_left <= read_left_now - 9'd16;
      read_part_addr <= {read_addr[39:12], read_next_low};
    end
  end

endmodule
