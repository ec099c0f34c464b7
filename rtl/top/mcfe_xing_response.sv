module mcfe_xing_response
  import mcfe_pkg::*;
#(
  localparam int CW_BITS = 1 + SIDE_BITS + CR_WORD_BITS
) (
  input  logic                       clk_link,
  input  logic                       rst_link,
  input  logic                       rst_half,

  input  logic                       cw_valid,
  input  logic [CW_BITS-1:0]         cw_word,
  output logic                       cw_take,

  input  logic                       dq_write,

  output logic                       xr_valid,
  input  logic                       xr_ready,
  output logic                       xr_write,
  output logic [TAG_BITS-1:0]        xr_tag,
  output logic                       xr_poison,
  output logic [SLOT_INDEX_BITS-1:0] xr_slot,
  output logic [5:0]                 xr_credit,
  output logic                       xr_chan_reset,

  output logic                       release_valid,
  output logic [SLOT_INDEX_BITS-1:0] release_slot,
  output logic                       flush_wait
);

  logic       marker;
  logic       discard;
  logic       write_sent;
  logic       need_write;
  logic       need_read;
  logic       out_free;
  logic       load_write;
  logic       load_read;
  logic       credit;
  logic       credit_late;
  logic [5:0] outstanding;

  // word decode
  assign marker = cw_word[CW_BITS-1];
  assign discard = flush_wait || marker;
  assign need_write = cw_word[CR_WDONE] && !write_sent;
  assign need_read = cw_word[CR_RREADY];
  assign out_free = !xr_valid || xr_ready;

  // write completion first
  assign load_write = cw_valid && !discard && need_write && out_free;
  assign load_read = cw_valid && !discard && !need_write && need_read && out_free;

  always_comb begin
    if (discard) begin
      cw_take = cw_valid;
    end else if (need_write) begin
      cw_take = load_write && !need_read;
    end else if (need_read) begin
      cw_take = load_read;
    end else begin
      cw_take = cw_valid;
    end
  end

  assign credit = cw_take && !discard && cw_word[CR_CREDIT];
  assign release_valid = load_write;
  assign release_slot = cw_word[CR_WSLOT_LSB +: SLOT_INDEX_BITS];

  always_ff @(posedge clk_link) begin
    if (rst_half) begin
      write_sent <= 1'b0;
    end else if (cw_take) begin
      write_sent <= 1'b0;
    end else if (load_write) begin
      write_sent <= 1'b1;
    end
  end

  // response to the packer
  always_ff @(posedge clk_link) begin
    if (rst_half) begin
      xr_valid <= 1'b0;
    end else if (load_write || load_read) begin
      xr_valid <= 1'b1;
    end else if (xr_ready) begin
      xr_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_link) begin
    if (load_write) begin
      xr_write <= 1'b1;
      xr_tag <= cw_word[CR_WTAG_LSB +: TAG_BITS];
      xr_poison <= 1'b0;
      xr_slot <= cw_word[CR_WSLOT_LSB +: SLOT_INDEX_BITS];
    end else if (load_read) begin
      xr_write <= 1'b0;
      xr_tag <= cw_word[CR_WORD_BITS +: SIDE_BITS];
      xr_poison <= cw_word[CR_RPOISON];
      xr_slot <= cw_word[CR_RSLOT_LSB +: SLOT_INDEX_BITS];
    end
  end

  // a channel reset returns every held credit in one clock and holds the count at zero
  // returned credits leave the count a clock later, to keep the FIFO read out of the adder
  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      outstanding <= '0;
      xr_credit <= '0;
      credit_late <= 1'b0;
    end else if (rst_half) begin
      outstanding <= '0;
      xr_credit <= outstanding - 6'(credit_late);
      credit_late <= 1'b0;
    end else begin
      outstanding <= outstanding + 6'(dq_write) - 6'(credit_late);
      xr_credit <= 6'(credit);
      credit_late <= credit;
    end
  end

  // link reset flush
  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      flush_wait <= 1'b1;
    end else if (cw_take && marker) begin
      flush_wait <= 1'b0;
    end
  end

  always_ff @(posedge clk_link) begin
    xr_chan_reset <= rst_half;
  end

endmodule
