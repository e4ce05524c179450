module slice_request_packer (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire [2:0]  port_id,

  input  wire        issue_likely,
  input  wire        issue_valid,
  input  wire        issue_write,
  input  wire [71:0] issue_part,
  output wire        ready,

  input  wire        tx_space,
  input  wire        tx_dual_space,
  output wire        header_valid,
  output wire [63:0] header_data,
  output wire        step_valid,
  output wire [2:0]  step_phase,
  output wire [63:0] step_data,
  output wire        step_sram,

  output wire        read_likely,
  output wire        read_want,
  input  wire        read_grant,
  output wire [5:0]  read_addr,
  input  wire [7:0]  read_strobe,
  output wire        buffer_release
);

  localparam [2:0] PHASE_SP = 3'b011;
  localparam [2:0] PHASE_CO = 3'b100;
  localparam [2:0] PHASE_WA = 3'b101;
  localparam [2:0] PHASE_WD = 3'b110;
  localparam [2:0] PHASE_RA = 3'b111;

  wire [39:0] new_addr = issue_part[39:0];
  wire [3:0]  new_beats = issue_part[43:40];
  wire [2:0]  new_size = issue_part[46:44];
  wire [1:0]  new_burst = issue_part[48:47];
  wire [24:0] new_control = issue_part[68:44];
  wire [2:0]  new_dest = issue_part[71:69];
  wire        new_incr = new_burst == 2'b01;
  wire [11:0] new_bytes = {7'd0, {1'b0, new_beats} + 5'd1} << new_size;

  // state per peer
  reg  [7:0]  write_next_valid;
  reg  [7:0]  write_control_valid;
  reg  [7:0]  read_next_valid;
  reg         previous_write;
  reg  [2:0]  previous_peer;
  wire [39:0] peer_write_next [0:7];
  wire [28:0] peer_write_control [0:7];
  wire [39:0] peer_read_next [0:7];

  wire take = issue_valid;

  // The banks are written a cycle after the take, from registers, to keep the
  // adder and the late take off their clock gates. A compare in that cycle
  // uses the pending value.
  reg         pending_valid;
  reg         pending_write;
  reg  [2:0]  pending_dest;
  reg  [39:0] pending_next;
  reg  [28:0] pending_control;

  always @(posedge clk) begin
    if (reset)
      pending_valid <= 1'b0;
    else
      pending_valid <= take;
  end

  // loaded from the candidate in every cycle, as they are read only after
  // a take
  always @(posedge clk) begin
    pending_write <= issue_write;
    pending_dest <= new_dest;
    pending_next <= new_addr + {28'd0, new_bytes};
    pending_control <= {new_control, new_beats};
  end

  genvar peer;
  generate
    for (peer = 0; peer < 8; peer = peer + 1) begin : g_peer
      localparam [2:0] NUMBER = peer;

      wire write_clk;
      wire read_clk;
      reg [39:0] write_next;
      reg [28:0] write_control;
      reg [39:0] read_next;

      clock_gate u_write_gate (
        .clk         (clk),
        .enable      (pending_valid & pending_write & (pending_dest == NUMBER)),
        .test_enable (scan_en),
        .gclk        (write_clk)
      );

      clock_gate u_read_gate (
        .clk         (clk),
        .enable      (pending_valid & ~pending_write & (pending_dest == NUMBER)),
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

      assign peer_write_next[peer] = write_next;
      assign peer_write_control[peer] = write_control;
      assign peer_read_next[peer] = read_next;
    end
  endgenerate

  // compare against the peer's state
  wire        pending_peer = pending_valid & (pending_dest == new_dest);
  wire [39:0] write_next_now = (pending_peer & pending_write) ? pending_next : peer_write_next[new_dest];
  wire [39:0] read_next_now = (pending_peer & ~pending_write) ? pending_next : peer_read_next[new_dest];
  wire [28:0] write_control_now = (pending_peer & pending_write) ? pending_control : peer_write_control[new_dest];
  wire address_omit = issue_write ? (write_next_valid[new_dest] & (write_next_now == new_addr)) : (read_next_valid[new_dest] & (read_next_now == new_addr));
  wire control_same = write_control_valid[new_dest] & (write_control_now == {new_control, new_beats});
  wire headerless = issue_write & new_incr & address_omit & control_same & previous_write & (previous_peer == new_dest);

  always @(posedge clk) begin
    if (reset) begin
      write_next_valid <= 8'd0;
      write_control_valid <= 8'd0;
      read_next_valid <= 8'd0;
      previous_write <= 1'b0;
      previous_peer <= 3'd0;
    end else if (take) begin
      if (issue_write) begin
        write_next_valid[new_dest] <= new_incr;
        write_control_valid[new_dest] <= 1'b1;
      end else begin
        read_next_valid[new_dest] <= new_incr;
      end
      previous_write <= issue_write;
      previous_peer <= new_dest;
    end
  end

  // phase sequencer
  // The first step of a new sub-transaction is worked out beside the steps of
  // the current one, and the late take only chooses between them.
  reg         busy;
  reg         current_write;
  reg         address_pending;
  reg         control_pending;
  reg  [4:0]  data_left;
  reg         strobe_sent;
  reg  [71:0] current;
  reg  [5:0]  data_ptr;

  wire need_strobe = read_strobe != 8'hff;

  wire first_address = ~(new_incr & address_omit);
  wire first_control = ~headerless;
  wire first_dual = issue_write & ~first_address & first_control & tx_dual_space;
  wire first_data = issue_write & ~first_address & (~first_control | first_dual);
  wire first_address_step = tx_space & first_address;
  wire first_control_alone = tx_space & ~first_address & first_control & ~first_dual;
  wire first_strobe_step = tx_space & first_data & need_strobe;
  wire first_beat_want = tx_space & first_data & ~need_strobe;

  wire busy_dual = control_pending & current_write & tx_dual_space;
  wire busy_data = busy & ~address_pending & (~control_pending | busy_dual);
  wire busy_address_step = busy & tx_space & address_pending;
  wire busy_control_alone = busy & tx_space & ~address_pending & control_pending & ~busy_dual;
  wire busy_strobe_step = tx_space & busy_data & need_strobe & ~strobe_sent;
  wire busy_beat_want = tx_space & busy_data & ~(need_strobe & ~strobe_sent);

  assign read_want = (take & first_beat_want) | busy_beat_want;
  assign read_addr = data_ptr;

  wire beat_step = read_want & read_grant;
  wire address_step = (take & first_address_step) | busy_address_step;
  wire control_alone = (take & first_control_alone) | busy_control_alone;
  wire control_dual = (take & first_dual & tx_space) | (busy & tx_space & ~address_pending & busy_dual);
  wire strobe_step = (take & first_strobe_step) | busy_strobe_step;
  wire [4:0] left_now = take ? {1'b0, new_beats} + 5'd1 : data_left;
  wire step_write = take ? issue_write : current_write;
  wire finish = (control_alone & ~step_write) | (beat_step & (left_now == 5'd1));

  // phase contents
  wire [71:0] fields = take ? issue_part : current;
  wire [3:0]  field_dest = {1'b0, fields[71:69]};
  wire [3:0]  source = {1'b0, port_id};
  wire [7:0]  field_beats = {4'd0, fields[43:40]};
  wire [2:0]  field_size = fields[46:44];
  wire [1:0]  field_burst = fields[48:47];
  wire        field_lock = fields[49];
  wire [3:0]  field_cache = fields[53:50];
  wire [2:0]  field_prot = fields[56:54];
  wire [3:0]  field_qos = fields[60:57];
  wire [7:0]  field_id = fields[68:61];

  wire [63:0] address_data = {field_dest, source, field_beats, 8'd0, fields[39:0]};
  wire [63:0] control_data = {field_dest, source, field_beats, 8'd0, 14'd0, step_write, field_qos, field_prot, field_cache, field_lock, field_burst, field_size, field_id};
  wire [63:0] strobe_data = {1'b0, 2'b00, 53'd0, read_strobe};

  assign header_valid = control_dual;
  assign header_data = control_data;
  assign step_valid = address_step | control_alone | strobe_step | beat_step;
  assign step_sram = beat_step;
  assign step_phase = address_step ? (step_write ? PHASE_WA : PHASE_RA) : control_alone ? PHASE_CO : strobe_step ? PHASE_SP : PHASE_WD;
  assign step_data = address_step ? address_data : control_alone ? control_data : strobe_data;
  assign buffer_release = beat_step;

  // a request that is not busy is expected to start with a data step when
  // its write part is ready
  assign read_likely = busy ? (tx_space & ~address_pending & (~control_pending | current_write)) : issue_likely;

  always @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      data_ptr <= 6'd0;
    end else begin
      busy <= (busy | take) & ~finish;
      if (beat_step)
        data_ptr <= data_ptr + 6'd1;
    end
  end

  always @(posedge clk) begin
    if (~busy) begin
      current_write <= issue_write;
      current <= issue_part;
    end
    if (take) begin
      address_pending <= first_address & ~first_address_step;
      control_pending <= first_control & ~first_control_alone & ~(first_dual & tx_space);
    end else begin
      if (address_step)
        address_pending <= 1'b0;
      if (control_alone | control_dual)
        control_pending <= 1'b0;
    end
    data_left <= left_now - {4'd0, beat_step};
    strobe_sent <= ((take ? 1'b0 : strobe_sent) | strobe_step) & ~beat_step;
  end

  assign ready = ~busy;

endmodule
