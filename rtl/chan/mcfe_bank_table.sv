module mcfe_bank_table
  import mcfe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  input  logic                      open_valid,
  input  logic [BANK_BITS-1:0]      open_bank,
  input  logic [ROW_BITS-1:0]       open_row,

  input  logic [(1<<BANK_BITS)-1:0] lookup_bank_select,
  input  logic [BANK_BITS-1:0]      lookup_bank,
  input  logic [ROW_BITS-1:0]       lookup_row,
  output logic                      lookup_hit
);

  localparam int BANKS = 1 << BANK_BITS;

  logic [BANKS-1:0]    row_open;
  logic [ROW_BITS-1:0] open_rows [BANKS];
  logic                rows_clock;
  logic                table_open;
  logic [ROW_BITS-1:0] table_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_open <= '0;
    end else if (open_valid) begin
      row_open[open_bank] <= 1'b1;
    end
  end

  mcfe_clock_gate u_rows_gate (
    .clk        (clk),
    .enable     (open_valid),
    .test_enable(scan_en),
    .gclk       (rows_clock)
  );

  always_ff @(posedge rows_clock) begin
    open_rows[open_bank] <= open_row;
  end

  // inserted entry lookup
  always_comb begin
    table_open = 1'b0;
    table_row = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      table_open = table_open | (row_open[bank] & lookup_bank_select[bank]);
      table_row = table_row | (open_rows[bank] & {ROW_BITS{lookup_bank_select[bank]}});
    end
  end

  // a row opened by this pick counts for the entry inserted on the same edge
  always_comb begin
    if (open_valid && open_bank == lookup_bank) begin
      lookup_hit = open_row == lookup_row;
    end else begin
      lookup_hit = table_open && table_row == lookup_row;
    end
  end

endmodule
