// The two-cycle paths from URGENT in the urgent-port revision, as an equivalence: the revision's
// configuration bus and request-class arbiter (a) against a copy (b) in which every reader of
// URGENT sees an arbitrary value in the cycle after each load of URGENT (config_bus_seen, from
// eco/proof/seen_copy.py). Both take the same inputs, every one free in every cycle. URGENT leaves
// the configuration bus only towards the read-back register and the request-class arbiters, so
// if every output of (a) equals that of (b), no register takes a value that depends on URGENT
// before the second edge after its load. The read-back register counts only while the
// acknowledge is high, since the APB block takes it on the synchronized acknowledge.
module urgent_multicycle_miter (
  input  wire        clk,
  input  wire        reset_n,

  input  wire        request,
  input  wire        restart_acknowledge,
  input  wire        held_write,
  input  wire [1:0]  held_kind,
  input  wire [6:0]  held_addr,
  input  wire [27:0] held_wdata,
  input  wire [27:0] table_read_data,
  input  wire [4:0]  urgent_any,

  input  wire [8:0]  arb_request,
  input  wire [8:0]  head_valid,
  input  wire [8:0]  head_last,
  input  wire [8:0]  head_headerless,
  input  wire [8:0]  fits,
  input  wire        room
);

  wire        a_ack, b_ack;
  wire        a_restart, b_restart;
  wire [27:0] a_read, b_read;
  wire        a_we, b_we;
  wire [6:0]  a_addr, b_addr;
  wire [27:0] a_wdata, b_wdata;
  wire [7:0]  a_upper, b_upper;
  wire [4:0]  a_urgent, b_urgent;
  wire        a_settle, b_settle;

  config_bus a_config (
    .clk (clk), .reset_n (reset_n), .request (request), .acknowledge (a_ack),
    .restart (a_restart), .restart_acknowledge (restart_acknowledge),
    .held_write (held_write), .held_kind (held_kind), .held_addr (held_addr), .held_wdata (held_wdata),
    .read_data (a_read), .cfg_we (a_we), .cfg_addr (a_addr), .cfg_wdata (a_wdata),
    .table_read_data (table_read_data), .ahb_upper (a_upper), .urgent (a_urgent), .urgent_settle (a_settle)
  );

  config_bus_seen b_config (
    .urgent_any (urgent_any),
    .clk (clk), .reset_n (reset_n), .request (request), .acknowledge (b_ack),
    .restart (b_restart), .restart_acknowledge (restart_acknowledge),
    .held_write (held_write), .held_kind (held_kind), .held_addr (held_addr), .held_wdata (held_wdata),
    .read_data (b_read), .cfg_we (b_we), .cfg_addr (b_addr), .cfg_wdata (b_wdata),
    .table_read_data (table_read_data), .ahb_upper (b_upper), .urgent (b_urgent), .urgent_settle (b_settle)
  );

  // the one-hot port as artery_xbar decodes it
  wire [8:0] a_port, b_port;
  genvar p;
  generate
    for (p = 0; p < 9; p = p + 1) begin : g_port
      assign a_port[p] = a_urgent[3:0] == p;
      assign b_port[p] = b_urgent[3:0] == p;
    end
  endgenerate

  wire       a_offer, a_load, a_marker, a_granted;
  wire [8:0] a_select, a_take, a_winner;
  wire       b_offer, b_load, b_marker, b_granted;
  wire [8:0] b_select, b_take, b_winner;

  class_arbiter a_arbiter (
    .clk (clk), .reset_n (reset_n), .request (arb_request), .head_valid (head_valid), .head_last (head_last),
    .head_headerless (head_headerless), .fits (fits), .room (room),
    .urgent_port (a_port), .urgent_enable (a_urgent[4]), .urgent_settle (a_settle),
    .offer (a_offer), .load (a_load), .marker (a_marker), .select (a_select), .take (a_take),
    .winner (a_winner), .granted (a_granted)
  );

  class_arbiter b_arbiter (
    .clk (clk), .reset_n (reset_n), .request (arb_request), .head_valid (head_valid), .head_last (head_last),
    .head_headerless (head_headerless), .fits (fits), .room (room),
    .urgent_port (b_port), .urgent_enable (b_urgent[4]), .urgent_settle (b_settle),
    .offer (b_offer), .load (b_load), .marker (b_marker), .select (b_select), .take (b_take),
    .winner (b_winner), .granted (b_granted)
  );

  // three cycles of reset first, which also flush the request synchronizers' unreset stages
  reg [1:0] started = 2'd0;
  always @(posedge clk)
    if (started != 2'd3)
      started <= started + 2'd1;

  always @(*) begin
    if (started != 2'd3)
      assume (!reset_n);
    if (started == 2'd3) begin
      assert (a_offer == b_offer);
      assert (a_load == b_load);
      assert (a_marker == b_marker);
      assert (a_select == b_select);
      assert (a_take == b_take);
      assert (a_winner == b_winner);
      assert (a_granted == b_granted);
      assert (a_ack == b_ack);
      assert (a_restart == b_restart);
      assert (a_we == b_we);
      assert (a_addr == b_addr);
      assert (a_wdata == b_wdata);
      assert (a_upper == b_upper);
      assert (a_settle == b_settle);
      if (a_ack)
        assert (a_read == b_read);
    end
  end

endmodule
