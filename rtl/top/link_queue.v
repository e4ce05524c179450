module link_queue #(
  parameter CONTROL = 16
) (
  input  wire               clk,
  input  wire               reset_n,
  input  wire               scan_en,
  input  wire               push,
  input  wire [66:0]        push_word,
  input  wire [CONTROL-1:0] push_control,
  input  wire               pop,
  output wire               head_valid,
  output wire [66:0]        head_word,
  output wire [CONTROL-1:0] head_control,
  output wire               not_full
);

  reg               write_slot;
  reg               read_slot;
  reg               valid;
  reg               full;
  reg               not_full_q;
  reg [66:0]        word0;
  reg [66:0]        word1;
  reg [CONTROL-1:0] control0;
  reg [CONTROL-1:0] control1;
  reg [CONTROL-1:0] head_control_q;

  wire slot0_clk;
  wire slot1_clk;

  // a pop moves only the read pointer, which keeps the grant away from the clock gates
  wire valid_next = (valid & ~pop) | full | push;
  wire full_next = full ? ~pop : (valid & push & ~pop);

  always @(posedge clk) begin
    if (!reset_n) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      valid <= 1'b0;
      full <= 1'b0;
      not_full_q <= 1'b0;
    end else begin
      write_slot <= write_slot ^ push;
      read_slot <= read_slot ^ pop;
      valid <= valid_next;
      full <= full_next;
      not_full_q <= ~full_next;
    end
  end

  // entry storage
  clock_gate u_slot0_gate (
    .clk         (clk),
    .enable      (push & ~write_slot),
    .test_enable (scan_en),
    .gclk        (slot0_clk)
  );

  clock_gate u_slot1_gate (
    .clk         (clk),
    .enable      (push & write_slot),
    .test_enable (scan_en),
    .gclk        (slot1_clk)
  );

  always @(posedge slot0_clk) begin
    word0 <= push_word;
    control0 <= push_control;
  end

  always @(posedge slot1_clk) begin
    word1 <= push_word;
    control1 <= push_control;
  end

  // head control fields in a register of their own, to start the allocator from flops
  wire [CONTROL-1:0] next_control = read_slot ? control0 : control1;

  always @(posedge clk) begin
    if (pop & full) begin
      head_control_q <= next_control;
    end else if (pop | ~valid) begin
      head_control_q <= push_control;
    end
  end

  assign head_valid = valid;
  assign head_word = read_slot ? word1 : word0;
  assign head_control = head_control_q;
  assign not_full = not_full_q;

endmodule
