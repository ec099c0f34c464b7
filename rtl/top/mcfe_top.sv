module mcfe_top
  import mcfe_pkg::*;
(
  input  logic                       clk_link,
  input  logic                       clk_ch0,
  input  logic                       clk_ch1,
  input  logic                       clk_ch2,
  input  logic                       clk_ch3,
  input  logic                       clk_ring,
  input  logic                       rst_link_n,
  input  logic                       rst_ch0_n,
  input  logic                       rst_ch1_n,
  input  logic                       rst_ch2_n,
  input  logic                       rst_ch3_n,
  input  logic                       rst_ring_n,

  // request and response flits, clk_link
  input  logic                       lnk_rx_valid,
  output logic                       lnk_rx_ready,
  input  logic                       lnk_rx_sof,
  input  logic [FLIT_BEAT_BITS-1:0]  lnk_rx_data,
  output logic                       lnk_tx_valid,
  input  logic                       lnk_tx_ready,
  output logic                       lnk_tx_sof,
  output logic [FLIT_BEAT_BITS-1:0]  lnk_tx_data,

  // controller port 0, clk_ch0
  output logic                       ch0_req_valid,
  input  logic                       ch0_req_ready,
  output logic [MC_DESC_BITS-1:0]    ch0_req_desc,
  output logic                       ch0_wd_valid,
  input  logic                       ch0_wd_ready,
  output logic [255:0]               ch0_wd_data,
  output logic                       ch0_wd_last,
  input  logic                       ch0_rd_valid,
  output logic                       ch0_rd_ready,
  input  logic [255:0]               ch0_rd_data,
  input  logic [SLOT_INDEX_BITS-1:0] ch0_rd_tag,
  input  logic                       ch0_rd_last,
  input  logic                       ch0_rd_poison,
  // controller port 1, clk_ch1
  output logic                       ch1_req_valid,
  input  logic                       ch1_req_ready,
  output logic [MC_DESC_BITS-1:0]    ch1_req_desc,
  output logic                       ch1_wd_valid,
  input  logic                       ch1_wd_ready,
  output logic [255:0]               ch1_wd_data,
  output logic                       ch1_wd_last,
  input  logic                       ch1_rd_valid,
  output logic                       ch1_rd_ready,
  input  logic [255:0]               ch1_rd_data,
  input  logic [SLOT_INDEX_BITS-1:0] ch1_rd_tag,
  input  logic                       ch1_rd_last,
  input  logic                       ch1_rd_poison,
  // controller port 2, clk_ch2
  output logic                       ch2_req_valid,
  input  logic                       ch2_req_ready,
  output logic [MC_DESC_BITS-1:0]    ch2_req_desc,
  output logic                       ch2_wd_valid,
  input  logic                       ch2_wd_ready,
  output logic [255:0]               ch2_wd_data,
  output logic                       ch2_wd_last,
  input  logic                       ch2_rd_valid,
  output logic                       ch2_rd_ready,
  input  logic [255:0]               ch2_rd_data,
  input  logic [SLOT_INDEX_BITS-1:0] ch2_rd_tag,
  input  logic                       ch2_rd_last,
  input  logic                       ch2_rd_poison,
  // controller port 3, clk_ch3
  output logic                       ch3_req_valid,
  input  logic                       ch3_req_ready,
  output logic [MC_DESC_BITS-1:0]    ch3_req_desc,
  output logic                       ch3_wd_valid,
  input  logic                       ch3_wd_ready,
  output logic [255:0]               ch3_wd_data,
  output logic                       ch3_wd_last,
  input  logic                       ch3_rd_valid,
  output logic                       ch3_rd_ready,
  input  logic [255:0]               ch3_rd_data,
  input  logic [SLOT_INDEX_BITS-1:0] ch3_rd_tag,
  input  logic                       ch3_rd_last,
  input  logic                       ch3_rd_poison,

  // register ring, clk_ring
  input  logic                       ring_in_valid,
  input  logic [RING_BITS-1:0]       ring_in_data,
  output logic                       ring_out_valid,
  output logic [RING_BITS-1:0]       ring_out_data,

  input  logic                       scan_en,
  input  logic [SCAN_PORTS-1:0]      scan_in,
  output logic [SCAN_PORTS-1:0]      scan_out
);

  // channel ports as vectors
  logic [CHANNELS-1:0]        clk_ch;
  logic [CHANNELS-1:0]        rst_ch_n;
  logic [CHANNELS-1:0]        mc_req_valid;
  logic [CHANNELS-1:0]        mc_req_ready;
  logic [MC_DESC_BITS-1:0]    mc_req_desc [CHANNELS];
  logic [CHANNELS-1:0]        mc_wd_valid;
  logic [CHANNELS-1:0]        mc_wd_ready;
  logic [255:0]               mc_wd_data [CHANNELS];
  logic [CHANNELS-1:0]        mc_wd_last;
  logic [CHANNELS-1:0]        mc_rd_valid;
  logic [CHANNELS-1:0]        mc_rd_ready;
  logic [255:0]               mc_rd_data [CHANNELS];
  logic [SLOT_INDEX_BITS-1:0] mc_rd_tag [CHANNELS];
  logic [CHANNELS-1:0]        mc_rd_last;
  logic [CHANNELS-1:0]        mc_rd_poison;

  assign clk_ch[0] = clk_ch0;
  assign rst_ch_n[0] = rst_ch0_n;
  assign ch0_req_valid = mc_req_valid[0];
  assign mc_req_ready[0] = ch0_req_ready;
  assign ch0_req_desc = mc_req_desc[0];
  assign ch0_wd_valid = mc_wd_valid[0];
  assign mc_wd_ready[0] = ch0_wd_ready;
  assign ch0_wd_data = mc_wd_data[0];
  assign ch0_wd_last = mc_wd_last[0];
  assign mc_rd_valid[0] = ch0_rd_valid;
  assign ch0_rd_ready = mc_rd_ready[0];
  assign mc_rd_data[0] = ch0_rd_data;
  assign mc_rd_tag[0] = ch0_rd_tag;
  assign mc_rd_last[0] = ch0_rd_last;
  assign mc_rd_poison[0] = ch0_rd_poison;
  assign clk_ch[1] = clk_ch1;
  assign rst_ch_n[1] = rst_ch1_n;
  assign ch1_req_valid = mc_req_valid[1];
  assign mc_req_ready[1] = ch1_req_ready;
  assign ch1_req_desc = mc_req_desc[1];
  assign ch1_wd_valid = mc_wd_valid[1];
  assign mc_wd_ready[1] = ch1_wd_ready;
  assign ch1_wd_data = mc_wd_data[1];
  assign ch1_wd_last = mc_wd_last[1];
  assign mc_rd_valid[1] = ch1_rd_valid;
  assign ch1_rd_ready = mc_rd_ready[1];
  assign mc_rd_data[1] = ch1_rd_data;
  assign mc_rd_tag[1] = ch1_rd_tag;
  assign mc_rd_last[1] = ch1_rd_last;
  assign mc_rd_poison[1] = ch1_rd_poison;
  assign clk_ch[2] = clk_ch2;
  assign rst_ch_n[2] = rst_ch2_n;
  assign ch2_req_valid = mc_req_valid[2];
  assign mc_req_ready[2] = ch2_req_ready;
  assign ch2_req_desc = mc_req_desc[2];
  assign ch2_wd_valid = mc_wd_valid[2];
  assign mc_wd_ready[2] = ch2_wd_ready;
  assign ch2_wd_data = mc_wd_data[2];
  assign ch2_wd_last = mc_wd_last[2];
  assign mc_rd_valid[2] = ch2_rd_valid;
  assign ch2_rd_ready = mc_rd_ready[2];
  assign mc_rd_data[2] = ch2_rd_data;
  assign mc_rd_tag[2] = ch2_rd_tag;
  assign mc_rd_last[2] = ch2_rd_last;
  assign mc_rd_poison[2] = ch2_rd_poison;
  assign clk_ch[3] = clk_ch3;
  assign rst_ch_n[3] = rst_ch3_n;
  assign ch3_req_valid = mc_req_valid[3];
  assign mc_req_ready[3] = ch3_req_ready;
  assign ch3_req_desc = mc_req_desc[3];
  assign ch3_wd_valid = mc_wd_valid[3];
  assign mc_wd_ready[3] = ch3_wd_ready;
  assign ch3_wd_data = mc_wd_data[3];
  assign ch3_wd_last = mc_wd_last[3];
  assign mc_rd_valid[3] = ch3_rd_valid;
  assign ch3_rd_ready = mc_rd_ready[3];
  assign mc_rd_data[3] = ch3_rd_data;
  assign mc_rd_tag[3] = ch3_rd_tag;
  assign mc_rd_last[3] = ch3_rd_last;
  assign mc_rd_poison[3] = ch3_rd_poison;

  // resets
  logic rst_link;
  logic rst_ring;

  mcfe_reset_sync u_link_reset (
    .clk     (clk_link),
    .rst_n_in(rst_link_n),
    .rst     (rst_link)
  );

  mcfe_reset_sync u_ring_reset (
    .clk     (clk_ring),
    .rst_n_in(rst_ring_n),
    .rst     (rst_ring)
  );

  // request path
  logic                      rx_enable;
  logic                      rx_req_valid;
  logic                      rx_req_ready;
  logic [52:0]               rx_req_hdr;
  logic [LINE_BITS-1:0]      rx_req_line;
  logic [CHANNELS-1:0]       rt_valid;
  logic [CHANNELS-1:0]       rt_ready;
  logic [DQ_DESC_BITS-1:0]   rt_desc;
  logic [LINE_BITS-1:0]      rt_line;
  logic                      rg_valid;
  logic                      rg_write;
  logic [11:0]               rg_addr;
  logic [31:0]               rg_wdata;
  logic                      rg_done;
  logic [31:0]               rg_rdata;

  mcfe_flit_rx u_flit_rx (
    .clk_link    (clk_link),
    .rst_link    (rst_link),
    .scan_en     (scan_en),
    .rx_enable   (rx_enable),
    .lnk_rx_valid(lnk_rx_valid),
    .lnk_rx_ready(lnk_rx_ready),
    .lnk_rx_sof  (lnk_rx_sof),
    .lnk_rx_data (lnk_rx_data),
    .rx_req_valid(rx_req_valid),
    .rx_req_ready(rx_req_ready),
    .rx_req_hdr  (rx_req_hdr),
    .rx_req_line (rx_req_line)
  );

  mcfe_route u_route (
    .clk_link    (clk_link),
    .rst_link    (rst_link),
    .rx_req_valid(rx_req_valid),
    .rx_req_ready(rx_req_ready),
    .rx_req_hdr  (rx_req_hdr),
    .rx_req_line (rx_req_line),
    .rt_valid    (rt_valid),
    .rt_ready    (rt_ready),
    .rt_desc     (rt_desc),
    .rt_line     (rt_line),
    .rx_enable   (rx_enable),
    .rg_valid    (rg_valid),
    .rg_write    (rg_write),
    .rg_addr     (rg_addr),
    .rg_wdata    (rg_wdata),
    .rg_done     (rg_done),
    .rg_rdata    (rg_rdata)
  );

  // top ring node, hop 0
  logic                 ring_valid [CHANNELS+1];
  logic [RING_BITS-1:0] ring_data [CHANNELS+1];

  mcfe_ring_node u_ring_node (
    .clk_ring      (clk_ring),
    .rst_ring      (rst_ring),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_valid[0]),
    .ring_out_data (ring_data[0]),
    .clk_target    (clk_link),
    .rst_target    (rst_link),
    .tgt_valid     (rg_valid),
    .tgt_write     (rg_write),
    .tgt_addr      (rg_addr),
    .tgt_wdata     (rg_wdata),
    .tgt_done      (rg_done),
    .tgt_rdata     (rg_rdata)
  );

  // response path
  logic [CHANNELS-1:0]                 xr_valid;
  logic [CHANNELS-1:0]                 xr_ready;
  logic [CHANNELS-1:0]                 xr_write;
  logic [CHANNELS*TAG_BITS-1:0]        xr_tag;
  logic [CHANNELS-1:0]                 xr_poison;
  logic [CHANNELS*SLOT_INDEX_BITS-1:0] xr_slot;
  logic [CHANNELS*6-1:0]               xr_credit;
  logic [CHANNELS-1:0]                 xr_chan_reset;
  logic [CHANNELS-1:0]                 tx_rb_ren;
  logic [CHANNELS*6-1:0]               tx_rb_raddr;
  logic [CHANNELS*256-1:0]             xr_rb_rdata;
  logic [CHANNELS-1:0]                 tx_rb_free;
  logic [CHANNELS*SLOT_INDEX_BITS-1:0] tx_rb_free_slot;

  mcfe_flit_tx u_flit_tx (
    .clk_link       (clk_link),
    .rst_link       (rst_link),
    .scan_en        (scan_en),
    .lnk_tx_valid   (lnk_tx_valid),
    .lnk_tx_ready   (lnk_tx_ready),
    .lnk_tx_sof     (lnk_tx_sof),
    .lnk_tx_data    (lnk_tx_data),
    .xr_valid       (xr_valid),
    .xr_ready       (xr_ready),
    .xr_write       (xr_write),
    .xr_tag         (xr_tag),
    .xr_poison      (xr_poison),
    .xr_slot        (xr_slot),
    .xr_credit      (xr_credit),
    .xr_chan_reset  (xr_chan_reset),
    .tx_rb_ren      (tx_rb_ren),
    .tx_rb_raddr    (tx_rb_raddr),
    .xr_rb_rdata    (xr_rb_rdata),
    .tx_rb_free     (tx_rb_free),
    .tx_rb_free_slot(tx_rb_free_slot)
  );

  // channel bands
  logic                           dq_valid [CHANNELS];
  logic                           dq_ready [CHANNELS];
  logic [DQ_DESC_BITS-1:0]        dq_desc [CHANNELS];
  logic                           dq_flush [CHANNELS];
  logic                           wb_ren [CHANNELS];
  logic [5:0]                     wb_raddr [CHANNELS];
  logic [255:0]                   wb_rdata [CHANNELS];
  logic                           rb_we [CHANNELS];
  logic [5:0]                     rb_waddr [CHANNELS];
  logic [255:0]                   rb_wdata [CHANNELS];
  logic                           rb_side_we [CHANNELS];
  logic [SLOT_INDEX_BITS-1:0]     rb_side_slot [CHANNELS];
  logic [TAG_BITS-1:0]            rb_side_tag [CHANNELS];
  logic                           rb_free_valid [CHANNELS];
  logic [SLOT_INDEX_BITS-1:0]     rb_free_slot [CHANNELS];
  logic                           cr_valid [CHANNELS];
  logic [CR_WORD_BITS-1:0]        cr_word [CHANNELS];
  logic                           cr_ready [CHANNELS];
  logic                           cr_flush_done [CHANNELS];

  for (genvar n = 0; n < CHANNELS; n++) begin : g_band
    mcfe_xing u_xing (
      .clk_link       (clk_link),
      .clk_ch         (clk_ch[n]),
      .rst_link_n     (rst_link_n),
      .rst_ch_n       (rst_ch_n[n]),
      .scan_en        (scan_en),
      .rt_valid       (rt_valid[n]),
      .rt_ready       (rt_ready[n]),
      .rt_desc        (rt_desc),
      .rt_line        (rt_line),
      .xr_valid       (xr_valid[n]),
      .xr_ready       (xr_ready[n]),
      .xr_write       (xr_write[n]),
      .xr_tag         (xr_tag[TAG_BITS*n +: TAG_BITS]),
      .xr_poison      (xr_poison[n]),
      .xr_slot        (xr_slot[SLOT_INDEX_BITS*n +: SLOT_INDEX_BITS]),
      .xr_credit      (xr_credit[6*n +: 6]),
      .xr_chan_reset  (xr_chan_reset[n]),
      .tx_rb_ren      (tx_rb_ren[n]),
      .tx_rb_raddr    (tx_rb_raddr[6*n +: 6]),
      .xr_rb_rdata    (xr_rb_rdata[256*n +: 256]),
      .tx_rb_free     (tx_rb_free[n]),
      .tx_rb_free_slot(tx_rb_free_slot[SLOT_INDEX_BITS*n +: SLOT_INDEX_BITS]),
      .dq_valid       (dq_valid[n]),
      .dq_ready       (dq_ready[n]),
      .dq_desc        (dq_desc[n]),
      .dq_flush       (dq_flush[n]),
      .wb_ren         (wb_ren[n]),
      .wb_raddr       (wb_raddr[n]),
      .wb_rdata       (wb_rdata[n]),
      .rb_we          (rb_we[n]),
      .rb_waddr       (rb_waddr[n]),
      .rb_wdata       (rb_wdata[n]),
      .rb_side_we     (rb_side_we[n]),
      .rb_side_slot   (rb_side_slot[n]),
      .rb_side_tag    (rb_side_tag[n]),
      .rb_free_valid  (rb_free_valid[n]),
      .rb_free_slot   (rb_free_slot[n]),
      .cr_valid       (cr_valid[n]),
      .cr_word        (cr_word[n]),
      .cr_ready       (cr_ready[n]),
      .cr_flush_done  (cr_flush_done[n])
    );
  end

  // hardened partitions
  mcfe_chan u_chan0 (
    .clk_ch        (clk_ch[0]),
    .clk_ring      (clk_ring),
    .rst_ch_n      (rst_ch_n[0]),
    .rst_ring_n    (rst_ring_n),
    .dq_valid      (dq_valid[0]),
    .dq_ready      (dq_ready[0]),
    .dq_desc       (dq_desc[0]),
    .dq_flush      (dq_flush[0]),
    .wb_ren        (wb_ren[0]),
    .wb_raddr      (wb_raddr[0]),
    .wb_rdata      (wb_rdata[0]),
    .rb_we         (rb_we[0]),
    .rb_waddr      (rb_waddr[0]),
    .rb_wdata      (rb_wdata[0]),
    .rb_side_we    (rb_side_we[0]),
    .rb_side_slot  (rb_side_slot[0]),
    .rb_side_tag   (rb_side_tag[0]),
    .rb_free_valid (rb_free_valid[0]),
    .rb_free_slot  (rb_free_slot[0]),
    .cr_valid      (cr_valid[0]),
    .cr_word       (cr_word[0]),
    .cr_ready      (cr_ready[0]),
    .cr_flush_done (cr_flush_done[0]),
    .mc_req_valid  (mc_req_valid[0]),
    .mc_req_ready  (mc_req_ready[0]),
    .mc_req_desc   (mc_req_desc[0]),
    .mc_wd_valid   (mc_wd_valid[0]),
    .mc_wd_ready   (mc_wd_ready[0]),
    .mc_wd_data    (mc_wd_data[0]),
    .mc_wd_last    (mc_wd_last[0]),
    .mc_rd_valid   (mc_rd_valid[0]),
    .mc_rd_ready   (mc_rd_ready[0]),
    .mc_rd_data    (mc_rd_data[0]),
    .mc_rd_tag     (mc_rd_tag[0]),
    .mc_rd_last    (mc_rd_last[0]),
    .mc_rd_poison  (mc_rd_poison[0]),
    .ring_in_valid (ring_valid[0]),
    .ring_in_data  (ring_data[0]),
    .ring_out_valid(ring_valid[1]),
    .ring_out_data (ring_data[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  mcfe_chan u_chan1 (
    .clk_ch        (clk_ch[1]),
    .clk_ring      (clk_ring),
    .rst_ch_n      (rst_ch_n[1]),
    .rst_ring_n    (rst_ring_n),
    .dq_valid      (dq_valid[1]),
    .dq_ready      (dq_ready[1]),
    .dq_desc       (dq_desc[1]),
    .dq_flush      (dq_flush[1]),
    .wb_ren        (wb_ren[1]),
    .wb_raddr      (wb_raddr[1]),
    .wb_rdata      (wb_rdata[1]),
    .rb_we         (rb_we[1]),
    .rb_waddr      (rb_waddr[1]),
    .rb_wdata      (rb_wdata[1]),
    .rb_side_we    (rb_side_we[1]),
    .rb_side_slot  (rb_side_slot[1]),
    .rb_side_tag   (rb_side_tag[1]),
    .rb_free_valid (rb_free_valid[1]),
    .rb_free_slot  (rb_free_slot[1]),
    .cr_valid      (cr_valid[1]),
    .cr_word       (cr_word[1]),
    .cr_ready      (cr_ready[1]),
    .cr_flush_done (cr_flush_done[1]),
    .mc_req_valid  (mc_req_valid[1]),
    .mc_req_ready  (mc_req_ready[1]),
    .mc_req_desc   (mc_req_desc[1]),
    .mc_wd_valid   (mc_wd_valid[1]),
    .mc_wd_ready   (mc_wd_ready[1]),
    .mc_wd_data    (mc_wd_data[1]),
    .mc_wd_last    (mc_wd_last[1]),
    .mc_rd_valid   (mc_rd_valid[1]),
    .mc_rd_ready   (mc_rd_ready[1]),
    .mc_rd_data    (mc_rd_data[1]),
    .mc_rd_tag     (mc_rd_tag[1]),
    .mc_rd_last    (mc_rd_last[1]),
    .mc_rd_poison  (mc_rd_poison[1]),
    .ring_in_valid (ring_valid[1]),
    .ring_in_data  (ring_data[1]),
    .ring_out_valid(ring_valid[2]),
    .ring_out_data (ring_data[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  mcfe_chan u_chan2 (
    .clk_ch        (clk_ch[2]),
    .clk_ring      (clk_ring),
    .rst_ch_n      (rst_ch_n[2]),
    .rst_ring_n    (rst_ring_n),
    .dq_valid      (dq_valid[2]),
    .dq_ready      (dq_ready[2]),
    .dq_desc       (dq_desc[2]),
    .dq_flush      (dq_flush[2]),
    .wb_ren        (wb_ren[2]),
    .wb_raddr      (wb_raddr[2]),
    .wb_rdata      (wb_rdata[2]),
    .rb_we         (rb_we[2]),
    .rb_waddr      (rb_waddr[2]),
    .rb_wdata      (rb_wdata[2]),
    .rb_side_we    (rb_side_we[2]),
    .rb_side_slot  (rb_side_slot[2]),
    .rb_side_tag   (rb_side_tag[2]),
    .rb_free_valid (rb_free_valid[2]),
    .rb_free_slot  (rb_free_slot[2]),
    .cr_valid      (cr_valid[2]),
    .cr_word       (cr_word[2]),
    .cr_ready      (cr_ready[2]),
    .cr_flush_done (cr_flush_done[2]),
    .mc_req_valid  (mc_req_valid[2]),
    .mc_req_ready  (mc_req_ready[2]),
    .mc_req_desc   (mc_req_desc[2]),
    .mc_wd_valid   (mc_wd_valid[2]),
    .mc_wd_ready   (mc_wd_ready[2]),
    .mc_wd_data    (mc_wd_data[2]),
    .mc_wd_last    (mc_wd_last[2]),
    .mc_rd_valid   (mc_rd_valid[2]),
    .mc_rd_ready   (mc_rd_ready[2]),
    .mc_rd_data    (mc_rd_data[2]),
    .mc_rd_tag     (mc_rd_tag[2]),
    .mc_rd_last    (mc_rd_last[2]),
    .mc_rd_poison  (mc_rd_poison[2]),
    .ring_in_valid (ring_valid[2]),
    .ring_in_data  (ring_data[2]),
    .ring_out_valid(ring_valid[3]),
    .ring_out_data (ring_data[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  mcfe_chan u_chan3 (
    .clk_ch        (clk_ch[3]),
    .clk_ring      (clk_ring),
    .rst_ch_n      (rst_ch_n[3]),
    .rst_ring_n    (rst_ring_n),
    .dq_valid      (dq_valid[3]),
    .dq_ready      (dq_ready[3]),
    .dq_desc       (dq_desc[3]),
    .dq_flush      (dq_flush[3]),
    .wb_ren        (wb_ren[3]),
    .wb_raddr      (wb_raddr[3]),
    .wb_rdata      (wb_rdata[3]),
    .rb_we         (rb_we[3]),
    .rb_waddr      (rb_waddr[3]),
    .rb_wdata      (rb_wdata[3]),
    .rb_side_we    (rb_side_we[3]),
    .rb_side_slot  (rb_side_slot[3]),
    .rb_side_tag   (rb_side_tag[3]),
    .rb_free_valid (rb_free_valid[3]),
    .rb_free_slot  (rb_free_slot[3]),
    .cr_valid      (cr_valid[3]),
    .cr_word       (cr_word[3]),
    .cr_ready      (cr_ready[3]),
    .cr_flush_done (cr_flush_done[3]),
    .mc_req_valid  (mc_req_valid[3]),
    .mc_req_ready  (mc_req_ready[3]),
    .mc_req_desc   (mc_req_desc[3]),
    .mc_wd_valid   (mc_wd_valid[3]),
    .mc_wd_ready   (mc_wd_ready[3]),
    .mc_wd_data    (mc_wd_data[3]),
    .mc_wd_last    (mc_wd_last[3]),
    .mc_rd_valid   (mc_rd_valid[3]),
    .mc_rd_ready   (mc_rd_ready[3]),
    .mc_rd_data    (mc_rd_data[3]),
    .mc_rd_tag     (mc_rd_tag[3]),
    .mc_rd_last    (mc_rd_last[3]),
    .mc_rd_poison  (mc_rd_poison[3]),
    .ring_in_valid (ring_valid[3]),
    .ring_in_data  (ring_data[3]),
    .ring_out_valid(ring_valid[4]),
    .ring_out_data (ring_data[4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16])
  );

  assign ring_out_valid = ring_valid[CHANNELS];
  assign ring_out_data = ring_data[CHANNELS];

  // top scan chains are stitched after placement
  assign scan_out[TOP_CHAINS-1:0] = '0;

endmodule
