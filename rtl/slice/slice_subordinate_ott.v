module slice_subordinate_ott (
  input  wire        clk,
  input  wire        reset,

  output wire        free_any,
  input  wire        allocate,
  input  wire        allocate_read,
  input  wire [11:0] allocate_id,
  input  wire [3:0]  allocate_beats,
  input  wire [5:0]  allocate_base,

  input  wire        r_valid,
  input  wire [11:0] r_id,
  input  wire        r_last,
  input  wire        r_commit,
  output wire        r_hit,
  output wire [5:0]  r_slot,

  input  wire        b_valid,
  input  wire [11:0] b_id,
  input  wire [1:0]  b_resp,

  output wire        read_head_ready,
  output wire [11:0] read_head_id,
  output wire [3:0]  read_head_beats,
  output wire [4:0]  read_head_entry,
  input  wire        read_advance,
  input  wire        read_release,
  input  wire [4:0]  read_release_entry,

  output wire        write_head_ready,
  output wire [11:0] write_head_id,
  output wire [3:0]  write_head_beats,
  output wire [1:0]  write_head_resp,
  input  wire        write_release
);

  reg [31:0] entry_valid;
  reg [31:0] entry_read;
  reg [31:0] entry_first;
  reg [31:0] entry_linked;
  reg [31:0] entry_chained;
  reg [31:0] entry_done;
  reg [31:0] entry_waits;
  reg [11:0] entry_id [0:31];
  reg [4:0]  entry_predecessor [0:31];
  reg [4:0]  entry_order [0:31];
  reg [5:0]  entry_slot [0:31];
  reg [4:0]  free_index;
  reg        free_found;

  // oldest outstanding entry per ID
  reg [31:0] r_match;
  reg [31:0] b_match;
  reg [4:0]  r_entry;
  reg [4:0]  b_entry;
  reg [5:0]  r_slot_found;
  integer entry;
  always @(*) begin
    r_entry = 5'd0;
    b_entry = 5'd0;
    r_slot_found = 6'd0;
    for (entry = 0; entry < 32; entry = entry + 1) begin
      r_match[entry] = entry_valid[entry] & entry_read[entry] & entry_first[entry] & (entry_id[entry] == r_id);
      b_match[entry] = entry_valid[entry] & ~entry_read[entry] & entry_first[entry] & (entry_id[entry] == b_id);
      if (r_match[entry]) begin
        r_entry = r_entry | entry[4:0];
        r_slot_found = r_slot_found | entry_slot[entry];
      end
      if (b_match[entry])
        b_entry = b_entry | entry[4:0];
    end
  end

  assign r_hit = r_valid & (r_match != 32'd0);
  assign r_slot = r_slot_found;

  wire r_step = r_commit & (r_match != 32'd0);
  wire r_complete = r_step & r_last;
  wire b_complete = b_valid & (b_match != 32'd0);

  // A new entry is chained behind the youngest outstanding entry of its ID a
  // cycle after allocation, before anything can answer it. It becomes first
  // when that entry completes.
  reg        link_valid;
  reg [4:0]  link_entry;
  reg        link_read;
  reg [11:0] link_id;
  reg [31:0] chain_mask;
  always @(*) begin
    for (entry = 0; entry < 32; entry = entry + 1) begin
      chain_mask[entry] = link_valid & entry_valid[entry] & entry_linked[entry] & ~entry_done[entry] & ~entry_chained[entry] & (entry_read[entry] == link_read) & (entry_id[entry] == link_id) & ~(r_complete & r_match[entry]) & ~(b_complete & b_match[entry]);
    end
  end

  wire chain = chain_mask != 32'd0;

  reg [4:0] tail_entry;
  always @(*) begin
    tail_entry = 5'd0;
    for (entry = 0; entry < 32; entry = entry + 1) begin
      if (chain_mask[entry])
        tail_entry = tail_entry | entry[4:0];
    end
  end

  always @(posedge clk) begin
    if (reset)
      link_valid <= 1'b0;
    else
      link_valid <= allocate;
  end

  always @(posedge clk) begin
    link_entry <= free_index;
    link_read <= allocate_read;
    link_id <= allocate_id;
  end

  // order lists, reads and writes each in issue order
  reg  [4:0] read_head;
  reg  [4:0] read_tail;
  reg        read_busy;
  reg  [4:0] write_head;
  reg  [4:0] write_tail;
  reg        write_busy;

  wire append_read = allocate & allocate_read;
  wire append_write = allocate & ~allocate_read;

  always @(posedge clk) begin
    if (reset) begin
      read_busy <= 1'b0;
      write_busy <= 1'b0;
    end else begin
      if (read_advance & append_read) begin
        read_head <= (read_head == read_tail) ? free_index : entry_order[read_head];
        read_tail <= free_index;
      end else if (read_advance) begin
        read_busy <= read_head != read_tail;
        read_head <= entry_order[read_head];
      end else if (append_read) begin
        read_busy <= 1'b1;
        read_tail <= free_index;
        if (~read_busy)
          read_head <= free_index;
      end
      if (write_release & append_write) begin
        write_head <= (write_head == write_tail) ? free_index : entry_order[write_head];
        write_tail <= free_index;
      end else if (write_release) begin
        write_busy <= write_head != write_tail;
        write_head <= entry_order[write_head];
      end else if (append_write) begin
        write_busy <= 1'b1;
        write_tail <= free_index;
        if (~write_busy)
          write_head <= free_index;
      end
    end
  end

  always @(posedge clk) begin
    if (append_read & read_busy)
      entry_order[read_tail] <= free_index;
    if (append_write & write_busy)
      entry_order[write_tail] <= free_index;
  end

  // entry flags
  wire [31:0] one = 32'd1;
  wire [31:0] release_mask = ({32{read_release}} & (one << read_release_entry)) | ({32{write_release}} & (one << write_head));
  wire [31:0] allocate_mask = {32{allocate}} & (one << free_index);
  wire [31:0] valid_next = (entry_valid & ~release_mask) | allocate_mask;
  wire [31:0] link_mask = {32{link_valid}} & (one << link_entry);
  wire [31:0] close_mask = ({32{r_complete}} & (one << r_entry)) | ({32{b_complete}} & (one << b_entry));
  reg  [31:0] promote_mask;
  always @(*) begin
    for (entry = 0; entry < 32; entry = entry + 1) begin
      promote_mask[entry] = entry_waits[entry] & ((r_complete & (r_entry == entry_predecessor[entry])) | (b_complete & (b_entry == entry_predecessor[entry])));
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      entry_valid <= 32'd0;
      entry_first <= 32'd0;
      entry_linked <= 32'd0;
      entry_chained <= 32'd0;
      entry_done <= 32'd0;
      entry_waits <= 32'd0;
    end else begin
      entry_valid <= valid_next;
      entry_first <= ((entry_first & ~close_mask) | promote_mask | (link_mask & {32{~chain}})) & ~allocate_mask;
      entry_linked <= (entry_linked | link_mask) & ~allocate_mask;
      entry_chained <= (entry_chained | chain_mask) & ~allocate_mask;
      entry_done <= (entry_done | close_mask) & ~allocate_mask;
      entry_waits <= ((entry_waits & ~promote_mask) | (link_mask & {32{chain}})) & ~allocate_mask;
    end
  end

  // the next free entry is written in every cycle, and becomes valid only
  // when it is allocated
  always @(posedge clk) begin
    if (free_found) begin
      entry_read[free_index] <= allocate_read;
      entry_id[free_index] <= allocate_id;
    end
  end

  // written at every link, but read only while the entry waits
  always @(posedge clk) begin
    if (link_valid)
      entry_predecessor[link_entry] <= tail_entry;
  end

  // a read entry counts its slots, a write entry keeps its response
  wire [5:0] r_slot_next = r_slot + 6'd1;

  always @(posedge clk) begin
    for (entry = 0; entry < 32; entry = entry + 1) begin
      if (allocate & (free_index == entry[4:0]))
        entry_slot[entry] <= allocate_base;
      else if (r_step & (r_entry == entry[4:0]))
        entry_slot[entry] <= r_slot_next;
      else if (b_complete & (b_entry == entry[4:0]))
        entry_slot[entry] <= {4'd0, b_resp};
    end
  end

  // The next free entry is found from registers alone. The offered entry is
  // passed over whether or not it was taken, and a freed entry is offered a
  // cycle later.
  wire [31:0] offered = {32{free_found}} & (one << free_index);
  wire [31:0] busy_or_offered = entry_valid | offered;

  reg [4:0] first_free;
  reg       any_free;
  always @(*) begin
    first_free = 5'd0;
    any_free = 1'b0;
    for (entry = 31; entry >= 0; entry = entry - 1) begin
      if (~busy_or_offered[entry]) begin
        first_free = entry[4:0];
        any_free = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      free_index <= 5'd0;
      free_found <= 1'b0;
    end else begin
      free_index <= first_free;
      free_found <= any_free;
    end
  end

  assign free_any = free_found;

  // ID and beat count of both list heads, fetched from the table
  reg         read_info_valid;
  reg         write_info_valid;
  reg  [15:0] read_info;
  reg  [15:0] write_info;
  reg        fetch_valid;
  reg        fetch_read;
  reg        fetch_prefer_write;

  wire        read_fetch_want = read_busy & ~read_info_valid & ~(fetch_valid & fetch_read);
  wire        write_fetch_want = write_busy & ~write_info_valid & ~(fetch_valid & ~fetch_read);
  wire        fetch_write = write_fetch_want & (~read_fetch_want | fetch_prefer_write);
  wire        fetch = read_fetch_want | write_fetch_want;
  wire [45:0] table_rdata;

  rf_32x46 u_table (
    .clk   (clk),
    .ren   (fetch),
    .raddr (fetch_write ? write_head : read_head),
    .rdata (table_rdata),
    .wen   (allocate),
    .waddr (free_index),
    .wdata ({23'd0, allocate_read, allocate_id, allocate_base, allocate_beats})
  );

  always @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
      fetch_prefer_write <= 1'b0;
      read_info_valid <= 1'b0;
      write_info_valid <= 1'b0;
    end else begin
      fetch_valid <= fetch;
      if (read_fetch_want & write_fetch_want)
        fetch_prefer_write <= ~fetch_prefer_write;
      if (read_advance)
        read_info_valid <= 1'b0;
      else if (fetch_valid & fetch_read)
        read_info_valid <= 1'b1;
      if (write_release)
        write_info_valid <= 1'b0;
      else if (fetch_valid & ~fetch_read)
        write_info_valid <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (fetch)
      fetch_read <= ~fetch_write;
    if (fetch_valid & fetch_read)
      read_info <= {table_rdata[21:10], table_rdata[3:0]};
    if (fetch_valid & ~fetch_read)
      write_info <= {table_rdata[21:10], table_rdata[3:0]};
  end

  assign read_head_ready = read_busy & read_info_valid;
  assign read_head_id = read_info[15:4];
  assign read_head_beats = read_info[3:0];
  assign read_head_entry = read_head;
  // The completion of the write head is registered. It is stale for a cycle
  // after the head moves, which is harmless because the new head's table
  // fetch takes longer.
  reg write_head_done;

  always @(posedge clk) begin
    if (reset)
      write_head_done <= 1'b0;
    else
      write_head_done <= entry_done[write_head] | (b_complete & (b_entry == write_head));
  end

  assign write_head_ready = write_busy & write_info_valid & write_head_done;
  assign write_head_id = write_info[15:4];
  assign write_head_beats = write_info[3:0];
  assign write_head_resp = entry_slot[write_head][1:0];

endmodule
