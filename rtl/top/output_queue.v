module output_queue (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        scan_en,
  input  wire        offer,
  input  wire        load,
  input  wire [66:0] load_word,
  input  wire        pop,
  output wire        head_valid,
  output wire        head_valid_next,
  output wire        read_slot_next,
  output wire [66:0] slot_word0,
  output wire [66:0] slot_word1,
  output wire        room
);

  reg        write_slot;
  reg        read_slot;
  reg        valid;
  reg        full;
  reg [2:0]  phase0;
  reg [2:0]  phase1;
  reg [63:0] data0;
  reg [63:0] data1;

  wire valid_next = (valid & ~pop) | full | load;
  wire full_next = full ? ~pop : (valid & load & ~pop);

  always @(posedge clk) begin
    if (!reset_n) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      valid <= 1'b0;
      full <= 1'b0;
    end else begin
      write_slot <= write_slot ^ load;
      read_slot <= read_slot ^ pop;
      valid <= valid_next;
      full <= full_next;
    end
  end

  // the free slot takes the crossbar word whenever a phase is on offer. Its clock gate then
  // needs no grant, and li_ready stays out of the allocator loop.
  wire write0 = offer & ~full & ~write_slot;
  wire write1 = offer & ~full & write_slot;

  wire data0_clk;
  wire data1_clk;

  clock_gate u_data0_gate (
    .clk         (clk),
    .enable      (write0),
    .test_enable (scan_en),
    .gclk        (data0_clk)
  );

  clock_gate u_data1_gate (
    .clk         (clk),
    .enable      (write1),
    .test_enable (scan_en),
    .gclk        (data1_clk)
  );

  always @(posedge data0_clk) begin
    data0 <= load_word[63:0];
  end

  always @(posedge data1_clk) begin
    data1 <= load_word[63:0];
  end

  // phase codes reset to IDLE
  always @(posedge clk) begin
    if (!reset_n) begin
      phase0 <= 3'd0;
      phase1 <= 3'd0;
    end else begin
      if (write0) begin
        phase0 <= load_word[66:64];
      end
      if (write1) begin
        phase1 <= load_word[66:64];
      end
    end
  end

  assign head_valid = valid;
  assign head_valid_next = valid_next;
  assign read_slot_next = read_slot ^ pop;
  assign slot_word0 = {phase0, data0};
  assign slot_word1 = {phase1, data1};
  assign room = ~full;

endmodule
