module slice_link_rx (
  input  wire        clk,
  input  wire        reset,

  input  wire        li_valid,
  output wire        li_ready,
  input  wire [2:0]  li_phase,
  input  wire [63:0] li_data,

  output wire        request_valid,
  output wire [70:0] request_head,
  input  wire        request_pop,
  output wire        response_valid,
  output wire [70:0] response_head,
  input  wire        response_pop
);

  // RP, RD and an SP marked as a response go to the response queue
  wire is_response = (li_phase == 3'b001) | (li_phase == 3'b010) | ((li_phase == 3'b011) & li_data[63]);
  wire request_ready;
  wire response_ready;

  // Each phase is queued with the source of its sub-transaction, from its own
  // header or marker or else from the last one of its class. This keeps the
  // source select off the unpacker's path.
  reg  [3:0] request_source;
  reg  [3:0] response_source;
  wire       names_source = (li_phase[2] & (li_phase != 3'b110)) | (li_phase == 3'b001) | ((li_phase == 3'b011) & (li_data[62:61] == 2'b10));
  wire [3:0] phase_source = names_source ? li_data[59:56] : is_response ? response_source : request_source;

  always @(posedge clk) begin
    if (reset) begin
      request_source <= 4'd0;
      response_source <= 4'd0;
    end else if (li_valid & li_ready & names_source) begin
      if (is_response)
        response_source <= li_data[59:56];
      else
        request_source <= li_data[59:56];
    end
  end

  slice_fifo #(.WIDTH(71), .PTR_BITS(1)) u_request (
    .clk            (clk),
    .reset          (reset),
    .hold           (1'b0),
    .in_valid       (li_valid & ~is_response),
    .in_ready       (request_ready),
    .in_data        ({phase_source, li_phase, li_data}),
    .out_valid      (request_valid),
    .out_valid_next (),
    .out_ready      (request_pop),
    .out_data       (request_head)
  );

  slice_fifo #(.WIDTH(71), .PTR_BITS(1)) u_response (
    .clk            (clk),
    .reset          (reset),
    .hold           (1'b0),
    .in_valid       (li_valid & is_response),
    .in_ready       (response_ready),
    .in_data        ({phase_source, li_phase, li_data}),
    .out_valid      (response_valid),
    .out_valid_next (),
    .out_ready      (response_pop),
    .out_data       (response_head)
  );

  assign li_ready = is_response ? response_ready : request_ready;

endmodule
