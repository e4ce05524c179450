module xbar_output #(
  parameter REQUESTS = 1
) (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,

  input  wire [8:0]   request_bid,
  input  wire [8:0]   request_head_valid,
  input  wire [8:0]   request_head_last,
  input  wire [8:0]   request_head_headerless,
  input  wire [8:0]   request_head_write,
  input  wire [35:0]  request_head_beats,
  input  wire [602:0] request_head_word,
  output wire [8:0]   request_take,

  input  wire [8:0]   response_bid,
  input  wire [8:0]   response_head_valid,
  input  wire [8:0]   response_head_last,
  input  wire [8:0]   response_head_headerless,
  input  wire [602:0] response_head_word,
  output wire [8:0]   response_take,

  input  wire         return_valid,
  input  wire         return_write,
  input  wire [4:0]   return_beats,

  output wire         li_valid,
  input  wire         li_ready,
  output wire [2:0]   li_phase,
  output wire [63:0]  li_data
);

  localparam PHASE_SP = 3'b011;

  function [3:0] source_number;
    input [8:0] onehot;
    integer b;
    begin
      source_number = 4'd0;
      for (b = 0; b < 9; b = b + 1) begin
        source_number = source_number | ({4{onehot[b]}} & b[3:0]);
      end
    end
  endfunction

  reg present_response;

  wire request_valid_next;
  wire request_read_next;
  wire [66:0] request_word0;
  wire [66:0] request_word1;

  wire response_valid;
  wire response_valid_next;
  wire response_read_next;
  wire response_load;
  wire response_accept;
  wire [66:0] response_word0;
  wire [66:0] response_word1;

  // response class
  wire       response_room;
  wire       response_offer;
  wire       response_marker;
  wire [8:0] response_select;
  wire [8:0] response_winner;

  class_arbiter u_response_arbiter (
    .clk             (clk),
    .reset_n         (reset_n),
    .request         (response_bid),
    .head_valid      (response_head_valid),
    .head_last       (response_head_last),
    .head_headerless (response_head_headerless),
    .fits            (9'h1ff),
    .room            (response_room),
    .offer           (response_offer),
    .load            (response_load),
    .marker          (response_marker),
    .select          (response_select),
    .take            (response_take),
    .winner          (response_winner),
    .granted         ()
  );

  reg [66:0] response_selected;
  integer    k;

  always @* begin
    response_selected = 67'd0;
    for (k = 0; k < 9; k = k + 1) begin
      response_selected = response_selected | ({67{response_select[k]}} & response_head_word[67*k +: 67]);
    end
  end

  wire [66:0] response_marker_word = {PHASE_SP, 1'b1, 2'b10, 1'b0, source_number(response_winner), 56'd0};

  output_queue u_response_queue (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .offer           (response_offer),
    .load            (response_load),
    .load_word       (response_selected | (response_marker ? response_marker_word : 67'd0)),
    .pop             (response_accept),
    .head_valid      (response_valid),
    .head_valid_next (response_valid_next),
    .read_slot_next  (response_read_next),
    .slot_word0      (response_word0),
    .slot_word1      (response_word1),
    .room            (response_room)
  );

  // request class
  generate
    if (REQUESTS) begin : g_request
      wire       room;
      wire       offer;
      wire       load;
      wire       valid;
      wire       accept = li_ready & ~present_response & valid;
      wire       marker;
      wire [8:0] select;
      wire [8:0] fits;
      wire [8:0] winner;
      wire       granted;

      output_credits u_credits (
        .clk          (clk),
        .reset_n      (reset_n),
        .head_write   (request_head_write),
        .head_beats   (request_head_beats),
        .fits         (fits),
        .winner       (winner),
        .granted      (granted),
        .return_valid (return_valid),
        .return_write (return_write),
        .return_beats (return_beats)
      );

      class_arbiter u_request_arbiter (
        .clk             (clk),
        .reset_n         (reset_n),
        .request         (request_bid),
        .head_valid      (request_head_valid),
        .head_last       (request_head_last),
        .head_headerless (request_head_headerless),
        .fits            (fits),
        .room            (room),
        .offer           (offer),
        .load            (load),
        .marker          (marker),
        .select          (select),
        .take            (request_take),
        .winner          (winner),
        .granted         (granted)
      );

      reg [66:0] selected;
      integer    j;

      always @* begin
        selected = 67'd0;
        for (j = 0; j < 9; j = j + 1) begin
          selected = selected | ({67{select[j]}} & request_head_word[67*j +: 67]);
        end
      end

      wire [66:0] marker_word = {PHASE_SP, 1'b0, 2'b10, 1'b0, source_number(winner), 56'd0};

      output_queue u_request_queue (
        .clk             (clk),
        .reset_n         (reset_n),
        .scan_en         (scan_en),
        .offer           (offer),
        .load            (load),
        .load_word       (selected | (marker ? marker_word : 67'd0)),
        .pop             (accept),
        .head_valid      (valid),
        .head_valid_next (request_valid_next),
        .read_slot_next  (request_read_next),
        .slot_word0      (request_word0),
        .slot_word1      (request_word1),
        .room            (room)
      );
    end else begin : g_no_request
      assign request_take = 9'd0;
      assign request_valid_next = 1'b0;
      assign request_read_next = 1'b0;
      assign request_word0 = 67'd0;
      assign request_word1 = 67'd0;
    end
  endgenerate

  // class presented on the link, alternating while both hold a phase
  assign response_accept = li_ready & present_response & response_valid;

  reg present_response_next;

  always @* begin
    if (request_valid_next & response_valid_next) begin
      present_response_next = ~present_response;
    end else if (request_valid_next | response_valid_next) begin
      present_response_next = response_valid_next;
    end else begin
      present_response_next = present_response;
    end
  end

  // registered one-hot slot selects, to keep li_* one AND-OR level from the flops
  reg       link_valid;
  reg [3:0] present_slot;

  always @(posedge clk) begin
    if (!reset_n) begin
      present_response <= 1'b0;
      link_valid <= 1'b0;
      present_slot <= 4'b0001;
    end else begin
      present_response <= present_response_next;
      link_valid <= request_valid_next | response_valid_next;
      present_slot[0] <= ~present_response_next & ~request_read_next;
      present_slot[1] <= ~present_response_next & request_read_next;
      present_slot[2] <= present_response_next & ~response_read_next;
      present_slot[3] <= present_response_next & response_read_next;
    end
  end

  wire [66:0] link_word = ({67{present_slot[0]}} & request_word0) | ({67{present_slot[1]}} & request_word1) | ({67{present_slot[2]}} & response_word0) | ({67{present_slot[3]}} & response_word1);

  assign li_valid = link_valid;
  assign li_phase = link_word[66:64];
  assign li_data = link_word[63:0];

endmodule
