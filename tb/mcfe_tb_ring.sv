module mcfe_tb_ring (
  input  logic clk_ring,
  input  logic rst_ring_n,
  output logic ring_in_valid,
  output logic [mcfe_pkg::RING_BITS-1:0] ring_in_data,
  input  logic ring_out_valid,
  input  logic [mcfe_pkg::RING_BITS-1:0] ring_out_data
);

  import mcfe_pkg::*;
  import mcfe_tb_pkg::*;

  localparam int RING_TIMEOUT_CYCLES = 200;

  tb_env env;
  tb_ring_op current;
  tb_ring_op early;
  int waited;
  int high_edges;
  int passing_left;
  logic [RING_BITS-1:0] expected;
  logic in_valid_next;
  logic [RING_BITS-1:0] in_data_next;
  real now;
  logic out_valid_seen;
  logic [RING_BITS-1:0] out_data_seen;

  initial begin
    env = get_env();
    current = null;
    waited = 0;
    high_edges = 0;
    passing_left = 0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    in_valid_next = 1'b0;
    in_data_next = '0;
    forever begin
      @(negedge clk_ring);
      out_valid_seen = ring_out_valid;
      out_data_seen = ring_out_data;
      ring_in_valid = in_valid_next;
      ring_in_data = in_data_next;

      @(posedge clk_ring);
      now = now_ns();
      in_valid_next = 1'b0;
      in_data_next = '0;

      // ring reset cuts the access
      if (!rst_ring_n) begin
        if (current != null) begin
          current.lost = 1'b1;
          current.done = 1'b1;
          current.t_done = now;
          env.hit("ring_op_cut_by_reset");
        end
        current = null;
        high_edges = 0;
        passing_left = 0;
        env.ring_passing.delete();
        if (env.ring_blind != null) begin
          early = env.ring_blind;
          env.ring_blind = null;
          early.sent = 1'b1;
          early.lost = 1'b1;
          early.done = 1'b1;
          early.t_issue = now + env.period_ring;
          in_valid_next = 1'b1;
          in_data_next = {1'b0, early.write, 3'(early.hop), early.addr, early.wdata};
          env.hit("ring_packet_in_reset");
        end
        continue;
      end
      high_edges++;

      // A packet driven now is sampled at the next edge. The ring takes ring_in from the third edge after
      // its pin rises, so a packet sampled at the second is sent on purpose and must be lost.
      if (high_edges == 1 && env.ring_lost != null) begin
        early = env.ring_lost;
        env.ring_lost = null;
        early.sent = 1'b1;
        early.lost = 1'b1;
        early.done = 1'b1;
        early.t_issue = now + env.period_ring;
        in_valid_next = 1'b1;
        in_data_next = {1'b0, early.write, 3'(early.hop), early.addr, early.wdata};
        env.hit("ring_packet_before_reset_end");
        continue;
      end
      if (high_edges < 2 || !env.armed)
        continue;
      if (high_edges == 2 && env.ring_first != null) begin
        send(env.ring_first);
        env.ring_first = null;
        env.hit("ring_first_cycle_access");
        continue;
      end

      if ($isunknown(out_valid_seen))
        env.fail("unknown ring_out_valid");
      if (out_valid_seen === 1'b1) begin
        if ($isunknown(out_data_seen))
          env.fail($sformatf("unknown bits in ring packet %h", out_data_seen));
        if (env.ring_passing.size() > 0 && out_data_seen === env.ring_passing[0]) begin
          void'(env.ring_passing.pop_front());
          env.hit("ring_response_passed");
        end else if (current == null) begin
          env.fail($sformatf("ring packet %h with no access outstanding", out_data_seen));
        end else begin
          expected = {1'b1, current.write, 3'd0, current.addr, out_data_seen[RG_DATA_LSB +: 32]};
          if (current.passthrough)
            expected = {1'b0, current.write, 3'(current.hop - 5), current.addr, current.wdata};
          if (out_data_seen !== expected)
            env.fail($sformatf("ring packet %h for access %h, expected %h", out_data_seen,
                               {1'b0, current.write, 3'(current.hop), current.addr, current.wdata}, expected));
          current.rdata = out_data_seen[RG_DATA_LSB +: 32];
          current.done = 1'b1;
          current.t_done = now;
          current = null;
        end
      end

      if (current != null) begin
        waited++;
        if (waited > RING_TIMEOUT_CYCLES) begin
          env.fail($sformatf("ring access to hop %0d address %h got no response", current.hop, current.addr));
          current.lost = 1'b1;
          current.done = 1'b1;
          current = null;
        end
      end

      // Responses of nodes further up the ring follow a request back to back, so the node that takes it
      // must hold its answer until they have passed.
      if (passing_left > 0) begin
        passing_left--;
        in_valid_next = 1'b1;
        in_data_next = {1'b1, 1'(env.rng.range(0, 1)), 3'(env.rng.range(0, 7)), 12'(env.rng.range(0, 4095)),
                        32'(env.rng.next())};
        env.ring_passing.push_back(in_data_next);
      end else if (current == null && env.ring_ops.size() > 0) begin
        send(env.ring_ops.pop_front());
      end
    end
  end

  // enters at the rising edge after the next falling edge
  task automatic send(tb_ring_op op);
    current = op;
    waited = 0;
    passing_left = op.passing;
    op.sent = 1'b1;
    op.t_issue = now + env.period_ring;
    if (op.bias != null)
      op.bias.t_issue = op.t_issue;
    in_valid_next = 1'b1;
    in_data_next = {1'b0, op.write, 3'(op.hop), op.addr, op.wdata};
  endtask

endmodule
