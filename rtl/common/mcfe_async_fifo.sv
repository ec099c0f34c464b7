module mcfe_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8,
  localparam int ADDR_BITS = $clog2(DEPTH)
) (
  input  logic               scan_en,

  input  logic               wr_clk,
  input  logic               wr_rst,
  input  logic               wr_peer_rst,
  input  logic               wr_en,
  input  logic [WIDTH-1:0]   wr_data,
  output logic [ADDR_BITS:0] wr_free,

  input  logic               rd_clk,
  input  logic               rd_rst,
  input  logic               rd_peer_rst,
  output logic               rd_valid,
  output logic [WIDTH-1:0]   rd_data,
  input  logic               rd_ready
);

  function automatic logic [ADDR_BITS:0] to_gray(input logic [ADDR_BITS:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [ADDR_BITS:0] to_binary(input logic [ADDR_BITS:0] gray);
    logic [ADDR_BITS:0] binary;
    binary[ADDR_BITS] = gray[ADDR_BITS];
    for (int i = ADDR_BITS - 1; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [WIDTH-1:0]   words [DEPTH];
  logic [ADDR_BITS:0] wr_binary;
  logic [ADDR_BITS:0] wr_gray;
  logic [ADDR_BITS:0] rd_binary;
  logic [ADDR_BITS:0] rd_gray;
  logic [ADDR_BITS:0] rd_gray_at_wr;
  logic [ADDR_BITS:0] wr_gray_at_rd;
  logic               write;
  logic               read;

  // write side
  mcfe_sync #(.WIDTH(ADDR_BITS + 1)) u_sync_rd_pointer (
    .clk(wr_clk),
    .d  (rd_gray),
    .q  (rd_gray_at_wr)
  );

  assign write = wr_en && !wr_rst;
  assign wr_free = (ADDR_BITS + 1)'(DEPTH) - (wr_binary - to_binary(rd_gray_at_wr));

  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    logic             fill;
    logic             word_clk;
    logic [WIDTH-1:0] value;

    assign fill = write && wr_binary[ADDR_BITS-1:0] == ADDR_BITS'(i);

    mcfe_clock_gate u_gate (
      .clk        (wr_clk),
      .enable     (fill),
      .test_enable(scan_en),
      .gclk       (word_clk)
    );

    always_ff @(posedge word_clk) begin
      value <= wr_data;
    end

    assign words[i] = value;
  end

  // a pointer returns to zero only once the other side is in reset too, because a running reader
  // would take the jump back for new words
  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      if (wr_peer_rst) begin
        wr_binary <= '0;
        wr_gray <= '0;
      end
    end else if (write) begin
      wr_binary <= wr_binary + 1'b1;
      wr_gray <= to_gray(wr_binary + 1'b1);
    end
  end

  // read side
  mcfe_sync #(.WIDTH(ADDR_BITS + 1)) u_sync_wr_pointer (
    .clk(rd_clk),
    .d  (wr_gray),
    .q  (wr_gray_at_rd)
  );

  assign rd_valid = !rd_rst && rd_gray != wr_gray_at_rd;
  assign rd_data = words[rd_binary[ADDR_BITS-1:0]];
  assign read = rd_valid && rd_ready;

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      if (rd_peer_rst) begin
        rd_binary <= '0;
        rd_gray <= '0;
      end
    end else if (read) begin
      rd_binary <= rd_binary + 1'b1;
      rd_gray <= to_gray(rd_binary + 1'b1);
    end
  end

endmodule
