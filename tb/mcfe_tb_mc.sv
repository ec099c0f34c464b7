module mcfe_tb_mc (
  input  int channel,
  input  logic clk,
  input  logic rst_n,
  input  logic req_valid,
  output logic req_ready,
  input  logic [mcfe_pkg::MC_DESC_BITS-1:0] req_desc,
  input  logic wd_valid,
  output logic wd_ready,
  input  logic [255:0] wd_data,
  input  logic wd_last,
  output logic rd_valid,
  input  logic rd_ready,
  output logic [255:0] rd_data,
  output logic [mcfe_pkg::SLOT_INDEX_BITS-1:0] rd_tag,
  output logic rd_last,
  output logic rd_poison
);

  import mcfe_pkg::*;
  import mcfe_tb_pkg::*;

  tb_env env;
  tb_controller model;
  logic req_valid_seen;
  logic [MC_DESC_BITS-1:0] req_desc_seen;
  logic wd_valid_seen;
  logic [255:0] wd_data_seen;
  logic wd_last_seen;
  logic rd_ready_seen;
  logic req_ready_q;
  logic wd_ready_q;
  logic rd_valid_q;

  // The handshakes drop with the pin, because the controller shares the channel reset.
  assign req_ready = req_ready_q & rst_n;
  assign wd_ready = wd_ready_q & rst_n;
  assign rd_valid = rd_valid_q & rst_n;

  initial begin
    env = get_env();
    req_ready_q = 1'b0;
    wd_ready_q = 1'b0;
    rd_valid_q = 1'b0;
    rd_data = '0;
    rd_tag = '0;
    rd_last = 1'b0;
    rd_poison = 1'b0;
    while (env.mc[channel] == null)
      @(posedge clk);
    model = env.mc[channel];
    forever begin
      @(negedge clk);
      req_valid_seen = req_valid;
      req_desc_seen = req_desc;
      wd_valid_seen = wd_valid;
      wd_data_seen = wd_data;
      wd_last_seen = wd_last;
      rd_ready_seen = rd_ready;
      req_ready_q = model.req_ready;
      wd_ready_q = model.wd_ready;
      rd_valid_q = model.rd_valid;
      rd_data = model.rd_data;
      rd_tag = model.rd_tag;
      rd_last = model.rd_last;
      rd_poison = model.rd_poison;

      @(posedge clk);
      model.step(rst_n, req_valid_seen, req_desc_seen, wd_valid_seen, wd_data_seen, wd_last_seen,
                 rd_ready_seen, now_ns());
    end
  end

endmodule
