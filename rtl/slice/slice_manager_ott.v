module slice_manager_ott (
  input  wire        clk,
  input  wire        reset,

  input  wire        write_part_valid,
  input  wire        write_part_valid_next,
  input  wire [73:0] write_part,
  output wire        write_part_take,
  input  wire        read_part_valid,
  input  wire        read_part_valid_next,
  input  wire [73:0] read_part,
  input  wire        read_part_first,
  input  wire [7:0]  read_part_len,
  output wire        read_part_take,

  input  wire        packer_ready,
  output wire        write_likely,
  output wire        issue_valid,
  output wire        issue_write,
  output wire [73:0] issue_part,

  input  wire        read_burst_room,
  output wire        read_burst_push,
  output wire [16:0] read_burst_data,
  input  wire        ring_release,

  input  wire        b_room,
  output wire        b_reserve,
  output wire        b_cancel,
  output wire        b_push,
  output wire [9:0]  b_data,

  input  wire        response_write,
  input  wire [2:0]  response_source,
  input  wire [1:0]  response_code,
  input  wire [2:0]  lookup_source,
  output wire [5:0]  lookup_base,
  input  wire        read_done,
  input  wire [2:0]  read_done_source
);

  // candidate choice
  // The choice is made a cycle ahead, so that the candidate select comes
  // straight from a register.
  reg issue_prefer_read;
  reg pick_read;

  wire prefer_read_next = (write_part_valid & read_part_valid) ? ~issue_prefer_read : issue_prefer_read;

  always @(posedge clk) begin
    if (reset)
      pick_read <= 1'b0;
    else
      pick_read <= read_part_valid_next & (~write_part_valid_next | prefer_read_next);
  end

  wire [73:0] part = pick_read ? read_part : write_part;
  wire        part_decerr = part[73];
  wire [2:0]  part_dest = part[71:69];
  wire [7:0]  part_id = part[68:61];
  wire [3:0]  part_beats = part[43:40];

  // a write that waited last cycle is not expected to go this cycle
  reg write_waited;

  always @(posedge clk) begin
    if (reset) begin
      issue_prefer_read <= 1'b0;
      write_waited <= 1'b0;
    end else begin
      issue_prefer_read <= prefer_read_next;
      write_waited <= write_part_valid & ~write_part_take;
    end
  end

  assign write_likely = write_part_valid & ~write_waited;

  // outstanding entries
  reg  [31:0] entry_valid;
  reg  [31:0] entry_read;
  reg  [7:0]  entry_id [0:31];
  reg  [2:0]  entry_dest [0:31];
  reg  [4:0]  entry_next [0:31];
  reg  [5:0]  entry_base [0:31];
  reg  [4:0]  free_index;
  reg         free_any;

  // a request waits while its ID has requests outstanding elsewhere
  reg [31:0] same_id_elsewhere;
  integer entry;
  always @(*) begin
    for (entry = 0; entry < 32; entry = entry + 1) begin
      same_id_elsewhere[entry] = entry_valid[entry] & (entry_read[entry] == pick_read) & (entry_id[entry] == part_id) & (part_decerr | (entry_dest[entry] != part_dest));
    end
  end

  wire blocked = |same_id_elsewhere;

  // inbound response region, reserved at issue
  reg  [5:0] ring_tail;
  reg  [6:0] ring_used;
  wire [6:0] ring_need = {3'd0, part_beats} + 7'd1;
  wire [7:0] ring_after = {1'b0, ring_used} + {1'b0, ring_need};
  wire       ring_room = ring_after <= 8'd64;

  // A write part reserves its B entry when it issues, so that its response
  // is never refused on the link.
  wire issue_link = ~part_decerr & free_any & packer_ready & (pick_read ? (ring_room & (~read_part_first | read_burst_room)) : b_room);
  wire issue_local = part_decerr & (pick_read ? read_burst_room : (b_room & ~response_write));
  wire issue_any = (write_part_valid | read_part_valid) & ~blocked & (issue_link | issue_local);
  wire allocate = issue_any & ~part_decerr;

  assign write_part_take = issue_any & ~pick_read;
  assign read_part_take = issue_any & pick_read;
  assign issue_valid = allocate;
  assign issue_write = ~pick_read;
  assign issue_part = part;
  assign read_burst_push = read_part_take & (part_decerr | read_part_first);
  assign read_burst_data = {part_decerr, read_part_len, part_id};

  // order lists, one per destination and kind
  reg  [4:0]  list_head [0:15];
  reg  [4:0]  list_tail [0:15];
  reg  [15:0] list_busy;

  wire [3:0] append_list = {part_dest, pick_read};
  wire       pop = response_write | read_done;
  wire [3:0] pop_list = response_write ? {response_source, 1'b0} : {read_done_source, 1'b1};
  wire [4:0] pop_entry = list_head[pop_list];
  wire [4:0] pop_next = entry_next[pop_entry];

  // first slot of the oldest read to each destination, kept beside the
  // lists so that a response finds it without a table lookup
  reg  [5:0] read_head_base [0:7];
  wire [5:0] pop_next_base = entry_base[pop_next];

  assign lookup_base = read_head_base[lookup_source];

  integer peer;
  always @(posedge clk) begin
    for (peer = 0; peer < 8; peer = peer + 1) begin
      if (pop & (pop_list == {peer[2:0], 1'b1}) & ~(allocate & (append_list == {peer[2:0], 1'b1}) & (list_head[pop_list] == list_tail[pop_list])))
        read_head_base[peer] <= pop_next_base;
      else if (allocate & (append_list == {peer[2:0], 1'b1}) & (~list_busy[append_list] | (pop & (pop_list == append_list) & (list_head[pop_list] == list_tail[pop_list]))))
        read_head_base[peer] <= ring_tail;
    end
  end

  integer list;
  always @(posedge clk) begin
    if (reset) begin
      list_busy <= 16'd0;
    end else begin
      for (list = 0; list < 16; list = list + 1) begin
        if (pop & (pop_list == list[3:0]) & allocate & (append_list == list[3:0])) begin
          if (list_head[list] == list_tail[list])
            list_head[list] <= free_index;
          else
            list_head[list] <= pop_next;
          list_tail[list] <= free_index;
        end else if (pop & (pop_list == list[3:0])) begin
          if (list_head[list] == list_tail[list])
            list_busy[list] <= 1'b0;
          else
            list_head[list] <= pop_next;
        end else if (allocate & (append_list == list[3:0])) begin
          list_tail[list] <= free_index;
          list_busy[list] <= 1'b1;
          if (~list_busy[list])
            list_head[list] <= free_index;
        end
      end
    end
  end

  // The next pointer of the candidate list's tail is written in every cycle.
  // It is read only after an append has written it properly.
  always @(posedge clk) begin
    if (free_any & list_busy[append_list])
      entry_next[list_tail[append_list]] <= free_index;
  end

  // entry allocation
  wire [31:0] one = 32'd1;
  wire [31:0] valid_next = (entry_valid & ~({32{pop}} & (one << pop_entry))) | ({32{allocate}} & (one << free_index));

  // The next free entry is found from registers alone. The offered entry is
  // passed over whether or not it was taken, and a freed entry is offered a
  // cycle later, to keep the issue and response paths off the search.
  wire [31:0] offered = {32{free_any}} & (one << free_index);
  wire [31:0] busy_or_offered = entry_valid | offered;

  reg [4:0] first_free;
  reg       any_free;
  integer slot;
  always @(*) begin
    first_free = 5'd0;
    any_free = 1'b0;
    for (slot = 31; slot >= 0; slot = slot - 1) begin
      if (~busy_or_offered[slot]) begin
        first_free = slot[4:0];
        any_free = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      entry_valid <= 32'd0;
      free_index <= 5'd0;
      free_any <= 1'b0;
    end else begin
      entry_valid <= valid_next;
      free_index <= first_free;
      free_any <= any_free;
    end
  end

  // the next free entry is written in every cycle, and becomes valid only
  // when it is allocated
  always @(posedge clk) begin
    if (free_any) begin
      entry_read[free_index] <= pick_read;
      entry_id[free_index] <= part_id;
      entry_dest[free_index] <= part_dest;
      entry_base[free_index] <= ring_tail;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      ring_tail <= 6'd0;
      ring_used <= 7'd0;
    end else begin
      if (allocate & pick_read)
        ring_tail <= ring_tail + ring_need[5:0];
      ring_used <= ring_used + ((allocate & pick_read) ? ring_need : 7'd0) - {6'd0, ring_release};
    end
  end

  // entry payload, read back for write responses
  wire [45:0] table_rdata;

  rf_32x46 u_table (
    .clk   (clk),
    .ren   (response_write),
    .raddr (pop_entry),
    .rdata (table_rdata),
    .wen   (allocate),
    .waddr (free_index),
    .wdata ({23'd0, pick_read, part_dest, part_beats, ring_tail, part[72], part_id})
  );

  // write responses of split bursts merge into one B
  reg       merge_valid;
  reg [2:0] merge_source;
  reg [1:0] merge_code;
  reg       local_valid;
  reg [7:0] local_id;
  reg [7:0] merge_error;
  reg [1:0] merge_error_code [0:7];

  always @(posedge clk) begin
    if (reset) begin
      merge_valid <= 1'b0;
      local_valid <= 1'b0;
    end else begin
      merge_valid <= response_write;
      local_valid <= write_part_take & part_decerr;
    end
  end

  always @(posedge clk) begin
    if (response_write) begin
      merge_source <= response_source;
      merge_code <= response_code;
    end
    if (write_part_take)
      local_id <= part_id;
  end

  wire       merge_last = table_rdata[8];
  wire       merge_bad = merge_error[merge_source];
  wire [1:0] merged_code = merge_bad ? merge_error_code[merge_source] : merge_code;

  integer source;
  always @(posedge clk) begin
    if (reset) begin
      merge_error <= 8'd0;
    end else if (merge_valid) begin
      for (source = 0; source < 8; source = source + 1) begin
        if (merge_source == source[2:0]) begin
          if (merge_last)
            merge_error[source] <= 1'b0;
          else if (merge_code != 2'b00)
            merge_error[source] <= 1'b1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (merge_valid & ~merge_last & ~merge_bad)
      merge_error_code[merge_source] <= merge_code;
  end

  assign b_reserve = write_part_take;
  assign b_cancel = merge_valid & ~merge_last;
  assign b_push = (merge_valid & merge_last) | local_valid;
  assign b_data = local_valid ? {local_id, 2'b11} : {table_rdata[7:0], merged_code};

endmodule
