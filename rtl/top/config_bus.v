module config_bus (
  input  wire        clk,
  input  wire        reset_n,

  input  wire        request,
  output reg         acknowledge,
  output reg         restart,
  input  wire        restart_acknowledge,
  input  wire        held_write,
  input  wire [1:0]  held_kind,
  input  wire [6:0]  held_addr,
  input  wire [27:0] held_wdata,
  output reg  [27:0] read_data,

  output reg         cfg_we,
  output reg  [6:0]  cfg_addr,
  output reg  [27:0] cfg_wdata,
  input  wire [27:0] table_read_data,

  output reg  [7:0]  ahb_upper
);

  localparam KIND_REGION = 2'd0;
  localparam KIND_AHB_UPPER = 2'd1;

  localparam STATE_IDLE = 2'd0;
  localparam STATE_ACCESS = 2'd1;
  localparam STATE_SETTLE = 2'd2;
  localparam STATE_DONE = 2'd3;

  localparam PHASE_CLEAR = 2'd0;
  localparam PHASE_ASK = 2'd1;
  localparam PHASE_ARMED = 2'd2;

  wire request_sync;
  wire restart_acknowledge_sync;

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  sync_2ff u_restart_acknowledge_sync (
    .clk (clk),
    .d   (restart_acknowledge),
    .q   (restart_acknowledge_sync)
  );

  // After its reset this side takes no request until the APB side has seen
  // the reset. Restart stays high until the acknowledge has been low, and has
  // then risen while the request is low. The APB side holds the acknowledge
  // low while it sees the reset and raises no request while it sees restart,
  // so a request raised before the reset is never performed after it.
  reg [1:0] phase;

  always @(posedge clk) begin
    if (!reset_n) begin
      phase <= PHASE_CLEAR;
      restart <= 1'b1;
    end else begin
      case (phase)
        PHASE_CLEAR: begin
          if (!restart_acknowledge_sync) begin
            phase <= PHASE_ASK;
          end
        end
        PHASE_ASK: begin
          if (restart_acknowledge_sync & !request_sync) begin
            restart <= 1'b0;
            phase <= PHASE_ARMED;
          end
        end
        default: begin
        end
      endcase
    end
  end

  wire armed = phase == PHASE_ARMED;

  reg [1:0] state;
  reg [1:0] settle_count;
  reg       access_write;
  reg [1:0] access_kind;

  always @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      settle_count <= 2'd0;
      acknowledge <= 1'b0;
      access_write <= 1'b0;
      access_kind <= KIND_REGION;
      cfg_we <= 1'b0;
      cfg_addr <= 7'd0;
      cfg_wdata <= 28'd0;
      ahb_upper <= 8'd0;
    end else begin
      cfg_we <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (armed & request_sync) begin
            access_write <= held_write;
            access_kind <= held_kind;
            cfg_addr <= held_addr;
            cfg_wdata <= held_wdata;
            state <= STATE_ACCESS;
          end
        end
        STATE_ACCESS: begin
          cfg_we <= access_write & (access_kind == KIND_REGION);
          if (access_write & (access_kind == KIND_AHB_UPPER)) begin
            ahb_upper <= cfg_wdata[7:0];
          end
          settle_count <= 2'd0;
          state <= STATE_SETTLE;
        end
        // the acknowledge follows cfg_we by three cycles, enough for a slice that
        // registers the broadcast once before writing its decoder
        STATE_SETTLE: begin
          settle_count <= settle_count + 2'd1;
          if (settle_count == 2'd2) begin
            acknowledge <= 1'b1;
            state <= STATE_DONE;
          end
          // no reset, so that the APB side can take them until it sees a reset
          case (access_kind)
            KIND_REGION: read_data <= table_read_data;
            KIND_AHB_UPPER: read_data <= {20'd0, ahb_upper};
            default: read_data <= 28'd0;
          endcase
        end
        default: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

endmodule
