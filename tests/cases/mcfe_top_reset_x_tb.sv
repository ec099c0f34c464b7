`timescale 1ns / 1ps

module mcfe_top_reset_x_tb;
  import mcfe_pkg::*;

  localparam real LINK_NS = 0.941;
  localparam real CH_NS = 1.176;
  localparam real RING_NS = 10.0;
  localparam real RESET_NS = 40.0;
  localparam real IDLE_NS = 3000.0;

  logic clk_link = 1'b0;
  logic [3:0] clk_ch = '0;
  logic clk_ring = 1'b0;
  logic rst_link_n = 1'b0;
  logic [3:0] rst_ch_n = '0;
  logic rst_ring_n = 1'b0;

  logic lnk_rx_ready;
  logic lnk_tx_valid;
  logic lnk_tx_sof;
  logic [FLIT_BEAT_BITS-1:0] lnk_tx_data;
  logic [3:0] req_valid;
  logic [MC_DESC_BITS-1:0] req_desc [4];
  logic [3:0] wd_valid;
  logic [255:0] wd_data [4];
  logic [3:0] wd_last;
  logic [3:0] rd_ready;
  logic ring_out_valid;
  logic [RING_BITS-1:0] ring_out_data;
  logic [SCAN_PORTS-1:0] scan_out;

  // clocks at their functional periods, each with its own phase
  always #(LINK_NS / 2) clk_link = ~clk_link;
  always #(RING_NS / 2) clk_ring = ~clk_ring;
  for (genvar n = 0; n < 4; n++) begin : g_clock
    initial begin
      #(0.137 * (n + 1));
      forever #(CH_NS / 2) clk_ch[n] = ~clk_ch[n];
    end
  end

  // every input is idle: no request, no read data, no ring packet, and every ready high
  mcfe_top dut (
    .clk_link     (clk_link),
    .clk_ch0      (clk_ch[0]),
    .clk_ch1      (clk_ch[1]),
    .clk_ch2      (clk_ch[2]),
    .clk_ch3      (clk_ch[3]),
    .clk_ring     (clk_ring),
    .rst_link_n   (rst_link_n),
    .rst_ch0_n    (rst_ch_n[0]),
    .rst_ch1_n    (rst_ch_n[1]),
    .rst_ch2_n    (rst_ch_n[2]),
    .rst_ch3_n    (rst_ch_n[3]),
    .rst_ring_n   (rst_ring_n),
    .lnk_rx_valid (1'b0),
    .lnk_rx_ready (lnk_rx_ready),
    .lnk_rx_sof   (1'b0),
    .lnk_rx_data  ('0),
    .lnk_tx_valid (lnk_tx_valid),
    .lnk_tx_ready (1'b1),
    .lnk_tx_sof   (lnk_tx_sof),
    .lnk_tx_data  (lnk_tx_data),
    .ch0_req_valid(req_valid[0]),
    .ch0_req_ready(1'b1),
    .ch0_req_desc (req_desc[0]),
    .ch0_wd_valid (wd_valid[0]),
    .ch0_wd_ready (1'b1),
    .ch0_wd_data  (wd_data[0]),
    .ch0_wd_last  (wd_last[0]),
    .ch0_rd_valid (1'b0),
    .ch0_rd_ready (rd_ready[0]),
    .ch0_rd_data  ('0),
    .ch0_rd_tag   ('0),
    .ch0_rd_last  (1'b0),
    .ch0_rd_poison(1'b0),
    .ch1_req_valid(req_valid[1]),
    .ch1_req_ready(1'b1),
    .ch1_req_desc (req_desc[1]),
    .ch1_wd_valid (wd_valid[1]),
    .ch1_wd_ready (1'b1),
    .ch1_wd_data  (wd_data[1]),
    .ch1_wd_last  (wd_last[1]),
    .ch1_rd_valid (1'b0),
    .ch1_rd_ready (rd_ready[1]),
    .ch1_rd_data  ('0),
    .ch1_rd_tag   ('0),
    .ch1_rd_last  (1'b0),
    .ch1_rd_poison(1'b0),
    .ch2_req_valid(req_valid[2]),
    .ch2_req_ready(1'b1),
    .ch2_req_desc (req_desc[2]),
    .ch2_wd_valid (wd_valid[2]),
    .ch2_wd_ready (1'b1),
    .ch2_wd_data  (wd_data[2]),
    .ch2_wd_last  (wd_last[2]),
    .ch2_rd_valid (1'b0),
    .ch2_rd_ready (rd_ready[2]),
    .ch2_rd_data  ('0),
    .ch2_rd_tag   ('0),
    .ch2_rd_last  (1'b0),
    .ch2_rd_poison(1'b0),
    .ch3_req_valid(req_valid[3]),
    .ch3_req_ready(1'b1),
    .ch3_req_desc (req_desc[3]),
    .ch3_wd_valid (wd_valid[3]),
    .ch3_wd_ready (1'b1),
    .ch3_wd_data  (wd_data[3]),
    .ch3_wd_last  (wd_last[3]),
    .ch3_rd_valid (1'b0),
    .ch3_rd_ready (rd_ready[3]),
    .ch3_rd_data  ('0),
    .ch3_rd_tag   ('0),
    .ch3_rd_last  (1'b0),
    .ch3_rd_poison(1'b0),
    .ring_in_valid(1'b0),
    .ring_in_data ('0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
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

  always @(posedge clk_link)
    if (checking) begin
      expect_known("lnk_rx_ready", lnk_rx_ready);
      expect_known("lnk_tx_valid", lnk_tx_valid);
      expect_known("lnk_tx_sof", lnk_tx_sof);
    end

  for (genvar n = 0; n < 4; n++) begin : g_check
    always @(posedge clk_ch[n])
      if (checking) begin
        expect_known($sformatf("ch%0d_req_valid", n), req_valid[n]);
        expect_known($sformatf("ch%0d_wd_valid", n), wd_valid[n]);
        expect_known($sformatf("ch%0d_wd_last", n), wd_last[n]);
        expect_known($sformatf("ch%0d_rd_ready", n), rd_ready[n]);
      end
  end

  always @(posedge clk_ring)
    if (checking)
      expect_known("ring_out_valid", ring_out_valid);

  // all resets together from the unknown start, then each one alone while the others run
  initial begin
    #(RESET_NS);
    checking = 1'b1;
    rst_link_n = 1'b1;
    rst_ch_n = '1;
    rst_ring_n = 1'b1;
    #(IDLE_NS);

    $display("rst_link_n alone at %0.3f ns", $realtime);
    rst_link_n = 1'b0;
    #(RESET_NS);
    rst_link_n = 1'b1;
    #(IDLE_NS / 4);

    for (int n = 0; n < 4; n++) begin
      $display("rst_ch%0d_n alone at %0.3f ns", n, $realtime);
      rst_ch_n[n] = 1'b0;
      #(RESET_NS);
      rst_ch_n[n] = 1'b1;
      #(IDLE_NS / 4);
    end

    $display("rst_ring_n alone at %0.3f ns", $realtime);
    rst_ring_n = 1'b0;
    #(RESET_NS);
    rst_ring_n = 1'b1;
    #(IDLE_NS / 4);

    $display("%0d samples, %0d unknown", samples, unknown);
    if (unknown == 0 && samples > 0)
      $display("RESET X PASS");
    else
      $display("RESET X FAIL");
    $finish;
  end

endmodule
