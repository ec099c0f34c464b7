module mcfe_xing_side
  import mcfe_pkg::*;
(
  input  logic                       clk_ch,
  input  logic                       write,
  input  logic [SLOT_INDEX_BITS-1:0] write_slot,
  input  logic [SIDE_BITS-1:0]       write_tag,
  input  logic [SLOT_INDEX_BITS-1:0] read_slot,
  output logic [SIDE_BITS-1:0]       read_tag
);

  logic [SIDE_BITS-1:0] tags [BUFFER_LINES];

  always_ff @(posedge clk_ch) begin
    if (write) begin
      tags[write_slot] <= write_tag;
    end
  end

  assign read_tag = tags[read_slot];

endmodule
