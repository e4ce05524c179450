module link_input_port #(
  parameter RESPONSES = 1
) (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        scan_en,

  input  wire        lo_valid,
  output wire        lo_ready,
  input  wire [2:0]  lo_phase,
  input  wire [63:0] lo_data,

  output wire        request_head_valid,
  output wire [8:0]  request_head_destination,
  output wire        request_head_last,
  output wire        request_head_headerless,
  output wire        request_head_write,
  output wire [3:0]  request_head_beats,
  output wire [66:0] request_head_word,
  input  wire        request_pop,

  output wire        response_head_valid,
  output wire [8:0]  response_head_destination,
  output wire        response_head_last,
  output wire        response_head_headerless,
  output wire [66:0] response_head_word,
  input  wire        response_pop,

  output wire        return_valid,
  output wire        return_write,
  output wire [4:0]  return_beats
);

  localparam PHASE_RP = 3'b001;
  localparam PHASE_RD = 3'b010;
  localparam PHASE_CO = 3'b100;
  localparam PHASE_WA = 3'b101;
  localparam PHASE_WD = 3'b110;
  localparam PHASE_RA = 3'b111;

  localparam REQUEST_BOUNDARY = 2'd0;
  localparam REQUEST_AFTER_WA = 2'd1;
  localparam REQUEST_AFTER_RA = 2'd2;
  localparam REQUEST_DATA     = 2'd3;

  // class of the presented phase
  // IDLE is never valid and falls to the response side, which keeps the ready two gates deep
  wire is_request = lo_phase[2] | (lo_phase[1] & lo_phase[0] & ~lo_data[63]);

  wire request_not_full;
  wire response_not_full;

  assign lo_ready = is_request ? request_not_full : response_not_full;

  wire request_push = lo_valid & is_request & request_not_full;

  wire [3:0] header_destination = lo_data[63:60];
  wire [3:0] header_beats = lo_data[51:48];
  wire       header_write = lo_data[25];

  wire [8:0] header_destination_onehot = 9'd1 << header_destination;

  // request class position
  reg [1:0] request_position;
  reg [4:0] request_remaining;
  reg [3:0] request_last_destination;
  reg [3:0] request_last_beats;

  wire request_boundary = request_position == REQUEST_BOUNDARY;
  wire request_header = (lo_phase == PHASE_WA) | (lo_phase == PHASE_RA) | (lo_phase == PHASE_CO);
  wire request_read = (lo_phase == PHASE_RA) | ((lo_phase == PHASE_CO) & ~header_write);
  wire [4:0] request_beats_due = (request_position == REQUEST_DATA) ? request_remaining : {1'b0, request_last_beats} + 5'd1;
  wire [4:0] request_header_count = {1'b0, header_beats} + 5'd1;

  wire request_last = ((lo_phase == PHASE_CO) & ~header_write) | ((lo_phase == PHASE_WD) & (request_beats_due == 5'd1));
  wire [3:0] request_beats = request_header ? header_beats : request_last_beats;
  wire [8:0] request_destination_onehot = request_header ? header_destination_onehot : (9'd1 << request_last_destination);

  // control: destination one-hot (first phase only), last, headerless, write, beats minus one
  wire [15:0] request_control;

  assign request_control[15:7] = request_boundary ? request_destination_onehot : 9'd0;
  assign request_control[6] = request_last;
  assign request_control[5] = request_boundary & ~request_header;
  assign request_control[4] = ~request_read;
  assign request_control[3:0] = request_beats;

  always @(posedge clk) begin
    if (!reset_n) begin
      request_position <= REQUEST_BOUNDARY;
      request_remaining <= 5'd0;
      request_last_destination <= 4'd0;
      request_last_beats <= 4'd0;
    end else if (request_push) begin
      if (request_header) begin
        request_last_destination <= header_destination;
        request_last_beats <= header_beats;
      end
      case (lo_phase)
        PHASE_WA: begin
          request_position <= REQUEST_AFTER_WA;
        end
        PHASE_RA: begin
          request_position <= REQUEST_AFTER_RA;
        end
        PHASE_CO: begin
          request_position <= header_write ? REQUEST_DATA : REQUEST_BOUNDARY;
          request_remaining <= request_header_count;
        end
        PHASE_WD: begin
          request_position <= request_last ? REQUEST_BOUNDARY : REQUEST_DATA;
          request_remaining <= request_beats_due - 5'd1;
        end
        default: begin
          request_position <= REQUEST_DATA;
          request_remaining <= request_beats_due;
        end
      endcase
    end
  end

  wire [15:0] request_head;

  link_queue #(
    .CONTROL (16)
  ) u_request_queue (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .push         (request_push),
    .push_word    ({lo_phase, lo_data}),
    .push_control (request_control),
    .pop          (request_pop),
    .head_valid   (request_head_valid),
    .head_word    (request_head_word),
    .head_control (request_head),
    .not_full     (request_not_full)
  );

  assign request_head_destination = request_head_valid ? request_head[15:7] : 9'd0;
  assign request_head_last = request_head[6];
  assign request_head_headerless = request_head[5];
  assign request_head_write = request_head[4];
  assign request_head_beats = request_head[3:0];

  // response class position
  generate
    if (RESPONSES) begin : g_response
      reg       response_data;
      reg [4:0] response_remaining;
      reg [3:0] response_last_destination;
      reg [3:0] response_last_beats;

      wire response_push = lo_valid & ~is_request & response_not_full;
      wire response_boundary = ~response_data;
      wire response_header = lo_phase == PHASE_RP;
      wire [4:0] response_beats_due = response_data ? response_remaining : {1'b0, response_last_beats} + 5'd1;

      wire response_last = (response_header & header_write) | ((lo_phase == PHASE_RD) & (response_beats_due == 5'd1));
      wire [3:0] response_beats = response_header ? header_beats : response_last_beats;
      wire [8:0] response_destination_onehot = response_header ? header_destination_onehot : (9'd1 << response_last_destination);

      wire [10:0] response_control;

      assign response_control[10:2] = response_boundary ? response_destination_onehot : 9'd0;
      assign response_control[1] = response_last;
      assign response_control[0] = response_boundary & ~response_header;

      always @(posedge clk) begin
        if (!reset_n) begin
          response_data <= 1'b0;
          response_remaining <= 5'd0;
          response_last_destination <= 4'd0;
          response_last_beats <= 4'd0;
        end else if (response_push) begin
          if (response_header) begin
            response_last_destination <= header_destination;
            response_last_beats <= header_beats;
            response_data <= ~header_write;
            response_remaining <= {1'b0, header_beats} + 5'd1;
          end else if (lo_phase == PHASE_RD) begin
            response_data <= ~response_last;
            response_remaining <= response_beats_due - 5'd1;
          end else begin
            response_data <= 1'b1;
            response_remaining <= response_beats_due;
          end
        end
      end

      // credit return for this port's own responses
      reg       returned;
      reg       returned_write;
      reg [4:0] returned_beats;

      always @(posedge clk) begin
        if (!reset_n) begin
          returned <= 1'b0;
          returned_write <= 1'b0;
          returned_beats <= 5'd0;
        end else begin
          returned <= response_push & response_last;
          returned_write <= response_header & header_write;
          returned_beats <= {1'b0, response_beats} + 5'd1;
        end
      end

      assign return_valid = returned;
      assign return_write = returned_write;
      assign return_beats = returned_beats;

      wire [10:0] response_head;

      link_queue #(
        .CONTROL (11)
      ) u_response_queue (
        .clk          (clk),
        .reset_n      (reset_n),
        .scan_en      (scan_en),
        .push         (response_push),
        .push_word    ({lo_phase, lo_data}),
        .push_control (response_control),
        .pop          (response_pop),
        .head_valid   (response_head_valid),
        .head_word    (response_head_word),
        .head_control (response_head),
        .not_full     (response_not_full)
      );

      assign response_head_destination = response_head_valid ? response_head[10:2] : 9'd0;
      assign response_head_last = response_head[1];
      assign response_head_headerless = response_head[0];
    end else begin : g_no_response
      assign response_not_full = 1'b0;
      assign response_head_valid = 1'b0;
      assign response_head_word = 67'd0;
      assign response_head_destination = 9'd0;
      assign response_head_last = 1'b0;
      assign response_head_headerless = 1'b0;
      assign return_valid = 1'b0;
      assign return_write = 1'b0;
      assign return_beats = 5'd0;
    end
  endgenerate

endmodule
