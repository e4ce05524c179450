module ahb_bridge (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        reset_n,
  input  wire        scan_en,

  input  wire        ahb_hsel,
  input  wire [31:0] ahb_haddr,
  input  wire [1:0]  ahb_htrans,
  input  wire        ahb_hwrite,
  input  wire [2:0]  ahb_hsize,
  input  wire [3:0]  ahb_hprot,
  input  wire [31:0] ahb_hwdata,
  input  wire        ahb_hready,
  output wire        ahb_hreadyout,
  output reg         ahb_hresp,
  output reg  [31:0] ahb_hrdata,

  input  wire [7:0]  ahb_upper,
  input  wire        cfg_we,
  input  wire [6:0]  cfg_addr,
  input  wire [27:0] cfg_wdata,
  output wire [27:0] table_read_data,

  output wire        lo_valid,
  input  wire        lo_ready,
  output reg  [2:0]  lo_phase,
  output reg  [63:0] lo_data,

  input  wire        li_valid,
  output wire        li_ready,
  input  wire [2:0]  li_phase,
  input  wire [63:0] li_data
);

  localparam PHASE_RP = 3'b001;
  localparam PHASE_RD = 3'b010;
  localparam PHASE_SP = 3'b011;
  localparam PHASE_CO = 3'b100;
  localparam PHASE_WA = 3'b101;
  localparam PHASE_WD = 3'b110;
  localparam PHASE_RA = 3'b111;

  localparam [3:0] BRIDGE_PORT = 4'd8;

  localparam STATE_IDLE = 3'd0;
  localparam STATE_DECODE = 3'd1;
  localparam STATE_SEND = 3'd2;
  localparam STATE_WAIT = 3'd3;
  localparam STATE_ERROR = 3'd4;
  localparam STATE_ERROR_LAST = 3'd5;

  reg [2:0]  state;
  reg        hreadyout_q;
  reg [1:0]  step;
  reg [31:0] address;
  reg [7:0]  upper;
  reg        write;
  reg [2:0]  size;
  reg [3:0]  prot;
  reg [31:0] wdata;
  reg [2:0]  target;
  reg        error;

  // decoder copy of the region table
  wire       lookup_hit;
  wire [2:0] lookup_target;

  region_table u_regions (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .read_data     (table_read_data),
    .lookup_page   ({upper, address[31:12]}),
    .lookup_hit    (lookup_hit),
    .lookup_target (lookup_target)
  );

  // address phase
  wire start = ahb_hsel & ahb_hready & ahb_htrans[1] & hreadyout_q;
  wire decode = state == STATE_DECODE;
  wire wide = (size == 3'd3) | size[2];

  wire address_clk;
  wire wdata_clk;

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (address_clk)
  );

  clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (decode),
    .test_enable (scan_en),
    .gclk        (wdata_clk)
  );

  always @(posedge address_clk) begin
    address <= ahb_haddr;
    upper <= ahb_upper;
    write <= ahb_hwrite;
    size <= ahb_hsize;
    prot <= ahb_hprot;
  end

  // data phase
  always @(posedge wdata_clk) begin
    wdata <= ahb_hwdata;
    target <= lookup_target;
  end

  // phases of the request, full headers always
  wire last_step = write ? (step == 2'd3) : (step == 2'd1);
  wire [3:0] destination = {1'b0, target};
  wire [63:0] header = {destination, BRIDGE_PORT, 8'd0, 8'd0, upper, address};

  reg [7:0] strobes;

  always @* begin
    case (size)
      3'd0: strobes = 8'b0000_0001 << address[2:0];
      3'd1: strobes = 8'b0000_0011 << {address[2:1], 1'b0};
      default: strobes = 8'b0000_1111 << {address[2], 2'b00};
    endcase
  end

  // control: ID 0, one beat, INCR, cache and protection from hprot
  wire [3:0] cache = {2'b00, prot[3], prot[2]};
  wire [2:0] protection = {~prot[0], 1'b0, prot[1]};
  wire [63:0] control = {destination, BRIDGE_PORT, 8'd0, 8'd0, 14'd0, write, 4'd0, protection, cache, 1'b0, 2'b01, size, 8'd0};

  always @* begin
    case (step)
      2'd0: begin
        lo_phase = write ? PHASE_WA : PHASE_RA;
        lo_data = header;
      end
      2'd1: begin
        lo_phase = PHASE_CO;
        lo_data = control;
      end
      2'd2: begin
        lo_phase = PHASE_SP;
        lo_data = {56'd0, strobes};
      end
      default: begin
        lo_phase = PHASE_WD;
        lo_data = {wdata, wdata};
      end
    endcase
  end

  assign lo_valid = state == STATE_SEND;

  // response from output 8
  assign li_ready = reset_n;

  wire response_move = li_valid & (state == STATE_WAIT);
  wire response_header = response_move & (li_phase == PHASE_RP);
  wire response_code_marker = response_move & (li_phase == PHASE_SP) & (li_data[62:61] == 2'b01);
  wire response_beat = response_move & (li_phase == PHASE_RD);
  wire response_done = (response_header & li_data[25]) | response_beat;
  // SLVERR and DECERR both have bit 1 of the code set
  wire response_error = response_header ? li_data[9] : error;

  always @(posedge clk) begin
    if (response_header) begin
      error <= li_data[9];
    end else if (response_code_marker) begin
      error <= li_data[1];
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      ahb_hrdata <= 32'd0;
    end else if (response_beat) begin
      ahb_hrdata <= address[2] ? li_data[63:32] : li_data[31:0];
    end
  end

  // HREADYOUT falls with rst_n, the synchronized reset. Its register follows
  // rst_n a cycle late while the registered reset_n is low, so the gate never
  // passes the rising edge of rst_n, and HREADYOUT is high when ahb_hresetn
  // releases the cluster.
  assign ahb_hreadyout = hreadyout_q & rst_n;

  // transfer sequence
  always @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      step <= 2'd0;
      hreadyout_q <= rst_n;
      ahb_hresp <= 1'b0;
    end else begin
      case (state)
        STATE_DECODE: begin
          step <= 2'd0;
          if (lookup_hit & ~wide) begin
            state <= STATE_SEND;
          end else begin
            ahb_hresp <= 1'b1;
            state <= STATE_ERROR;
          end
        end
        STATE_SEND: begin
          if (lo_ready) begin
            step <= step + 2'd1;
            if (last_step) begin
              state <= STATE_WAIT;
            end
          end
        end
        STATE_WAIT: begin
          if (response_done) begin
            if (response_error) begin
              ahb_hresp <= 1'b1;
              state <= STATE_ERROR;
            end else begin
              hreadyout_q <= 1'b1;
              state <= STATE_IDLE;
            end
          end
        end
        STATE_ERROR: begin
          hreadyout_q <= 1'b1;
          state <= STATE_ERROR_LAST;
        end
        default: begin
          ahb_hresp <= 1'b0;
          if (start) begin
            hreadyout_q <= 1'b0;
            state <= STATE_DECODE;
          end else begin
            hreadyout_q <= 1'b1;
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

endmodule
