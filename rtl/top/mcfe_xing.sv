module mcfe_xing
  import mcfe_pkg::*;
#(
  localparam int CW_BITS = 1 + SIDE_BITS + CR_WORD_BITS
) (
  input  logic                       clk_link,
  input  logic                       clk_ch,
  input  logic                       rst_link_n,
  input  logic                       rst_ch_n,
  input  logic                       scan_en,

  // route, link clock
  input  logic                       rt_valid,
  output logic                       rt_ready,
  input  logic [DQ_DESC_BITS-1:0]    rt_desc,
  input  logic [LINE_BITS-1:0]       rt_line,

  // response packer, link clock
  output logic                       xr_valid,
  input  logic                       xr_ready,
  output logic                       xr_write,
  output logic [TAG_BITS-1:0]        xr_tag,
  output logic                       xr_poison,
  output logic [SLOT_INDEX_BITS-1:0] xr_slot,
  output logic [5:0]                 xr_credit,
  output logic                       xr_chan_reset,
  input  logic                       tx_rb_ren,
  input  logic [5:0]                 tx_rb_raddr,
  output logic [255:0]               xr_rb_rdata,
  input  logic                       tx_rb_free,
  input  logic [SLOT_INDEX_BITS-1:0] tx_rb_free_slot,

  // partition, channel clock
  output logic                       dq_valid,
  input  logic                       dq_ready,
  output logic [DQ_DESC_BITS-1:0]    dq_desc,
  output logic                       dq_flush,
  input  logic                       wb_ren,
  input  logic [5:0]                 wb_raddr,
  output logic [255:0]               wb_rdata,
  input  logic                       rb_we,
  input  logic [5:0]                 rb_waddr,
  input  logic [255:0]               rb_wdata,
  input  logic                       rb_side_we,
  input  logic [SLOT_INDEX_BITS-1:0] rb_side_slot,
  input  logic [SIDE_BITS-1:0]       rb_side_tag,
  output logic                       rb_free_valid,
  output logic [SLOT_INDEX_BITS-1:0] rb_free_slot,
  input  logic                       cr_valid,
  input  logic [CR_WORD_BITS-1:0]    cr_word,
  output logic                       cr_ready,
  input  logic                       cr_flush_done
);

  // resets, synchronized into both clocks
  logic link_own_rst;
  logic chan_rst_at_link;
  logic chan_own_rst;
  logic link_rst_at_chan;
  logic link_half_rst;
  logic chan_half_rst;
  logic chan_half_rst_at_link;
  logic link_half_rst_at_chan;

  mcfe_reset_sync u_link_reset (
    .clk     (clk_link),
    .rst_n_in(rst_link_n),
    .rst     (link_own_rst)
  );

  mcfe_reset_sync u_chan_reset_at_link (
    .clk     (clk_link),
    .rst_n_in(rst_ch_n),
    .rst     (chan_rst_at_link)
  );

  mcfe_reset_sync u_chan_reset (
    .clk     (clk_ch),
    .rst_n_in(rst_ch_n),
    .rst     (chan_own_rst)
  );

  mcfe_reset_sync u_link_reset_at_chan (
    .clk     (clk_ch),
    .rst_n_in(rst_link_n),
    .rst     (link_rst_at_chan)
  );

  always_ff @(posedge clk_link) begin
    link_half_rst <= link_own_rst || chan_rst_at_link;
  end

  always_ff @(posedge clk_ch) begin
    chan_half_rst <= chan_own_rst || link_rst_at_chan;
  end

  mcfe_sync u_sync_chan_half (
    .clk(clk_link),
    .d  (chan_half_rst),
    .q  (chan_half_rst_at_link)
  );

  mcfe_sync u_sync_link_half (
    .clk(clk_ch),
    .d  (link_half_rst),
    .q  (link_half_rst_at_chan)
  );

  // link half
  logic                       flush_wait;
  logic                       spare_valid;
  logic [SLOT_INDEX_BITS-1:0] spare_slot;
  logic                       spare_take;
  logic                       release_valid;
  logic [SLOT_INDEX_BITS-1:0] release_slot;
  logic [3:0]                 desc_free;
  logic                       desc_write;
  logic [DQ_DESC_BITS-1:0]    desc_word_in;
  logic                       wbuf_we;
  logic [5:0]                 wbuf_waddr;
  logic [255:0]               wbuf_wdata;
  logic                       cw_valid;
  logic [CW_BITS-1:0]         cw_word;
  logic                       cw_take;

  mcfe_xing_band u_band (
    .clk_link   (clk_link),
    .rst_link   (link_own_rst),
    .hold       (link_half_rst || flush_wait),
    .scan_en    (scan_en),
    .rt_valid   (rt_valid),
    .rt_ready   (rt_ready),
    .rt_desc    (rt_desc),
    .rt_line    (rt_line),
    .spare_valid(spare_valid),
    .spare_slot (spare_slot),
    .spare_take (spare_take),
    .dq_free    (desc_free),
    .dq_write   (desc_write),
    .dq_word    (desc_word_in),
    .wb_we      (wbuf_we),
    .wb_waddr   (wbuf_waddr),
    .wb_wdata   (wbuf_wdata)
  );

  mcfe_xing_slots u_slots (
    .clk_link     (clk_link),
    .rst          (link_half_rst),
    .take         (spare_take),
    .release_valid(release_valid),
    .release_slot (release_slot),
    .spare_valid  (spare_valid),
    .spare_slot   (spare_slot)
  );

  mcfe_xing_response u_response (
    .clk_link     (clk_link),
    .rst_link     (link_own_rst),
    .rst_half     (link_half_rst),
    .cw_valid     (cw_valid),
    .cw_word      (cw_word),
    .cw_take      (cw_take),
    .dq_write     (desc_write),
    .xr_valid     (xr_valid),
    .xr_ready     (xr_ready),
    .xr_write     (xr_write),
    .xr_tag       (xr_tag),
    .xr_poison    (xr_poison),
    .xr_slot      (xr_slot),
    .xr_credit    (xr_credit),
    .xr_chan_reset(xr_chan_reset),
    .release_valid(release_valid),
    .release_slot (release_slot),
    .flush_wait   (flush_wait)
  );

  // crossings
  logic                       desc_valid;
  logic [DQ_DESC_BITS-1:0]    desc_word_out;
  logic                       desc_take;
  logic                       cw_write;
  logic [CW_BITS-1:0]         cw_data;
  logic [SLOT_INDEX_BITS-1:0] side_slot;
  logic [SIDE_BITS-1:0]       side_tag;
  logic [3:0]                 cw_free;
  logic [3:0]                 free_room;
  logic                       free_valid;
  logic [SLOT_INDEX_BITS-1:0] free_slot;
  logic                       free_take;
  logic                       flush_wait_at_chan;

  mcfe_async_fifo #(
    .WIDTH(DQ_DESC_BITS),
    .DEPTH(8)
  ) u_desc_fifo (
    .scan_en    (scan_en),
    .wr_clk     (clk_link),
    .wr_rst     (link_half_rst),
    .wr_peer_rst(chan_half_rst_at_link),
    .wr_en      (desc_write),
    .wr_data    (desc_word_in),
    .wr_free    (desc_free),
    .rd_clk     (clk_ch),
    .rd_rst     (chan_half_rst),
    .rd_peer_rst(link_half_rst_at_chan),
    .rd_valid   (desc_valid),
    .rd_data    (desc_word_out),
    .rd_ready   (desc_take)
  );

  mcfe_async_fifo #(
    .WIDTH(CW_BITS),
    .DEPTH(8)
  ) u_completion_fifo (
    .scan_en    (scan_en),
    .wr_clk     (clk_ch),
    .wr_rst     (chan_half_rst),
    .wr_peer_rst(link_half_rst_at_chan),
    .wr_en      (cw_write),
    .wr_data    (cw_data),
    .wr_free    (cw_free),
    .rd_clk     (clk_link),
    .rd_rst     (link_half_rst),
    .rd_peer_rst(chan_half_rst_at_link),
    .rd_valid   (cw_valid),
    .rd_data    (cw_word),
    .rd_ready   (cw_take)
  );

  // eight entries never fill, because a free follows two buffer reads
  mcfe_async_fifo #(
    .WIDTH(SLOT_INDEX_BITS),
    .DEPTH(8)
  ) u_free_fifo (
    .scan_en    (scan_en),
    .wr_clk     (clk_link),
    .wr_rst     (link_half_rst),
    .wr_peer_rst(chan_half_rst_at_link),
    .wr_en      (tx_rb_free && free_room != 4'd0),
    .wr_data    (tx_rb_free_slot),
    .wr_free    (free_room),
    .rd_clk     (clk_ch),
    .rd_rst     (chan_half_rst),
    .rd_peer_rst(link_half_rst_at_chan),
    .rd_valid   (free_valid),
    .rd_data    (free_slot),
    .rd_ready   (free_take)
  );

  mcfe_sync u_sync_flush (
    .clk(clk_ch),
    .d  (flush_wait),
    .q  (flush_wait_at_chan)
  );

  // channel half
  mcfe_xing_chan u_chan (
    .clk_ch       (clk_ch),
    .rst_half     (chan_half_rst),
    .link_reset   (link_rst_at_chan),
    .flush_wait   (flush_wait_at_chan),
    .desc_valid   (desc_valid),
    .desc_word    (desc_word_out),
    .desc_take    (desc_take),
    .dq_valid     (dq_valid),
    .dq_ready     (dq_ready),
    .dq_desc      (dq_desc),
    .dq_flush     (dq_flush),
    .cr_valid     (cr_valid),
    .cr_word      (cr_word),
    .cr_ready     (cr_ready),
    .cr_flush_done(cr_flush_done),
    .cw_write     (cw_write),
    .cw_data      (cw_data),
    .side_slot    (side_slot),
    .side_tag     (side_tag),
    .cw_free      (cw_free),
    .free_valid   (free_valid),
    .free_slot    (free_slot),
    .free_take    (free_take),
    .rb_free_valid(rb_free_valid),
    .rb_free_slot (rb_free_slot)
  );

  mcfe_xing_side u_side (
    .clk_ch    (clk_ch),
    .scan_en   (scan_en),
    .write     (rb_side_we),
    .write_slot(rb_side_slot),
    .write_tag (rb_side_tag),
    .read_slot (side_slot),
    .read_tag  (side_tag)
  );

  // line buffers
  mcfe_xing_buffer u_write_buffer (
    .wclk (clk_link),
    .we   (wbuf_we),
    .waddr(wbuf_waddr),
    .wdata(wbuf_wdata),
    .rclk (clk_ch),
    .re   (wb_ren),
    .raddr(wb_raddr),
    .rdata(wb_rdata)
  );

  // row 0 is read as the packer takes the read, unless the packer drives the port
  logic       rb_read;
  logic [5:0] rb_raddr;

  assign rb_read = tx_rb_ren || (xr_valid && xr_ready && !xr_write);
  assign rb_raddr = tx_rb_ren ? tx_rb_raddr : {xr_slot, 1'b0};

  mcfe_xing_buffer u_read_buffer (
    .wclk (clk_ch),
    .we   (rb_we),
    .waddr(rb_waddr),
    .wdata(rb_wdata),
    .rclk (clk_link),
    .re   (rb_read),
    .raddr(rb_raddr),
    .rdata(xr_rb_rdata)
  );

endmodule
