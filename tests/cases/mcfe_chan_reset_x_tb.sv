`timescale 1ns / 1ps

module mcfe_chan_reset_x_tb;
  import mcfe_pkg::*;

  localparam real CH_NS = 1.176;
  localparam real RING_NS = 10.0;
  localparam real RESET_NS = 40.0;
  localparam real IDLE_NS = 2000.0;

  logic clk_ch = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_ch_n = 1'b0;
  logic rst_ring_n = 1'b0;

  logic dq_ready;
  logic wb_ren;
  logic [5:0] wb_raddr;
  logic rb_we;
  logic [5:0] rb_waddr;
  logic [255:0] rb_wdata;
  logic rb_side_we;
  logic [SLOT_INDEX_BITS-1:0] rb_side_slot;
  logic [TAG_BITS-1:0] rb_side_tag;
  logic cr_valid;
  logic [CR_WORD_BITS-1:0] cr_word;
  logic cr_flush_done;
  logic mc_req_valid;
  logic [MC_DESC_BITS-1:0] mc_req_desc;
  logic mc_wd_valid;
  logic [255:0] mc_wd_data;
  logic mc_wd_last;
  logic mc_rd_ready;
  logic ring_out_valid;
  logic [RING_BITS-1:0] ring_out_data;
  logic [CHAN_CHAINS-1:0] scan_out;

  always #(RING_NS / 2) clk_ring = ~clk_ring;
  initial begin
    #0.137;
    forever #(CH_NS / 2) clk_ch = ~clk_ch;
  end

  // every input is idle: no descriptor, no flush, no freed slot, no read data, and every ready high
  mcfe_chan dut (
    .clk_ch        (clk_ch),
    .clk_ring      (clk_ring),
    .rst_ch_n      (rst_ch_n),
    .rst_ring_n    (rst_ring_n),
    .dq_valid      (1'b0),
    .dq_ready      (dq_ready),
    .dq_desc       ('0),
    .dq_flush      (1'b0),
    .wb_ren        (wb_ren),
    .wb_raddr      (wb_raddr),
    .wb_rdata      ('0),
    .rb_we         (rb_we),
    .rb_waddr      (rb_waddr),
    .rb_wdata      (rb_wdata),
    .rb_side_we    (rb_side_we),
    .rb_side_slot  (rb_side_slot),
    .rb_side_tag   (rb_side_tag),
    .rb_free_valid (1'b0),
    .rb_free_slot  ('0),
    .cr_valid      (cr_valid),
    .cr_word       (cr_word),
    .cr_ready      (1'b1),
    .cr_flush_done (cr_flush_done),
    .mc_req_valid  (mc_req_valid),
    .mc_req_ready  (1'b1),
    .mc_req_desc   (mc_req_desc),
    .mc_wd_valid   (mc_wd_valid),
    .mc_wd_ready   (1'b1),
    .mc_wd_data    (mc_wd_data),
    .mc_wd_last    (mc_wd_last),
    .mc_rd_valid   (1'b0),
    .mc_rd_ready   (mc_rd_ready),
    .mc_rd_data    ('0),
    .mc_rd_tag     ('0),
    .mc_rd_last    (1'b0),
    .mc_rd_poison  (1'b0),
    .ring_in_valid (1'b0),
    .ring_in_data  ('0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // checks at every edge of the output's own clock once its reset has been held for its minimum length
  bit checking = 1'b0;
  int unknown = 0;
  int samples = 0;

  task automatic expect_known(string name, logic value);
    samples++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20)
        $error("%s is %b at %0.3f ns", name, value, $realtime);
    end
  endtask

  // the regfile enables and the flush acknowledge are control outputs too, so they are held to the
  // same rule.
  always @(posedge clk_ch)
    if (checking) begin
      expect_known("dq_ready", dq_ready);
      expect_known("wb_ren", wb_ren);
      expect_known("rb_we", rb_we);
      expect_known("rb_side_we", rb_side_we);
      expect_known("cr_valid", cr_valid);
      expect_known("cr_flush_done", cr_flush_done);
      expect_known("mc_req_valid", mc_req_valid);
      expect_known("mc_wd_valid", mc_wd_valid);
      expect_known("mc_wd_last", mc_wd_last);
      expect_known("mc_rd_ready", mc_rd_ready);
    end

  always @(posedge clk_ring)
    if (checking)
      expect_known("ring_out_valid", ring_out_valid);

  // both resets together from the unknown start, then each one alone while the other runs
  initial begin
    #(RESET_NS);
    checking = 1'b1;
    rst_ch_n = 1'b1;
    rst_ring_n = 1'b1;
    #(IDLE_NS);

    $display("rst_ch_n alone at %0.3f ns", $realtime);
    rst_ch_n = 1'b0;
    #(RESET_NS);
    rst_ch_n = 1'b1;
    #(IDLE_NS / 2);

    $display("rst_ring_n alone at %0.3f ns", $realtime);
    rst_ring_n = 1'b0;
    #(RESET_NS);
    rst_ring_n = 1'b1;
    #(IDLE_NS / 2);

    $display("%0d samples, %0d unknown", samples, unknown);
    if (unknown == 0 && samples > 0)
      $display("RESET X PASS");
    else
      $display("RESET X FAIL");
    $finish;
  end

endmodule
