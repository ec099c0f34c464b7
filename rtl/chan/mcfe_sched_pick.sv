module mcfe_sched_pick #(
  parameter int QUEUE_DEPTH = 48
) (
  input  logic                               clk,
  input  logic                               rst,

  input  logic [QUEUE_DEPTH-1:0]             eligible,
  input  logic [QUEUE_DEPTH-1:0]             is_write,
  input  logic [QUEUE_DEPTH-1:0]             row_hit,
  input  logic [QUEUE_DEPTH*QUEUE_DEPTH-1:0] older,
  input  logic                               read_enable,
  input  logic                               write_enable,
  input  logic [4:0]                         starve_limit,

  output logic [QUEUE_DEPTH-1:0]             grant,
  output logic                               grant_valid,
  output logic [QUEUE_DEPTH-1:0]             oldest_ready,
  output logic                               grant_is_oldest
);

  logic [QUEUE_DEPTH-1:0] ready;
  logic [QUEUE_DEPTH-1:0] ready_hit;
  logic [QUEUE_DEPTH-1:0] oldest_hit;
  logic                   any_hit;
  logic                   use_hit;
  logic                   bypass;
  logic [4:0]             bypass_count;
  logic [4:0]             bypass_count_next;
  logic                   force_oldest;

  // candidates
  assign ready = eligible & ((is_write & {QUEUE_DEPTH{write_enable}}) | (~is_write & {QUEUE_DEPTH{read_enable}}));
  assign ready_hit = ready & row_hit;

  // oldest of each class
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_oldest
    logic [QUEUE_DEPTH-1:0] older_than_i;

    assign older_than_i = older[i*QUEUE_DEPTH +: QUEUE_DEPTH];
    assign oldest_ready[i] = ready[i] && !(|(ready & older_than_i));
    assign oldest_hit[i] = ready_hit[i] && !(|(ready_hit & older_than_i));
  end

  // row hit first, unless the oldest has waited too long
  assign any_hit = |ready_hit;
  assign use_hit = any_hit && !force_oldest;
  assign grant = use_hit ? oldest_hit : oldest_ready;
  assign grant_valid = |ready;
  assign grant_is_oldest = !use_hit;

  // starvation counter
  assign bypass = use_hit && !(|(oldest_ready & row_hit));

  always_comb begin
    bypass_count_next = bypass_count;
    if (grant_valid && !bypass) begin
      bypass_count_next = '0;
    end else if (grant_valid && bypass_count != 5'd31) begin
      bypass_count_next = bypass_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bypass_count <= '0;
      force_oldest <= 1'b0;
    end else begin
      bypass_count <= bypass_count_next;
      force_oldest <= bypass_count_next >= starve_limit;
    end
  end

endmodule
