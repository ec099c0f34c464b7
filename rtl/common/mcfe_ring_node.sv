module mcfe_ring_node
  import mcfe_pkg::*;
(
  input  logic                 clk_ring,
  input  logic                 rst_ring,
  input  logic                 ring_in_valid,
  input  logic [RING_BITS-1:0] ring_in_data,
  output logic                 ring_out_valid,
  output logic [RING_BITS-1:0] ring_out_data,

  input  logic                 clk_target,
  input  logic                 rst_target,
  output logic                 tgt_valid,
  output logic                 tgt_write,
  output logic [11:0]          tgt_addr,
  output logic [31:0]          tgt_wdata,
  input  logic                 tgt_done,
  input  logic [31:0]          tgt_rdata
);

  // ring side
  logic        in_response;
  logic [2:0]  in_hop;
  logic        take;
  logic        pending;
  logic        request;
  logic        hold_write;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        answer_ready;
  logic [31:0] answer_data;
  logic        acknowledge_ring;
  logic        target_reset_ring;
  logic        acknowledge;
  logic [31:0] acknowledge_data;

  assign in_response = ring_in_data[RG_RESPONSE];
  assign in_hop = ring_in_data[RG_HOP_LSB +: 3];
  assign take = ring_in_valid && !in_response && in_hop == 3'd0;

  mcfe_sync #(.WIDTH(2)) u_sync_to_ring (
    .clk(clk_ring),
    .d  ({acknowledge, rst_target}),
    .q  ({acknowledge_ring, target_reset_ring})
  );

  // request capture
  always_ff @(posedge clk_ring) begin
    if (take && !pending && !answer_ready) begin
      hold_write <= ring_in_data[RG_WRITE];
      hold_addr <= ring_in_data[RG_ADDR_LSB +: 12];
      hold_wdata <= ring_in_data[RG_DATA_LSB +: 32];
    end
  end

  // four-phase handshake, ring half
  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      pending <= 1'b0;
      request <= 1'b0;
      answer_ready <= 1'b0;
    end else begin
      if (take && !pending && !answer_ready) begin
        pending <= 1'b1;
      end else if (pending && request && acknowledge_ring) begin
        pending <= 1'b0;
        request <= 1'b0;
        answer_ready <= 1'b1;
      end else if (pending && target_reset_ring) begin
        pending <= 1'b0;
        request <= 1'b0;
        answer_ready <= 1'b1;
      end else if (pending && !request && !acknowledge_ring) begin
        request <= 1'b1;
      end else if (answer_ready && !(ring_in_valid && !take)) begin
        answer_ready <= 1'b0;
      end
    end
  end

  // answer, zero while the target is in reset
  always_ff @(posedge clk_ring) begin
    if (pending && request && acknowledge_ring) begin
      answer_data <= hold_write ? hold_wdata : acknowledge_data;
    end else if (pending && target_reset_ring) begin
      answer_data <= '0;
    end
  end

  // ring output
  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else if (ring_in_valid && in_response) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= ring_in_data;
    end else if (ring_in_valid && !take) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= ring_in_data;
      ring_out_data[RG_HOP_LSB +: 3] <= in_hop - 3'd1;
    end else if (answer_ready) begin
      ring_out_valid <= 1'b1;
      ring_out_data[RG_DATA_LSB +: 32] <= answer_data;
      ring_out_data[RG_ADDR_LSB +: 12] <= hold_addr;
      ring_out_data[RG_HOP_LSB +: 3] <= 3'd0;
      ring_out_data[RG_WRITE] <= hold_write;
      ring_out_data[RG_RESPONSE] <= 1'b1;
    end else begin
      ring_out_valid <= 1'b0;
    end
  end

  // target side
  logic request_target;
  logic armed;
  logic busy;
  logic abandoned;
  logic start;

  mcfe_sync u_sync_to_target (
    .clk(clk_target),
    .d  (request),
    .q  (request_target)
  );

  assign start = armed && request_target && !busy && !acknowledge;

  // hold_* is stable while request is high, so it is sampled once the synchronized request is seen
  always_ff @(posedge clk_target) begin
    if (start) begin
      tgt_write <= hold_write;
      tgt_addr <= hold_addr;
      tgt_wdata <= hold_wdata;
    end
  end

  always_ff @(posedge clk_target) begin
    if (busy && tgt_done) begin
      acknowledge_data <= tgt_rdata;
    end
  end

  // a request that falls while the access runs was dropped by a ring reset, so no acknowledge follows
  always_ff @(posedge clk_target) begin
    if (rst_target) begin
      armed <= 1'b0;
      busy <= 1'b0;
      abandoned <= 1'b0;
      acknowledge <= 1'b0;
      tgt_valid <= 1'b0;
    end else begin
      tgt_valid <= start;
      if (!request_target) begin
        armed <= 1'b1;
      end
      if (start) begin
        busy <= 1'b1;
        abandoned <= 1'b0;
      end else if (busy && tgt_done) begin
        busy <= 1'b0;
        acknowledge <= request_target && !abandoned;
      end else if (busy && !request_target) begin
        abandoned <= 1'b1;
      end
      if (!busy && !request_target) begin
        acknowledge <= 1'b0;
      end
    end
  end

endmodule
