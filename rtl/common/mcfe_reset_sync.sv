module mcfe_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  logic [2:0] stages;

  always_ff @(posedge clk) begin
    stages <= {stages[1:0], ~rst_n_in};
  end

  assign rst = stages[2];

endmodule
