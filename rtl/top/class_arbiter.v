module class_arbiter (
  input  wire       clk,
  input  wire       reset_n,

  input  wire [8:0] request,
  input  wire [8:0] head_valid,
  input  wire [8:0] head_last,
  input  wire [8:0] head_headerless,
  input  wire [8:0] fits,
  input  wire       room,

  output wire       offer,
  output wire       load,
  output wire       marker,
  output wire [8:0] select,
  output wire [8:0] take,
  output wire [8:0] winner,
  output wire       granted
);

  reg       locked;
  reg [8:0] lock_source;
  reg [8:0] pointer_mask;
  reg [8:0] last_source;

  // round-robin turn from the pointer
  wire [8:0] rr_masked = request & pointer_mask;
  wire [8:0] rr_masked_before;
  wire [8:0] rr_request_before;
  // Kept as nets of their own through synthesis: the urgent-port revision's change on the routed
  // top finds the round robin's winner on these nets and puts its choice behind them.
  (* keep *) wire [8:0] rr_winner;
  wire [8:0] rr_winner_before;

  assign rr_masked_before[0] = 1'b0;
  assign rr_request_before[0] = 1'b0;
  assign rr_winner_before[0] = 1'b0;

  genvar i;
  generate
    for (i = 1; i < 9; i = i + 1) begin : g_prefix
      assign rr_masked_before[i] = |rr_masked[i-1:0];
      assign rr_request_before[i] = |request[i-1:0];
      assign rr_winner_before[i] = |rr_winner[i-1:0];
    end
  endgenerate

  assign rr_winner = (|rr_masked) ? (rr_masked & ~rr_masked_before) : (request & ~rr_request_before);

  // the turn stops at the winner even when its credits fall short
  wire boundary = ~locked;
  wire winner_fits = |(rr_winner & fits);
  wire winner_last = |(rr_winner & head_last);
  wire [8:0] marker_needed = head_headerless & ~last_source;
  wire marker_due = |(rr_winner & marker_needed);
  wire grant = boundary & (|request) & winner_fits & room;

  wire locked_move = locked & room & |(lock_source & head_valid);
  wire locked_last = |(lock_source & head_last);

  assign offer = locked ? |(lock_source & head_valid) : |request;
  assign load = grant | locked_move;
  // the marker takes no data select, which keeps the credits and the marker decision off the data path
  assign marker = boundary & marker_due;
  assign select = locked ? lock_source : (rr_winner & ~marker_needed);
  assign take = (locked_move ? lock_source : 9'd0) | ((grant & ~marker_due) ? rr_winner : 9'd0);
  assign winner = rr_winner;
  assign granted = grant;

  always @(posedge clk) begin
    if (!reset_n) begin
      locked <= 1'b0;
      lock_source <= 9'd0;
      pointer_mask <= 9'h1ff;
      last_source <= 9'd0;
    end else begin
      if (grant) begin
        locked <= marker_due | ~winner_last;
        lock_source <= rr_winner;
        pointer_mask <= rr_winner_before;
        last_source <= rr_winner;
      end else if (locked_move & locked_last) begin
        locked <= 1'b0;
      end
    end
  end

endmodule
