module slice_tx_class (
  input  wire        clk,
  input  wire        reset,

  input  wire        header_valid,
  input  wire [2:0]  header_phase,
  input  wire [63:0] header_data,
  input  wire        step_valid,
  input  wire [2:0]  step_phase,
  input  wire [63:0] step_data,
  input  wire        step_sram,
  input  wire [63:0] sram_rdata,
  output wire        space,
  output wire        dual_space,

  input  wire        pop,
  output wire        head_hold_valid,
  output wire [66:0] head_hold,
  output wire        head_pop_valid,
  output wire [66:0] head_pop
);

  // Phases read from the buffer arrive a cycle after their step and pass a
  // delay stage. A header goes straight into the queue only while that stage
  // is empty, to keep the phases in order.
  reg        delay_valid;
  reg [2:0]  delay_phase;
  reg [63:0] delay_data;
  reg        delay_sram;

  wire        direct_step = step_valid & ~step_sram & ~delay_valid & ~header_valid;
  wire        delay_load = step_valid & ~direct_step;
  wire        push = delay_valid | header_valid | direct_step;
  wire [66:0] push_entry = delay_valid ? {delay_phase, delay_sram ? sram_rdata : delay_data} : header_valid ? {header_phase, header_data} : {step_phase, step_data};

  always @(posedge clk) begin
    if (reset)
      delay_valid <= 1'b0;
    else
      delay_valid <= delay_load;
  end

  always @(posedge clk) begin
    if (delay_load) begin
      delay_phase <= step_phase;
      delay_data <= step_data;
      delay_sram <= step_sram;
    end
  end

  // three-entry queue
  // The head stays in the queue until the link takes it.
  reg [66:0] entry0;
  reg [66:0] entry1;
  reg [66:0] entry2;
  reg [1:0]  count;

  wire [1:0] slot = pop ? count - 2'd1 : count;

  always @(posedge clk) begin
    if (reset)
      count <= 2'd0;
    else
      count <= slot + {1'b0, push};
  end

  always @(posedge clk) begin
    if (push & (slot == 2'd0))
      entry0 <= push_entry;
    else if (pop)
      entry0 <= entry1;
    if (push & (slot == 2'd1))
      entry1 <= push_entry;
    else if (pop)
      entry1 <= entry2;
    if (push & (slot == 2'd2))
      entry2 <= push_entry;
  end

  assign space = ~count[1] | ((count == 2'd2) & ~delay_valid);
  assign dual_space = (count <= 2'd1) & ~delay_valid;
  assign head_hold_valid = (count != 2'd0) | push;
  assign head_hold = (count != 2'd0) ? entry0 : push_entry;
  assign head_pop_valid = count[1] | push;
  assign head_pop = count[1] ? entry1 : push_entry;

endmodule
