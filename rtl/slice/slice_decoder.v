module slice_decoder (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire        cfg_we,
  input  wire [6:0]  cfg_addr,
  input  wire [27:0] cfg_wdata,
  input  wire [27:0] aw_page,
  output reg         aw_hit,
  output reg  [2:0]  aw_target,
  input  wire [27:0] ar_page,
  output reg         ar_hit,
  output reg  [2:0]  ar_target
);

  `include "artery_config.vh"

  wire [REGIONS-1:0]    aw_region_hit;
  wire [REGIONS-1:0]    ar_region_hit;
  wire [REGIONS*4-1:0]  region_target;

  genvar region;
  generate
    for (region = 0; region < REGIONS; region = region + 1) begin : g_region
      localparam [4:0] NUMBER = region;

      wire select = cfg_we & (cfg_addr[6:2] == NUMBER);
      wire base_clk;
      wire limit_clk;
      wire ctrl_clk;
      reg [27:0] base;
      reg [27:0] limit;
      reg        enable;
      reg [3:0]  port;

      clock_gate u_base_gate (
        .clk         (clk),
        .enable      (reset | (select & (cfg_addr[1:0] == 2'd0))),
        .test_enable (scan_en),
        .gclk        (base_clk)
      );

      clock_gate u_limit_gate (
        .clk         (clk),
        .enable      (reset | (select & (cfg_addr[1:0] == 2'd1))),
        .test_enable (scan_en),
        .gclk        (limit_clk)
      );

      clock_gate u_ctrl_gate (
        .clk         (clk),
        .enable      (reset | (select & (cfg_addr[1:0] == 2'd2))),
        .test_enable (scan_en),
        .gclk        (ctrl_clk)
      );

      always @(posedge base_clk) begin
        if (reset)
          base <= 28'd0;
        else
          base <= cfg_wdata;
      end

      always @(posedge limit_clk) begin
        if (reset)
          limit <= 28'd0;
        else
          limit <= cfg_wdata;
      end

      always @(posedge ctrl_clk) begin
        if (reset) begin
          enable <= 1'b0;
          port <= 4'd0;
        end else begin
          enable <= cfg_wdata[0];
          port <= cfg_wdata[7:4];
        end
      end

      assign aw_region_hit[region] = enable & (aw_page >= base) & (aw_page <= limit);
      assign ar_region_hit[region] = enable & (ar_page >= base) & (ar_page <= limit);
      assign region_target[region*4 +: 4] = port;
    end
  endgenerate

  // lowest region wins, one comparator set per address channel
  // A hit on a target of 8 or more counts as a miss.
  integer index;
  always @(*) begin
    aw_hit = 1'b0;
    aw_target = 3'd0;
    ar_hit = 1'b0;
    ar_target = 3'd0;
    for (index = REGIONS - 1; index >= 0; index = index - 1) begin
      if (aw_region_hit[index]) begin
        aw_hit = ~region_target[index*4+3];
        aw_target = region_target[index*4 +: 3];
      end
      if (ar_region_hit[index]) begin
        ar_hit = ~region_target[index*4+3];
        ar_target = region_target[index*4 +: 3];
      end
    end
  end

endmodule
