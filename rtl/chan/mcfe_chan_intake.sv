module mcfe_chan_intake
  import mcfe_pkg::*;
#(
  parameter int QUEUE_DEPTH = 48,
  localparam int LEVEL_BITS = $clog2(QUEUE_DEPTH + 1)
) (
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          dq_valid,
  output logic                          dq_ready,
  input  logic [DQ_DESC_BITS-1:0]       dq_desc,
  input  logic                          dq_flush,
  input  logic                          flush,
  input  logic [LEVEL_BITS-1:0]         queue_level,

  output logic                          in_valid,
  output logic [DQ_DESC_BITS-1:0]       in_desc,
  output logic [(1<<BANK_BITS)-1:0]     in_bank_select,

  output logic                          prefetch_valid,
  output logic [SLOT_INDEX_BITS-1:0]    prefetch_slot
);

  localparam int BANKS = 1 << BANK_BITS;

  logic                  accept;
  logic [LEVEL_BITS+1:0] committed;

  assign accept = dq_valid && dq_ready;

  // input register and bank decode
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      in_desc <= dq_desc;
      in_bank_select <= BANKS'(1) << dq_desc[DQ_BANK_LSB +: BANK_BITS];
    end
  end

  // entries held two edges on, releases left out
  assign committed = (LEVEL_BITS + 2)'(queue_level) + (LEVEL_BITS + 2)'(in_valid) + (LEVEL_BITS + 2)'(accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      dq_ready <= 1'b0;
    end else begin
      dq_ready <= !dq_flush && committed < (LEVEL_BITS + 2)'(QUEUE_DEPTH);
    end
  end

  // write line prefetch
  assign prefetch_valid = accept && dq_desc[DQ_WRITE];
  assign prefetch_slot = dq_desc[DQ_SLOT_LSB +: SLOT_INDEX_BITS];

endmodule
