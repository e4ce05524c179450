module apb_regs (
  input  wire        pclk,
  input  wire        reset_n,
  input  wire        scan_en,
  input  wire        fabric_reset_status,
  input  wire        fabric_reset_seen,

  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [11:0] apb_paddr,
  input  wire [31:0] apb_pwdata,
  output wire        apb_pready,
  output wire [31:0] apb_prdata,
  output wire        apb_pslverr,

  output reg         request,
  input  wire        acknowledge,
  input  wire        restart,
  output reg         restart_acknowledge,
  output reg         held_write,
  output reg  [1:0]  held_kind,
  output reg  [6:0]  held_addr,
  output reg  [27:0] held_wdata,
  input  wire [27:0] read_data
);

  `include "artery_config.vh"

  localparam [31:0] ID_VALUE = 32'h41585842;

  localparam KIND_REGION = 2'd0;
  localparam KIND_AHB_UPPER = 2'd1;
  localparam KIND_URGENT = 2'd2;

  localparam STATE_IDLE = 2'd0;
  localparam STATE_RESPOND = 2'd1;
  localparam STATE_START = 2'd2;
  localparam STATE_CROSS = 2'd3;

  wire acknowledge_sync;
  wire restart_sync;

  sync_2ff u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  sync_2ff u_restart_sync (
    .clk (pclk),
    .d   (restart),
    .q   (restart_sync)
  );

  // address decode
  wire [7:0]  region_number = apb_paddr[11:4] - 8'h10;
  wire        aligned = apb_paddr[1:0] == 2'b00;

  wire is_id = apb_paddr == 12'h000;
  wire is_status = apb_paddr == 12'h004;
  wire is_ahb_upper = apb_paddr == 12'h008;
  wire is_urgent = apb_paddr == 12'h00c;
  wire is_scratch = apb_paddr == 12'h010;
  wire is_region = (apb_paddr >= 12'h100) & (region_number < REGIONS) & (apb_paddr[3:2] != 2'b11) & aligned;
  wire is_control = is_region & (apb_paddr[3:2] == 2'b10);

  wire listed = is_id | is_status | is_ahb_upper | is_urgent | is_scratch | is_region;
  wire refused = ~listed | (apb_pwrite & (is_id | is_status)) | (apb_pwrite & is_control & apb_pwdata[7]);
  wire clk_side = is_ahb_upper | is_urgent | is_region;

  reg [31:0] scratch;
  reg [31:0] pclk_read_data;

  always @* begin
    pclk_read_data = 32'd0;
    if (is_id) begin
      pclk_read_data = ID_VALUE;
    end else if (is_scratch) begin
      pclk_read_data = scratch;
    end
  end

  reg [27:0] crossing_wdata;

  always @* begin
    if (is_control) begin
      crossing_wdata = {20'd0, apb_pwdata[7:4], 3'd0, apb_pwdata[0]};
    end else if (is_region) begin
      crossing_wdata = apb_pwdata[27:0];
    end else begin
      crossing_wdata = {20'd0, apb_pwdata[7:0]};
    end
  end

  // transfer control
  reg [1:0]  state;
  reg        scratch_write;
  reg        pready_q;
  reg [31:0] prdata_q;
  reg        pslverr_q;
  reg        status_reply;
  reg        crossing_reply;

  // PREADY falls as soon as the synchronized presetn asserts. The register is
  // still held low by the reset when it releases, so the gate never passes
  // its rising edge.
  assign apb_pready = pready_q & reset_n;

  // The state machine sees a fabric reset two or three pclk edges late. This
  // one flop samples the reset status at every edge. STATUS reads it, and a
  // clk-side access that completes while it is set ends with PSLVERR and
  // data 0. Only the outputs read it, so it has a whole pclk cycle to settle.
  reg status_sample;

  always @(posedge pclk) begin
    status_sample <= fabric_reset_status;
  end

  wire late_error = crossing_reply & status_sample;

  assign apb_pslverr = pslverr_q | late_error;
  assign apb_prdata = late_error ? 32'd0 : {prdata_q[31:1], status_reply ? status_sample : prdata_q[0]};

  // The configuration bus holds restart high from its reset until it has
  // seen this acknowledge low and then high. The acknowledge is low while
  // this side sees a fabric reset or is in its own reset, so a request raised
  // before a fabric reset has been dropped by the time the bus takes any.
  always @(posedge pclk) begin
    if (!reset_n) begin
      restart_acknowledge <= 1'b0;
    end else begin
      restart_acknowledge <= ~fabric_reset_seen;
    end
  end

  wire crossing_blocked = restart_sync | ~restart_acknowledge;

  // a transfer whose setup phase fell in the reset is taken up in its access phase
  wire transfer = apb_psel;

  always @(posedge pclk) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      request <= 1'b0;
      scratch_write <= 1'b0;
      scratch <= 32'd0;
      pready_q <= 1'b0;
      prdata_q <= 32'd0;
      pslverr_q <= 1'b0;
      status_reply <= 1'b0;
      crossing_reply <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (transfer) begin
            if (refused | (clk_side & fabric_reset_seen)) begin
              pready_q <= 1'b1;
              pslverr_q <= 1'b1;
              prdata_q <= 32'd0;
              state <= STATE_RESPOND;
            end else if (clk_side) begin
              state <= STATE_START;
            end else begin
              pready_q <= 1'b1;
              pslverr_q <= 1'b0;
              prdata_q <= apb_pwrite ? 32'd0 : pclk_read_data;
              status_reply <= ~apb_pwrite & is_status;
              scratch_write <= apb_pwrite & is_scratch;
              state <= STATE_RESPOND;
            end
          end
        end
        STATE_RESPOND: begin
          if (scratch_write & apb_psel & apb_penable) begin
            scratch <= apb_pwdata;
          end
          scratch_write <= 1'b0;
          pready_q <= 1'b0;
          pslverr_q <= 1'b0;
          status_reply <= 1'b0;
          crossing_reply <= 1'b0;
          state <= STATE_IDLE;
        end
        STATE_START: begin
          if (fabric_reset_seen) begin
            pready_q <= 1'b1;
            pslverr_q <= 1'b1;
            prdata_q <= 32'd0;
            state <= STATE_RESPOND;
          end else if (!acknowledge_sync & !crossing_blocked) begin
            request <= 1'b1;
            state <= STATE_CROSS;
          end
        end
        default: begin
          if (fabric_reset_seen | restart_sync) begin
            request <= 1'b0;
            pready_q <= 1'b1;
            pslverr_q <= 1'b1;
            prdata_q <= 32'd0;
            state <= STATE_RESPOND;
          end else if (acknowledge_sync) begin
            request <= 1'b0;
            pready_q <= 1'b1;
            pslverr_q <= 1'b0;
            prdata_q <= held_write ? 32'd0 : {4'd0, read_data};
            crossing_reply <= 1'b1;
            state <= STATE_RESPOND;
          end
        end
      endcase
    end
  end

  // held for the crossing, and kept through presetn so that a crossing write stays whole
  wire held_clk;

  clock_gate u_held_gate (
    .clk         (pclk),
    .enable      ((state == STATE_START) & ~fabric_reset_seen & ~acknowledge_sync),
    .test_enable (scan_en),
    .gclk        (held_clk)
  );

  always @(posedge held_clk) begin
    held_write <= apb_pwrite;
    held_kind <= is_region ? KIND_REGION : (is_ahb_upper ? KIND_AHB_UPPER : KIND_URGENT);
    held_addr <= {region_number[4:0], apb_paddr[3:2]};
    held_wdata <= crossing_wdata;
  end

endmodule
