module mcfe_xing_slots
  import mcfe_pkg::*;
(
  input  logic                       clk_link,
  input  logic                       rst,
  input  logic                       take,
  input  logic                       release_valid,
  input  logic [SLOT_INDEX_BITS-1:0] release_slot,
  output logic                       spare_valid,
  output logic [SLOT_INDEX_BITS-1:0] spare_slot
);

  logic [BUFFER_LINES-1:0]    free;
  logic                       found;
  logic [SLOT_INDEX_BITS-1:0] lowest;
  logic                       refill;

  always_comb begin
    found = 1'b0;
    lowest = '0;
    for (int i = BUFFER_LINES - 1; i >= 0; i--) begin
      if (free[i]) begin
        found = 1'b1;
        lowest = SLOT_INDEX_BITS'(i);
      end
    end
  end

  // the spare slot is kept out of the free set, so the buffer address comes from a flop
  assign refill = (!spare_valid || take) && found;

  always_ff @(posedge clk_link) begin
    if (rst) begin
      free <= '1;
      spare_valid <= 1'b0;
    end else begin
      if (refill) begin
        free[lowest] <= 1'b0;
      end
      if (release_valid) begin
        free[release_slot] <= 1'b1;
      end
      if (refill) begin
        spare_valid <= 1'b1;
      end else if (take) begin
        spare_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_link) begin
    if (refill) begin
      spare_slot <= lowest;
    end
  end

endmodule
