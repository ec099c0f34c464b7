module mcfe_xing_chan
  import mcfe_pkg::*;
#(
  localparam int CW_BITS = 1 + SIDE_BITS + CR_WORD_BITS
) (
  input  logic                       clk_ch,
  input  logic                       rst_half,
  input  logic                       link_reset,
  input  logic                       flush_wait,

  input  logic                       desc_valid,
  input  logic [DQ_DESC_BITS-1:0]    desc_word,
  output logic                       desc_take,
  output logic                       dq_valid,
  input  logic                       dq_ready,
  output logic [DQ_DESC_BITS-1:0]    dq_desc,
  output logic                       dq_flush,

  input  logic                       cr_valid,
  input  logic [CR_WORD_BITS-1:0]    cr_word,
  output logic                       cr_ready,
  input  logic                       cr_flush_done,
  output logic                       cw_write,
  output logic [CW_BITS-1:0]         cw_data,
  output logic [SLOT_INDEX_BITS-1:0] side_slot,
  input  logic [SIDE_BITS-1:0]       side_tag,
  input  logic [3:0]                 cw_free,

  input  logic                       free_valid,
  input  logic [SLOT_INDEX_BITS-1:0] free_slot,
  output logic                       free_take,
  output logic                       rb_free_valid,
  output logic [SLOT_INDEX_BITS-1:0] rb_free_slot
);

  // descriptor FIFO read register
  assign desc_take = !rst_half && desc_valid && (!dq_valid || dq_ready);

  always_ff @(posedge clk_ch) begin
    if (rst_half) begin
      dq_valid <= 1'b0;
    end else if (desc_take) begin
      dq_valid <= 1'b1;
    end else if (dq_ready) begin
      dq_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_ch) begin
    if (desc_take) begin
      dq_desc <= desc_word;
    end
  end

  always_ff @(posedge clk_ch) begin
    dq_flush <= link_reset || flush_wait;
  end

  // flush marker after the old traffic
  logic marker_sent;
  logic marker_write;

  assign marker_write = !rst_half && dq_flush && cr_flush_done && !marker_sent && !cr_valid && cw_free > 4'd4;
  assign cw_write = !rst_half && (cr_valid || marker_write);

  // the host tag joins the word here, so the side array is never read from the link clock
  assign side_slot = cr_word[CR_RSLOT_LSB +: SLOT_INDEX_BITS];
  assign cw_data = cr_valid ? {1'b0, side_tag, cr_word} : {1'b1, {(SIDE_BITS + CR_WORD_BITS){1'b0}}};

  always_ff @(posedge clk_ch) begin
    if (rst_half || !dq_flush) begin
      marker_sent <= 1'b0;
    end else if (marker_write) begin
      marker_sent <= 1'b1;
    end
  end

  always_ff @(posedge clk_ch) begin
    if (rst_half) begin
      cr_ready <= 1'b0;
    end else begin
      cr_ready <= cw_free - 4'(cw_write) >= 4'd4;
    end
  end

  // read slot release, one a clock
  assign free_take = !rst_half && free_valid;

  always_ff @(posedge clk_ch) begin
    if (rst_half) begin
      rb_free_valid <= 1'b0;
    end else begin
      rb_free_valid <= free_valid;
    end
  end

  always_ff @(posedge clk_ch) begin
    if (free_take) begin
      rb_free_slot <= free_slot;
    end
  end

endmodule
