module mcfe_tb_link (
  input  logic clk_link,
  input  logic rst_link_n,
  input  logic lnk_rx_ready,
  output logic lnk_rx_valid,
  output logic lnk_rx_sof,
  output logic [mcfe_pkg::FLIT_BEAT_BITS-1:0] lnk_rx_data,
  input  logic lnk_tx_valid,
  input  logic lnk_tx_sof,
  input  logic [mcfe_pkg::FLIT_BEAT_BITS-1:0] lnk_tx_data,
  output logic lnk_tx_ready
);

  import mcfe_pkg::*;
  import mcfe_tb_pkg::*;

  tb_env env;
  tb_plan flit;
  int beat;
  int slot;
  real now;
  logic rx_ready_seen;
  logic tx_valid_seen;
  logic tx_sof_seen;
  logic [FLIT_BEAT_BITS-1:0] tx_data_seen;
  logic rx_valid_next;
  logic rx_sof_next;
  logic [FLIT_BEAT_BITS-1:0] rx_data_next;
  logic tx_ready_next;

  // Drive and sample at the falling edge and count transfers at the rising edge, because Verilator can
  // apply a timing process's nonblocking writes before the design's flops sample them.
  initial begin
    env = get_env();
    flit = null;
    beat = 0;
    rx_valid_next = 1'b0;
    rx_sof_next = 1'b0;
    rx_data_next = '0;
    tx_ready_next = 1'b0;
    lnk_rx_valid = 1'b0;
    lnk_rx_sof = 1'b0;
    lnk_rx_data = '0;
    lnk_tx_ready = 1'b0;
    forever begin
      @(negedge clk_link);
      rx_ready_seen = lnk_rx_ready;
      env.rx_ready_now = rx_ready_seen === 1'b1;
      tx_valid_seen = lnk_tx_valid;
      tx_sof_seen = lnk_tx_sof;
      tx_data_seen = lnk_tx_data;
      lnk_rx_valid = rx_valid_next;
      lnk_rx_sof = rx_sof_next;
      lnk_rx_data = rx_data_next;
      lnk_tx_ready = tx_ready_next;

      @(posedge clk_link);
      now = now_ns();

      // request flits
      if (flit != null && flit.link_epoch != env.link_epoch)
        flit = null;
      if (rst_link_n && env.rx_first_pending && rx_ready_seen === 1'b1) begin
        env.rx_first_pending = 1'b0;
        if (flit != null && lnk_rx_valid)
          env.hit("link_first_cycle_flit");
      end
      if (rst_link_n && flit != null && lnk_rx_valid && rx_ready_seen === 1'b1) begin
        for (int part = 0; part < SLOTS_PER_BEAT; part++) begin
          slot = SLOTS_PER_BEAT * beat + part;
          if (slot > 0 && flit.kind[slot] == SLOT_HEADER) begin
            env.on_header_sent(flit.header_a[slot], now);
            env.on_header_sent(flit.header_b[slot], now);
          end else if (slot > 0 && flit.kind[slot] == SLOT_DATA) begin
            env.on_data_sent(flit.data_req[slot], flit.data_quarter[slot], now);
          end
        end
        env.rx_beats++;
        beat++;
        if (beat == BEATS_PER_FLIT)
          flit = null;
      end else if (rst_link_n && env.armed && flit != null && lnk_rx_valid) begin
        env.rx_stall_cycles++;
      end
      if (rst_link_n && env.armed && $isunknown(rx_ready_seen))
        env.fail("unknown lnk_rx_ready");
      if (flit == null) begin
        while (env.plans.size() > 0 && env.plans[0].link_epoch != env.link_epoch)
          void'(env.plans.pop_front());
        if (env.plans.size() > 0) begin
          flit = env.plans.pop_front();
          beat = 0;
          env.rx_flits++;
        end
      end
      env.presenting = flit;
      env.host_busy = flit != null;
      rx_valid_next = flit != null;
      rx_sof_next = flit != null && beat == 0;
      rx_data_next = '0;
      if (flit != null)
        rx_data_next = flit.beat(beat);

      // response flits
      if (!rst_link_n || !env.armed) begin
        tx_ready_next = 1'b0;
        continue;
      end
      if ($isunknown(tx_valid_seen))
        env.fail("unknown lnk_tx_valid");
      if (lnk_tx_ready && tx_valid_seen === 1'b1) begin
        if ($isunknown({tx_sof_seen, tx_data_seen}))
          env.fail("unknown bits in a response beat");
        env.on_tx_beat(tx_sof_seen, tx_data_seen, now);
      end else if (env.tx_in_flit && tx_valid_seen !== 1'b1) begin
        env.fail($sformatf("lnk_tx_valid dropped after beat %0d of a response flit", env.tx_beat));
        env.tx_in_flit = 1'b0;
      end else if (tx_valid_seen === 1'b1) begin
        env.tx_stall_cycles++;
      end
      tx_ready_next = !env.tx_hold && env.rng.chance(env.tx_ready_pct);
    end
  end

endmodule
