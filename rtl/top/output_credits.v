module output_credits (
  input  wire        clk,
  input  wire        reset_n,

  input  wire [8:0]  head_write,
  input  wire [35:0] head_beats,
  output wire [8:0]  fits,

  input  wire [8:0]  winner,
  input  wire        granted,

  input  wire        return_valid,
  input  wire        return_write,
  input  wire [4:0]  return_beats
);

  localparam OTT_ENTRIES = 6'd32;
  localparam REGION_BEATS = 7'd64;

  // each count is a base less the grant of the previous cycle, which is held in a register
  // and subtracted in the next cycle to keep the adder out of the grant loop
  reg [5:0] ott_base;
  reg [6:0] request_beats_base;
  reg [6:0] response_beats_base;
  reg       pending;
  reg       pending_write;
  reg [4:0] pending_beats;

  wire [6:0] pending_request_beats = (pending & pending_write) ? {2'b00, pending_beats} : 7'd0;
  wire [6:0] pending_response_beats = (pending & ~pending_write) ? {2'b00, pending_beats} : 7'd0;

  wire [5:0] ott = ott_base - {5'd0, pending};
  wire [6:0] request_beats = request_beats_base - pending_request_beats;
  wire [6:0] response_beats = response_beats_base - pending_response_beats;

  // a request fits when one OTT entry and all of its beats are free
  genvar i;
  generate
    for (i = 0; i < 9; i = i + 1) begin : g_fits
      wire [6:0] beats_free = head_write[i] ? request_beats : response_beats;
      assign fits[i] = (ott != 6'd0) & (beats_free > {3'b000, head_beats[4*i+3:4*i]});
    end
  endgenerate

  // the winner's beats
  reg [3:0] winner_beats;
  reg       winner_write;
  integer   k;

  always @* begin
    winner_beats = 4'd0;
    winner_write = 1'b0;
    for (k = 0; k < 9; k = k + 1) begin
      winner_beats = winner_beats | ({4{winner[k]}} & head_beats[4*k +: 4]);
      winner_write = winner_write | (winner[k] & head_write[k]);
    end
  end

  // return from the destination's own responses
  wire [6:0] returned_request_beats = (return_valid & return_write) ? {2'b00, return_beats} : 7'd0;
  wire [6:0] returned_response_beats = (return_valid & ~return_write) ? {2'b00, return_beats} : 7'd0;

  always @(posedge clk) begin
    if (!reset_n) begin
      ott_base <= OTT_ENTRIES;
      request_beats_base <= REGION_BEATS;
      response_beats_base <= REGION_BEATS;
      pending <= 1'b0;
      pending_write <= 1'b0;
      pending_beats <= 5'd0;
    end else begin
      ott_base <= ott + {5'd0, return_valid};
      request_beats_base <= request_beats + returned_request_beats;
      response_beats_base <= response_beats + returned_response_beats;
      pending <= granted;
      pending_write <= winner_write;
      pending_beats <= {1'b0, winner_beats} + 5'd1;
    end
  end

endmodule
