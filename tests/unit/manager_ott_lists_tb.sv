`timescale 1ns/1ps
// Unit bench of the manager-side outstanding table's order lists (rtl/slice/slice_manager_ott.v).
//
// Writes and reads go to three destinations through two of the slice's FIFOs, so that the six
// order lists in use grow several entries deep, and responses retire the outstanding ones at
// random, often in the cycle of a new allocation to another list. A model keeps each list in
// issue order and checks, at each response:
//   - the table entry that the list pops (pop_entry) is the one the model holds at the head;
//   - a write's B, a cycle later, carries the ID of the oldest write to that destination;
//   - a read's lookup_base is the ring base of the oldest read from that destination;
// and at each allocation that the entry given out is not outstanding already.
// Each miss prints a MISMATCH line. The run ends with "LISTS PASS" after +cycles=N cycles
// (default 20,000) and at least 2,000 responses of each kind, or with "LISTS FAIL" and $error.
module manager_ott_lists_tb;

  reg clk = 1'b0;
  always #0.5 clk = ~clk;
  reg reset = 1'b1;

  // part sources, as the slice's subordinate feeds the table
  reg         write_in_valid = 1'b0;
  reg  [73:0] write_in_data = 74'd0;
  wire        write_in_ready;
  wire        write_part_valid, write_part_valid_next, write_part_take;
  wire [73:0] write_part;
  reg         read_in_valid = 1'b0;
  reg  [73:0] read_in_data = 74'd0;
  wire        read_in_ready;
  wire        read_part_valid, read_part_valid_next, read_part_take;
  wire [73:0] read_part;

  slice_fifo #(.WIDTH(74), .PTR_BITS(2)) u_writes (
    .clk (clk), .reset (reset), .hold (1'b0),
    .in_valid (write_in_valid), .in_ready (write_in_ready), .in_data (write_in_data),
    .out_valid (write_part_valid), .out_valid_next (write_part_valid_next),
    .out_ready (write_part_take), .out_data (write_part)
  );

  slice_fifo #(.WIDTH(74), .PTR_BITS(2)) u_reads (
    .clk (clk), .reset (reset), .hold (1'b0),
    .in_valid (read_in_valid), .in_ready (read_in_ready), .in_data (read_in_data),
    .out_valid (read_part_valid), .out_valid_next (read_part_valid_next),
    .out_ready (read_part_take), .out_data (read_part)
  );

  reg        packer_ready = 1'b0;
  reg        ring_release = 1'b0;
  reg        response_write = 1'b0;
  reg  [2:0] response_source = 3'd0;
  reg        read_done = 1'b0;
  reg  [2:0] read_done_source = 3'd0;
  reg  [2:0] lookup_source = 3'd0;

  wire        write_likely, issue_valid, issue_write;
  wire [73:0] issue_part;
  wire        read_burst_push;
  wire [16:0] read_burst_data;
  wire        b_reserve, b_cancel, b_push;
  wire [9:0]  b_data;
  wire [5:0]  lookup_base;

  slice_manager_ott dut (
    .clk (clk), .reset (reset),
    .write_part_valid (write_part_valid), .write_part_valid_next (write_part_valid_next),
    .write_part (write_part), .write_part_take (write_part_take),
    .read_part_valid (read_part_valid), .read_part_valid_next (read_part_valid_next),
    .read_part (read_part), .read_part_first (1'b1), .read_part_len ({4'd0, read_part[43:40]}),
    .read_part_take (read_part_take),
    .packer_ready (packer_ready), .write_likely (write_likely),
    .issue_valid (issue_valid), .issue_write (issue_write), .issue_part (issue_part),
    .read_burst_room (1'b1), .read_burst_push (read_burst_push), .read_burst_data (read_burst_data),
    .ring_release (ring_release),
    .b_room (1'b1), .b_reserve (b_reserve), .b_cancel (b_cancel), .b_push (b_push), .b_data (b_data),
    .response_write (response_write), .response_source (response_source), .response_code (2'b00),
    .lookup_source (lookup_source), .lookup_base (lookup_base),
    .read_done (read_done), .read_done_source (read_done_source)
  );

  // model: sixteen lists in issue order (index {destination, read}); each item is the table
  // entry, the ID and, for a read, its ring base
  localparam DEPTH = 64;
  reg [4:0] list_entry [0:15][0:DEPTH-1];
  reg [7:0] list_id    [0:15][0:DEPTH-1];
  reg [5:0] list_base  [0:15][0:DEPTH-1];
  integer   list_count [0:15];
  reg [31:0] outstanding = 32'd0;
  reg [5:0]  model_tail = 6'd0;
  integer    model_used = 0;

  integer cycles = 20000;
  integer cycle = 0;
  integer mismatches = 0;
  integer write_responses = 0;
  integer read_responses = 0;
  integer cross_cycles = 0;
  integer allocations = 0;
  reg [7:0] next_id = 8'd0;
  reg       b_expected = 1'b0;
  reg [7:0] b_expected_id = 8'd0;
  integer   i, n, pick;

  task automatic miss(input string what);
    mismatches = mismatches + 1;
    if (mismatches <= 20)
      $display("MISMATCH cycle %0d: %s", cycle, what);
  endtask

  // a part: decode error 0, last 1, destination, ID and beat count in the table's fields
  function automatic [73:0] make_part(input [2:0] dest, input [7:0] id, input [3:0] beats);
    make_part = 74'd0;
    make_part[72] = 1'b1;
    make_part[71:69] = dest;
    make_part[68:61] = id;
    make_part[43:40] = beats;
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 20000;
    for (i = 0; i < 16; i = i + 1)
      list_count[i] = 0;
    repeat (4) @(posedge clk);
    @(negedge clk) reset = 1'b0;
  end

  // stimulus, changed between clock edges
  always @(negedge clk) begin
    if (!reset) begin
      if (!write_in_valid || write_in_ready) begin
        write_in_valid = ($urandom % 100) < 60;
        write_in_data = make_part($urandom % 3, next_id, $urandom % 16);
        if (write_in_valid)
          next_id = next_id + 8'd1;
      end
      if (!read_in_valid || read_in_ready) begin
        read_in_valid = ($urandom % 100) < 60;
        read_in_data = make_part($urandom % 3, next_id, $urandom % 8);
        if (read_in_valid)
          next_id = next_id + 8'd1;
      end
      packer_ready = ($urandom % 100) < 85;
      ring_release = (model_used > 0) && (($urandom % 100) < 70);
      // at most one response a cycle: a write's or a read's, from a destination with one outstanding
      response_write = 1'b0;
      read_done = 1'b0;
      pick = $urandom % 100;
      if (pick < 30) begin
        n = $urandom % 3;
        for (i = 0; i < 3; i = i + 1)
          if (!response_write && list_count[{((n + i) % 3), 1'b0}] > 0) begin
            response_write = 1'b1;
            response_source = (n + i) % 3;
          end
      end else if (pick < 60) begin
        n = $urandom % 3;
        for (i = 0; i < 3; i = i + 1)
          if (!read_done && list_count[{((n + i) % 3), 1'b1}] > 0) begin
            read_done = 1'b1;
            read_done_source = (n + i) % 3;
          end
      end
      lookup_source = read_done ? read_done_source : ($urandom % 3);
    end
  end

  // checks and the model's update, on the values before each rising edge
  always @(posedge clk) begin : check
    reg [3:0] list;
    reg [3:0] append;
    reg [4:0] popped;
    if (!reset) begin
      cycle = cycle + 1;
      // the B of last cycle's write response
      if (b_expected) begin
        if (!b_push)
          miss("no B push after a write response");
        else if (b_data[9:2] !== b_expected_id)
          miss($sformatf("B ID %h, the oldest write to that destination has ID %h", b_data[9:2], b_expected_id));
      end
      b_expected = 1'b0;
      // a response pops the head of its list
      if (response_write || read_done) begin
        list = response_write ? {response_source, 1'b0} : {read_done_source, 1'b1};
        if (list_count[list] == 0) begin
          miss($sformatf("bench: response on list %0d with nothing outstanding", list));
        end else begin
          if (dut.pop_entry !== list_entry[list][0])
            miss($sformatf("list %0d pops entry %0d, its oldest is entry %0d", list, dut.pop_entry, list_entry[list][0]));
          if (response_write) begin
            b_expected = 1'b1;
            b_expected_id = list_id[list][0];
            write_responses = write_responses + 1;
          end else begin
            if (lookup_base !== list_base[list][0])
              miss($sformatf("lookup_base %0d for destination %0d, its oldest read starts at %0d", lookup_base, read_done_source, list_base[list][0]));
            read_responses = read_responses + 1;
          end
          if (issue_valid && {issue_part[71:69], ~issue_write} != list)
            cross_cycles = cross_cycles + 1;
          popped = list_entry[list][0];
          for (i = 0; i + 1 < list_count[list]; i = i + 1) begin
            list_entry[list][i] = list_entry[list][i + 1];
            list_id[list][i] = list_id[list][i + 1];
            list_base[list][i] = list_base[list][i + 1];
          end
          list_count[list] = list_count[list] - 1;
          outstanding[popped] = 1'b0;
        end
      end
      // an allocation appends to its list
      if (issue_valid) begin
        append = {issue_part[71:69], ~issue_write};
        if (outstanding[dut.free_index])
          miss($sformatf("entry %0d given out while outstanding", dut.free_index));
        if (list_count[append] >= DEPTH) begin
          miss($sformatf("bench: list %0d deeper than %0d", append, DEPTH));
        end else begin
          list_entry[append][list_count[append]] = dut.free_index;
          list_id[append][list_count[append]] = issue_part[68:61];
          list_base[append][list_count[append]] = model_tail;
          list_count[append] = list_count[append] + 1;
        end
        outstanding[dut.free_index] = 1'b1;
        allocations = allocations + 1;
        if (!issue_write) begin
          model_tail = model_tail + {2'd0, issue_part[43:40]} + 6'd1;
          model_used = model_used + issue_part[43:40] + 1;
        end
      end
      if (ring_release)
        model_used = model_used - 1;
      if (cycle >= cycles) begin
        $display("%0d cycles, %0d allocations, %0d write and %0d read responses, %0d of them beside an allocation to another list, %0d mismatches",
                 cycle, allocations, write_responses, read_responses, cross_cycles, mismatches);
        if (mismatches == 0 && write_responses >= 2000 && read_responses >= 2000) begin
          $display("LISTS PASS");
        end else begin
          if (mismatches == 0)
            $display("bench: too few responses to judge");
          $display("LISTS FAIL");
          $error("order lists of the manager-side table");
        end
        $finish;
      end
    end
  end

endmodule
