module region_table (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        scan_en,

  input  wire        cfg_we,
  input  wire [6:0]  cfg_addr,
  input  wire [27:0] cfg_wdata,
  output reg  [27:0] read_data,

  input  wire [27:0] lookup_page,
  output reg         lookup_hit,
  output reg  [2:0]  lookup_target
);

  `include "artery_config.vh"

  localparam REGISTER_BASE = 2'd0;
  localparam REGISTER_LIMIT = 2'd1;
  localparam REGISTER_CONTROL = 2'd2;

  // a reset writes zero through the same gated banks
  wire [27:0] table_wdata = reset_n ? cfg_wdata : 28'd0;

  wire [4:0] cfg_region = cfg_addr[6:2];
  wire [1:0] cfg_register = cfg_addr[1:0];

  wire [28*REGIONS-1:0] base_flat;
  wire [28*REGIONS-1:0] limit_flat;
  wire [REGIONS-1:0]    enable_flat;
  wire [3*REGIONS-1:0]  target_flat;
  wire [REGIONS-1:0]    hit;

  // the lookup's trees: bits of the page, and regions rounded up to a power of two
  localparam PAGE_BITS = 28;
  localparam PAGE_LEAVES = 1 << $clog2(PAGE_BITS);
  localparam REGION_LEAVES = 1 << $clog2(REGIONS);

  wire [2*REGION_LEAVES-2:0] hit_node;
  wire [3*(2*REGION_LEAVES-1)-1:0] target_node;

  genvar r;
  generate
    for (r = 0; r < REGIONS; r = r + 1) begin : g_region
      reg [27:0] base;
      reg [27:0] limit;
      reg        enable;
      reg [2:0]  target;

      wire selected = cfg_we & (cfg_region == r);
      wire base_write = ~reset_n | (selected & (cfg_register == REGISTER_BASE));
      wire limit_write = ~reset_n | (selected & (cfg_register == REGISTER_LIMIT));
      wire control_write = selected & (cfg_register == REGISTER_CONTROL);

      wire base_clk;
      wire limit_clk;

      clock_gate u_base_gate (
        .clk         (clk),
        .enable      (base_write),
        .test_enable (scan_en),
        .gclk        (base_clk)
      );

      clock_gate u_limit_gate (
        .clk         (clk),
        .enable      (limit_write),
        .test_enable (scan_en),
        .gclk        (limit_clk)
      );

      always @(posedge base_clk) begin
        base <= table_wdata;
      end

      always @(posedge limit_clk) begin
        limit <= table_wdata;
      end

      always @(posedge clk) begin
        if (!reset_n) begin
          enable <= 1'b0;
          target <= 3'd0;
        end else if (control_write) begin
          enable <= cfg_wdata[0];
          target <= cfg_wdata[6:4];
        end
      end

      assign base_flat[28*r +: 28] = base;
      assign limit_flat[28*r +: 28] = limit;
      assign enable_flat[r] = enable;
      assign target_flat[3*r +: 3] = target;

      // Both bounds are compared by a tree of PAGE_LEVELS levels rather than a chain from the
      // lowest bit. Node n of each tree covers the bits of its children 2n+1 (lower) and 2n+2
      // (higher): the page is above the bound there when the higher half is above, or equal and
      // the lower half above. Leaves PAGE_LEAVES-1 and on are the bits, padded with equal bits.
      wire [2*PAGE_LEAVES-2:0] base_above;
      wire [2*PAGE_LEAVES-2:0] base_equal;
      wire [2*PAGE_LEAVES-2:0] limit_above;
      wire [2*PAGE_LEAVES-2:0] limit_equal;

      genvar b;
      for (b = 0; b < PAGE_LEAVES; b = b + 1) begin : g_bit
        if (b < PAGE_BITS) begin : g_used
          assign base_above[PAGE_LEAVES-1+b] = lookup_page[b] & ~base[b];
          assign base_equal[PAGE_LEAVES-1+b] = ~(lookup_page[b] ^ base[b]);
          assign limit_above[PAGE_LEAVES-1+b] = lookup_page[b] & ~limit[b];
          assign limit_equal[PAGE_LEAVES-1+b] = ~(lookup_page[b] ^ limit[b]);
        end else begin : g_pad
          assign base_above[PAGE_LEAVES-1+b] = 1'b0;
          assign base_equal[PAGE_LEAVES-1+b] = 1'b1;
          assign limit_above[PAGE_LEAVES-1+b] = 1'b0;
          assign limit_equal[PAGE_LEAVES-1+b] = 1'b1;
        end
      end

      genvar n;
      for (n = 0; n < PAGE_LEAVES - 1; n = n + 1) begin : g_node
        assign base_above[n] = base_above[2*n+2] | (base_equal[2*n+2] & base_above[2*n+1]);
        assign base_equal[n] = base_equal[2*n+2] & base_equal[2*n+1];
        assign limit_above[n] = limit_above[2*n+2] | (limit_equal[2*n+2] & limit_above[2*n+1]);
        assign limit_equal[n] = limit_equal[2*n+2] & limit_equal[2*n+1];
      end

      // lookup_page >= base and lookup_page <= limit
      wire at_or_above_base = base_above[0] | base_equal[0];
      wire at_or_below_limit = ~limit_above[0];

      assign hit[r] = enable & at_or_above_base & at_or_below_limit;
      assign hit_node[REGION_LEAVES-1+r] = hit[r];
      assign target_node[3*(REGION_LEAVES-1+r) +: 3] = hit[r] ? target : 3'd0;
    end

    for (r = REGIONS; r < REGION_LEAVES; r = r + 1) begin : g_region_pad
      assign hit_node[REGION_LEAVES-1+r] = 1'b0;
      assign target_node[3*(REGION_LEAVES-1+r) +: 3] = 3'd0;
    end

    // Lowest-numbered hit wins, by a tree as well: node n takes the target of its lower child
    // 2n+1 when that one hits, else that of its higher child 2n+2. A leaf without a hit carries
    // target 0, so the root's target is 0 when no region hits.
    for (r = 0; r < REGION_LEAVES - 1; r = r + 1) begin : g_select
      assign hit_node[r] = hit_node[2*r+1] | hit_node[2*r+2];
      assign target_node[3*r +: 3] = hit_node[2*r+1] ? target_node[3*(2*r+1) +: 3] : target_node[3*(2*r+2) +: 3];
    end
  endgenerate

  always @* begin
    lookup_hit = hit_node[0];
    lookup_target = target_node[2:0];
  end

  integer m;

  // register read for the configuration port
  always @* begin
    read_data = 28'd0;
    for (m = 0; m < REGIONS; m = m + 1) begin
      if (cfg_region == m[4:0]) begin
        case (cfg_register)
          REGISTER_BASE: read_data = base_flat[28*m +: 28];
          REGISTER_LIMIT: read_data = limit_flat[28*m +: 28];
          REGISTER_CONTROL: read_data = {21'd0, target_flat[3*m +: 3], 3'd0, enable_flat[m]};
          default: read_data = 28'd0;
        endcase
      end
    end
  end

endmodule
