module mcfe_xing_side
  import mcfe_pkg::*;
(
  input  logic                       clk_ch,
  input  logic                       scan_en,
  input  logic                       write,
  input  logic [SLOT_INDEX_BITS-1:0] write_slot,
  input  logic [SIDE_BITS-1:0]       write_tag,
  input  logic [SLOT_INDEX_BITS-1:0] read_slot,
  output logic [SIDE_BITS-1:0]       read_tag
);

  logic [SIDE_BITS-1:0] tags [BUFFER_LINES];

  for (genvar i = 0; i < BUFFER_LINES; i++) begin : g_row
    logic                 fill;
    logic                 row_clk;
    logic [SIDE_BITS-1:0] value;

    assign fill = write && write_slot == SLOT_INDEX_BITS'(i);

    mcfe_clock_gate u_gate (
      .clk        (clk_ch),
      .enable     (fill),
      .test_enable(scan_en),
      .gclk       (row_clk)
    );

    always_ff @(posedge row_clk) begin
      value <= write_tag;
    end

    assign tags[i] = value;
  end

  assign read_tag = tags[read_slot];

endmodule
