module sfb_bridge #(
  parameter int READ_TRACKERS = 8
) (
  // clocks, resets, test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // link receive
  input  logic [63:0]  lrx_data,
  input  logic [7:0]   lrx_flag,
  input  logic         lrx_valid,

  // axi4 slave
  input  logic [3:0]   s_axi_awid,
  input  logic [31:0]  s_axi_awaddr,
  input  logic [7:0]   s_axi_awlen,
  input  logic [2:0]   s_axi_awsize,
  input  logic [1:0]   s_axi_awburst,
  input  logic         s_axi_awlock,
  input  logic [3:0]   s_axi_awcache,
  input  logic [2:0]   s_axi_awprot,
  input  logic [3:0]   s_axi_awqos,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [63:0]  s_axi_wdata,
  input  logic [7:0]   s_axi_wstrb,
  input  logic         s_axi_wlast,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [3:0]   s_axi_bid,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [3:0]   s_axi_arid,
  input  logic [31:0]  s_axi_araddr,
  input  logic [7:0]   s_axi_arlen,
  input  logic [2:0]   s_axi_arsize,
  input  logic [1:0]   s_axi_arburst,
  input  logic         s_axi_arlock,
  input  logic [3:0]   s_axi_arcache,
  input  logic [2:0]   s_axi_arprot,
  input  logic [3:0]   s_axi_arqos,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [3:0]   s_axi_rid,
  output logic [63:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rlast,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  // link transmit
  output logic [63:0]  ltx_data,
  output logic [7:0]   ltx_flag,
  output logic         ltx_valid,
  input  logic         ltx_ready,

  // axi4 master
  output logic [3:0]   m_axi_awid,
  output logic [31:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awlock,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,
  output logic [3:0]   m_axi_awqos,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [63:0]  m_axi_wdata,
  output logic [7:0]   m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  output logic [3:0]   m_axi_arid,
  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arlock,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  output logic [3:0]   m_axi_arqos,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [3:0]   m_axi_rid,
  input  logic [63:0]  m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // register port
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata
);

  import sfb_pkg::*;

  // clocks and resets
  logic core_clk;
  logic port_clk;
  logic core_rst_n;
  logic port_rst_n;
  logic handshake_rst_n;

  sfb_clock_buffer u_clk_root (
    .clk_in  (clk),
    .clk_out (core_clk)
  );

  sfb_clock_buffer u_reg_clk_root (
    .clk_in  (reg_clk),
    .clk_out (port_clk)
  );

  sfb_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_in_n    (rst_n),
    .test_mode   (test_mode),
    .rst_out_n   (core_rst_n)
  );

  sfb_reset_sync u_port_reset (
    .clk         (port_clk),
    .rst_in_n    (reg_rst_n),
    .test_mode   (test_mode),
    .rst_out_n   (port_rst_n)
  );

  // the core side of the register handshake
  sfb_reset_sync u_handshake_reset (
    .clk         (core_clk),
    .rst_in_n    (reg_rst_n),
    .test_mode   (test_mode),
    .rst_out_n   (handshake_rst_n)
  );

  // scan chains are stitched after placement
  assign scan_out = 8'h00;

  // link control
  logic [1:0]        link_state;
  logic              link_run;
  logic              link_flush;
  logic [7:0]        role;
  logic [7:0]        role_cfg;
  logic              restart_req;

  // register fields
  logic [63:0]       id_map;
  logic [15:0]       timeout_cycles;
  logic [15:0]       qos_priority;
  logic [63:0]       qos_reserve;
  logic [EVENTS-1:0] events;
  logic [EVENTS-1:0] rx_events;
  logic [EVENTS-1:0] tx_events;
  logic [EVENTS-1:0] reply_events;

  assign events = rx_events | tx_events | reply_events;

  // control words between the engines
  logic [1:0]        rxc_valid;
  logic [31:0]       rxc_word0;
  logic [31:0]       rxc_word1;
  logic              ack_pending;
  logic [7:0]        ack_seq;
  logic              ack_taken;
  logic              nack_pending;
  logic [7:0]        nack_seq;
  logic              nack_taken;
  logic [7:0]        fct_pending;
  logic [31:0]       fct_count;
  logic              fct_taken;
  logic [2:0]        fct_taken_vc;

  // transmit buffer
  logic              txb_wr_en;
  logic [7:0]        txb_wr_addr;
  logic [63:0]       txb_wr_data;
  logic [15:0]       txb_wr_flag;
  logic              txb_rd_en;
  logic [7:0]        txb_rd_addr;
  logic [63:0]       txb_rd_data;
  logic [15:0]       txb_rd_flag;

  logic              slave_txb_req;
  logic              slave_txb_gnt;
  logic [7:0]        slave_txb_addr;
  logic [63:0]       slave_txb_data;
  logic [15:0]       slave_txb_flag;
  logic              master_txb_req;
  logic              master_txb_gnt;
  logic [7:0]        master_txb_addr;
  logic [63:0]       master_txb_data;
  logic [15:0]       master_txb_flag;

  logic              slave_post_valid;
  logic [2:0]        slave_post_vc;
  logic [6:0]        slave_post_words;
  logic              master_post_valid;
  logic [2:0]        master_post_vc;
  logic [6:0]        master_post_words;
  logic [7:0]        tx_post;
  logic [55:0]       tx_post_words;
  logic [7:0]        tx_slot_busy;
  logic [47:0]       tx_slot_safe;
  logic              request_valid;
  logic [2:0]        request_vc;
  logic [63:0]       request_data;
  logic              request_taken;

  // receive buffer
  logic              rxb_wr_en;
  logic [7:0]        rxb_wr_addr;
  logic [63:0]       rxb_wr_data;
  logic [15:0]       rxb_wr_flag;
  logic              rxb_rd_en;
  logic [7:0]        rxb_rd_addr;
  logic [63:0]       rxb_rd_data;
  logic [15:0]       rxb_rd_flag;

  logic              master_rxb_req;
  logic              master_rxb_gnt;
  logic [7:0]        master_rxb_addr;
  logic              reply_rxb_req;
  logic              reply_rxb_gnt;
  logic [7:0]        reply_rxb_addr;

  logic              rx_frame_valid;
  logic [2:0]        rx_frame_vc;
  logic [6:0]        rx_frame_words;
  logic [7:0]        master_slot_free;
  logic [7:0]        reply_slot_free;

  // retry buffer
  logic              rtb_en;
  logic              rtb_we;
  logic [7:0]        rtb_addr;
  logic [95:0]       rtb_wr_data;
  logic [95:0]       rtb_rd_data;

  // reorder buffer
  logic              rob_wr_en;
  logic [7:0]        rob_wr_addr;
  logic [63:0]       rob_wr_data;
  logic              rob_rd_en;
  logic [7:0]        rob_rd_addr;
  logic [63:0]       rob_rd_data;

  // slave and read-reply unit
  logic              rd_alloc_valid;
  logic              rd_alloc_ready;
  logic [3:0]        rd_alloc_id;
  logic [3:0]        rd_alloc_beats;
  logic              rd_alloc_last;
  logic              rd_alloc_error;
  logic [4:0]        rd_alloc_tag;
  logic              rd_refuse_valid;
  logic              rd_refuse_ready;
  logic [8:0]        rd_refuse_beats;
  logic              wresp_valid;
  logic [4:0]        wresp_tag;
  logic [1:0]        wresp_resp;

  // units
  sfb_rx_engine u_rx_engine (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .lrx_data         (lrx_data),
    .lrx_flag         (lrx_flag),
    .lrx_valid        (lrx_valid),
    .role             (role),
    .link_run         (link_run),
    .link_flush       (link_flush),
    .rxb_wr_en        (rxb_wr_en),
    .rxb_wr_addr      (rxb_wr_addr),
    .rxb_wr_data      (rxb_wr_data),
    .rxb_wr_flag      (rxb_wr_flag),
    .rx_frame_valid   (rx_frame_valid),
    .rx_frame_vc      (rx_frame_vc),
    .rx_frame_words   (rx_frame_words),
    .rx_slot_free     (master_slot_free | reply_slot_free),
    .rxc_valid        (rxc_valid),
    .rxc_word0        (rxc_word0),
    .rxc_word1        (rxc_word1),
    .ack_pending      (ack_pending),
    .ack_seq          (ack_seq),
    .ack_taken        (ack_taken),
    .nack_pending     (nack_pending),
    .nack_seq         (nack_seq),
    .nack_taken       (nack_taken),
    .fct_pending      (fct_pending),
    .fct_count        (fct_count),
    .fct_taken        (fct_taken),
    .fct_taken_vc     (fct_taken_vc),
    .events           (rx_events)
  );

  sfb_tx_engine u_tx_engine (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .ltx_data         (ltx_data),
    .ltx_flag         (ltx_flag),
    .ltx_valid        (ltx_valid),
    .ltx_ready        (ltx_ready),
    .txb_rd_en        (txb_rd_en),
    .txb_rd_addr      (txb_rd_addr),
    .txb_rd_data      (txb_rd_data),
    .txb_rd_flag      (txb_rd_flag),
    .rtb_en           (rtb_en),
    .rtb_we           (rtb_we),
    .rtb_addr         (rtb_addr),
    .rtb_wr_data      (rtb_wr_data),
    .rtb_rd_data      (rtb_rd_data),
    .tx_post          (tx_post),
    .tx_post_words    (tx_post_words),
    .tx_slot_busy     (tx_slot_busy),
    .tx_slot_safe     (tx_slot_safe),
    .request_valid    (request_valid),
    .request_vc       (request_vc),
    .request_data     (request_data),
    .request_taken    (request_taken),
    .rxc_valid        (rxc_valid),
    .rxc_word0        (rxc_word0),
    .rxc_word1        (rxc_word1),
    .ack_pending      (ack_pending),
    .ack_seq          (ack_seq),
    .ack_taken        (ack_taken),
    .nack_pending     (nack_pending),
    .nack_seq         (nack_seq),
    .nack_taken       (nack_taken),
    .fct_pending      (fct_pending),
    .fct_count        (fct_count),
    .fct_taken        (fct_taken),
    .fct_taken_vc     (fct_taken_vc),
    .role_cfg         (role_cfg),
    .restart_req      (restart_req),
    .role             (role),
    .link_state       (link_state),
    .link_run         (link_run),
    .link_flush       (link_flush),
    .qos_priority     (qos_priority),
    .qos_reserve      (qos_reserve),
    .timeout_cycles   (timeout_cycles),
    .events           (tx_events)
  );

  sfb_axi_slave u_axi_slave (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .s_axi_awid       (s_axi_awid),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awlen      (s_axi_awlen),
    .s_axi_awsize     (s_axi_awsize),
    .s_axi_awburst    (s_axi_awburst),
    .s_axi_awlock     (s_axi_awlock),
    .s_axi_awcache    (s_axi_awcache),
    .s_axi_awprot     (s_axi_awprot),
    .s_axi_awqos      (s_axi_awqos),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wlast      (s_axi_wlast),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bid        (s_axi_bid),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_arid       (s_axi_arid),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arlen      (s_axi_arlen),
    .s_axi_arsize     (s_axi_arsize),
    .s_axi_arburst    (s_axi_arburst),
    .s_axi_arlock     (s_axi_arlock),
    .s_axi_arcache    (s_axi_arcache),
    .s_axi_arprot     (s_axi_arprot),
    .s_axi_arqos      (s_axi_arqos),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .id_map           (id_map),
    .role             (role),
    .link_flush       (link_flush),
    .txb_req          (slave_txb_req),
    .txb_gnt          (slave_txb_gnt),
    .txb_addr         (slave_txb_addr),
    .txb_data         (slave_txb_data),
    .txb_flag         (slave_txb_flag),
    .post_valid       (slave_post_valid),
    .post_vc          (slave_post_vc),
    .post_words       (slave_post_words),
    .tx_slot_busy     (tx_slot_busy),
    .tx_slot_safe     (tx_slot_safe),
    .request_valid    (request_valid),
    .request_vc       (request_vc),
    .request_data     (request_data),
    .request_taken    (request_taken),
    .rd_alloc_valid   (rd_alloc_valid),
    .rd_alloc_ready   (rd_alloc_ready),
    .rd_alloc_id      (rd_alloc_id),
    .rd_alloc_beats   (rd_alloc_beats),
    .rd_alloc_last    (rd_alloc_last),
    .rd_alloc_error   (rd_alloc_error),
    .rd_alloc_tag     (rd_alloc_tag),
    .rd_refuse_valid  (rd_refuse_valid),
    .rd_refuse_ready  (rd_refuse_ready),
    .rd_refuse_beats  (rd_refuse_beats),
    .wresp_valid      (wresp_valid),
    .wresp_tag        (wresp_tag),
    .wresp_resp       (wresp_resp)
  );

  sfb_read_reply #(
    .READ_TRACKERS    (READ_TRACKERS)
  ) u_read_reply (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .s_axi_rid        (s_axi_rid),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rlast      (s_axi_rlast),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .role             (role),
    .link_flush       (link_flush),
    .rx_frame_valid   (rx_frame_valid),
    .rx_frame_vc      (rx_frame_vc),
    .rx_frame_words   (rx_frame_words),
    .rxb_req          (reply_rxb_req),
    .rxb_gnt          (reply_rxb_gnt),
    .rxb_addr         (reply_rxb_addr),
    .rxb_rd_data      (rxb_rd_data),
    .rxb_rd_flag      (rxb_rd_flag),
    .slot_free        (reply_slot_free),
    .rob_wr_en        (rob_wr_en),
    .rob_wr_addr      (rob_wr_addr),
    .rob_wr_data      (rob_wr_data),
    .rob_rd_en        (rob_rd_en),
    .rob_rd_addr      (rob_rd_addr),
    .rob_rd_data      (rob_rd_data),
    .rd_alloc_valid   (rd_alloc_valid),
    .rd_alloc_ready   (rd_alloc_ready),
    .rd_alloc_id      (rd_alloc_id),
    .rd_alloc_beats   (rd_alloc_beats),
    .rd_alloc_last    (rd_alloc_last),
    .rd_alloc_error   (rd_alloc_error),
    .rd_alloc_tag     (rd_alloc_tag),
    .rd_refuse_valid  (rd_refuse_valid),
    .rd_refuse_ready  (rd_refuse_ready),
    .rd_refuse_beats  (rd_refuse_beats),
    .wresp_valid      (wresp_valid),
    .wresp_tag        (wresp_tag),
    .wresp_resp       (wresp_resp),
    .events           (reply_events)
  );

  sfb_axi_master u_axi_master (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .m_axi_awid       (m_axi_awid),
    .m_axi_awaddr     (m_axi_awaddr),
    .m_axi_awlen      (m_axi_awlen),
    .m_axi_awsize     (m_axi_awsize),
    .m_axi_awburst    (m_axi_awburst),
    .m_axi_awlock     (m_axi_awlock),
    .m_axi_awcache    (m_axi_awcache),
    .m_axi_awprot     (m_axi_awprot),
    .m_axi_awqos      (m_axi_awqos),
    .m_axi_awvalid    (m_axi_awvalid),
    .m_axi_awready    (m_axi_awready),
    .m_axi_wdata      (m_axi_wdata),
    .m_axi_wstrb      (m_axi_wstrb),
    .m_axi_wlast      (m_axi_wlast),
    .m_axi_wvalid     (m_axi_wvalid),
    .m_axi_wready     (m_axi_wready),
    .m_axi_bid        (m_axi_bid),
    .m_axi_bresp      (m_axi_bresp),
    .m_axi_bvalid     (m_axi_bvalid),
    .m_axi_bready     (m_axi_bready),
    .m_axi_arid       (m_axi_arid),
    .m_axi_araddr     (m_axi_araddr),
    .m_axi_arlen      (m_axi_arlen),
    .m_axi_arsize     (m_axi_arsize),
    .m_axi_arburst    (m_axi_arburst),
    .m_axi_arlock     (m_axi_arlock),
    .m_axi_arcache    (m_axi_arcache),
    .m_axi_arprot     (m_axi_arprot),
    .m_axi_arqos      (m_axi_arqos),
    .m_axi_arvalid    (m_axi_arvalid),
    .m_axi_arready    (m_axi_arready),
    .m_axi_rid        (m_axi_rid),
    .m_axi_rdata      (m_axi_rdata),
    .m_axi_rresp      (m_axi_rresp),
    .m_axi_rlast      (m_axi_rlast),
    .m_axi_rvalid     (m_axi_rvalid),
    .m_axi_rready     (m_axi_rready),
    .role             (role),
    .link_flush       (link_flush),
    .rx_frame_valid   (rx_frame_valid),
    .rx_frame_vc      (rx_frame_vc),
    .rx_frame_words   (rx_frame_words),
    .rxb_req          (master_rxb_req),
    .rxb_gnt          (master_rxb_gnt),
    .rxb_addr         (master_rxb_addr),
    .rxb_rd_data      (rxb_rd_data),
    .rxb_rd_flag      (rxb_rd_flag),
    .slot_free        (master_slot_free),
    .txb_req          (master_txb_req),
    .txb_gnt          (master_txb_gnt),
    .txb_addr         (master_txb_addr),
    .txb_data         (master_txb_data),
    .txb_flag         (master_txb_flag),
    .post_valid       (master_post_valid),
    .post_vc          (master_post_vc),
    .post_words       (master_post_words),
    .tx_slot_busy     (tx_slot_busy)
  );

  sfb_reg_port u_reg_port (
    .port_clk         (port_clk),
    .port_rst_n       (port_rst_n),
    .reg_req          (reg_req),
    .reg_ack          (reg_ack),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .handshake_rst_n  (handshake_rst_n),
    .id_map           (id_map),
    .role_cfg         (role_cfg),
    .restart_req      (restart_req),
    .timeout_cycles   (timeout_cycles),
    .qos_priority     (qos_priority),
    .qos_reserve      (qos_reserve),
    .link_state       (link_state),
    .role             (role),
    .events           (events)
  );

  // frame posts from the two writers of the transmit buffer
  always_comb begin
    for (int vc = 0; vc < 8; vc++) begin
      tx_post[vc] = (slave_post_valid && slave_post_vc == 3'(vc)) || (master_post_valid && master_post_vc == 3'(vc));
      tx_post_words[7 * vc +: 7] = (slave_post_valid && slave_post_vc == 3'(vc)) ? slave_post_words : master_post_words;
    end
  end

  // transmit buffer write port, shared by the slave and the master
  sfb_port_arbiter u_txb_arbiter (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .req      ({master_txb_req, slave_txb_req}),
    .gnt      ({master_txb_gnt, slave_txb_gnt})
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      txb_wr_en <= 1'b0;
    end else begin
      txb_wr_en <= slave_txb_gnt || master_txb_gnt;
    end
  end

  // crossing the die: one register stage ahead of the macros
  always_ff @(posedge core_clk) begin
    if (slave_txb_gnt) begin
      txb_wr_addr <= slave_txb_addr;
      txb_wr_data <= slave_txb_data;
      txb_wr_flag <= slave_txb_flag;
    end else if (master_txb_gnt) begin
      txb_wr_addr <= master_txb_addr;
      txb_wr_data <= master_txb_data;
      txb_wr_flag <= master_txb_flag;
    end
  end

  // receive buffer read port, shared by the master and the read-reply unit
  sfb_port_arbiter u_rxb_arbiter (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .req      ({reply_rxb_req, master_rxb_req}),
    .gnt      ({reply_rxb_gnt, master_rxb_gnt})
  );

  assign rxb_rd_en = master_rxb_gnt || reply_rxb_gnt;
  assign rxb_rd_addr = master_rxb_gnt ? master_rxb_addr : reply_rxb_addr;

  // memories
  logic [63:0] rxb_rd_data_raw;
  logic [15:0] rxb_rd_flag_raw;

  sfb_sram_2p_256x32 u_txb_data_lo (
    .clk       (core_clk),
    .test_mode (test_mode),
    .wr_en     (txb_wr_en),
    .wr_addr   (txb_wr_addr),
    .wr_data   (txb_wr_data[31:0]),
    .rd_en     (txb_rd_en),
    .rd_addr   (txb_rd_addr),
    .rd_data   (txb_rd_data[31:0])
  );

  sfb_sram_2p_256x32 u_txb_data_hi (
    .clk       (core_clk),
    .test_mode (test_mode),
    .wr_en     (txb_wr_en),
    .wr_addr   (txb_wr_addr),
    .wr_data   (txb_wr_data[63:32]),
    .rd_en     (txb_rd_en),
    .rd_addr   (txb_rd_addr),
    .rd_data   (txb_rd_data[63:32])
  );

  sfb_sram_2p_256x16 u_txb_flag (
    .clk       (core_clk),
    .test_mode (test_mode),
    .wr_en     (txb_wr_en),
    .wr_addr   (txb_wr_addr),
    .wr_data   (txb_wr_flag),
    .rd_en     (txb_rd_en),
    .rd_addr   (txb_rd_addr),
    .rd_data   (txb_rd_flag)
  );

  sfb_sram_2p_256x32 u_rxb_data_lo (
    .clk       (core_clk),
    .test_mode (test_mode),
    .wr_en     (rxb_wr_en),
    .wr_addr   (rxb_wr_addr),
    .wr_data   (rxb_wr_data[31:0]),
    .rd_en     (rxb_rd_en),
    .rd_addr   (rxb_rd_addr),
    .rd_data   (rxb_rd_data_raw[31:0])
  );

  sfb_sram_2p_256x32 u_rxb_data_hi (
    .clk       (core_clk),
    .test_mode (test_mode),
    .wr_en     (rxb_wr_en),
    .wr_addr   (rxb_wr_addr),
    .wr_data   (rxb_wr_data[63:32]),
    .rd_en     (rxb_rd_en),
    .rd_addr   (rxb_rd_addr),
    .rd_data   (rxb_rd_data_raw[63:32])
  );

  sfb_sram_2p_256x16 u_rxb_flag (
    .clk       (core_clk),
    .test_mode (test_mode),
    .wr_en     (rxb_wr_en),
    .wr_addr   (rxb_wr_addr),
    .wr_data   (rxb_wr_flag),
    .rd_en     (rxb_rd_en),
    .rd_addr   (rxb_rd_addr),
    .rd_data   (rxb_rd_flag_raw)
  );

  // crossing the die: receive buffer data is registered at the macros, two cycles after the grant
  always_ff @(posedge core_clk) begin
    rxb_rd_data <= rxb_rd_data_raw;
    rxb_rd_flag <= rxb_rd_flag_raw;
  end

  sfb_sram_1p_256x48 u_rtb_lo (
    .clk       (core_clk),
    .test_mode (test_mode),
    .en        (rtb_en),
    .we        (rtb_we),
    .addr      (rtb_addr),
    .wr_data   (rtb_wr_data[47:0]),
    .rd_data   (rtb_rd_data[47:0])
  );

  sfb_sram_1p_256x48 u_rtb_hi (
    .clk       (core_clk),
    .test_mode (test_mode),
    .en        (rtb_en),
    .we        (rtb_we),
    .addr      (rtb_addr),
    .wr_data   (rtb_wr_data[95:48]),
    .rd_data   (rtb_rd_data[95:48])
  );

  sfb_sram_2p_256x32 u_rob_lo (
    .clk       (core_clk),
    .test_mode (test_mode),
    .wr_en     (rob_wr_en),
    .wr_addr   (rob_wr_addr),
    .wr_data   (rob_wr_data[31:0]),
    .rd_en     (rob_rd_en),
    .rd_addr   (rob_rd_addr),
    .rd_data   (rob_rd_data[31:0])
  );

  sfb_sram_2p_256x32 u_rob_hi (
    .clk       (core_clk),
    .test_mode (test_mode),
    .wr_en     (rob_wr_en),
    .wr_addr   (rob_wr_addr),
    .wr_data   (rob_wr_data[63:32]),
    .rd_en     (rob_rd_en),
    .rd_addr   (rob_rd_addr),
    .rd_data   (rob_rd_data[63:32])
  );

endmodule
