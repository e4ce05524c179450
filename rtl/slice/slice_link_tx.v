module slice_link_tx (
  input  wire        clk,
  input  wire        reset,

  input  wire        request_header_valid,
  input  wire [63:0] request_header_data,
  input  wire        request_step_valid,
  input  wire [2:0]  request_step_phase,
  input  wire [63:0] request_step_data,
  input  wire        request_step_sram,
  output wire        request_space,
  output wire        request_dual_space,

  input  wire        response_header_valid,
  input  wire [2:0]  response_header_phase,
  input  wire [63:0] response_header_data,
  input  wire        response_step_valid,
  input  wire [2:0]  response_step_phase,
  input  wire [63:0] response_step_data,
  input  wire        response_step_sram,
  output wire        response_space,
  output wire        response_dual_space,

  input  wire [63:0] sram_rdata,

  output wire        lo_valid,
  input  wire        lo_ready,
  output wire [2:0]  lo_phase,
  output wire [63:0] lo_data
);

  reg        out_valid;
  reg        out_class;
  reg [66:0] out_entry;

  wire        accept = out_valid & lo_ready;
  wire        request_hold_valid;
  wire [66:0] request_hold;
  wire        request_pop_valid;
  wire [66:0] request_pop;
  wire        response_hold_valid;
  wire [66:0] response_hold;
  wire        response_pop_valid;
  wire [66:0] response_pop;

  slice_tx_class u_request (
    .clk             (clk),
    .reset           (reset),
    .header_valid    (request_header_valid),
    .header_phase    (3'b100),
    .header_data     (request_header_data),
    .step_valid      (request_step_valid),
    .step_phase      (request_step_phase),
    .step_data       (request_step_data),
    .step_sram       (request_step_sram),
    .sram_rdata      (sram_rdata),
    .space           (request_space),
    .dual_space      (request_dual_space),
    .pop             (accept & ~out_class),
    .head_hold_valid (request_hold_valid),
    .head_hold       (request_hold),
    .head_pop_valid  (request_pop_valid),
    .head_pop        (request_pop)
  );

  slice_tx_class u_response (
    .clk             (clk),
    .reset           (reset),
    .header_valid    (response_header_valid),
    .header_phase    (response_header_phase),
    .header_data     (response_header_data),
    .step_valid      (response_step_valid),
    .step_phase      (response_step_phase),
    .step_data       (response_step_data),
    .step_sram       (response_step_sram),
    .sram_rdata      (sram_rdata),
    .space           (response_space),
    .dual_space      (response_dual_space),
    .pop             (accept & out_class),
    .head_hold_valid (response_hold_valid),
    .head_hold       (response_hold),
    .head_pop_valid  (response_pop_valid),
    .head_pop        (response_pop)
  );

  // lo_ready arrives late, so both of its outcomes are prepared and it only
  // steers the final select.
  wire        taken_request_valid = out_class ? request_hold_valid : request_pop_valid;
  wire [66:0] taken_request = out_class ? request_hold : request_pop;
  wire        taken_response_valid = out_class ? response_pop_valid : response_hold_valid;
  wire [66:0] taken_response = out_class ? response_pop : response_hold;

  wire        taken_class = out_class ? ~taken_request_valid : taken_response_valid;
  wire        taken_valid = taken_request_valid | taken_response_valid;
  wire [66:0] taken_entry = taken_class ? taken_response : taken_request;

  wire        held_class = out_class ? ~request_hold_valid : response_hold_valid;
  wire        held_valid = request_hold_valid | response_hold_valid;
  wire [66:0] held_entry = held_class ? response_hold : request_hold;

  always @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_class <= 1'b0;
    end else if (accept) begin
      out_valid <= taken_valid;
      if (taken_valid)
        out_class <= taken_class;
    end else begin
      out_valid <= held_valid;
      if (held_valid)
        out_class <= held_class;
    end
  end

  always @(posedge clk) begin
    if (accept)
      out_entry <= taken_entry;
    else
      out_entry <= held_entry;
  end

  assign lo_valid = out_valid;
  assign lo_phase = out_entry[66:64];
  assign lo_data = out_entry[63:0];

endmodule
