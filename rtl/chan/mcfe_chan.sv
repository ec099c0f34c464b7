module mcfe_chan
  import mcfe_pkg::*;
#(
  parameter int QUEUE_DEPTH = 48
) (
  input  logic                       clk_ch,
  input  logic                       clk_ring,
  input  logic                       rst_ch_n,
  input  logic                       rst_ring_n,

  input  logic                       dq_valid,
  output logic                       dq_ready,
  input  logic [DQ_DESC_BITS-1:0]    dq_desc,
  input  logic                       dq_flush,

  output logic                       wb_ren,
  output logic [5:0]                 wb_raddr,
  input  logic [255:0]               wb_rdata,
  output logic                       rb_we,
  output logic [5:0]                 rb_waddr,
  output logic [255:0]               rb_wdata,
  output logic                       rb_side_we,
  output logic [SLOT_INDEX_BITS-1:0] rb_side_slot,
  output logic [TAG_BITS-1:0]        rb_side_tag,
  input  logic                       rb_free_valid,
  input  logic [SLOT_INDEX_BITS-1:0] rb_free_slot,

  output logic                       cr_valid,
  output logic [CR_WORD_BITS-1:0]    cr_word,
  input  logic                       cr_ready,
  output logic                       cr_flush_done,

  output logic                       mc_req_valid,
  input  logic                       mc_req_ready,
  output logic [MC_DESC_BITS-1:0]    mc_req_desc,
  output logic                       mc_wd_valid,
  input  logic                       mc_wd_ready,
  output logic [255:0]               mc_wd_data,
  output logic                       mc_wd_last,
  input  logic                       mc_rd_valid,
  output logic                       mc_rd_ready,
  input  logic [255:0]               mc_rd_data,
  input  logic [SLOT_INDEX_BITS-1:0] mc_rd_tag,
  input  logic                       mc_rd_last,
  input  logic                       mc_rd_poison,

  input  logic                       ring_in_valid,
  input  logic [RING_BITS-1:0]       ring_in_data,
  output logic                       ring_out_valid,
  output logic [RING_BITS-1:0]       ring_out_data,

  input  logic                       scan_en,
  input  logic [CHAN_CHAINS-1:0]     scan_in,
  output logic [CHAN_CHAINS-1:0]     scan_out
);

  localparam int INDEX_BITS = $clog2(QUEUE_DEPTH);
  localparam int LEVEL_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int BANKS = 1 << BANK_BITS;

  // chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic rst_ch;
  logic rst_ring;

  mcfe_reset_sync u_rst_ch (
    .clk     (clk_ch),
    .rst_n_in(rst_ch_n),
    .rst     (rst_ch)
  );

  mcfe_reset_sync u_rst_ring (
    .clk     (clk_ring),
    .rst_n_in(rst_ring_n),
    .rst     (rst_ring)
  );

  // intake
  logic                       flush;
  logic                       in_valid;
  logic [DQ_DESC_BITS-1:0]    in_desc;
  logic [BANKS-1:0]           in_bank_select;
  logic                       prefetch_valid;
  logic [SLOT_INDEX_BITS-1:0] prefetch_slot;
  logic [LEVEL_BITS-1:0]      queue_level;

  mcfe_chan_intake #(
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_intake (
    .clk           (clk_ch),
    .rst           (rst_ch),
    .dq_valid      (dq_valid),
    .dq_ready      (dq_ready),
    .dq_desc       (dq_desc),
    .dq_flush      (dq_flush),
    .flush         (flush),
    .queue_level   (queue_level),
    .in_valid      (in_valid),
    .in_desc       (in_desc),
    .in_bank_select(in_bank_select),
    .prefetch_valid(prefetch_valid),
    .prefetch_slot (prefetch_slot)
  );

  // open rows
  logic                 open_valid;
  logic [BANK_BITS-1:0] open_bank;
  logic [ROW_BITS-1:0]  open_row;
  logic                 in_row_hit;

  mcfe_bank_table u_bank_table (
    .clk               (clk_ch),
    .rst               (rst_ch),
    .scan_en           (scan_en),
    .open_valid        (open_valid),
    .open_bank         (open_bank),
    .open_row          (open_row),
    .lookup_bank_select(in_bank_select),
    .lookup_bank       (in_desc[DQ_BANK_LSB +: BANK_BITS]),
    .lookup_row        (in_desc[DQ_ROW_LSB +: ROW_BITS]),
    .lookup_hit        (in_row_hit)
  );

  // scheduler
  logic [QUEUE_DEPTH-1:0]             eligible;
  logic [QUEUE_DEPTH-1:0]             is_write;
  logic [QUEUE_DEPTH-1:0]             row_hit;
  logic [QUEUE_DEPTH*QUEUE_DEPTH-1:0] older;
  logic [QUEUE_DEPTH-1:0]             grant;
  logic                               grant_valid;
  logic                               release_valid;
  logic [INDEX_BITS-1:0]              release_index;
  logic [DQ_DESC_BITS-1:0]            picked_desc;
  logic                               queue_empty;
  logic [QUEUE_DEPTH-1:0]             oldest_ready;
  logic                               grant_is_oldest;
  logic                               read_pick_enable;
  logic                               write_pick_enable;
  logic [4:0]                         starve_limit;

  mcfe_sched_queue #(
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_queue (
    .clk          (clk_ch),
    .rst          (rst_ch),
    .scan_en      (scan_en),
    .flush        (flush),
    .in_valid     (in_valid),
    .in_desc      (in_desc),
    .in_row_hit   (in_row_hit),
    .grant          (grant),
    .oldest_ready   (oldest_ready),
    .grant_is_oldest(grant_is_oldest),
    .release_valid(release_valid),
    .release_index(release_index),
    .eligible     (eligible),
    .is_write     (is_write),
    .row_hit      (row_hit),
    .older        (older),
    .picked_desc  (picked_desc),
    .open_valid   (open_valid),
    .open_bank    (open_bank),
    .open_row     (open_row),
    .level        (queue_level),
    .empty        (queue_empty)
  );

  mcfe_sched_pick #(
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_pick (
    .clk         (clk_ch),
    .rst         (rst_ch),
    .eligible    (eligible),
    .is_write    (is_write),
    .row_hit     (row_hit),
    .older       (older),
    .read_enable (read_pick_enable),
    .write_enable(write_pick_enable),
    .starve_limit(starve_limit),
    .grant       (grant),
    .grant_valid (grant_valid),
    .oldest_ready(oldest_ready),
    .grant_is_oldest(grant_is_oldest)
  );

  // east port, write data and read return
  logic                       write_done_valid;
  logic [SLOT_INDEX_BITS-1:0] write_done_slot;
  logic [TAG_BITS-1:0]        write_done_tag;
  logic                       write_done_room;
  logic                       read_ready_valid;
  logic [SLOT_INDEX_BITS-1:0] read_ready_slot;
  logic                       read_ready_poison;
  logic                       read_ready_room;
  logic                       dropped_beat;
  logic                       issue_idle;

  mcfe_chan_issue u_issue (
    .clk              (clk_ch),
    .rst              (rst_ch),
    .scan_en          (scan_en),
    .flush            (flush),
    .flush_next       (dq_flush),
    .pick_valid       (release_valid),
    .pick_desc        (picked_desc),
    .read_pick_enable (read_pick_enable),
    .write_pick_enable(write_pick_enable),
    .prefetch_valid   (prefetch_valid),
    .prefetch_slot    (prefetch_slot),
    .mc_req_valid     (mc_req_valid),
    .mc_req_ready     (mc_req_ready),
    .mc_req_desc      (mc_req_desc),
    .mc_wd_valid      (mc_wd_valid),
    .mc_wd_ready      (mc_wd_ready),
    .mc_wd_data       (mc_wd_data),
    .mc_wd_last       (mc_wd_last),
    .mc_rd_valid      (mc_rd_valid),
    .mc_rd_ready      (mc_rd_ready),
    .mc_rd_data       (mc_rd_data),
    .mc_rd_tag        (mc_rd_tag),
    .mc_rd_last       (mc_rd_last),
    .mc_rd_poison     (mc_rd_poison),
    .wb_ren           (wb_ren),
    .wb_raddr         (wb_raddr),
    .wb_rdata         (wb_rdata),
    .rb_we            (rb_we),
    .rb_waddr         (rb_waddr),
    .rb_wdata         (rb_wdata),
    .rb_side_we       (rb_side_we),
    .rb_side_slot     (rb_side_slot),
    .rb_side_tag      (rb_side_tag),
    .rb_free_valid    (rb_free_valid),
    .rb_free_slot     (rb_free_slot),
    .write_done_valid (write_done_valid),
    .write_done_slot  (write_done_slot),
    .write_done_tag   (write_done_tag),
    .write_done_room  (write_done_room),
    .read_ready_valid (read_ready_valid),
    .read_ready_slot  (read_ready_slot),
    .read_ready_poison(read_ready_poison),
    .read_ready_room  (read_ready_room),
    .dropped_beat     (dropped_beat),
    .idle             (issue_idle)
  );

  // release, completions and flush
  logic [15:0] dropped_reads;

  mcfe_chan_release #(
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_release (
    .clk              (clk_ch),
    .rst              (rst_ch),
    .dq_flush         (dq_flush),
    .flush            (flush),
    .intake_empty     (!in_valid),
    .queue_empty      (queue_empty),
    .issue_idle       (issue_idle),
    .cr_flush_done    (cr_flush_done),
    .grant            (grant),
    .grant_valid      (grant_valid),
    .release_valid    (release_valid),
    .release_index    (release_index),
    .write_done_valid (write_done_valid),
    .write_done_slot  (write_done_slot),
    .write_done_tag   (write_done_tag),
    .write_done_room  (write_done_room),
    .read_ready_valid (read_ready_valid),
    .read_ready_slot  (read_ready_slot),
    .read_ready_poison(read_ready_poison),
    .read_ready_room  (read_ready_room),
    .dropped_beat     (dropped_beat),
    .dropped_reads    (dropped_reads),
    .cr_valid         (cr_valid),
    .cr_word          (cr_word),
    .cr_ready         (cr_ready)
  );

  // registers on the ring
  logic        tgt_valid;
  logic        tgt_write;
  logic [11:0] tgt_addr;
  logic [31:0] tgt_wdata;
  logic        tgt_done;
  logic [31:0] tgt_rdata;

  mcfe_ring_node u_ring_node (
    .clk_ring      (clk_ring),
    .rst_ring      (rst_ring),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .clk_target    (clk_ch),
    .rst_target    (rst_ch),
    .tgt_valid     (tgt_valid),
    .tgt_write     (tgt_write),
    .tgt_addr      (tgt_addr),
    .tgt_wdata     (tgt_wdata),
    .tgt_done      (tgt_done),
    .tgt_rdata     (tgt_rdata)
  );

  localparam logic [11:0] REG_SCHED_CTRL = 12'h000;
  localparam logic [11:0] REG_DROPPED_READS = 12'h004;
  localparam logic [11:0] REG_QUEUE_LEVEL = 12'h008;

  always_ff @(posedge clk_ch) begin
    if (rst_ch) begin
      starve_limit <= 5'd16;
    end else if (tgt_valid && tgt_write && tgt_addr == REG_SCHED_CTRL) begin
      starve_limit <= tgt_wdata[4:0];
    end
  end

  always_ff @(posedge clk_ch) begin
    if (rst_ch) begin
      tgt_done <= 1'b0;
      tgt_rdata <= '0;
    end else begin
      tgt_done <= tgt_valid;
      case (tgt_addr)
        REG_SCHED_CTRL: tgt_rdata <= 32'(starve_limit);
        REG_DROPPED_READS: tgt_rdata <= 32'(dropped_reads);
        REG_QUEUE_LEVEL: tgt_rdata <= 32'(queue_level);
        default: tgt_rdata <= '0;
      endcase
    end
  end

endmodule
