// The region table of release 1.0.1 (commit 07f95f0), whose lookup compares each bound by a chain
// from the lowest bit. Kept as the reference of tools/region_lookup_equivalence.sh, which proves the
// tree form in rtl/top/region_table.v equal to it. Made by:
//   git show 07f95f0:rtl/top/region_table.v | sed 's/^module region_table (/module region_table_chain (/'
module region_table_chain (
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
      assign hit[r] = enable & (lookup_page >= base) & (lookup_page <= limit);
    end
  endgenerate

  // lowest-numbered hit wins
  integer k;
  integer m;

  always @* begin
    lookup_hit = 1'b0;
    lookup_target = 3'd0;
    for (k = REGIONS - 1; k >= 0; k = k - 1) begin
      if (hit[k]) begin
        lookup_hit = 1'b1;
        lookup_target = target_flat[3*k +: 3];
      end
    end
  end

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
