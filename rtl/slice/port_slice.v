module port_slice (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [2:0]  port_id,

  input  wire [7:0]  s_axi_awid,
  input  wire [39:0] s_axi_awaddr,
  input  wire [7:0]  s_axi_awlen,
  input  wire [2:0]  s_axi_awsize,
  input  wire [1:0]  s_axi_awburst,
  input  wire        s_axi_awlock,
  input  wire [3:0]  s_axi_awcache,
  input  wire [2:0]  s_axi_awprot,
  input  wire [3:0]  s_axi_awqos,
  input  wire        s_axi_awvalid,
  output wire        s_axi_awready,
  input  wire [63:0] s_axi_wdata,
  input  wire [7:0]  s_axi_wstrb,
  input  wire        s_axi_wlast,
  input  wire        s_axi_wvalid,
  output wire        s_axi_wready,
  output wire [7:0]  s_axi_bid,
  output wire [1:0]  s_axi_bresp,
  output wire        s_axi_bvalid,
  input  wire        s_axi_bready,
  input  wire [7:0]  s_axi_arid,
  input  wire [39:0] s_axi_araddr,
  input  wire [7:0]  s_axi_arlen,
  input  wire [2:0]  s_axi_arsize,
  input  wire [1:0]  s_axi_arburst,
  input  wire        s_axi_arlock,
  input  wire [3:0]  s_axi_arcache,
  input  wire [2:0]  s_axi_arprot,
  input  wire [3:0]  s_axi_arqos,
  input  wire        s_axi_arvalid,
  output wire        s_axi_arready,
  output wire [7:0]  s_axi_rid,
  output wire [63:0] s_axi_rdata,
  output wire [1:0]  s_axi_rresp,
  output wire        s_axi_rlast,
  output wire        s_axi_rvalid,
  input  wire        s_axi_rready,

  output wire [11:0] m_axi_awid,
  output wire [39:0] m_axi_awaddr,
  output wire [7:0]  m_axi_awlen,
  output wire [2:0]  m_axi_awsize,
  output wire [1:0]  m_axi_awburst,
  output wire        m_axi_awlock,
  output wire [3:0]  m_axi_awcache,
  output wire [2:0]  m_axi_awprot,
  output wire [3:0]  m_axi_awqos,
  output wire        m_axi_awvalid,
  input  wire        m_axi_awready,
  output wire [63:0] m_axi_wdata,
  output wire [7:0]  m_axi_wstrb,
  output wire        m_axi_wlast,
  output wire        m_axi_wvalid,
  input  wire        m_axi_wready,
  input  wire [11:0] m_axi_bid,
  input  wire [1:0]  m_axi_bresp,
  input  wire        m_axi_bvalid,
  output wire        m_axi_bready,
  output wire [11:0] m_axi_arid,
  output wire [39:0] m_axi_araddr,
  output wire [7:0]  m_axi_arlen,
  output wire [2:0]  m_axi_arsize,
  output wire [1:0]  m_axi_arburst,
  output wire        m_axi_arlock,
  output wire [3:0]  m_axi_arcache,
  output wire [2:0]  m_axi_arprot,
  output wire [3:0]  m_axi_arqos,
  output wire        m_axi_arvalid,
  input  wire        m_axi_arready,
  input  wire [11:0] m_axi_rid,
  input  wire [63:0] m_axi_rdata,
  input  wire [1:0]  m_axi_rresp,
  input  wire        m_axi_rlast,
  input  wire        m_axi_rvalid,
  output wire        m_axi_rready,

  output wire        lo_valid,
  input  wire        lo_ready,
  output wire [2:0]  lo_phase,
  output wire [63:0] lo_data,
  input  wire        li_valid,
  output wire        li_ready,
  input  wire [2:0]  li_phase,
  input  wire [63:0] li_data,

  input  wire        cfg_we,
  input  wire [6:0]  cfg_addr,
  input  wire [27:0] cfg_wdata,

  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [3:0]  scan_in,
  output wire [3:0]  scan_out
);

  // registered reset
  reg  reset_n_q;
  wire reset = ~reset_n_q;

  always @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // reset gating of the AXI valid and ready outputs
  // Each falls with the rst_n pin. The registers behind them are held low by
  // the registered reset for a cycle after the pin rises, so the gate never
  // passes the pin's rising edge.
  wire s_axi_awready_q;
  wire s_axi_wready_q;
  wire s_axi_bvalid_q;
  wire s_axi_arready_q;
  wire s_axi_rvalid_q;
  wire m_axi_awvalid_q;
  wire m_axi_wvalid_q;
  wire m_axi_bready_q;
  wire m_axi_arvalid_q;
  wire m_axi_rready_q;

  assign s_axi_awready = s_axi_awready_q & rst_n;
  assign s_axi_wready = s_axi_wready_q & rst_n;
  assign s_axi_bvalid = s_axi_bvalid_q & rst_n;
  assign s_axi_arready = s_axi_arready_q & rst_n;
  assign s_axi_rvalid = s_axi_rvalid_q & rst_n;
  assign m_axi_awvalid = m_axi_awvalid_q & rst_n;
  assign m_axi_wvalid = m_axi_wvalid_q & rst_n;
  assign m_axi_bready = m_axi_bready_q & rst_n;
  assign m_axi_arvalid = m_axi_arvalid_q & rst_n;
  assign m_axi_rready = m_axi_rready_q & rst_n;

  // scan chains are stitched in layout
  assign scan_out = 4'd0;

  // address decoders
  wire [27:0] aw_page;
  wire        aw_hit;
  wire [2:0]  aw_target;
  wire [27:0] ar_page;
  wire        ar_hit;
  wire [2:0]  ar_target;

  slice_decoder u_decoder (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .aw_page   (aw_page),
    .aw_hit    (aw_hit),
    .aw_target (aw_target),
    .ar_page   (ar_page),
    .ar_hit    (ar_hit),
    .ar_target (ar_target)
  );

  // s_axi requests
  wire        out_w_want;
  wire        out_w_grant;
  wire [5:0]  out_w_addr;
  wire [63:0] out_w_data;
  wire [7:0]  out_w_strobe;
  wire        out_release;
  wire        write_part_valid;
  wire        write_part_valid_next;
  wire [73:0] write_part;
  wire        write_part_take;
  wire        read_part_valid;
  wire        read_part_valid_next;
  wire [73:0] read_part;
  wire        read_part_first;
  wire [7:0]  read_part_len;
  wire        read_part_take;

  slice_axi_subordinate u_axi_subordinate (
    .clk                   (clk),
    .reset                 (reset),
    .s_axi_awid            (s_axi_awid),
    .s_axi_awaddr          (s_axi_awaddr),
    .s_axi_awlen           (s_axi_awlen),
    .s_axi_awsize          (s_axi_awsize),
    .s_axi_awburst         (s_axi_awburst),
    .s_axi_awlock          (s_axi_awlock),
    .s_axi_awcache         (s_axi_awcache),
    .s_axi_awprot          (s_axi_awprot),
    .s_axi_awqos           (s_axi_awqos),
    .s_axi_awvalid         (s_axi_awvalid),
    .s_axi_awready         (s_axi_awready_q),
    .s_axi_wdata           (s_axi_wdata),
    .s_axi_wstrb           (s_axi_wstrb),
    .s_axi_wlast           (s_axi_wlast),
    .s_axi_wvalid          (s_axi_wvalid),
    .s_axi_wready          (s_axi_wready_q),
    .s_axi_arid            (s_axi_arid),
    .s_axi_araddr          (s_axi_araddr),
    .s_axi_arlen           (s_axi_arlen),
    .s_axi_arsize          (s_axi_arsize),
    .s_axi_arburst         (s_axi_arburst),
    .s_axi_arlock          (s_axi_arlock),
    .s_axi_arcache         (s_axi_arcache),
    .s_axi_arprot          (s_axi_arprot),
    .s_axi_arqos           (s_axi_arqos),
    .s_axi_arvalid         (s_axi_arvalid),
    .s_axi_arready         (s_axi_arready_q),
    .aw_page               (aw_page),
    .aw_hit                (aw_hit),
    .aw_target             (aw_target),
    .ar_page               (ar_page),
    .ar_hit                (ar_hit),
    .ar_target             (ar_target),
    .buffer_write_want     (out_w_want),
    .buffer_write_grant    (out_w_grant),
    .buffer_write_addr     (out_w_addr),
    .buffer_write_data     (out_w_data),
    .buffer_write_strobe   (out_w_strobe),
    .buffer_release        (out_release),
    .write_part_valid      (write_part_valid),
    .write_part_valid_next (write_part_valid_next),
    .write_part            (write_part),
    .write_part_take       (write_part_take),
    .read_part_valid       (read_part_valid),
    .read_part_valid_next  (read_part_valid_next),
    .read_part             (read_part),
    .read_part_first       (read_part_first),
    .read_part_len         (read_part_len),
    .read_part_take        (read_part_take)
  );

  // manager-side table and issue
  wire        packer_ready;
  wire        write_likely;
  wire        issue_valid;
  wire        issue_write;
  wire [73:0] issue_part;
  wire        burst_room;
  wire        burst_push;
  wire [16:0] burst_data;
  wire        in_ring_release;
  wire        b_room;
  wire        b_reserve;
  wire        b_cancel;
  wire        b_push;
  wire [9:0]  b_data;
  wire        response_write;
  wire [2:0]  response_source;
  wire [1:0]  response_code;
  wire [2:0]  lookup_source;
  wire [5:0]  lookup_base;
  wire        read_done;
  wire [2:0]  read_done_source;

  slice_manager_ott u_manager_ott (
    .clk                   (clk),
    .reset                 (reset),
    .write_part_valid      (write_part_valid),
    .write_part_valid_next (write_part_valid_next),
    .write_part            (write_part),
    .write_part_take       (write_part_take),
    .read_part_valid       (read_part_valid),
    .read_part_valid_next  (read_part_valid_next),
    .read_part             (read_part),
    .read_part_first       (read_part_first),
    .read_part_len         (read_part_len),
    .read_part_take        (read_part_take),
    .packer_ready          (packer_ready),
    .write_likely          (write_likely),
    .issue_valid           (issue_valid),
    .issue_write           (issue_write),
    .issue_part            (issue_part),
    .read_burst_room       (burst_room),
    .read_burst_push       (burst_push),
    .read_burst_data       (burst_data),
    .ring_release          (in_ring_release),
    .b_room                (b_room),
    .b_reserve             (b_reserve),
    .b_cancel              (b_cancel),
    .b_push                (b_push),
    .b_data                (b_data),
    .response_write        (response_write),
    .response_source       (response_source),
    .response_code         (response_code),
    .lookup_source         (lookup_source),
    .lookup_base           (lookup_base),
    .read_done             (read_done),
    .read_done_source      (read_done_source)
  );

  // request packer
  wire        request_space;
  wire        request_dual_space;
  wire        request_header_valid;
  wire [63:0] request_header_data;
  wire        request_step_valid;
  wire [2:0]  request_step_phase;
  wire [63:0] request_step_data;
  wire        request_step_sram;
  wire        out_request_read_want;
  wire        out_request_read_likely;
  wire        out_request_read_grant;
  wire [5:0]  out_request_read_addr;
  wire [7:0]  out_request_read_strobe;

  slice_request_packer u_request_packer (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .port_id        (port_id),
    .issue_likely   (write_likely),
    .issue_valid    (issue_valid),
    .issue_write    (issue_write),
    .issue_part     (issue_part[71:0]),
    .ready          (packer_ready),
    .tx_space       (request_space),
    .tx_dual_space  (request_dual_space),
    .header_valid   (request_header_valid),
    .header_data    (request_header_data),
    .step_valid     (request_step_valid),
    .step_phase     (request_step_phase),
    .step_data      (request_step_data),
    .step_sram      (request_step_sram),
    .read_likely    (out_request_read_likely),
    .read_want      (out_request_read_want),
    .read_grant     (out_request_read_grant),
    .read_addr      (out_request_read_addr),
    .read_strobe    (out_request_read_strobe),
    .buffer_release (out_release)
  );

  // response packer and subordinate-side table
  wire        read_head_ready;
  wire [11:0] read_head_id;
  wire [3:0]  read_head_beats;
  wire [4:0]  read_head_entry;
  wire        read_advance;
  wire        read_release;
  wire [4:0]  read_release_entry;
  wire        write_head_ready;
  wire [11:0] write_head_id;
  wire [3:0]  write_head_beats;
  wire [1:0]  write_head_resp;
  wire        write_release;
  wire [5:0]  response_slot;
  wire        response_slot_filled;
  wire [1:0]  response_slot_code;
  wire        response_slot_clear;
  wire        out_response_read_want;
  wire        out_response_read_grant;
  wire        response_space;
  wire        response_dual_space;
  wire        response_header_valid;
  wire [2:0]  response_header_phase;
  wire [63:0] response_header_data;
  wire        response_step_valid;
  wire [2:0]  response_step_phase;
  wire [63:0] response_step_data;
  wire        response_step_sram;

  slice_response_packer u_response_packer (
    .clk                (clk),
    .reset              (reset),
    .port_id            (port_id),
    .read_head_ready    (read_head_ready),
    .read_head_id       (read_head_id),
    .read_head_beats    (read_head_beats),
    .read_head_entry    (read_head_entry),
    .read_advance       (read_advance),
    .read_release       (read_release),
    .read_release_entry (read_release_entry),
    .write_head_ready   (write_head_ready),
    .write_head_id      (write_head_id),
    .write_head_beats   (write_head_beats),
    .write_head_resp    (write_head_resp),
    .write_release      (write_release),
    .slot               (response_slot),
    .slot_filled        (response_slot_filled),
    .slot_code          (response_slot_code),
    .slot_clear         (response_slot_clear),
    .read_want          (out_response_read_want),
    .read_grant         (out_response_read_grant),
    .tx_space           (response_space),
    .tx_dual_space      (response_dual_space),
    .header_valid       (response_header_valid),
    .header_phase       (response_header_phase),
    .header_data        (response_header_data),
    .step_valid         (response_step_valid),
    .step_phase         (response_step_phase),
    .step_data          (response_step_data),
    .step_sram          (response_step_sram)
  );

  // outbound burst buffer
  wire        r_valid;
  wire        out_r_want;
  wire        out_r_grant;
  wire [5:0]  out_r_addr;
  wire [63:0] out_r_data;
  wire [1:0]  out_r_code;
  wire [63:0] out_rdata;

  slice_outbound_buffer u_outbound (
    .clk                  (clk),
    .reset                (reset),
    .w_want               (out_w_want),
    .w_grant              (out_w_grant),
    .w_addr               (out_w_addr),
    .w_data               (out_w_data),
    .w_strobe             (out_w_strobe),
    .r_likely             (r_valid),
    .r_want               (out_r_want),
    .r_grant              (out_r_grant),
    .r_addr               (out_r_addr),
    .r_data               (out_r_data),
    .r_code               (out_r_code),
    .request_read_want    (out_request_read_want),
    .request_read_likely  (out_request_read_likely),
    .request_read_grant   (out_request_read_grant),
    .request_read_addr    (out_request_read_addr),
    .request_read_strobe  (out_request_read_strobe),
    .response_read_want   (out_response_read_want),
    .response_read_grant  (out_response_read_grant),
    .response_slot        (response_slot),
    .response_slot_filled (response_slot_filled),
    .response_slot_code   (response_slot_code),
    .response_slot_clear  (response_slot_clear),
    .rdata                (out_rdata)
  );

  // link transmitter
  slice_link_tx u_link_tx (
    .clk                   (clk),
    .reset                 (reset),
    .request_header_valid  (request_header_valid),
    .request_header_data   (request_header_data),
    .request_step_valid    (request_step_valid),
    .request_step_phase    (request_step_phase),
    .request_step_data     (request_step_data),
    .request_step_sram     (request_step_sram),
    .request_space         (request_space),
    .request_dual_space    (request_dual_space),
    .response_header_valid (response_header_valid),
    .response_header_phase (response_header_phase),
    .response_header_data  (response_header_data),
    .response_step_valid   (response_step_valid),
    .response_step_phase   (response_step_phase),
    .response_step_data    (response_step_data),
    .response_step_sram    (response_step_sram),
    .response_space        (response_space),
    .response_dual_space   (response_dual_space),
    .sram_rdata            (out_rdata),
    .lo_valid              (lo_valid),
    .lo_ready              (lo_ready),
    .lo_phase              (lo_phase),
    .lo_data               (lo_data)
  );

  // link receiver
  wire        rx_request_valid;
  wire [70:0] rx_request_head;
  wire        rx_request_pop;
  wire        rx_response_valid;
  wire [70:0] rx_response_head;
  wire        rx_response_pop;

  slice_link_rx u_link_rx (
    .clk            (clk),
    .reset          (reset),
    .li_valid       (li_valid),
    .li_ready       (li_ready),
    .li_phase       (li_phase),
    .li_data        (li_data),
    .request_valid  (rx_request_valid),
    .request_head   (rx_request_head),
    .request_pop    (rx_request_pop),
    .response_valid (rx_response_valid),
    .response_head  (rx_response_head),
    .response_pop   (rx_response_pop)
  );

  // request unpacker
  wire        aw_free;
  wire        aw_load;
  wire        ar_free;
  wire        ar_load;
  wire [76:0] address_fields;
  wire        sub_free;
  wire        sub_allocate;
  wire        sub_read;
  wire [11:0] sub_id;
  wire [3:0]  sub_beats;
  wire [5:0]  sub_base;
  wire        length_ready;
  wire        length_push;
  wire [3:0]  length_beats;
  wire        in_request_want;
  wire        in_request_grant;
  wire [5:0]  in_request_addr;
  wire [63:0] in_request_data;
  wire [7:0]  in_request_strobe;

  slice_request_unpacker u_request_unpacker (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .request_valid  (rx_request_valid),
    .request_head   (rx_request_head),
    .request_pop    (rx_request_pop),
    .aw_free        (aw_free),
    .aw_load        (aw_load),
    .ar_free        (ar_free),
    .ar_load        (ar_load),
    .address_fields (address_fields),
    .ott_free       (sub_free),
    .ott_allocate   (sub_allocate),
    .ott_read       (sub_read),
    .ott_id         (sub_id),
    .ott_beats      (sub_beats),
    .ott_base       (sub_base),
    .length_ready   (length_ready),
    .length_push    (length_push),
    .length_beats   (length_beats),
    .buffer_want    (in_request_want),
    .buffer_grant   (in_request_grant),
    .buffer_addr    (in_request_addr),
    .buffer_data    (in_request_data),
    .buffer_strobe  (in_request_strobe)
  );

  // subordinate-side table
  wire [11:0] r_id;
  wire        r_last;
  wire        r_hit;
  wire        r_commit;
  wire        b_valid;
  wire [11:0] b_id;
  wire [1:0]  b_resp;

  slice_subordinate_ott u_subordinate_ott (
    .clk                (clk),
    .reset              (reset),
    .free_any           (sub_free),
    .allocate           (sub_allocate),
    .allocate_read      (sub_read),
    .allocate_id        (sub_id),
    .allocate_beats     (sub_beats),
    .allocate_base      (sub_base),
    .r_valid            (r_valid),
    .r_id               (r_id),
    .r_last             (r_last),
    .r_commit           (r_commit),
    .r_hit              (r_hit),
    .r_slot             (out_r_addr),
    .b_valid            (b_valid),
    .b_id               (b_id),
    .b_resp             (b_resp),
    .read_head_ready    (read_head_ready),
    .read_head_id       (read_head_id),
    .read_head_beats    (read_head_beats),
    .read_head_entry    (read_head_entry),
    .read_advance       (read_advance),
    .read_release       (read_release),
    .read_release_entry (read_release_entry),
    .write_head_ready   (write_head_ready),
    .write_head_id      (write_head_id),
    .write_head_beats   (write_head_beats),
    .write_head_resp    (write_head_resp),
    .write_release      (write_release)
  );

  // m_axi requests and responses
  wire        in_w_read_want;
  wire        in_w_read_grant;
  wire [5:0]  in_w_read_addr;
  wire [7:0]  in_w_read_strobe;
  wire [63:0] in_rdata;

  slice_axi_manager u_axi_manager (
    .clk            (clk),
    .reset          (reset),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_awlock   (m_axi_awlock),
    .m_axi_awcache  (m_axi_awcache),
    .m_axi_awprot   (m_axi_awprot),
    .m_axi_awqos    (m_axi_awqos),
    .m_axi_awvalid  (m_axi_awvalid_q),
    .m_axi_awready  (m_axi_awready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_wvalid   (m_axi_wvalid_q),
    .m_axi_wready   (m_axi_wready),
    .m_axi_bid      (m_axi_bid),
    .m_axi_bresp    (m_axi_bresp),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready_q),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arlock   (m_axi_arlock),
    .m_axi_arcache  (m_axi_arcache),
    .m_axi_arprot   (m_axi_arprot),
    .m_axi_arqos    (m_axi_arqos),
    .m_axi_arvalid  (m_axi_arvalid_q),
    .m_axi_arready  (m_axi_arready),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready_q),
    .aw_load        (aw_load),
    .ar_load        (ar_load),
    .address_fields (address_fields),
    .aw_free        (aw_free),
    .ar_free        (ar_free),
    .length_push    (length_push),
    .length_beats   (length_beats),
    .length_ready   (length_ready),
    .beat_written   (in_request_grant),
    .w_read_want    (in_w_read_want),
    .w_read_grant   (in_w_read_grant),
    .w_read_addr    (in_w_read_addr),
    .w_read_strobe  (in_w_read_strobe),
    .buffer_rdata   (in_rdata),
    .r_valid        (r_valid),
    .r_id           (r_id),
    .r_last         (r_last),
    .r_hit          (r_hit),
    .r_commit       (r_commit),
    .r_write_want   (out_r_want),
    .r_write_grant  (out_r_grant),
    .r_write_data   (out_r_data),
    .r_write_code   (out_r_code),
    .b_valid        (b_valid),
    .b_id           (b_id),
    .b_resp         (b_resp)
  );

  // response unpacker
  wire        in_response_want;
  wire        in_response_grant;
  wire [5:0]  in_response_addr;
  wire [63:0] in_response_data;
  wire [1:0]  in_response_code;

  slice_response_unpacker u_response_unpacker (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .response_valid   (rx_response_valid),
    .response_head    (rx_response_head),
    .response_pop     (rx_response_pop),
    .write_response   (response_write),
    .response_source  (response_source),
    .response_code    (response_code),
    .lookup_source    (lookup_source),
    .lookup_base      (lookup_base),
    .read_done        (read_done),
    .read_done_source (read_done_source),
    .buffer_want      (in_response_want),
    .buffer_grant     (in_response_grant),
    .buffer_addr      (in_response_addr),
    .buffer_data      (in_response_data),
    .buffer_code      (in_response_code)
  );

  // inbound burst buffer
  wire        in_r_read_want;
  wire        in_r_read_grant;
  wire [5:0]  in_r_read_addr;
  wire        in_r_read_filled;
  wire [1:0]  in_r_read_code;

  slice_inbound_buffer u_inbound (
    .clk            (clk),
    .reset          (reset),
    .request_want   (in_request_want),
    .request_grant  (in_request_grant),
    .request_addr   (in_request_addr),
    .request_data   (in_request_data),
    .request_strobe (in_request_strobe),
    .response_want  (in_response_want),
    .response_grant (in_response_grant),
    .response_addr  (in_response_addr),
    .response_data  (in_response_data),
    .response_code  (in_response_code),
    .w_read_want    (in_w_read_want),
    .w_read_grant   (in_w_read_grant),
    .w_read_addr    (in_w_read_addr),
    .w_read_strobe  (in_w_read_strobe),
    .r_read_want    (in_r_read_want),
    .r_read_grant   (in_r_read_grant),
    .r_read_addr    (in_r_read_addr),
    .r_read_filled  (in_r_read_filled),
    .r_read_code    (in_r_read_code),
    .rdata          (in_rdata)
  );

  // s_axi responses
  slice_axi_return u_axi_return (
    .clk          (clk),
    .reset        (reset),
    .s_axi_bid    (s_axi_bid),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_bvalid (s_axi_bvalid_q),
    .s_axi_bready (s_axi_bready),
    .s_axi_rid    (s_axi_rid),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .s_axi_rlast  (s_axi_rlast),
    .s_axi_rvalid (s_axi_rvalid_q),
    .s_axi_rready (s_axi_rready),
    .b_reserve    (b_reserve),
    .b_cancel     (b_cancel),
    .b_push       (b_push),
    .b_data       (b_data),
    .b_room       (b_room),
    .burst_push   (burst_push),
    .burst_data   (burst_data),
    .burst_room   (burst_room),
    .read_want    (in_r_read_want),
    .read_grant   (in_r_read_grant),
    .read_addr    (in_r_read_addr),
    .read_filled  (in_r_read_filled),
    .read_code    (in_r_read_code),
    .buffer_rdata (in_rdata),
    .ring_release (in_ring_release)
  );

endmodule
