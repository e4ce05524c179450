module slice_response_packer (
  input  wire        clk,
  input  wire        reset,
  input  wire [2:0]  port_id,

  input  wire        read_head_ready,
  input  wire [11:0] read_head_id,
  input  wire [3:0]  read_head_beats,
  input  wire [4:0]  read_head_entry,
  output wire        read_advance,
  output wire        read_release,
  output wire [4:0]  read_release_entry,

  input  wire        write_head_ready,
  input  wire [11:0] write_head_id,
  input  wire [3:0]  write_head_beats,
  input  wire [1:0]  write_head_resp,
  output wire        write_release,

  output wire [5:0]  slot,
  input  wire        slot_filled,
  input  wire [1:0]  slot_code,
  output wire        slot_clear,

  output wire        read_want,
  input  wire        read_grant,

  input  wire        tx_space,
  input  wire        tx_dual_space,
  output wire        header_valid,
  output wire [2:0]  header_phase,
  output wire [63:0] header_data,
  output wire        step_valid,
  output wire [2:0]  step_phase,
  output wire [63:0] step_data,
  output wire        step_sram
);

  localparam [2:0] PHASE_RP = 3'b001;
  localparam [2:0] PHASE_RD = 3'b010;
  localparam [2:0] PHASE_SP = 3'b011;

  reg        busy;
  reg [4:0]  left;
  reg [1:0]  current_code;
  reg [5:0]  slot_ptr;
  reg [4:0]  current_entry;
  reg        prefer_read;

  // previous response-class sub-transaction on the link
  reg        previous_valid;
  reg        previous_read;
  reg [3:0]  previous_peer;
  reg [7:0]  previous_id;
  reg [1:0]  previous_code;
  reg [3:0]  previous_beats;

  wire [3:0]  source = {1'b0, port_id};
  wire [3:0]  read_peer = read_head_id[11:8];
  wire [7:0]  read_id = read_head_id[7:0];
  wire        omit = previous_valid & previous_read & ~read_peer[3] & (previous_peer == read_peer) & (previous_id == read_id) & (previous_code == slot_code) & (previous_beats == read_head_beats);

  wire [63:0] read_rp = {read_peer, source, 4'd0, read_head_beats, 8'd0, 14'd0, 1'b0, 15'd0, slot_code, read_id};
  wire [63:0] write_rp = {write_head_id[11:8], source, 4'd0, write_head_beats, 8'd0, 14'd0, 1'b1, 15'd0, write_head_resp, write_head_id[7:0]};
  wire [63:0] code_sp = {1'b1, 2'b01, 59'd0, slot_code};

  // start of a sub-transaction
  wire write_candidate = ~busy & write_head_ready;
  wire read_candidate = ~busy & read_head_ready & slot_filled;
  wire pick_read = read_candidate & (~write_candidate | prefer_read);
  wire write_take = write_candidate & ~pick_read & tx_space;
  wire read_with_beat = pick_read & (omit ? tx_space : tx_dual_space);
  wire read_header_only = pick_read & ~omit & ~tx_dual_space & tx_space;
  wire first_beat = read_with_beat & read_grant;
  wire read_take = first_beat | read_header_only;

  // read response beats
  // A change of response code goes ahead of its beat as an SP.
  wire need_code = slot_code != current_code;
  wire code_step = busy & slot_filled & need_code & tx_space;
  wire busy_beat_want = busy & slot_filled & ~need_code & tx_space;
  wire busy_beat = busy_beat_want & read_grant;
  wire beat = first_beat | busy_beat;
  wire [4:0] left_now = read_take ? {1'b0, read_head_beats} + 5'd1 : left;
  wire last_beat = beat & (left_now == 5'd1);

  assign read_want = read_with_beat | busy_beat_want;
  assign read_advance = read_take;
  assign read_release = last_beat;
  assign read_release_entry = first_beat ? read_head_entry : current_entry;
  assign write_release = write_take;
  assign slot = slot_ptr;
  assign slot_clear = beat;

  assign header_valid = first_beat & ~omit;
  assign header_phase = PHASE_RP;
  assign header_data = read_rp;
  assign step_valid = write_take | read_header_only | code_step | beat;
  assign step_sram = beat;
  assign step_phase = beat ? PHASE_RD : code_step ? PHASE_SP : PHASE_RP;
  assign step_data = write_take ? write_rp : code_step ? code_sp : read_rp;

  always @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      slot_ptr <= 6'd0;
      prefer_read <= 1'b0;
      previous_valid <= 1'b0;
    end else begin
      busy <= (busy | read_take) & ~last_beat;
      if (beat)
        slot_ptr <= slot_ptr + 6'd1;
      if (write_candidate & read_candidate)
        prefer_read <= ~prefer_read;
      if (write_take | read_take)
        previous_valid <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (read_take | busy)
      left <= left_now - {4'd0, beat};
    if (read_take | code_step)
      current_code <= slot_code;
    if (read_take)
      current_entry <= read_head_entry;
    if (write_take) begin
      previous_read <= 1'b0;
      previous_peer <= write_head_id[11:8];
    end else if (read_take) begin
      previous_read <= 1'b1;
      previous_peer <= read_peer;
      previous_id <= read_id;
      previous_code <= slot_code;
      previous_beats <= read_head_beats;
    end
  end

endmodule
