module mcfe_xing_buffer (
  input  logic         wclk,
  input  logic         we,
  input  logic [5:0]   waddr,
  input  logic [255:0] wdata,
  input  logic         rclk,
  input  logic         re,
  input  logic [5:0]   raddr,
  output logic [255:0] rdata
);

  for (genvar i = 0; i < 4; i++) begin : g_macro
    mcfe_rf_64x64 u_rf (
      .wclk (wclk),
      .we   (we),
      .waddr(waddr),
      .wdata(wdata[64*i +: 64]),
      .rclk (rclk),
      .re   (re),
      .raddr(raddr),
      .rdata(rdata[64*i +: 64])
    );
  end

endmodule
