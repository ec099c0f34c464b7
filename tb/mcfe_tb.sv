module mcfe_tb;

  import mcfe_pkg::*;
  import mcfe_tb_pkg::*;

  localparam real RESET_NS = 40.0;
  localparam real CH_PERIOD_NS = 1.176;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real WATCHDOG_NS = 40000.0;
  localparam real SUSTAINED_GBPS = 51.0;
  localparam real NOMINAL_LINK_NS = 0.941;
  localparam int FLUSH_SETTLE_EDGES = 10;
  localparam int TABLE_CLEAR_EDGES = 256;
  localparam int SCHED_PACE = 4;
  localparam int SWEEP_FIRST = 2;
  localparam int SWEEP_OFFSETS = 9;
  localparam int RING_PASSING = 12;
  localparam int STRIDES [4] = '{13, 11, 15, 17};
  localparam int STRIDE_OFFSETS [4] = '{9, 5, 3, 12};
  localparam int PAIR_ENTRIES [4] = '{16, 24, 40, 32};
  localparam int ALIAS_OFFSETS = 24;

  tb_env env;
  bit setup_done = 1'b0;
  bit finished = 1'b0;
  int scale = 100;
  int link_high_ps;
  int link_low_ps;
  int link_phase_ps;
  int ch_phase_ps [4];
  int ring_phase_ps;

  // clocks and resets
  logic clk_link;
  logic [3:0] clk_ch;
  logic clk_ring;
  logic rst_link_n;
  logic [3:0] rst_ch_n;
  logic rst_ring_n;

  // west
  logic lnk_rx_valid;
  logic lnk_rx_ready;
  logic lnk_rx_sof;
  logic [FLIT_BEAT_BITS-1:0] lnk_rx_data;
  logic lnk_tx_valid;
  logic lnk_tx_ready;
  logic lnk_tx_sof;
  logic [FLIT_BEAT_BITS-1:0] lnk_tx_data;

  // east
  logic [3:0] ch_req_valid;
  logic [3:0] ch_req_ready;
  logic [MC_DESC_BITS-1:0] ch_req_desc [4];
  logic [3:0] ch_wd_valid;
  logic [3:0] ch_wd_ready;
  logic [255:0] ch_wd_data [4];
  logic [3:0] ch_wd_last;
  logic [3:0] ch_rd_valid;
  logic [3:0] ch_rd_ready;
  logic [255:0] ch_rd_data [4];
  logic [SLOT_INDEX_BITS-1:0] ch_rd_tag [4];
  logic [3:0] ch_rd_last;
  logic [3:0] ch_rd_poison;

  // ring and scan
  logic ring_in_valid;
  logic [RING_BITS-1:0] ring_in_data;
  logic ring_out_valid;
  logic [RING_BITS-1:0] ring_out_data;
  logic scan_en;
  logic [SCAN_PORTS-1:0] scan_in;
  logic [SCAN_PORTS-1:0] scan_out;

  initial begin
    clk_link = 1'b0;
    wait (setup_done);
    #(link_phase_ps * 1ps);
    forever begin
      clk_link = 1'b1;
      #(link_high_ps * 1ps);
      clk_link = 1'b0;
      #(link_low_ps * 1ps);
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_channel
    initial begin
      clk_ch[c] = 1'b0;
      wait (setup_done);
      #(ch_phase_ps[c] * 1ps);
      forever begin
        clk_ch[c] = 1'b1;
        #(588ps);
        clk_ch[c] = 1'b0;
        #(588ps);
      end
    end

    mcfe_tb_mc u_mc (
      .channel   (c),
      .clk       (clk_ch[c]),
      .rst_n     (rst_ch_n[c]),
      .req_valid (ch_req_valid[c]),
      .req_ready (ch_req_ready[c]),
      .req_desc  (ch_req_desc[c]),
      .wd_valid  (ch_wd_valid[c]),
      .wd_ready  (ch_wd_ready[c]),
      .wd_data   (ch_wd_data[c]),
      .wd_last   (ch_wd_last[c]),
      .rd_valid  (ch_rd_valid[c]),
      .rd_ready  (ch_rd_ready[c]),
      .rd_data   (ch_rd_data[c]),
      .rd_tag    (ch_rd_tag[c]),
      .rd_last   (ch_rd_last[c]),
      .rd_poison (ch_rd_poison[c])
    );

    // channel port around its resets
    initial begin
      tb_reset_watch watch;
      logic [2:0] seen;
      int link_low_edges;
      bit flush_reported;
      wait (setup_done);
      watch = new($sformatf("ch%0d", c), "req_valid/wd_valid/rd_ready", env);
      link_low_edges = 0;
      flush_reported = 1'b0;
      forever begin
        @(negedge clk_ch[c]);
        seen = {ch_req_valid[c], ch_wd_valid[c], ch_rd_ready[c]};
        @(posedge clk_ch[c]);
        watch.step(rst_ch_n[c], 8'(seen), 3, now_ns());
        if (!watch.low && watch.low_length >= 3 && watch.rise_edges == 4 && seen[0] !== 1'b1) begin
          env.fail($sformatf("ch%0d: rd_ready %b at edge R4, not raised when the partition left reset", c,
                             seen[0]));
          watch.show();
        end

        // The flush reaches the partition through a synchronizer, the dq_flush flop and the partition's
        // input register, and completion words in flight are dropped after it, so rd_ready is checked from
        // the eleventh channel edge after the link pin falls.
        link_low_edges = rst_link_n ? 0 : link_low_edges + 1;
        if (link_low_edges == 0)
          flush_reported = 1'b0;
        if (link_low_edges > FLUSH_SETTLE_EDGES && !watch.low && watch.rise_edges > 3 && seen[0] !== 1'b1 &&
            !flush_reported) begin
          env.fail($sformatf("ch%0d: rd_ready %b during the link flush", c, seen[0]));
          watch.show();
          flush_reported = 1'b1;
        end
      end
    end
  end

  initial begin
    clk_ring = 1'b0;
    wait (setup_done);
    #(ring_phase_ps * 1ps);
    forever begin
      clk_ring = 1'b1;
      #(5ns);
      clk_ring = 1'b0;
      #(5ns);
    end
  end

  // link and ring ports around their resets
  initial begin
    tb_reset_watch watch;
    logic [1:0] seen;
    bit reported;
    wait (setup_done);
    watch = new("link", "rx_ready/tx_valid", env);
    reported = 1'b0;
    forever begin
      @(negedge clk_link);
      seen = {lnk_rx_ready, lnk_tx_valid};
      @(posedge clk_link);
      watch.step(rst_link_n, 8'(seen), 2, now_ns());
      if (watch.low)
        reported = 1'b0;

      // The bias table clear takes 256 link clocks from the edge at which the domain leaves reset.
      if (!watch.low && watch.low_length >= 3 && watch.rise_edges > 3 && watch.rise_edges <= TABLE_CLEAR_EDGES + 2 &&
          seen[1] !== 1'b0 && !reported) begin
        env.fail($sformatf("lnk_rx_ready %b at edge R%0d, before the bias table clear can have finished", seen[1],
                           watch.rise_edges));
        watch.show();
        reported = 1'b1;
      end
    end
  end

  initial begin
    tb_reset_watch watch;
    logic seen;
    wait (setup_done);
    watch = new("ring", "ring_out_valid", env);
    forever begin
      @(negedge clk_ring);
      seen = ring_out_valid;
      @(posedge clk_ring);
      watch.step(rst_ring_n, 8'(seen), 1, now_ns());
    end
  end

  mcfe_tb_link u_link (
    .clk_link     (clk_link),
    .rst_link_n   (rst_link_n),
    .lnk_rx_ready (lnk_rx_ready),
    .lnk_rx_valid (lnk_rx_valid),
    .lnk_rx_sof   (lnk_rx_sof),
    .lnk_rx_data  (lnk_rx_data),
    .lnk_tx_valid (lnk_tx_valid),
    .lnk_tx_sof   (lnk_tx_sof),
    .lnk_tx_data  (lnk_tx_data),
    .lnk_tx_ready (lnk_tx_ready)
  );

  mcfe_tb_ring u_ring (
    .clk_ring      (clk_ring),
    .rst_ring_n    (rst_ring_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data)
  );

  mcfe_top dut (
    .clk_link        (clk_link),
    .clk_ch0         (clk_ch[0]),
    .clk_ch1         (clk_ch[1]),
    .clk_ch2         (clk_ch[2]),
    .clk_ch3         (clk_ch[3]),
    .clk_ring        (clk_ring),
    .rst_link_n      (rst_link_n),
    .rst_ch0_n       (rst_ch_n[0]),
    .rst_ch1_n       (rst_ch_n[1]),
    .rst_ch2_n       (rst_ch_n[2]),
    .rst_ch3_n       (rst_ch_n[3]),
    .rst_ring_n      (rst_ring_n),
    .lnk_rx_valid    (lnk_rx_valid),
    .lnk_rx_ready    (lnk_rx_ready),
    .lnk_rx_sof      (lnk_rx_sof),
    .lnk_rx_data     (lnk_rx_data),
    .lnk_tx_valid    (lnk_tx_valid),
    .lnk_tx_ready    (lnk_tx_ready),
    .lnk_tx_sof      (lnk_tx_sof),
    .lnk_tx_data     (lnk_tx_data),
    .ch0_req_valid   (ch_req_valid[0]),
    .ch0_req_ready   (ch_req_ready[0]),
    .ch0_req_desc    (ch_req_desc[0]),
    .ch0_wd_valid    (ch_wd_valid[0]),
    .ch0_wd_ready    (ch_wd_ready[0]),
    .ch0_wd_data     (ch_wd_data[0]),
    .ch0_wd_last     (ch_wd_last[0]),
    .ch0_rd_valid    (ch_rd_valid[0]),
    .ch0_rd_ready    (ch_rd_ready[0]),
    .ch0_rd_data     (ch_rd_data[0]),
    .ch0_rd_tag      (ch_rd_tag[0]),
    .ch0_rd_last     (ch_rd_last[0]),
    .ch0_rd_poison   (ch_rd_poison[0]),
    .ch1_req_valid   (ch_req_valid[1]),
    .ch1_req_ready   (ch_req_ready[1]),
    .ch1_req_desc    (ch_req_desc[1]),
    .ch1_wd_valid    (ch_wd_valid[1]),
    .ch1_wd_ready    (ch_wd_ready[1]),
    .ch1_wd_data     (ch_wd_data[1]),
    .ch1_wd_last     (ch_wd_last[1]),
    .ch1_rd_valid    (ch_rd_valid[1]),
    .ch1_rd_ready    (ch_rd_ready[1]),
    .ch1_rd_data     (ch_rd_data[1]),
    .ch1_rd_tag      (ch_rd_tag[1]),
    .ch1_rd_last     (ch_rd_last[1]),
    .ch1_rd_poison   (ch_rd_poison[1]),
    .ch2_req_valid   (ch_req_valid[2]),
    .ch2_req_ready   (ch_req_ready[2]),
    .ch2_req_desc    (ch_req_desc[2]),
    .ch2_wd_valid    (ch_wd_valid[2]),
    .ch2_wd_ready    (ch_wd_ready[2]),
    .ch2_wd_data     (ch_wd_data[2]),
    .ch2_wd_last     (ch_wd_last[2]),
    .ch2_rd_valid    (ch_rd_valid[2]),
    .ch2_rd_ready    (ch_rd_ready[2]),
    .ch2_rd_data     (ch_rd_data[2]),
    .ch2_rd_tag      (ch_rd_tag[2]),
    .ch2_rd_last     (ch_rd_last[2]),
    .ch2_rd_poison   (ch_rd_poison[2]),
    .ch3_req_valid   (ch_req_valid[3]),
    .ch3_req_ready   (ch_req_ready[3]),
    .ch3_req_desc    (ch_req_desc[3]),
    .ch3_wd_valid    (ch_wd_valid[3]),
    .ch3_wd_ready    (ch_wd_ready[3]),
    .ch3_wd_data     (ch_wd_data[3]),
    .ch3_wd_last     (ch_wd_last[3]),
    .ch3_rd_valid    (ch_rd_valid[3]),
    .ch3_rd_ready    (ch_rd_ready[3]),
    .ch3_rd_data     (ch_rd_data[3]),
    .ch3_rd_tag      (ch_rd_tag[3]),
    .ch3_rd_last     (ch_rd_last[3]),
    .ch3_rd_poison   (ch_rd_poison[3]),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // run set-up
  task automatic setup();
    string name;
    real period;
    int seed;
    int link_ps;
    env = get_env();
    name = "workload";
    void'($value$plusargs("test=%s", name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    scale = 100;
    void'($value$plusargs("scale=%d", scale));
    void'($value$plusargs("max_errors=%d", env.error_limit));
    period = NOMINAL_LINK_NS;
    void'($value$plusargs("period_ns=%f", period));
    env.test = name;
    env.rng = new(64'(seed) * 64'h5851f42d4c957f2d + 64'(name.len()));
    env.period_link = period;
    env.period_ch = CH_PERIOD_NS;
    env.period_ring = RING_PERIOD_NS;
    for (int c = 0; c < 4; c++)
      env.mc[c] = new(c, env);

    link_ps = int'(period * 1000.0);
    link_high_ps = link_ps / 2;
    link_low_ps = link_ps - link_high_ps;
    link_phase_ps = env.rng.range(0, link_ps - 1);
    for (int c = 0; c < 4; c++)
      ch_phase_ps[c] = env.rng.range(0, 1175);
    ring_phase_ps = env.rng.range(0, 9999);

    rst_link_n = 1'b0;
    rst_ch_n = 4'h0;
    rst_ring_n = 1'b0;
    env.link_in_reset = 1'b1;
    env.credit_flit_pending = 1'b1;
    env.ring_in_reset = 1'b1;
    for (int c = 0; c < 4; c++)
      env.chan_in_reset[c] = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    env.note($sformatf("test %s seed %0d link %0d ps phases link %0d ch %0d %0d %0d %0d ring %0d ps", name, seed,
                       link_ps, link_phase_ps, ch_phase_ps[0], ch_phase_ps[1], ch_phase_ps[2], ch_phase_ps[3],
                       ring_phase_ps));
    setup_done = 1'b1;
  endtask

  function automatic int scaled(int count);
    int result;
    result = count * scale / 100;
    return result < 1 ? 1 : result;
  endfunction

  // reset pins
  function automatic bit rising_at(longint time_ps, int phase_ps, int period_ps);
    return time_ps >= phase_ps && (time_ps - phase_ps) % period_ps == 0;
  endfunction

  // A pin never changes at a rising edge of any clock, where the level that the edge samples would depend
  // on the order of events in the simulator.
  task automatic clear_of_edges();
    longint time_ps;
    bit on_edge;
    forever begin
      time_ps = longint'($realtime / 1ps);
      on_edge = rising_at(time_ps, link_phase_ps, link_high_ps + link_low_ps) ||
                rising_at(time_ps, ring_phase_ps, int'(RING_PERIOD_NS * 1000.0));
      for (int c = 0; c < 4; c++)
        on_edge |= rising_at(time_ps, ch_phase_ps[c], int'(CH_PERIOD_NS * 1000.0));
      if (!on_edge)
        return;
      #(1ps);
    end
  endtask

  task automatic assert_resets(bit link, logic [3:0] chans, bit ring);
    real now;
    clear_of_edges();
    now = now_ns();
    if (link) begin
      env.link_reset_begin(now);
      rst_link_n = 1'b0;
    end
    for (int c = 0; c < 4; c++)
      if (chans[c]) begin
        env.chan_reset_begin(c, now);
        rst_ch_n[c] = 1'b0;
      end
    if (ring) begin
      env.ring_in_reset = 1'b1;
      rst_ring_n = 1'b0;
    end
  endtask

  task automatic release_resets(bit link, logic [3:0] chans, bit ring);
    clear_of_edges();
    if (link) begin
      rst_link_n = 1'b1;
      env.link_reset_end();
    end
    for (int c = 0; c < 4; c++)
      if (chans[c]) begin
        rst_ch_n[c] = 1'b1;
        env.chan_reset_end(c);
      end
    if (ring) begin
      rst_ring_n = 1'b1;
      env.ring_in_reset = 1'b0;
    end
  endtask

  task automatic pulse_resets(bit link, logic [3:0] chans, bit ring, real length_ns);
    assert_resets(link, chans, ring);
    #(length_ns * 1ns);
    release_resets(link, chans, ring);
  endtask

  task automatic start_up();
    #(RESET_NS * 1ns);
    release_resets(1'b1, 4'hf, 1'b1);
    env.armed = 1'b1;
    wait_link_ready();
  endtask

  // Credits can come back before the table clear ends, so lnk_rx_ready is awaited as well.
  task automatic wait_link_ready();
    real start;
    wait_credits(REQUEST_CREDITS, 5000.0);
    start = now_ns();
    while (!env.rx_ready_now && !env.abort) begin
      @(posedge clk_link);
      if (now_ns() - start > 3000.0) begin
        env.fail("lnk_rx_ready stays low after a link reset");
        return;
      end
    end
  endtask

  // waiting
  task automatic wait_credits(int needed, real timeout_ns);
    real start;
    start = now_ns();
    while (env.credits < needed && !env.abort) begin
      @(posedge clk_link);
      if (now_ns() - start > timeout_ns) begin
        env.fail($sformatf("%0d request credits after %0.0f ns, %0d needed", env.credits, timeout_ns, needed));
        return;
      end
    end
  endtask

  function automatic bit mc_busy();
    for (int c = 0; c < 4; c++)
      if (env.mc[c].busy())
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int mc_descriptors();
    int total = 0;
    for (int c = 0; c < 4; c++)
      total += env.mc[c].descriptors + env.mc[c].write_beats;
    return total;
  endfunction

  task automatic wait_host_idle();
    while ((env.plans.size() > 0 || env.host_busy || env.pend_data.size() > 0) && !env.abort)
      @(negedge clk_link);
  endtask

  task automatic wait_answered(tb_request list [$], real timeout_ns);
    real start;
    bit open;
    start = now_ns();
    forever begin
      open = 1'b0;
      foreach (list[i])
        if (!list[i].answered && !list[i].resp_optional && !list[i].cancelled)
          open = 1'b1;
      if (!open || env.abort)
        return;
      if (now_ns() - start > timeout_ns) begin
        env.fail($sformatf("requests unanswered after %0.0f ns", timeout_ns));
        foreach (list[i])
          if (!list[i].answered && !list[i].resp_optional)
            $display("    waiting: %s east %0b wd %0d rd %0b", list[i].describe(), list[i].east_seen,
                     list[i].wd_beats, list[i].rd_returned);
        return;
      end
      @(posedge clk_link);
    end
  endtask

  // drain to idle
  task automatic drain(int quiet_cycles, real timeout_ns);
    real start;
    int quiet;
    int last_answered;
    int last_east;
    env.stream_stop = 1'b1;
    start = now_ns();
    forever begin
      @(posedge clk_link);
      if (env.abort)
        return;
      if (!env.link_in_reset && env.plans.size() == 0 && !env.host_busy && env.pend_data.size() == 0 &&
          env.owed() == 0 && env.rd_wait.size() == 0 && !mc_busy())
        break;
      if (now_ns() - start > timeout_ns) begin
        env.fail($sformatf("drain: %0d requests unanswered after %0.0f ns", env.owed(), timeout_ns));
        env.list_owed(8);
        env.stream_stop = 1'b0;
        return;
      end
    end
    quiet = 0;
    last_answered = env.answered;
    last_east = mc_descriptors();
    while (quiet < quiet_cycles) begin
      @(posedge clk_link);
      if (env.abort)
        return;
      if (env.credits == REQUEST_CREDITS && env.answered == last_answered && mc_descriptors() == last_east &&
          !mc_busy() && env.owed() == 0)
        quiet++;
      else
        quiet = 0;
      last_answered = env.answered;
      last_east = mc_descriptors();
      if (now_ns() - start > timeout_ns) begin
        env.fail($sformatf("drain: %0d of %0d request credits back after %0.0f ns", env.credits,
                           REQUEST_CREDITS, timeout_ns));
        env.list_owed(8);
        env.stream_stop = 1'b0;
        return;
      end
    end
    env.settle();
    env.stream_stop = 1'b0;
  endtask

  // request traffic
  task automatic stream(tb_stream_cfg cfg);
    forever begin
      @(posedge clk_link);
      if (env.abort)
        break;
      if (env.link_in_reset || env.plans.size() >= 2)
        continue;
      if (!env.stream_plan(cfg)) begin
        if ((env.stream_stop || (cfg.limit >= 0 && cfg.issued >= cfg.limit)) && env.pend_data.size() == 0)
          break;
        if (env.credits == 0)
          env.hit("credits_exhausted");
      end
    end
  endtask

  task automatic send_batch(tb_request list [$]);
    int index;
    wait_credits(list.size(), 5000.0);
    index = 0;
    env.plan_begin();
    while (index < list.size()) begin
      if (env.plan_free() == 0) begin
        env.plan_end();
        env.plan_begin();
      end
      if (env.headers_allowed() < 1) begin
        env.plan_data();
      end else if (index + 1 < list.size() && env.headers_allowed() >= 2) begin
        env.plan_header(list[index], list[index+1]);
        index += 2;
      end else begin
        env.plan_header(list[index], null);
        index++;
      end
    end
    while (env.pend_data.size() > 0) begin
      if (env.plan_free() == 0) begin
        env.plan_end();
        env.plan_begin();
      end
      env.plan_data();
    end
    env.plan_end();
  endtask

  function automatic tb_request read_to(int channel);
    line_t line;
    line = line_t'(env.rng.next());
    line[1:0] = line[1:0] ^ 2'(chan_of(line)) ^ 2'(channel);
    return env.new_request(1'b0, line, 1'b0, 4'(env.rng.range(0, 15)));
  endfunction

  function automatic tb_request write_to(int channel);
    tb_request request;
    request = read_to(channel);
    request.write = 1'b1;
    request.data = env.rng.line_data();
    request.poison = env.rng.chance(10);
    return request;
  endfunction

  function automatic tb_request same_line(tb_request other, bit write);
    return env.new_request(write, other.line, write && env.rng.chance(10), 4'(env.rng.range(0, 15)));
  endfunction

  function automatic tb_request request_at(int channel, bit write, int bank, int row, int col);
    return env.new_request(write, line_of(channel, row, bank, col), 1'b0, 4'(env.rng.range(0, 15)));
  endfunction

  function automatic int other_row(int row);
    int value;
    value = env.rng.range(0, 65535);
    if (value == row)
      value = (value + 1) % 65536;
    return value;
  endfunction

  function automatic void shuffle_banks(ref int banks [$]);
    int position;
    int value;
    banks.delete();
    for (int bank = 0; bank < 32; bank++)
      banks.push_back(bank);
    for (int i = 31; i > 0; i--) begin
      position = env.rng.range(0, i);
      value = banks[i];
      banks[i] = banks[position];
      banks[position] = value;
    end
  endfunction

  function automatic void shuffle_requests(ref tb_request list [$]);
    int position;
    tb_request value;
    for (int i = list.size() - 1; i > 0; i--) begin
      position = env.rng.range(0, i);
      value = list[i];
      list[i] = list[position];
      list[position] = value;
    end
  endfunction

  // The stream is steady from its 10% to its 90% answer, which also bound the window of a full-load
  // figure pair.
  task automatic steady_window(string name, int base, int total, output real from_ns, output real to_ns);
    real start;
    from_ns = 0.0;
    to_ns = 0.0;
    start = now_ns();
    while (env.answer_times.size() < base + total * 9 / 10 && !env.abort) begin
      @(posedge clk_link);
      if (now_ns() - start > 20.0 * total) begin
        env.fail($sformatf("%s: %0d of %0d requests answered", name, env.answer_times.size() - base, total));
        return;
      end
    end
    if (env.abort)
      return;
    from_ns = env.answer_times[base + total / 10];
    to_ns = env.answer_times[base + total * 9 / 10 - 1];
  endtask

  task automatic window_figures(string window, real from_ns, real to_ns);
    $display("FIGURE %s_from_ns %0.1f", window, from_ns);
    $display("FIGURE %s_to_ns %0.1f", window, to_ns);
  endtask

  // throughput from the 10% to the 90% answer
  task automatic throughput(string figure, tb_stream_cfg cfg, int total, real goal, string window = "");
    int base;
    real from_ns;
    real to_ns;
    real rate;
    base = env.answer_times.size();
    cfg.limit = total;
    cfg.issued = 0;
    env.stream_stop = 1'b0;
    fork
      stream(cfg);
    join_none
    steady_window(figure, base, total, from_ns, to_ns);
    if (env.abort || to_ns <= from_ns)
      return;
    rate = real'(total * 9 / 10 - 1 - total / 10) * 64.0 / (to_ns - from_ns);
    $display("FIGURE %s %0.2f", figure, rate);
    if (window != "")
      window_figures(window, from_ns, to_ns);
    if (goal > 0.0 && rate < goal)
      env.fail($sformatf("%s %0.2f GB/s, below %0.2f", figure, rate, goal));
  endtask

  // The longest run takes about 15 us at the nominal period, and the limit follows the stream lengths and
  // the link period.
  function automatic real watchdog_ns();
    real factor;
    factor = env.period_link / NOMINAL_LINK_NS;
    if (factor < 1.0)
      factor = 1.0;
    if (scale > 100)
      factor = factor * real'(scale) / 100.0;
    return WATCHDOG_NS * factor;
  endfunction

  function automatic real sustained_goal();
    return SUSTAINED_GBPS * NOMINAL_LINK_NS / env.period_link;
  endfunction

  // ring accesses
  task automatic ring_access(int hop, bit write, logic [11:0] addr, logic [31:0] wdata, tb_bias_event bias,
                             output logic [31:0] rdata, output bit clean);
    tb_ring_op op;
    int link_resets;
    int chan_resets;
    op = new();
    op.hop = hop;
    op.write = write;
    op.addr = addr;
    op.wdata = wdata;
    op.bias = bias;
    link_resets = env.link_resets;
    chan_resets = hop > 0 ? env.chan_resets[hop-1] : 0;
    env.ring_ops.push_back(op);
    while (!op.done && !env.abort)
      @(posedge clk_ring);
    rdata = op.rdata;
    clean = !op.lost && env.link_resets == link_resets && !env.link_in_reset;
    if (hop > 0)
      clean = !op.lost && env.chan_resets[hop-1] == chan_resets && !env.chan_in_reset[hop-1];
  endtask

  task automatic ring_raw(int hop, bit write, logic [11:0] addr, logic [31:0] wdata, output tb_ring_op op);
    op = new();
    op.hop = hop;
    op.write = write;
    op.addr = addr;
    op.wdata = wdata;
    env.ring_ops.push_back(op);
    while (!op.done && !env.abort)
      @(posedge clk_ring);
  endtask

  // The request is followed by responses of other nodes in every ring clock, which the node that takes it
  // must let pass before its answer.
  task automatic passing_access(int hop, bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    tb_ring_op op;
    op = new();
    op.hop = hop;
    op.write = write;
    op.addr = addr;
    op.wdata = wdata;
    op.passing = RING_PASSING;
    env.ring_ops.push_back(op);
    while (!op.done && !env.abort)
      @(posedge clk_ring);
    rdata = op.rdata;
    if (op.lost)
      env.fail($sformatf("ring access to hop %0d address %h behind passing responses got no answer", hop, addr));
    else if (env.ring_passing.size() > 0)
      env.fail($sformatf("answer of hop %0d left the ring ahead of %0d responses that passed its node first", hop,
                         env.ring_passing.size()));
    repeat (2)
      @(posedge clk_ring);
  endtask

  // target in reset
  task automatic ring_during_reset(int hop, logic [11:0] read_addr, logic [11:0] write_addr, string name);
    tb_ring_op op;
    ring_raw(hop, 1'b0, read_addr, '0, op);
    if (op.lost || op.rdata !== 32'h0)
      env.fail($sformatf("%s read during its reset: lost %0b data %h, expected 0", name, op.lost, op.rdata));
    ring_raw(hop, 1'b1, write_addr, 32'h0000_0005, op);
    if (op.lost || op.rdata !== 32'h0)
      env.fail($sformatf("%s write during its reset: lost %0b data %h, expected 0", name, op.lost, op.rdata));
    env.hit("ring_access_target_in_reset");
  endtask

  // implemented bits of each register
  function automatic logic [31:0] reg_bits(int hop, logic [11:0] addr);
    if (hop == 0 && addr == REG_BIAS_GRANULE)
      return 32'h0000_7fff;
    if (hop == 0 && addr == REG_BIAS_STATE)
      return 32'h0000_0003;
    if (hop == 0 && addr == REG_STATUS)
      return 32'h0000_0003;
    if (hop > 0 && addr == REG_SCHED_CTRL)
      return 32'h0000_001f;
    if (hop > 0 && addr == REG_DROPPED_READS)
      return 32'h0000_ffff;
    if (hop > 0 && addr == REG_QUEUE_LEVEL)
      return 32'h0000_007f;
    return 32'h0;
  endfunction

  task automatic reg_write(int hop, logic [11:0] addr, logic [31:0] value);
    logic [31:0] rdata;
    bit clean;
    ring_access(hop, 1'b1, addr, value, null, rdata, clean);
    if (!clean)
      env.fail($sformatf("ring write to hop %0d address %h lost", hop, addr));
    else if (rdata !== value)
      env.fail($sformatf("ring write to hop %0d address %h answered %h, not the written %h", hop, addr, rdata, value));
    if (clean && hop == 0 && addr == REG_BIAS_GRANULE)
      env.granule_reg = value & reg_bits(hop, addr);
  endtask

  task automatic reg_read(int hop, logic [11:0] addr, output logic [31:0] value);
    bit clean;
    ring_access(hop, 1'b0, addr, '0, null, value, clean);
    if (!clean)
      env.fail($sformatf("ring read of hop %0d address %h lost", hop, addr));
    if ($isunknown(value))
      env.fail($sformatf("ring read of hop %0d address %h gave unknown bits %h", hop, addr, value));
  endtask

  task automatic reg_expect(int hop, logic [11:0] addr, logic [31:0] expected, string name);
    logic [31:0] value;
    reg_read(hop, addr, value);
    if (value !== expected)
      env.fail($sformatf("%s (hop %0d address %h) reads %h, expected %h", name, hop, addr, value, expected));
  endtask

  task automatic bias_write(int granule, logic [1:0] value, output tb_bias_event event_out, output bit clean);
    tb_bias_event bias;
    logic [31:0] rdata;
    if (env.granule_reg != 32'(granule))
      reg_write(0, REG_BIAS_GRANULE, 32'(granule));
    bias = new();
    bias.granule = granule;
    bias.value = value;
    env.bias_events[granule].push_back(bias);
    ring_access(0, 1'b1, REG_BIAS_STATE, 32'(value), bias, rdata, clean);
    if (clean) begin
      bias.done = 1'b1;
      bias.t_done = now_ns();
    end
    event_out = bias;
  endtask

  task automatic bias_read(int granule, output logic [1:0] value);
    logic [31:0] rdata;
    if (env.granule_reg != 32'(granule))
      reg_write(0, REG_BIAS_GRANULE, 32'(granule));
    reg_read(0, REG_BIAS_STATE, rdata);
    if (rdata[31:2] != '0)
      env.fail($sformatf("BIAS_STATE reads %h with bits above [1:0]", rdata));
    value = rdata[1:0];
  endtask

  // read back a cut bias write
  task automatic bias_settle(tb_bias_event bias, logic [1:0] earlier, bit must_drop);
    logic [1:0] value;
    bias_read(bias.granule, value);
    if (value == bias.value && must_drop) begin
      env.fail($sformatf("granule %h reads %0d, written by a packet that the ring in reset had to ignore",
                         bias.granule, value));
    end else if (value == bias.value) begin
      bias.done = 1'b1;
      bias.t_done = now_ns();
      env.hit("cut_bias_write_landed");
    end else if (value == earlier) begin
      for (int i = 0; i < env.bias_events[bias.granule].size(); i++)
        if (env.bias_events[bias.granule][i] == bias) begin
          env.bias_events[bias.granule].delete(i);
          break;
        end
      env.hit("cut_bias_write_dropped");
    end else begin
      env.fail($sformatf("granule %h reads %0d after a cut write of %0d over %0d", bias.granule, value,
                         bias.value, earlier));
    end
  endtask

  function automatic logic [1:0] bias_now(int granule);
    logic [1:0] value;
    value = BIAS_HOST;
    if (env.bias_events.exists(granule))
      for (int i = 0; i < env.bias_events[granule].size(); i++)
        if (env.bias_events[granule][i].done)
          value = env.bias_events[granule][i].value;
    return value;
  endfunction

  task automatic expect_idle_levels();
    for (int c = 0; c < 4; c++)
      reg_expect(c + 1, REG_QUEUE_LEVEL, 32'd0, $sformatf("ch%0d QUEUE_LEVEL when idle", c));
  endtask

  task automatic section(string name);
    env.note($sformatf("%s: %s", env.test, name));
  endtask

  task automatic require(string bin, int minimum);
    if (env.count(bin) < minimum)
      env.fail($sformatf("case not reached: %s %0d times, %0d needed", bin, env.count(bin), minimum));
  endtask

  function automatic void mc_profile(int req_pct, int wd_pct, int gap_pct, int delay_min, int delay_max,
                                     int poison_pct);
    for (int c = 0; c < 4; c++) begin
      env.mc_cfg[c].req_ready_pct = req_pct;
      env.mc_cfg[c].wd_ready_pct = wd_pct;
      env.mc_cfg[c].rd_gap_pct = gap_pct;
      env.mc_cfg[c].rd_delay_min = delay_min;
      env.mc_cfg[c].rd_delay_max = delay_max;
      env.mc_cfg[c].poison_pct = poison_pct;
    end
  endfunction

  // runs
  task automatic test_workload();
    tb_stream_cfg cfg;
    mc_profile(92, 92, 10, 4, 24, 2);
    env.tx_ready_pct = 97;
    cfg = new();
    cfg.read_pct = 62;
    cfg.headers_min = 3;
    cfg.headers_max = 4;
    cfg.poison_pct = 5;
    throughput("sustained_gbps", cfg, scaled(3000), sustained_goal());
    drain(200, 20000.0);
    require("rx_data_across_flits", 1);
    require("tx_data_across_flits", 1);
    require("east_req_stall", 1);
  endtask

  task automatic test_latency();
    tb_request request;
    tb_request list [$];
    real request_bound;
    real return_bound;
    mc_profile(100, 100, 0, 0, 0, 0);
    env.tx_ready_pct = 100;
    env.worst_request_ns = 0.0;
    env.worst_return_ns = 0.0;
    env.latency_samples = 0;
    env.return_samples = 0;
    for (int i = 0; i < scaled(64); i++) begin
      request = (i % 3 == 2) ? write_to(i % 4) : read_to(i % 4);
      repeat (env.rng.range(0, 9))
        @(posedge clk_link);
      #(env.rng.range(0, 1175) * 1ps);
      list.delete();
      list.push_back(request);
      send_batch(list);
      wait_answered(list, 2000.0);
      wait_credits(REQUEST_CREDITS, 2000.0);
      if (env.abort)
        return;
    end
    request_bound = 7.0 * env.period_link + 8.0 * CH_PERIOD_NS;
    return_bound = 5.0 * CH_PERIOD_NS + 7.0 * env.period_link;
    $display("FIGURE request_latency_ns %0.3f", env.worst_request_ns);
    $display("FIGURE read_return_ns %0.3f", env.worst_return_ns);
    env.note($sformatf("%0d request and %0d return samples, bounds %0.3f and %0.3f ns", env.latency_samples,
                       env.return_samples, request_bound, return_bound));
    if (env.latency_samples < scaled(64) || env.return_samples < scaled(64) * 2 / 3)
      env.fail("latency run measured too few requests");
    if (env.worst_request_ns > request_bound)
      env.fail($sformatf("request latency %0.3f ns above %0.3f", env.worst_request_ns, request_bound));
    if (env.worst_return_ns > return_bound)
      env.fail($sformatf("read return %0.3f ns above %0.3f", env.worst_return_ns, return_bound));
    drain(100, 5000.0);
  endtask

  task automatic test_allread();
    tb_stream_cfg cfg;
    mc_profile(100, 100, 0, 2, 10, 0);
    env.tx_ready_pct = 100;

    section("buffers 4 GB apart at the same offsets");
    cfg = new();
    cfg.read_pct = 100;
    cfg.headers_min = 4;
    cfg.headers_max = 6;
    cfg.poison_pct = 0;
    alias_lines(cfg);
    throughput("alias_read_gbps", cfg, cfg.lines.size(), sustained_goal());
    drain(200, 20000.0);
    alias_check(cfg.made);

    section("random lines");
    cfg = new();
    cfg.read_pct = 100;
    cfg.headers_min = 4;
    cfg.headers_max = 6;
    cfg.poison_pct = 0;
    throughput("allread_gbps", cfg, scaled(2400), sustained_goal(), "full_link");
    drain(200, 20000.0);

    section("one channel");
    cfg = new();
    cfg.read_pct = 100;
    cfg.headers_min = 4;
    cfg.headers_max = 6;
    cfg.poison_pct = 0;
    cfg.chan_mask = 4'b0001;
    cfg.limit = scaled(400);
    one_channel(cfg);
    drain(200, 20000.0);
    require("tx_data_across_flits", 1);
  endtask

  // Channel 0 takes all traffic, which gives the partition's full-load window.
  task automatic one_channel(tb_stream_cfg cfg);
    int base;
    int total;
    real from_ns;
    real to_ns;
    base = env.answer_times.size();
    total = cfg.limit;
    cfg.issued = 0;
    env.stream_stop = 1'b0;
    fork
      stream(cfg);
    join_none
    steady_window("one channel", base, total, from_ns, to_ns);
    if (env.abort || to_ns <= from_ns)
      return;
    window_figures("full_chan", from_ns, to_ns);
    env.note($sformatf("one channel: %0.2f GB/s answered", real'(total * 9 / 10 - 1 - total / 10) * 64.0 /
                       (to_ns - from_ns)));
  endtask

  // Sixteen buffers 4 GB apart, one for each value of A[35:32], are accessed at the same offsets, buffer by
  // buffer at each offset. Every offset is on channel 0 while A[35:32] is 0, so a hash that left out those
  // bits would send the whole set there.
  function automatic void alias_lines(tb_stream_cfg cfg);
    line_t offset;
    cfg.lines.delete();
    for (int i = 0; i < scaled(ALIAS_OFFSETS); i++) begin
      offset = line_t'(env.rng.next());
      offset[29:26] = 4'd0;
      offset[1:0] = offset[1:0] ^ 2'(chan_of(offset));
      for (int buffer = 0; buffer < 16; buffer++)
        cfg.lines.push_back(offset | (line_t'(buffer) << 26));
    end
  endfunction

  // The four lines of an offset that share a channel differ in A[35:32], so they must take four banks.
  // Each offset puts exactly four lines on each channel, so the split of the whole set must be exact.
  function automatic void alias_check(tb_request made [$]);
    tb_request request;
    int taken [4];
    int group [4];
    logic [31:0] banks [4];
    if (env.abort)
      return;
    foreach (taken[c])
      taken[c] = 0;
    for (int first = 0; first < made.size(); first += 16) begin
      foreach (group[c]) begin
        group[c] = 0;
        banks[c] = '0;
      end
      for (int i = first; i < first + 16 && i < made.size(); i++) begin
        request = made[i];
        if (!request.east_seen) begin
          env.fail($sformatf("%s matched no descriptor at an east port", request.describe()));
          continue;
        end
        if (request.east_chan != chan_of(request.line))
          env.fail($sformatf("%s left port %0d, the hash gives channel %0d", request.describe(), request.east_chan,
                             chan_of(request.line)));
        if (request.east_bank != bank_of(request.line))
          env.fail($sformatf("%s has bank %0d at the east port, the hash gives bank %0d", request.describe(),
                             request.east_bank, bank_of(request.line)));
        taken[request.east_chan]++;
        group[request.east_chan]++;
        banks[request.east_chan][request.east_bank] = 1'b1;
      end
      foreach (group[c])
        if (group[c] != 4 || $countones(banks[c]) != 4)
          env.fail($sformatf("offset line %h: channel %0d took %0d lines in %0d banks, 4 in 4 needed",
                             made[first].line[25:0], c, group[c], $countones(banks[c])));
    end
    env.note($sformatf("lines 4 GB apart: %0d, %0d, %0d and %0d of %0d on channels 0 to 3", taken[0], taken[1],
                       taken[2], taken[3], made.size()));
    foreach (taken[c])
      if (taken[c] != made.size() / 4)
        env.fail($sformatf("channel %0d took %0d of %0d lines 4 GB apart, %0d needed", c, taken[c], made.size(),
                           made.size() / 4));
  endfunction

  task automatic test_allwrite();
    tb_stream_cfg cfg;
    int beats;
    real start;
    real rate;
    bit measured;
    mc_profile(100, 100, 0, 2, 10, 0);
    env.tx_ready_pct = 100;

    section("buffers 4 GB apart at the same offsets");
    cfg = new();
    cfg.read_pct = 0;
    cfg.headers_min = 3;
    cfg.headers_max = 4;
    cfg.data_first_pct = 70;
    alias_lines(cfg);
    cfg.limit = cfg.lines.size();
    stream(cfg);
    drain(200, 20000.0);
    alias_check(cfg.made);

    section("random lines");
    cfg = new();
    cfg.read_pct = 0;
    cfg.headers_min = 3;
    cfg.headers_max = 4;
    cfg.data_first_pct = 70;
    throughput("allwrite_gbps", cfg, scaled(2400), sustained_goal(), "full_link");
    drain(200, 20000.0);

    section("one channel, accepted beats");
    cfg = new();
    cfg.read_pct = 0;
    cfg.headers_min = 3;
    cfg.headers_max = 4;
    cfg.chan_mask = 4'b0001;
    cfg.limit = scaled(600);
    measured = 1'b0;
    fork
      begin
        while (cfg.issued < cfg.limit / 5 && !env.abort)
          @(posedge clk_link);
        beats = env.rx_beats;
        start = now_ns();
        while (cfg.issued < cfg.limit * 4 / 5 && !env.abort)
          @(posedge clk_link);
        rate = 100.0 * real'(env.rx_beats - beats) * env.period_link / (now_ns() - start);
        $display("FIGURE onechannel_write_beat_pct %0.1f", rate);
        env.note($sformatf("one channel: %0d beats accepted in %0.1f ns", env.rx_beats - beats, now_ns() - start));
        measured = 1'b1;
      end
    join_none
    one_channel(cfg);
    while (!measured && !env.abort)
      @(posedge clk_link);
    drain(200, 20000.0);
    require("rx_data_across_flits", 1);
  endtask

  // scheduler order
  task automatic wait_budget(int channel, real timeout_ns);
    real start;
    start = now_ns();
    while (env.mc_cfg[channel].req_budget > 0 && !env.abort) begin
      @(posedge clk_ch[channel]);
      if (now_ns() - start > timeout_ns) begin
        env.fail($sformatf("ch%0d: %0d descriptors still owed after %0.0f ns", channel,
                           env.mc_cfg[channel].req_budget, timeout_ns));
        env.mc_cfg[channel].req_budget = -1;
        return;
      end
    end
  endtask

  task automatic open_banks(int channel);
    tb_request list [$];
    for (int bank = 0; bank < 32; bank++)
      list.push_back(request_at(channel, 1'b0, bank, env.rng.range(0, 65535), env.rng.range(0, 127)));
    send_batch(list);
    wait_answered(list, 3000.0);
  endtask

  function automatic bit pick_write(ref int writes, input int cap, input int percent = 25);
    if (writes >= cap || !env.rng.chance(percent))
      return 1'b0;
    writes++;
    return 1'b1;
  endfunction

  // Six row misses to new rows come first and six more come last. Between them, row hits on the open rows
  // of half the banks are shuffled with as many row misses, of which two thirds go to the new rows of the
  // first six. The refill holds the row hits of the other banks, lines of the younger half of the first
  // batch, and ends with an entry on the new row of each of the last six misses.
  function automatic void full_mix(int channel, ref tb_request list [$], ref int banks [$], ref int new_rows [$]);
    tb_controller mc;
    tb_request middle [$];
    int writes;
    int bank;
    mc = env.mc[channel];
    shuffle_banks(banks);
    new_rows.delete();
    for (int i = 0; i < 32; i++)
      new_rows.push_back(other_row(mc.bank_row[banks[i]]));
    writes = 0;
    list.delete();
    for (int i = 0; i < 6; i++)
      list.push_back(request_at(channel, pick_write(writes, 14, 40), banks[i], new_rows[i], env.rng.range(0, 127)));
    middle.delete();
    for (int i = 0; i < 18; i++) begin
      bank = i < 16 ? banks[2 * i] : banks[2 * i - 31];
      middle.push_back(request_at(channel, pick_write(writes, 14, 10), bank, mc.bank_row[bank], env.rng.range(0, 127)));
    end
    for (int i = 0; i < 12; i++)
      middle.push_back(request_at(channel, pick_write(writes, 14, 40), banks[i % 6], new_rows[i % 6],
                                  i < 3 ? col_of(list[i].line) : env.rng.range(0, 127)));
    for (int i = 0; i < 6; i++)
      middle.push_back(request_at(channel, pick_write(writes, 14, 40), banks[12 + 3 * i], new_rows[12 + 3 * i],
                                  env.rng.range(0, 127)));
    shuffle_requests(middle);
    foreach (middle[i])
      list.push_back(middle[i]);
    for (int i = 6; i < 12; i++)
      list.push_back(request_at(channel, pick_write(writes, 14, 40), banks[i], new_rows[i], env.rng.range(0, 127)));
  endfunction

  // Row misses at every stride-th entry from the offset on, each on a bank of its own, and row hits on the
  // other banks between them. A miss is then picked as the oldest ready entry while the next miss is the
  // second oldest, so each pair of misses tests the age order between two entries far apart in the queue.
  function automatic void stride_mix(int channel, int offset, int stride, ref tb_request list [$]);
    tb_controller mc;
    int banks [$];
    int misses;
    int writes;
    int bank;
    mc = env.mc[channel];
    shuffle_banks(banks);
    misses = 0;
    writes = 0;
    list.delete();
    for (int i = 0; i < REQUEST_CREDITS; i++) begin
      if (i >= offset && (i - offset) % stride == 0) begin
        bank = banks[misses++];
        list.push_back(request_at(channel, 1'b0, bank, other_row(mc.bank_row[bank]), env.rng.range(0, 127)));
      end else begin
        bank = banks[env.rng.range(4, 31)];
        list.push_back(request_at(channel, pick_write(writes, 8, 15), bank, mc.bank_row[bank], env.rng.range(0, 127)));
      end
    end
  endfunction

  // The first refill follows the first batch's plan, the second takes lines of its younger half again, and
  // later ones are reads of lines of their own, so that every entry of theirs is ready.
  function automatic void refill_mix(int channel, int count, tb_request first [$], int banks [$], int new_rows [$],
                                     int round, ref tb_request list [$]);
    tb_controller mc;
    tb_request other;
    int writes;
    int bank;
    mc = env.mc[channel];
    writes = 0;
    list.delete();
    if (round > 1) begin
      for (int i = 0; i < count; i++)
        list.push_back(read_to(channel));
      return;
    end
    if (round == 1) begin
      while (list.size() < count) begin
        bank = env.rng.range(0, 31);
        other = first[env.rng.range(first.size() / 2, first.size() - 1)];
        if (env.rng.chance(50))
          list.push_back(env.new_request(pick_write(writes, 4), other.line, 1'b0, 4'(env.rng.range(0, 15))));
        else
          list.push_back(request_at(channel, pick_write(writes, 4), bank, mc.bank_row[bank], env.rng.range(0, 127)));
      end
      return;
    end
    for (int i = 0; i < 14; i++) begin
      bank = banks[2 * i + 5];
      list.push_back(request_at(channel, pick_write(writes, 6), bank, mc.bank_row[bank], env.rng.range(0, 127)));
    end
    while (list.size() < count - 6) begin
      other = first[env.rng.range(first.size() / 2, first.size() - 1)];
      list.push_back(env.new_request(pick_write(writes, 6), other.line, 1'b0, 4'(env.rng.range(0, 15))));
    end
    shuffle_requests(list);
    for (int i = 6; i < 12; i++)
      list.push_back(request_at(channel, pick_write(writes, 6), banks[i], new_rows[i], env.rng.range(0, 127)));
  endfunction

  // Two plugs fill the east register and its skid while the controller takes nothing, the first batch then
  // fills every queue entry, a number of descriptors is let out, and a refill takes the freed entries.
  // From there the controller takes one descriptor every few clocks, so the order depends on the pick
  // rule alone, and each descriptor is checked against it.
  task automatic sched_order(int channel, int limit, int refills [$], int stride = 0, int offset = 0);
    tb_sched check;
    tb_controller mc;
    tb_request plugs [$];
    tb_request first [$];
    tb_request second [$];
    tb_request all [$];
    int banks [$];
    int new_rows [$];
    int plug_bank;
    int picked;
    logic [31:0] level;
    check = env.sched[channel];
    mc = env.mc[channel];
    if (limit != SCHED_CTRL_RESET)
      reg_write(channel + 1, REG_SCHED_CTRL, 32'(limit));

    env.mc_cfg[channel].req_budget = 0;
    plug_bank = env.rng.range(0, 31);
    for (int i = 0; i < 2; i++)
      plugs.push_back(request_at(channel, 1'b0, plug_bank, mc.bank_row[plug_bank], env.rng.range(0, 127)));
    send_batch(plugs);
    wait_host_idle();
    #(40ns);

    if (stride > 0)
      stride_mix(channel, offset, stride, first);
    else
      full_mix(channel, first, banks, new_rows);
    send_batch(first);
    wait_host_idle();
    reg_read(channel + 1, REG_QUEUE_LEVEL, level);
    if (level !== 32'(REQUEST_CREDITS))
      env.fail($sformatf("ch%0d QUEUE_LEVEL %0d with %0d requests waiting behind a stalled east port", channel,
                         level, REQUEST_CREDITS));
    check.start(2, limit);
    foreach (first[i])
      check.add(first[i], 0);

    all = plugs;
    foreach (first[i])
      all.push_back(first[i]);
    env.mc_cfg[channel].req_pace = SCHED_PACE;
    picked = 0;
    foreach (refills[r]) begin
      env.mc_cfg[channel].req_budget = refills[r];
      wait_budget(channel, 2000.0);
      #(30ns);
      picked += refills[r];
      refill_mix(channel, refills[r], first, banks, new_rows, r, second);
      foreach (second[i]) begin
        check.add(second[i], picked);
        all.push_back(second[i]);
      end
      send_batch(second);
      wait_host_idle();
      #(60ns);
    end
    env.mc_cfg[channel].req_budget = -1;
    wait_answered(all, 5000.0);
    if (check.active && check.queue.size() > 0)
      env.fail($sformatf("ch%0d: %0d entries of a known queue never issued", channel, check.queue.size()));
    env.note($sformatf("ch%0d: %0d picks checked, %0d past an older ready entry, %0d forced by the limit of %0d",
                       channel, check.picks, check.bypasses, check.forced, limit));
    if (check.active && check.picks == all.size() - plugs.size())
      env.hit("pick_order_checked");
    check.active = 1'b0;
    env.mc_cfg[channel].req_pace = 0;
    if (limit != SCHED_CTRL_RESET)
      reg_write(channel + 1, REG_SCHED_CTRL, 32'(SCHED_CTRL_RESET));
  endtask

  // An entry inserted on the edge at which a pick opens another row in its bank. M opens a new row in
  // bank B while E is inserted, and the east port is released for one descriptor at a swept time after
  // E was sent. E on the new row must leave next after M. E on the old row leaves before M when it was
  // in the queue at M's pick, and otherwise after the misses X1 to X3, never between.
  task automatic insertion_sweep(int first_offset, int offsets);
    tb_controller mc;
    tb_request setup [$];
    tb_request probes [$];
    tb_request all [$];
    tb_request miss [4];
    tb_request late [4];
    tb_request others [4][3];
    int banks [$];
    int row;
    int column;
    int offset;
    bit away;
    bit in_order;
    bit ahead;
    bit behind;
    for (int round = 0; round < 2 * offsets; round++) begin
      away = round % 2 == 1;
      offset = first_offset + round / 2;
      setup.delete();
      probes.delete();
      for (int c = 0; c < 4; c++) begin
        mc = env.mc[c];
        shuffle_banks(banks);
        env.mc_cfg[c].req_budget = 0;
        for (int i = 0; i < 2; i++)
          setup.push_back(request_at(c, 1'b0, banks[1], mc.bank_row[banks[1]], env.rng.range(0, 127)));
        row = other_row(mc.bank_row[banks[0]]);
        column = env.rng.range(0, 126);
        miss[c] = request_at(c, 1'b0, banks[0], row, column);
        setup.push_back(miss[c]);
        for (int i = 0; i < 3; i++) begin
          others[c][i] = request_at(c, 1'b0, banks[2+i], other_row(mc.bank_row[banks[2+i]]), env.rng.range(0, 127));
          setup.push_back(others[c][i]);
        end
        late[c] = request_at(c, 1'b0, banks[0], away ? mc.bank_row[banks[0]] : row, column + 1);
        probes.push_back(late[c]);
      end
      send_batch(setup);
      wait_host_idle();
      #(40ns);
      send_batch(probes);
      while (!late[3].sent && !env.abort)
        @(posedge clk_link);
      for (int c = 0; c < 4; c++)
        env.mc_cfg[c].release_at_ns = late[c].t_sent + real'(offset) * CH_PERIOD_NS;
      #((real'(offset) * CH_PERIOD_NS + 40.0) * 1ns);
      for (int c = 0; c < 4; c++)
        env.mc_cfg[c].req_budget = -1;
      all = setup;
      foreach (probes[i])
        all.push_back(probes[i]);
      wait_answered(all, 3000.0);
      if (env.abort)
        return;
      for (int c = 0; c < 4; c++) begin
        in_order = miss[c].t_east < others[c][0].t_east && others[c][0].t_east < others[c][1].t_east &&
                   others[c][1].t_east < others[c][2].t_east;
        ahead = late[c].t_east < miss[c].t_east;
        behind = late[c].t_east > others[c][2].t_east;
        if (!away && !(in_order && late[c].t_east > miss[c].t_east && late[c].t_east < others[c][0].t_east))
          env.fail($sformatf("ch%0d offset %0d: a row hit on the row opened at its insertion left out of order (%s)",
                             c, offset, late[c].describe()));
        else if (away && !(in_order && (ahead || behind)))
          env.fail($sformatf("ch%0d offset %0d: a row miss on the row closed at its insertion left between the misses (%s)",
                             c, offset, late[c].describe()));
        else if (away && ahead)
          env.hit($sformatf("edge_ch%0d_ahead", c));
        else if (away)
          env.hit($sformatf("edge_ch%0d_behind", c));
      end
    end
    for (int c = 0; c < 4; c++) begin
      require($sformatf("edge_ch%0d_ahead", c), 1);
      require($sformatf("edge_ch%0d_behind", c), 1);
    end
  endtask

  // Requests in groups on a few lines, each group in its own pattern of reads and writes, interleaved at
  // random with single requests to lines of their own.
  function automatic void line_groups(int channel, int groups, int singles, bit single_write, string patterns [$],
                                      ref tb_request list [$]);
    line_t lines [$];
    string group [$];
    int position [$];
    int choice;
    int left;
    list.delete();
    for (int g = 0; g < groups; g++) begin
      lines.push_back(read_to(channel).line);
      group.push_back(patterns[env.rng.range(0, patterns.size() - 1)]);
      position.push_back(0);
    end
    left = singles;
    forever begin
      choice = env.rng.range(0, groups);
      if (choice == groups && left > 0) begin
        list.push_back(single_write ? write_to(channel) : read_to(channel));
        left--;
      end else if (choice < groups && position[choice] < group[choice].len()) begin
        list.push_back(env.new_request(group[choice][position[choice]] == "W", lines[choice], 1'b0,
                                       4'(env.rng.range(0, 15))));
        position[choice]++;
      end else begin
        choice = -1;
        for (int g = 0; g < groups; g++)
          if (position[g] < group[g].len())
            choice = g;
        if (choice < 0 && left == 0)
          break;
      end
    end
  endfunction

  function automatic bit behind_line(tb_request list [$], tb_request request, bit write);
    foreach (list[i])
      if (list[i].id < request.id && list[i].write == write && list[i].line == request.line)
        return 1'b1;
    return 1'b0;
  endfunction

  // Same-line groups behind writes whose data the controller holds, so the write jobs stay full and only
  // reads can leave. A read that has no older write of its line must be issued, and one that has must not.
  task automatic blocked_write_order(int channel);
    string patterns [$];
    tb_request fill [$];
    tb_request batch [$];
    tb_request all [$];
    patterns = '{"WRRR", "WRRWR", "WWRR", "RWRRR", "WRWRR", "RWR"};
    env.mc_cfg[channel].hold_wd = 1'b1;
    for (int i = 0; i < 6; i++)
      fill.push_back(write_to(channel));
    send_batch(fill);
    wait_host_idle();
    #(30ns);
    line_groups(channel, 10, 8, 1'b0, patterns, batch);
    while (batch.size() > REQUEST_CREDITS - fill.size())
      void'(batch.pop_back());
    send_batch(batch);
    wait_host_idle();
    #(150ns);
    all = fill;
    foreach (batch[i])
      all.push_back(batch[i]);
    foreach (batch[i]) begin
      if (batch[i].write)
        continue;
      if (behind_line(all, batch[i], 1'b1))
        env.hit("read_behind_held_write");
      else if (!batch[i].east_seen)
        env.fail($sformatf("ch%0d: %s, with no older write to its line, not issued while write data is held",
                           channel, batch[i].describe()));
    end
    env.mc_cfg[channel].hold_wd = 1'b0;
    wait_answered(all, 5000.0);
  endtask

  // The controller takes nothing while two plug reads fill the east register and its skid, so that the
  // requests sent next take the lowest free queue entries in header order.
  task automatic plug_east(int channel, ref tb_request all [$]);
    tb_request plugs [$];
    env.mc_cfg[channel].req_budget = 0;
    for (int i = 0; i < 2; i++)
      plugs.push_back(read_to(channel));
    send_batch(plugs);
    wait_host_idle();
    #(40ns);
    foreach (plugs[i])
      all.push_back(plugs[i]);
  endtask

  task automatic wait_issued(tb_request list [$], real timeout_ns);
    real start;
    bit open;
    start = now_ns();
    forever begin
      open = 1'b0;
      foreach (list[i])
        if (!list[i].east_seen)
          open = 1'b1;
      if (!open || env.abort)
        return;
      if (now_ns() - start > timeout_ns) begin
        env.fail($sformatf("requests not issued after %0.0f ns", timeout_ns));
        return;
      end
      @(posedge clk_link);
    end
  endtask

  // Eight writes wait from the given entry on while the write jobs are full, and the reads ahead of them
  // leave. Each line then gets a second write, placed in entries 16 to 23 or 32 to 39, and a read. Every
  // read must wait for the younger write of its line, and every request must be issued once the data
  // flows again.
  task automatic write_pairs(int channel, int first_entry);
    tb_request fill [$];
    tb_request batch [$];
    tb_request older [$];
    tb_request fillers [$];
    tb_request tails [$];
    tb_request all [$];
    int filler_count;
    env.mc_cfg[channel].hold_wd = 1'b1;
    for (int i = 0; i < 5; i++)
      fill.push_back(write_to(channel));
    send_batch(fill);
    wait_issued(fill, 3000.0);
    all = fill;

    plug_east(channel, all);
    for (int i = 0; i < first_entry + 8; i++) begin
      if (i >= first_entry) begin
        older.push_back(write_to(channel));
        batch.push_back(older[older.size() - 1]);
      end else begin
        batch.push_back(read_to(channel));
      end
    end
    send_batch(batch);
    wait_host_idle();
    #(40ns);
    foreach (batch[i])
      all.push_back(batch[i]);
    env.mc_cfg[channel].req_budget = -1;
    batch = batch.find(request) with (!request.write);
    wait_issued(batch, 3000.0);

    plug_east(channel, all);
    filler_count = first_entry >= 32 ? 16 : 24;
    batch.delete();
    for (int i = 0; i < filler_count; i++) begin
      fillers.push_back(read_to(channel));
      batch.push_back(fillers[i]);
    end
    foreach (older[i])
      batch.push_back(same_line(older[i], 1'b1));
    send_batch(batch);
    wait_host_idle();
    #(40ns);
    foreach (batch[i])
      all.push_back(batch[i]);
    env.mc_cfg[channel].req_budget = -1;
    wait_issued(fillers, 3000.0);

    foreach (older[i])
      tails.push_back(same_line(older[i], 1'b0));
    send_batch(tails);
    wait_host_idle();
    #(150ns);
    foreach (all[i])
      if (all[i].write && !all[i].east_seen)
        env.hit("write_held_ahead_of_read");
    foreach (tails[i])
      if (tails[i].east_seen)
        env.fail($sformatf("ch%0d: %s issued ahead of the writes to its line", channel, tails[i].describe()));
    foreach (tails[i])
      all.push_back(tails[i]);
    env.mc_cfg[channel].hold_wd = 1'b0;
    wait_answered(all, 5000.0);
  endtask

  // With the write data held, every write-buffer slot of the channel fills, and the writes beyond them wait
  // in the band queue. The writes in the queue and those issued must then hold exactly the 32 slots.
  task automatic write_buffer_full(int channel);
    tb_request list [$];
    logic [31:0] level;
    int issued;
    env.mc_cfg[channel].hold_wd = 1'b1;
    for (int i = 0; i < 34; i++)
      list.push_back(write_to(channel));
    send_batch(list);
    #(350ns);
    reg_read(channel + 1, REG_QUEUE_LEVEL, level);
    issued = 0;
    foreach (list[i])
      if (list[i].east_seen)
        issued++;
    if (int'(level) + issued != 32)
      env.fail($sformatf("ch%0d: %0d writes queued and %0d issued with their data held, 32 write-buffer slots", channel,
                         level, issued));
    env.mc_cfg[channel].hold_wd = 1'b0;
    wait_answered(list, 5000.0);
  endtask

  // The controller holds every read, so no read slot comes free and exactly 32 reads are issued. A write
  // behind one of the waiting reads on its line must wait too, and every other write must be issued. Every
  // other read comes back with poison on its first beat only, and each response must carry its own.
  task automatic held_read_order(int channel);
    string patterns [$];
    tb_request fill [$];
    tb_request batch [$];
    tb_request all [$];
    int issued;
    bit open;
    patterns = '{"RW", "RRW", "RWW", "WRW", "RWRW"};
    env.mc_cfg[channel].hold_reads = 1'b1;
    env.mc_cfg[channel].poison_alternate = 1'b1;
    for (int i = 0; i < 32; i++)
      fill.push_back(read_to(channel));
    send_batch(fill);
    for (int waited = 0; waited < 3000; waited++) begin
      open = 1'b0;
      foreach (fill[i])
        if (!fill[i].east_seen)
          open = 1'b1;
      if (!open || env.abort)
        break;
      @(posedge clk_link);
    end
    line_groups(channel, 4, 3, 1'b1, patterns, batch);
    while (batch.size() > REQUEST_CREDITS - 32)
      void'(batch.pop_back());
    send_batch(batch);
    wait_host_idle();
    #(200ns);
    all = fill;
    foreach (batch[i])
      all.push_back(batch[i]);
    issued = 0;
    foreach (all[i])
      if (!all[i].write && all[i].east_seen)
        issued++;
    if (issued != 32)
      env.fail($sformatf("ch%0d: %0d reads issued while the controller holds them, 32 read slots", channel, issued));
    foreach (batch[i]) begin
      if (!batch[i].write)
        continue;
      if (behind_line(all, batch[i], 1'b0))
        env.hit("write_behind_held_read");
      else if (!batch[i].east_seen)
        env.fail($sformatf("ch%0d: %s, with no older read to its line, not issued while every read slot is held",
                           channel, batch[i].describe()));
    end
    env.hit("read_slots_exhausted");
    env.mc_cfg[channel].hold_reads = 1'b0;
    env.mc[channel].release_held();
    wait_answered(all, 5000.0);
    env.mc_cfg[channel].poison_alternate = 1'b0;
  endtask

  // With every read slot held by the controller, 24 reads and then a write to each of their lines fill the
  // queue, the reads in entries 0 to 23 and the writes above them, or the other way round after filler
  // writes have left the low entries. No write may leave before its line's read, and every request must
  // be issued once the reads return.
  task automatic held_read_pairs(int channel, bit reads_high);
    tb_request fill [$];
    tb_request plugs [$];
    tb_request fillers [$];
    tb_request reads [$];
    tb_request writes [$];
    tb_request all [$];
    env.mc_cfg[channel].hold_reads = 1'b1;
    for (int i = 0; i < 32; i++)
      fill.push_back(read_to(channel));
    send_batch(fill);
    wait_issued(fill, 3000.0);
    all = fill;
    for (int i = 0; i < 24; i++) begin
      reads.push_back(read_to(channel));
      writes.push_back(same_line(reads[i], 1'b1));
    end

    if (reads_high) begin
      env.mc_cfg[channel].req_budget = 0;
      for (int i = 0; i < 2; i++)
        plugs.push_back(write_to(channel));
      send_batch(plugs);
      wait_host_idle();
      #(40ns);
      for (int i = 0; i < 24; i++)
        fillers.push_back(write_to(channel));
      send_batch(fillers);
      send_batch(reads);
      wait_host_idle();
      #(40ns);
      env.mc_cfg[channel].req_budget = -1;
      wait_issued(fillers, 3000.0);
      foreach (plugs[i])
        all.push_back(plugs[i]);
      foreach (fillers[i])
        all.push_back(fillers[i]);
    end else begin
      send_batch(reads);
    end
    send_batch(writes);
    wait_host_idle();
    #(150ns);
    foreach (writes[i])
      if (writes[i].east_seen)
        env.fail($sformatf("ch%0d: %s issued while the read ahead of it on its line waits for a slot", channel,
                           writes[i].describe()));
      else
        env.hit("write_behind_held_read");
    env.mc_cfg[channel].hold_reads = 1'b0;
    env.mc[channel].release_held();
    foreach (reads[i])
      all.push_back(reads[i]);
    foreach (writes[i])
      all.push_back(writes[i]);
    wait_answered(all, 5000.0);
  endtask

  task automatic test_ordering();
    tb_request list [$];
    tb_request first;
    tb_stream_cfg cfg;
    int channel;
    int bank;
    int rows [$];
    logic [2:0] pattern;

    section("same-line triples, swept stall");
    mc_profile(100, 100, 0, 0, 6, 0);
    for (int kind = 0; kind < 2; kind++) begin
      pattern = kind == 0 ? 3'b101 : 3'b010;
      for (int offset = 0; offset < 24; offset++) begin
        channel = env.rng.range(0, 3);
        list.delete();
        first = pattern[0] ? write_to(channel) : read_to(channel);
        list.push_back(first);
        list.push_back(same_line(first, pattern[1]));
        list.push_back(same_line(first, pattern[2]));
        send_batch(list);
        while (!first.sent && !env.abort)
          @(negedge clk_link);
        env.mc_cfg[channel].stall_at_ns = first.t_sent + 3.0 + real'(offset) * CH_PERIOD_NS * 0.75;
        wait_answered(list, 2000.0);
        if (env.abort)
          return;
      end
    end
    drain(50, 5000.0);
    require("one_cycle_stall", 40);

    section("row changes at insertion");
    mc_profile(60, 80, 10, 0, 12, 0);
    for (int round = 0; round < 4; round++) begin
      cfg = new();
      cfg.read_pct = 65;
      cfg.headers_min = 3;
      cfg.headers_max = 4;
      cfg.chan_mask = 4'(1 << round);
      cfg.bank = env.rng.range(0, 31);
      cfg.rows.delete();
      for (int r = 0; r < 3; r++)
        cfg.rows.push_back(env.rng.range(0, 65535));
      cfg.cols = 3;
      cfg.limit = scaled(150);
      env.stream_stop = 1'b0;
      stream(cfg);
      drain(50, 10000.0);
    end

    section("starvation limit under row hits");
    mc_profile(100, 100, 0, 0, 4, 0);
    channel = env.rng.range(0, 3);
    bank = env.rng.range(0, 31);
    rows.delete();
    rows.push_back(env.rng.range(0, 65534));
    rows.push_back(rows[0] + 1);
    for (int round = 0; round < 3; round++) begin
      int limit;
      int passed;
      tb_request miss;
      tb_request hits [$];
      limit = round == 0 ? SCHED_CTRL_RESET : (round == 1 ? 4 : 0);
      reg_write(channel + 1, REG_SCHED_CTRL, 32'(limit));
      list.delete();
      list.push_back(env.new_request(1'b0, line_of(channel, rows[0], bank, 0), 1'b0, 4'h0));
      send_batch(list);
      wait_answered(list, 2000.0);

      // older hits fill the east register and its skid while mc_req_ready is low
      env.mc_cfg[channel].hold_req = 1'b1;
      list.delete();
      for (int i = 0; i < 4; i++)
        list.push_back(env.new_request(1'b0, line_of(channel, rows[0], bank, 1 + i), 1'b0, 4'h1));
      miss = env.new_request(1'b0, line_of(channel, rows[1], bank, 5), 1'b0, 4'h2);
      list.push_back(miss);
      hits.delete();
      for (int i = 0; i < 24; i++) begin
        hits.push_back(env.new_request(1'b0, line_of(channel, rows[0], bank, 6 + i), 1'b0, 4'h3));
        list.push_back(hits[i]);
      end
      send_batch(list);
      wait_host_idle();
      #(200ns);
      env.mc_cfg[channel].hold_req = 1'b0;
      wait_answered(list, 5000.0);
      passed = 0;
      foreach (hits[i])
        if (hits[i].t_east < miss.t_east)
          passed++;
      env.note($sformatf("ch%0d starvation limit %0d: %0d younger row hits passed the row miss", channel, limit,
                         passed));
      if (passed > limit)
        env.fail($sformatf("%0d row hits passed the oldest row miss, limit %0d", passed, limit));
      if (limit > 0 && passed == 0)
        env.fail("no row hit passed the oldest row miss");
      env.hit("starvation_limit");
    end
    reg_write(channel + 1, REG_SCHED_CTRL, 32'(SCHED_CTRL_RESET));
    drain(50, 5000.0);

    section("write and read in the last slot");
    mc_profile(100, 100, 0, 0, 4, 0);
    for (int i = 0; i < 8; i++) begin
      list.delete();
      first = write_to(i % 4);
      list.push_back(first);
      list.push_back(same_line(first, 1'b0));
      wait_credits(4, 2000.0);
      env.plan_begin();
      if (i % 2 == 1) begin
        list.push_back(read_to((i + 1) % 4));
        list.push_back(read_to((i + 2) % 4));
        env.plan_header(list[2], list[3]);
      end
      while (env.plan_free() > 1)
        env.plan_empty();
      env.plan_header(list[0], list[1]);
      env.plan_end();
      env.plan_begin();
      for (int q = 0; q < 4; q++)
        env.plan_data();
      env.plan_end();
      wait_answered(list, 2000.0);
      env.hit("last_slot_write_read");
    end
    drain(100, 5000.0);
    require("rx_data_across_flits", 8);

    section("pick order of a full queue");
    mc_profile(100, 100, 0, 0, 4, 0);
    for (int c = 0; c < 4; c++) begin
      open_banks(c);
      sched_order(c, SCHED_CTRL_RESET, '{24});
      sched_order(c, 0, '{24, 16, 8});
      sched_order(c, SCHED_CTRL_RESET, '{}, STRIDES[c], STRIDE_OFFSETS[c]);
      if (env.abort)
        return;
    end
    drain(50, 5000.0);
    require("pick_order_checked", 12);

    section("row opened on the insertion edge");
    insertion_sweep(SWEEP_FIRST, SWEEP_OFFSETS);
    drain(50, 5000.0);

    section("same-line order behind held write data");
    for (int c = 0; c < 4; c++)
      blocked_write_order(c);
    drain(100, 5000.0);
    require("read_behind_held_write", 8);
  endtask

  task automatic test_flow();
    tb_stream_cfg cfg;
    tb_request list [$];
    int per_channel [4];
    logic [31:0] level;
    int channel;

    section("controller back-pressure");
    mc_profile(40, 45, 50, 0, 40, 0);
    env.tx_ready_pct = 100;
    cfg = new();
    cfg.headers_min = 3;
    cfg.headers_max = 5;
    cfg.empty_pct = 5;
    cfg.limit = scaled(700);
    stream(cfg);
    drain(100, 20000.0);
    require("east_req_stall", 20);
    require("east_wd_stall", 20);

    section("link back-pressure");
    mc_profile(100, 100, 0, 0, 8, 0);
    env.tx_ready_pct = 35;
    cfg = new();
    cfg.headers_min = 4;
    cfg.headers_max = 6;
    cfg.limit = scaled(600);
    env.stream_stop = 1'b0;
    fork
      stream(cfg);
    join_none
    for (int hold = 0; hold < 4; hold++) begin
      #(150ns);
      env.tx_hold = 1'b1;
      #(200ns);
      env.tx_hold = 1'b0;
    end
    drain(100, 30000.0);
    env.tx_ready_pct = 100;
    if (env.tx_stall_cycles < 100)
      env.fail($sformatf("link back-pressure reached only %0d response stall cycles", env.tx_stall_cycles));
    if (env.rx_stall_cycles < 10)
      env.fail($sformatf("only %0d request stall cycles seen", env.rx_stall_cycles));
    require("east_rd_stall", 1);

    // With the response flits held, the completion path fills while every channel still streams write
    // data, and no write completion may be lost.
    section("write completions held by the link");
    mc_profile(100, 100, 0, 0, 8, 0);
    env.tx_hold = 1'b1;
    list.delete();
    for (int i = 0; i < REQUEST_CREDITS; i++)
      list.push_back(write_to(i % 4));
    send_batch(list);
    wait_host_idle();
    #(300ns);
    env.tx_hold = 1'b0;
    wait_answered(list, 5000.0);
    drain(50, 5000.0);

    section("credits exhausted");
    for (int c = 0; c < 4; c++) begin
      env.mc_cfg[c].hold_req = 1'b1;
      per_channel[c] = 0;
    end
    list.delete();
    for (int i = 0; i < REQUEST_CREDITS; i++) begin
      list.push_back(env.rng.chance(70) ? read_to(env.rng.range(0, 3)) : write_to(env.rng.range(0, 3)));
      per_channel[list[i].chan]++;
    end
    send_batch(list);
    wait_host_idle();
    #(600ns);
    env.hit("credits_exhausted");
    if (env.credits > 8)
      env.fail($sformatf("%0d credits returned while every controller held mc_req_ready low", env.credits));
    for (int c = 0; c < 4; c++) begin
      reg_read(c + 1, REG_QUEUE_LEVEL, level);
      if (int'(level) > per_channel[c] || int'(level) < per_channel[c] - 2)
        env.fail($sformatf("ch%0d QUEUE_LEVEL %0d with %0d requests held", c, level, per_channel[c]));
    end
    for (int c = 0; c < 4; c++)
      env.mc_cfg[c].hold_req = 1'b0;
    wait_answered(list, 5000.0);
    drain(100, 10000.0);

    section("eight headers ahead of data");
    for (int variant = 0; variant < 2; variant++) begin
      list.delete();
      for (int i = 0; i < 8; i++) begin
        if (i == 0 || variant == 1)
          list.push_back(write_to(env.rng.range(0, 3)));
        else if (i % 2 == 0)
          list.push_back(same_line(list[0], 1'b0));
        else
          list.push_back(read_to(env.rng.range(0, 3)));
      end
      wait_credits(8, 2000.0);
      env.plan_begin();
      for (int i = 0; i < 8; i += 2)
        env.plan_header(list[i], list[i+1]);
      env.plan_end();
      env.hit("headers_ahead_8");
      while (env.pend_data.size() > 0) begin
        env.plan_begin();
        while (env.plan_free() > 0 && env.pend_data.size() > 0)
          env.plan_data();
        env.plan_end();
      end
      wait_answered(list, 3000.0);
    end
    drain(100, 5000.0);

    section("read slots exhausted");
    channel = env.rng.range(0, 3);
    for (int round = 0; round < 4; round++)
      held_read_order((channel + round) % 4);
    drain(100, 5000.0);
    require("write_behind_held_read", 4);
    require("alternate_poison", 128);

    section("writes behind reads that wait for a slot, over the whole queue");
    for (int c = 0; c < 4; c++)
      held_read_pairs(c, 1'b0);
    held_read_pairs(channel, 1'b1);
    drain(100, 5000.0);
    require("write_behind_held_read", 4 + 5 * 24);

    section("same-line order behind held write data");
    mc_profile(100, 100, 0, 0, 8, 0);
    for (int round = 0; round < 4; round++)
      blocked_write_order((channel + round) % 4);
    drain(100, 5000.0);
    require("read_behind_held_write", 8);

    section("two writes ahead of a read of their line");
    for (int c = 0; c < 4; c++)
      write_pairs(c, PAIR_ENTRIES[c]);
    drain(100, 5000.0);
    require("write_held_ahead_of_read", 4 * 16);

    section("write buffer full");
    for (int c = 0; c < 4; c++)
      write_buffer_full(c);
    drain(100, 5000.0);
    expect_idle_levels();
  endtask

  task automatic test_bias();
    tb_stream_cfg cfg;
    tb_request list [$];
    tb_bias_event bias;
    line_t line;
    int base [4];
    bit clean;
    int granule;
    int channel;
    int neighbour [2];
    logic [1:0] value;
    logic [1:0] sequence_values [6];
    logic [31:0] dropped [4];
    logic [31:0] word;
    logic [31:0] answer;

    section("registers");
    reg_expect(0, REG_STATUS, 32'h3, "STATUS after reset");
    reg_expect(0, 12'h00c, 32'h0, "unknown top register");
    reg_write(0, 12'h00c, 32'h5a5a_1234);
    reg_expect(0, 12'h00c, 32'h0, "unknown top register after a write");
    for (int hop = 5; hop < 8; hop += 2) begin
      tb_ring_op op;
      op = new();
      op.hop = hop;
      op.write = hop == 5;
      op.addr = 12'h123;
      op.wdata = 32'hdead_beef;
      op.passthrough = 1'b1;
      env.ring_ops.push_back(op);
      while (!op.done && !env.abort)
        @(posedge clk_ring);
      env.hit("ring_passthrough");
    end
    reg_write(0, REG_BIAS_GRANULE, 32'hffff_8123);
    reg_expect(0, REG_BIAS_GRANULE, 32'h0000_0123, "BIAS_GRANULE");
    channel = env.rng.range(0, 3);
    reg_expect(channel + 1, 12'h00c, 32'h0, $sformatf("ch%0d unknown register", channel));
    reg_expect(channel + 1, REG_QUEUE_LEVEL, 32'h0, $sformatf("ch%0d QUEUE_LEVEL when idle", channel));
    for (int c = 0; c < 4; c++) begin
      reg_expect(c + 1, REG_SCHED_CTRL, 32'(SCHED_CTRL_RESET), $sformatf("ch%0d SCHED_CTRL reset value", c));
      reg_write(c + 1, REG_SCHED_CTRL, 32'hffff_ffe0 | 32'(c + 3));
      reg_expect(c + 1, REG_SCHED_CTRL, 32'(c + 3), $sformatf("ch%0d SCHED_CTRL", c));
      reg_read(c + 1, REG_DROPPED_READS, dropped[c]);
    end

    section("stray read data");
    for (int c = 0; c < 4; c++)
      env.mc_cfg[c].spurious_slot = (7 * c + 5) % 32;
    for (int c = 0; c < 4; c++) begin
      while (env.mc_cfg[c].spurious_slot >= 0 || env.mc[c].busy())
        @(posedge clk_ch[c]);
    end
    #(20ns);
    for (int c = 0; c < 4; c++) begin
      dropped[c] = dropped[c] >= 32'hfffe ? 32'hffff : dropped[c] + 2;
      reg_expect(c + 1, REG_DROPPED_READS, dropped[c], $sformatf("ch%0d DROPPED_READS after two stray beats", c));
    end

    // Both beats of a read fill its slot, so a pair with the same tag after them, even in the very next
    // clock, is dropped and counted, and the read is answered with its own line.
    section("stray read data after a read's last beat");
    mc_profile(100, 100, 0, 0, 0, 0);
    for (int gap = 0; gap <= 4; gap++) begin
      list.delete();
      for (int c = 0; c < 4; c++) begin
        env.mc_cfg[c].stray_gap = gap;
        list.push_back(read_to(c));
      end
      send_batch(list);
      wait_answered(list, 3000.0);
      for (int c = 0; c < 4; c++) begin
        while (env.mc_cfg[c].stray_gap >= 0 || env.mc[c].busy())
          @(posedge clk_ch[c]);
      end
      #(20ns);
      for (int c = 0; c < 4; c++) begin
        dropped[c] = dropped[c] >= 32'hfffe ? 32'hffff : dropped[c] + 2;
        reg_expect(c + 1, REG_DROPPED_READS, dropped[c],
                   $sformatf("ch%0d DROPPED_READS after a stray pair %0d clocks after a read's last beat", c, gap));
      end
    end
    require("stray_after_last", 20);

    // One granule in each SRAM gets a state, and requests to every granule that differs from it in one
    // bit of word or field must still see host bias.
    section("table addressing");
    for (int sram = 0; sram < 4; sram++) begin
      base[sram] = (env.rng.range(0, 8191) << 2) | sram;
      bias_write(base[sram], 2'(1 + sram % 3), bias, clean);
      if (!clean)
        env.fail($sformatf("bias write of granule %h lost", base[sram]));
    end
    mc_profile(100, 100, 0, 0, 4, 0);
    for (int half = 0; half < 2; half++) begin
      list.delete();
      for (int sram = 2 * half; sram < 2 * half + 2; sram++) begin
        for (int index = 1; index < 15; index++) begin
          line = line_t'(env.rng.next());
          line[29:15] = 15'(index == 1 ? base[sram] : base[sram] ^ (1 << index));
          list.push_back(env.new_request(1'b0, line, 1'b0, 4'(env.rng.range(0, 15))));
        end
      end
      send_batch(list);
      wait_answered(list, 3000.0);
    end

    section("poison and metadata");
    mc_profile(90, 90, 10, 0, 16, 15);
    cfg = new();
    cfg.read_pct = 55;
    cfg.poison_pct = 30;
    cfg.reuse_pct = 30;
    cfg.limit = scaled(500);
    env.stream_stop = 1'b0;
    stream(cfg);
    drain(100, 10000.0);

    section("bias writes under a stream");
    granule = env.rng.range(0, 32767);
    neighbour[0] = granule ^ (1 << 10);
    neighbour[1] = granule ^ (3 << 12);
    bias_write(neighbour[0], 2'd2, bias, clean);
    bias_write(neighbour[1], 2'd3, bias, clean);
    sequence_values[0] = 2'd1;
    sequence_values[1] = 2'd2;
    sequence_values[2] = 2'd3;
    sequence_values[3] = 2'd0;
    sequence_values[4] = 2'd2;
    sequence_values[5] = 2'd1;
    mc_profile(95, 95, 5, 2, 12, 0);
    cfg = new();
    cfg.read_pct = 60;
    cfg.headers_min = 3;
    cfg.headers_max = 4;
    cfg.granule = granule;
    cfg.granule_pct = 100;
    cfg.reuse_pct = 0;
    env.stream_stop = 1'b0;
    fork
      stream(cfg);
    join_none
    #(300ns);
    for (int step = 0; step < 6; step++) begin
      bias_write(granule, sequence_values[step], bias, clean);
      if (!clean)
        env.fail("bias write lost");
      #(200ns);
    end
    drain(100, 20000.0);
    bias_read(granule, value);
    if (value != sequence_values[5])
      env.fail($sformatf("granule %h reads %0d, last written %0d", granule, value, sequence_values[5]));
    bias_read(neighbour[0], value);
    if (value != 2'd2)
      env.fail($sformatf("neighbour granule %h reads %0d, written 2", neighbour[0], value));
    bias_read(neighbour[1], value);
    if (value != 2'd3)
      env.fail($sformatf("neighbour granule %h reads %0d, written 3", neighbour[1], value));
    env.bias_order_check();

    // SCHED_CTRL of channel c still holds c + 3 from the first section
    section("answers behind passing responses");
    word = 32'(env.rng.range(1, 32767));
    passing_access(0, 1'b1, REG_BIAS_GRANULE, word, answer);
    if (answer !== word)
      env.fail($sformatf("BIAS_GRANULE write behind passing responses answered %h, written %h", answer, word));
    env.granule_reg = word;
    for (int c = 0; c < 4; c++) begin
      word = 32'(c + 3);
      passing_access(c + 1, c % 2 == 1, REG_SCHED_CTRL, word, answer);
      if (answer !== word)
        env.fail($sformatf("ch%0d SCHED_CTRL %s behind passing responses answered %h, expected %h", c,
                           c % 2 == 1 ? "write" : "read", answer, word));
    end
    require("ring_response_passed", 5 * RING_PASSING);
    require("bias_change_seen", 4);
    require("poison_injected", 5);
    require("poisoned_read", 5);
    require("spurious_read", 4);
    for (int c = 0; c < 4; c++)
      reg_write(c + 1, REG_SCHED_CTRL, 32'(SCHED_CTRL_RESET));
  endtask

  task automatic test_reset_link();
    tb_stream_cfg cfg;
    tb_request held [4];
    int issued;
    tb_request old_reads [$];
    tb_request list [$];
    tb_request held_write;
    tb_request later [$];
    int channel;
    bit open;
    int returned;
    real start;
    tb_bias_event bias;
    bit clean;
    logic [1:0] state;
    logic [31:0] dropped [4];

    section("link reset in mid-traffic");
    mc_profile(90, 90, 10, 2, 20, 0);
    for (int round = 0; round < 2; round++) begin
      cfg = new();
      cfg.headers_min = 3;
      cfg.headers_max = 4;
      env.stream_stop = 1'b0;
      fork
        stream(cfg);
      join_none
      #((300 + env.rng.range(0, 400)) * 1ns);
      reset_with_access(1'b1, 4'h0, 1'b0, cfg);
      wait_credits(1, 3000.0);
      #(400ns);
      drain(100, 20000.0);
    end
    reg_expect(0, REG_STATUS, 32'h3, "STATUS after link reset");

    section("ring accesses during a link reset and in the first ring cycle after it");
    reg_write(0, REG_BIAS_GRANULE, 32'h0000_1234);
    start = now_ns();
    assert_resets(1'b1, 4'h0, 1'b0);
    ring_during_reset(0, REG_STATUS, REG_BIAS_GRANULE, "top node");
    release_with_ring_write(1'b1, 4'h0, start, 0, REG_BIAS_GRANULE, 32'h0000_0567, 32'h0);
    wait_link_ready();
    reg_expect(0, REG_STATUS, 32'h3, "STATUS after link reset");

    // The write reaches the top node after the link domain has left reset, while the table is still
    // being cleared, and must take effect after the clear.
    section("bias write during the table clear");
    pulse_resets(1'b1, 4'h0, 1'b0, RESET_NS);
    repeat (5)
      @(posedge clk_ring);
    if (env.rx_ready_now)
      env.fail("bench: the table clear ended before the bias write was sent");
    bias_write(0, 2'd2, bias, clean);
    if (!clean)
      env.fail("bias write during the table clear lost");
    wait_link_ready();
    bias_read(0, state);
    if (state != 2'd2)
      env.fail($sformatf("granule 0 reads %0d after a write during the table clear, written 2", state));

    for (int c = 0; c < 4; c++)
      reg_read(c + 1, REG_DROPPED_READS, dropped[c]);

    section("reads held over a link reset");
    mc_profile(100, 100, 0, 0, 4, 0);
    for (int c = 0; c < 4; c++)
      env.mc_cfg[c].hold_reads = 1'b1;
    old_reads.delete();
    for (int i = 0; i < 24; i++)
      old_reads.push_back(read_to(i % 4));
    send_batch(old_reads);
    for (int waited = 0; waited < 4000; waited++) begin
      open = 1'b0;
      foreach (old_reads[i])
        if (!old_reads[i].east_seen)
          open = 1'b1;
      if (!open)
        break;
      @(posedge clk_link);
    end
    if (open)
      env.fail("held reads did not all reach the controllers");
    for (int c = 0; c < 4; c++)
      env.mc_cfg[c].hold_reads = 1'b0;
    pulse_resets(1'b1, 4'h0, 1'b0, RESET_NS);
    wait_credits(REQUEST_CREDITS, 3000.0);
    list.delete();
    foreach (old_reads[i]) begin
      list.push_back(same_line(old_reads[i], 1'b0));
      list.push_back(read_to(old_reads[i].chan));
    end
    send_batch(list);
    wait_answered(list, 5000.0);

    // the first flushed read on each channel is followed at once by a stray pair with its tag, which
    // is counted, while the flushed reads' own beats are not
    for (int c = 0; c < 4; c++) begin
      env.mc_cfg[c].stray_gap = 0;
      env.mc[c].release_held();
    end
    #(300ns);
    drain(100, 5000.0);
    for (int c = 0; c < 4; c++) begin
      dropped[c] = dropped[c] >= 32'hfffe ? 32'hffff : dropped[c] + 2;
      reg_expect(c + 1, REG_DROPPED_READS, dropped[c],
                 $sformatf("ch%0d DROPPED_READS after flushed reads and a stray pair", c));
    end
    require("stray_after_last", 4);

    // Every slot of one channel holds returned data at the reset. The flush frees them all, so with the
    // controller holding the next reads exactly 32 are issued, and each of them is answered once released.
    section("read data waiting in the read buffer over a link reset");
    for (int c = 0; c < 4; c++) begin
      env.tx_hold = 1'b1;

      // reads of the next channel take the packer's line registers, so no slot of this one is freed early
      later.delete();
      for (int i = 0; i < 8; i++)
        later.push_back(read_to((c + 1) % 4));
      send_batch(later);
      for (int waited = 0; waited < 2000; waited++) begin
        open = 1'b0;
        foreach (later[i])
          if (!later[i].rd_returned)
            open = 1'b1;
        if (!open || env.abort)
          break;
        @(posedge clk_link);
      end
      #(60ns);

      // The completion path fills after about a dozen returns, so the controller holds every read until all
      // 32 are issued and then returns eight slots of its own first.
      env.mc_cfg[c].hold_reads = 1'b1;
      env.mc_cfg[c].return_from = 8 * c;
      list.delete();
      for (int i = 0; i < 32; i++)
        list.push_back(read_to(c));
      send_batch(list);
      wait_issued(list, 3000.0);
      env.mc_cfg[c].hold_reads = 1'b0;
      env.mc[c].release_held();
      returned = 0;
      for (int quiet = 0; quiet < 100 && !env.abort; quiet++) begin
        @(posedge clk_link);
        if (env.mc[c].read_beats != returned)
          quiet = 0;
        returned = env.mc[c].read_beats;
      end
      open = 1'b0;
      foreach (list[i])
        if (list[i].rd_returned && !list[i].answered)
          open = 1'b1;
      if (!open)
        env.fail($sformatf("ch%0d: no read data waited in the read buffer at the link reset", c));
      open = 1'b0;
      foreach (list[i])
        if (list[i].east_slot / 8 == c && (!list[i].rd_returned || list[i].answered))
          open = 1'b1;
      if (!open)
        env.hit("own_slots_returned_at_link_reset");
      env.mc_cfg[c].return_from = -1;
      pulse_resets(1'b1, 4'h0, 1'b0, RESET_NS);
      env.tx_hold = 1'b0;
      wait_link_ready();
      env.mc_cfg[c].hold_reads = 1'b1;
      list.delete();
      for (int i = 0; i < 34; i++)
        list.push_back(read_to(c));
      send_batch(list);
      wait_host_idle();
      #(150ns);
      issued = 0;
      foreach (list[i])
        if (list[i].east_seen)
          issued++;
      if (issued != 32)
        env.fail($sformatf("ch%0d: %0d reads issued after a link reset while the controller holds them, 32 read slots",
                           c, issued));
      env.mc_cfg[c].hold_reads = 1'b0;
      env.mc[c].release_held();
      wait_answered(list, 5000.0);
    end
    env.hit("buffered_reads_over_link_reset");
    drain(100, 5000.0);
    require("own_slots_returned_at_link_reset", 4);

    // Every slot waits for the controller at the reset, so no read may be issued after it until the old
    // data has returned.
    section("reads in every slot over a link reset");
    for (int c = 0; c < 4; c++) begin
      env.mc_cfg[c].hold_reads = 1'b1;
      list.delete();
      for (int i = 0; i < 32; i++)
        list.push_back(read_to(c));
      send_batch(list);
      for (int waited = 0; waited < 3000; waited++) begin
        open = 1'b0;
        foreach (list[i])
          if (!list[i].east_seen)
            open = 1'b1;
        if (!open || env.abort)
          break;
        @(posedge clk_link);
      end
      pulse_resets(1'b1, 4'h0, 1'b0, RESET_NS);
      wait_link_ready();
      later.delete();
      for (int i = 0; i < 4; i++)
        later.push_back(read_to(c));
      send_batch(later);
      #(150ns);
      foreach (later[i])
        if (later[i].east_seen)
          env.fail($sformatf("ch%0d: %s issued after a link reset while the controller holds a read in every slot",
                             c, later[i].describe()));
      env.mc_cfg[c].hold_reads = 1'b0;
      env.mc[c].release_held();
      wait_answered(later, 3000.0);
    end
    drain(100, 5000.0);

    section("descriptors held in the east register over a link reset");
    for (int round = 0; round < 8; round++) begin
      int c;
      c = round % 4;
      env.mc_cfg[c].req_budget = 0;
      list.delete();
      for (int i = 0; i <= round / 4; i++)
        list.push_back(read_to(c));
      send_batch(list);
      wait_host_idle();
      #(40ns);
      pulse_resets(1'b1, 4'h0, 1'b0, RESET_NS);
      wait_link_ready();
      later.delete();
      later.push_back(read_to(c));
      later.push_back(read_to((c + 1) % 4));
      send_batch(later);
      #(150ns);
      if (later[1].east_seen)
        env.fail($sformatf("ch%0d: a later request to ch%0d was issued while the flush could not end", c, (c + 1) % 4));
      env.mc_cfg[c].req_budget = -1;
      wait_answered(later, 3000.0);
    end
    drain(100, 5000.0);

    section("write burst held over a link reset");
    channel = env.rng.range(0, 3);
    env.mc_cfg[channel].hold_wd = 1'b1;
    list.delete();
    held_write = write_to(channel);
    list.push_back(held_write);
    list.push_back(same_line(held_write, 1'b0));
    list.push_back(read_to((channel + 1) % 4));
    send_batch(list);
    while (!held_write.east_seen && !env.abort)
      @(posedge clk_link);
    #(20ns);
    pulse_resets(1'b1, 4'h0, 1'b0, RESET_NS);
    wait_credits(REQUEST_CREDITS, 3000.0);
    later.delete();
    later.push_back(read_to((channel + 2) % 4));
    later.push_back(write_to((channel + 3) % 4));
    later.push_back(same_line(held_write, 1'b1));
    later.push_back(same_line(held_write, 1'b0));
    later.push_back(read_to(channel));
    send_batch(later);
    #(400ns);
    if (later[2].east_seen || later[3].east_seen || later[4].east_seen)
      env.fail("requests after the link reset reached the controller ahead of the held write burst");
    if (!later[0].answered || !later[1].answered)
      env.fail("requests to other channels, ahead in header order, waited for the held write burst");
    env.hit("held_burst_over_link_reset");
    env.mc_cfg[channel].hold_wd = 1'b0;
    wait_answered(later, 3000.0);
    if (held_write.wd_beats != 2)
      env.fail("the write burst held over the link reset did not finish");
    drain(100, 5000.0);

    section("write bursts held on every channel over a link reset");
    list.delete();
    for (int c = 0; c < 4; c++) begin
      env.mc_cfg[c].hold_wd = 1'b1;
      held[c] = write_to(c);
      list.push_back(held[c]);
      list.push_back(same_line(held[c], 1'b0));
    end
    send_batch(list);
    for (int c = 0; c < 4; c++)
      while (!held[c].east_seen && !env.abort)
        @(posedge clk_link);
    #(20ns);
    pulse_resets(1'b1, 4'h0, 1'b0, RESET_NS);
    wait_credits(REQUEST_CREDITS, 3000.0);
    later.delete();
    for (int c = 0; c < 4; c++) begin
      later.push_back(same_line(held[c], 1'b1));
      later.push_back(same_line(held[c], 1'b0));
    end
    send_batch(later);
    #(400ns);
    for (int c = 0; c < 4; c++)
      if (later[2*c].east_seen || later[2*c+1].east_seen)
        env.fail($sformatf("ch%0d: requests after the link reset reached the controller ahead of the held write burst", c));
    for (int c = 0; c < 4; c++)
      env.mc_cfg[c].hold_wd = 1'b0;
    wait_answered(later, 3000.0);
    for (int c = 0; c < 4; c++)
      if (held[c].wd_beats != 2)
        env.fail($sformatf("ch%0d: the write burst held over the link reset did not finish", c));
    drain(100, 5000.0);

    // A write that waits in the partition behind a full east port is discarded by the flush, and the writes
    // that take the first write-buffer slots after the reset must carry their own data.
    section("unissued writes over a link reset");
    list.delete();
    for (int c = 0; c < 4; c++) begin
      env.mc_cfg[c].req_budget = 0;
      list.push_back(read_to(c));
      list.push_back(read_to(c));
    end
    send_batch(list);
    wait_host_idle();
    #(40ns);
    list.delete();
    for (int c = 0; c < 4; c++)
      list.push_back(write_to(c));
    send_batch(list);
    wait_host_idle();
    #(60ns);
    // The east ports open only once the flush has reached the partitions, so the writes are never picked.
    assert_resets(1'b1, 4'h0, 1'b0);
    #((RESET_NS / 2.0) * 1ns);
    for (int c = 0; c < 4; c++)
      env.mc_cfg[c].req_budget = -1;
    #((RESET_NS / 2.0) * 1ns);
    release_resets(1'b1, 4'h0, 1'b0);
    wait_credits(REQUEST_CREDITS, 3000.0);
    later.delete();
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 4; i++)
        later.push_back(write_to(c));
      later.push_back(same_line(later[later.size() - 1], 1'b0));
    end
    send_batch(later);
    wait_answered(later, 3000.0);
    drain(100, 5000.0);
    require("link_reset_with_request_at_east", 24);
    require("link_first_cycle_flit", 2);
    require("credits_in_first_flit", 6);
  endtask

  // The ring takes ring_in again from the third edge after its pin rises. A write of BIAS_GRANULE is sent to
  // be sampled at the second, where it must be lost, and a read of it at the third.
  task automatic arm_ring_first(output tb_ring_op first, input logic [31:0] granule);
    tb_ring_op early;
    early = new();
    early.hop = 0;
    early.write = 1'b1;
    early.addr = REG_BIAS_GRANULE;
    early.wdata = ~granule & reg_bits(0, REG_BIAS_GRANULE);
    env.ring_lost = early;
    first = new();
    first.hop = 0;
    first.addr = REG_BIAS_GRANULE;
    env.ring_first = first;
  endtask

  task automatic check_ring_first(tb_ring_op first, logic [31:0] granule);
    while (!first.done && !env.abort)
      @(posedge clk_ring);
    if (first.lost)
      env.fail("ring read in the first cycle after a ring reset got no response");
    else if (first.rdata !== granule)
      env.fail($sformatf("ring read in the first cycle after a ring reset gives BIAS_GRANULE %h, expected %h",
                         first.rdata, granule));
  endtask

  // A ring write that enters ring_in at the first ring edge after a link or channel pin rises may still be
  // answered with data 0 and have no effect, or it is answered with its data and takes effect.
  task automatic release_with_ring_write(bit link, logic [3:0] chans, real start, int hop, logic [11:0] addr,
                                         logic [31:0] value, logic [31:0] previous);
    tb_ring_op op;
    logic [31:0] after;
    forever begin
      @(negedge clk_ring);
      if (now_ns() + 0.5 * RING_PERIOD_NS + 1.0 >= start + RESET_NS)
        break;
    end
    op = new();
    op.hop = hop;
    op.write = 1'b1;
    op.addr = addr;
    op.wdata = value;
    env.ring_ops.push_back(op);
    @(posedge clk_ring);
    #(1ns);
    release_resets(link, chans, 1'b0);
    while (!op.done && !env.abort)
      @(posedge clk_ring);
    reg_read(hop, addr, after);
    if (op.lost) begin
      env.fail($sformatf("ring write to hop %0d in the first ring cycle after its reset got no response", hop));
    end else if (op.rdata === 32'h0 && after === previous) begin
      env.hit("ring_write_after_reset_ignored");
    end else if (op.rdata === value && after === (value & reg_bits(hop, addr))) begin
      env.hit("ring_write_after_reset_taken");
      if (hop == 0 && addr == REG_BIAS_GRANULE)
        env.granule_reg = after;
    end else begin
      env.fail($sformatf("ring write of %h to hop %0d address %h at its reset's end answered %h, reads %h, %h before",
                         value, hop, addr, op.rdata, after, previous));
    end
  endtask

  // Requests to a reset channel stop shortly before its reset, so that other channels stay busy through it.
  // The link can still stall behind a kept request, so the release never waits for an idle host.
  task automatic reset_with_access(bit link, logic [3:0] chans, bit ring, tb_stream_cfg cfg);
    tb_request list [$];
    tb_request read;
    tb_plan plan;
    tb_ring_op first;
    logic [31:0] granule;
    real start;
    int channel;
    if (chans != 4'h0 && !link) begin
      cfg.chan_mask = 4'hf & ~chans;
      #(12ns);
    end
    start = now_ns();
    assert_resets(link, chans, ring);

    // an empty flit waits for the first edge with lnk_rx_ready high, since the host holds no credit yet
    if (link) begin
      env.plan_begin();
      env.plan_end();
    end
    first = null;
    granule = env.granule_reg;
    if (ring)
      arm_ring_first(first, granule);
    #((RESET_NS - 15.0) * 1ns);
    env.stream_pause = 1'b1;
    while ((env.plans.size() > 0 || env.host_busy || env.pend_data.size() > 0) && now_ns() - start < RESET_NS - 2.0)
      @(negedge clk_link);
    while (now_ns() - start < RESET_NS - 2.0)
      @(negedge clk_link);

    // first request to the channel
    plan = null;
    read = null;
    if (chans != 4'h0 && !link && env.credits >= 1 && env.pend_data.size() == 0 && env.plans.size() == 0 &&
        !env.host_busy) begin
      channel = 0;
      while (!chans[channel])
        channel++;
      read = read_to(channel);
      env.plan_begin();
      env.plan_header(read, null);
      env.plan_end();
      plan = env.plans[env.plans.size() - 1];
      while (env.presenting != plan && now_ns() - start < RESET_NS + 3.0 && !env.abort)
        @(negedge clk_link);
    end
    release_resets(link, chans, ring);
    if (plan != null && env.presenting == plan)
      env.hit("chan_first_cycle_access");
    cfg.chan_mask = 4'hf;
    env.stream_pause = 1'b0;

    if (read != null) begin
      list.push_back(read);
      wait_answered(list, 5000.0);
    end
    if (first != null)
      check_ring_first(first, link ? 32'h0 : granule);
  endtask

  task automatic test_reset_chan();
    tb_stream_cfg cfg;
    tb_request list [$];
    tb_request after [$];
    tb_request first;
    int channel;
    real start;

    section("registers off their reset values");
    for (int c = 0; c < 4; c++) begin
      reg_write(c + 1, REG_SCHED_CTRL, 32'd9);
      env.mc_cfg[c].spurious_slot = 3 + c;
      while (env.mc_cfg[c].spurious_slot >= 0 || env.mc[c].busy())
        @(posedge clk_ch[c]);
    end
    #(50ns);
    for (int c = 0; c < 4; c++)
      reg_expect(c + 1, REG_DROPPED_READS, 32'd2, $sformatf("ch%0d DROPPED_READS after two stray beats", c));

    section("each channel reset in mid-traffic");
    mc_profile(90, 90, 10, 2, 20, 0);
    cfg = new();
    cfg.headers_min = 3;
    cfg.headers_max = 4;
    env.stream_stop = 1'b0;
    fork
      stream(cfg);
    join_none
    for (int c = 0; c < 4; c++) begin
      #((150 + env.rng.range(0, 200)) * 1ns);
      reset_with_access(1'b0, 4'(1 << c), 1'b0, cfg);
    end
    #(150ns);
    drain(100, 20000.0);
    for (int c = 0; c < 4; c++) begin
      reg_expect(c + 1, REG_SCHED_CTRL, 32'(SCHED_CTRL_RESET), $sformatf("ch%0d SCHED_CTRL after its reset", c));
      reg_expect(c + 1, REG_QUEUE_LEVEL, 32'd0, $sformatf("ch%0d QUEUE_LEVEL after its reset", c));
    end

    // The controller offers two stray read beats from the pin's rise, which are taken at the first edge with
    // rd_ready high.
    section("ring accesses and stray read data at each channel reset's end");
    for (int c = 0; c < 4; c++) begin
      start = now_ns();
      assert_resets(1'b0, 4'(1 << c), 1'b0);
      ring_during_reset(c + 1, REG_SCHED_CTRL, REG_SCHED_CTRL, $sformatf("u_chan%0d", c));
      env.mc_cfg[c].spurious_slot = 9 + 5 * c;
      release_with_ring_write(1'b0, 4'(1 << c), start, c + 1, REG_SCHED_CTRL, 32'(c + 3),
                              32'(SCHED_CTRL_RESET));
      while (env.mc_cfg[c].spurious_slot >= 0 || env.mc[c].busy())
        @(posedge clk_ch[c]);
      reg_expect(c + 1, REG_DROPPED_READS, 32'd2, $sformatf("ch%0d DROPPED_READS after stray beats at its reset's end", c));
    end

    section("reset swept over a read's return");
    mc_profile(100, 100, 0, 0, 0, 0);
    env.tx_ready_pct = 50;
    for (int offset = 0; offset < 16; offset++) begin
      channel = offset % 4;
      list.delete();
      first = read_to(channel);
      list.push_back(first);
      list.push_back(read_to(channel));
      list.push_back(read_to((channel + 1) % 4));
      send_batch(list);
      while (!first.rd_returned && !env.abort)
        @(posedge clk_link);
      repeat (offset)
        @(posedge clk_link);
      pulse_resets(1'b0, 4'(1 << channel), 1'b0, RESET_NS);
      wait_answered(list, 3000.0);
      drain(40, 5000.0);
    end
    env.tx_ready_pct = 100;

    section("reset swept over a write's arrival");
    mc_profile(100, 100, 0, 0, 4, 0);
    for (int offset = 0; offset < 16; offset++) begin
      channel = (offset + 1) % 4;
      list.delete();
      first = write_to(channel);
      list.push_back(first);
      list.push_back(same_line(first, 1'b0));
      list.push_back(write_to((channel + 2) % 4));
      send_batch(list);
      while (!first.complete && !env.abort)
        @(posedge clk_link);
      repeat (offset / 2)
        @(posedge clk_link);
      if (offset % 2 == 1)
        #(env.rng.range(100, 800) * 1ps);
      pulse_resets(1'b0, 4'(1 << channel), 1'b0, RESET_NS);
      after.delete();
      after.push_back(same_line(first, 1'b0));
      send_batch(after);
      wait_answered(after, 3000.0);
      drain(40, 5000.0);
    end
    require("chan_first_cycle_access", 3);
    require("spurious_read", 8);
    require("chan_reset_with_request", 16);
    require("answered_after_reset", 1);
    require("discarded_by_reset", 1);
  endtask

  // The write's packet is sampled at ring_in offset ring edges before F1 of the ring reset, so offset 0
  // puts it at F1 and offsets -1 to -3 at F2 to F4.
  task automatic ring_write_under_reset(tb_ring_op op, int offset);
    real start;
    if (offset >= 0) begin
      env.ring_ops.push_back(op);
      while (!op.sent)
        @(posedge clk_ring);
      repeat (offset)
        @(posedge clk_ring);
      #(2ns);
      pulse_resets(1'b0, 4'h0, 1'b1, RESET_NS);
      return;
    end
    @(posedge clk_ring);
    #(2ns);
    start = now_ns();
    assert_resets(1'b0, 4'h0, 1'b1);
    repeat (-offset - 1)
      @(posedge clk_ring);
    #(1ns);
    env.ring_blind = op;
    #((start + RESET_NS - now_ns()) * 1ns);
    release_resets(1'b0, 4'h0, 1'b1);
  endtask

  task automatic test_reset_ring();
    tb_stream_cfg cfg;
    tb_bias_event bias;
    tb_ring_op op;
    logic [31:0] value;
    logic [1:0] earlier;
    logic [1:0] state;
    bit clean;
    int granule;
    int neighbour;
    int channel;
    logic [31:0] old_ctrl;
    logic [31:0] new_ctrl;
    logic [31:0] granule_value;
    logic [31:0] ctrl [4];
    tb_ring_op first;

    section("ring reset in mid-traffic");
    mc_profile(90, 90, 10, 2, 20, 0);
    cfg = new();
    env.stream_stop = 1'b0;
    fork
      stream(cfg);
    join_none
    for (int round = 0; round < 3; round++) begin
      op = new();
      op.hop = round + 1;
      op.addr = REG_QUEUE_LEVEL;
      env.ring_ops.push_back(op);
      while (!op.sent)
        @(posedge clk_ring);
      repeat (round)
        @(posedge clk_ring);
      #(3ns);
      granule_value = env.granule_reg;
      arm_ring_first(first, granule_value);
      pulse_resets(1'b0, 4'h0, 1'b1, RESET_NS);
      check_ring_first(first, granule_value);
    end
    drain(100, 20000.0);

    // Offsets below 0 put the packet on ring_in at the second edge after the pin falls or later. From the
    // third edge the ring is in reset and must ignore it.
    section("ring reset over a bias write");
    granule = env.rng.range(1, 32767);
    if ((granule ^ (5 << 10)) == 0)
      granule = granule ^ 1;
    neighbour = granule ^ (5 << 10);
    bias_write(0, 2'd2, bias, clean);
    bias_write(neighbour, 2'd3, bias, clean);
    for (int offset = -3; offset < 10; offset++) begin
      earlier = 2'((offset + 3) % 3);
      bias_write(granule, earlier, bias, clean);
      bias = new();
      bias.granule = granule;
      bias.value = earlier + 2'd1;
      env.bias_events[granule].push_back(bias);
      op = new();
      op.hop = 0;
      op.write = 1'b1;
      op.addr = REG_BIAS_STATE;
      op.wdata = 32'(bias.value);
      op.bias = bias;
      ring_write_under_reset(op, offset);
      if (op.done && !op.lost) begin
        bias.done = 1'b1;
        bias.t_done = op.t_done;
      end else begin
        bias_settle(bias, earlier, offset < -1);
      end
    end
    reg_expect(0, REG_BIAS_GRANULE, 32'(granule), "BIAS_GRANULE kept over ring resets");
    bias_read(neighbour, state);
    if (state != 2'd3)
      env.fail($sformatf("neighbour granule %h reads %0d after cut writes, written 3", neighbour, state));
    bias_read(0, state);
    if (state != 2'd2)
      env.fail($sformatf("granule 0 reads %0d after cut writes, written 2", state));
    cfg = new();
    cfg.granule = granule;
    cfg.granule_pct = 100;
    cfg.limit = scaled(60);
    stream(cfg);
    drain(100, 5000.0);

    // The top node's target side has taken the write and waits for the table clear when the ring reset
    // drops the request.
    section("ring reset while a bias write waits for the table clear");
    pulse_resets(1'b1, 4'h0, 1'b0, RESET_NS);
    repeat (5)
      @(posedge clk_ring);
    bias = new();
    bias.granule = 0;
    bias.value = 2'd3;
    env.bias_events[0].push_back(bias);
    op = new();
    op.hop = 0;
    op.write = 1'b1;
    op.addr = REG_BIAS_STATE;
    op.wdata = 32'd3;
    op.bias = bias;
    env.ring_ops.push_back(op);
    while (!op.sent)
      @(posedge clk_ring);
    repeat (4)
      @(posedge clk_ring);
    #(2ns);
    if (op.done)
      env.fail("bench: the bias write was answered before the ring reset, so the case was missed");
    pulse_resets(1'b0, 4'h0, 1'b1, RESET_NS);
    wait_link_ready();
    bias_settle(bias, 2'd0, 1'b0);
    env.hit("ring_reset_during_clear");

    section("ring reset over a register write");
    for (int c = 0; c < 4; c++)
      reg_read(c + 1, REG_SCHED_CTRL, ctrl[c]);
    for (int offset = -3; offset < 10; offset++) begin
      channel = (offset + 3) % 4;
      old_ctrl = ctrl[channel];
      new_ctrl = 32'((old_ctrl + 7) % 32);
      if (new_ctrl == 32'h0)
        new_ctrl = 32'h1;
      op = new();
      op.hop = channel + 1;
      op.write = 1'b1;
      op.addr = REG_SCHED_CTRL;
      op.wdata = new_ctrl;
      ring_write_under_reset(op, offset);
      reg_read(channel + 1, REG_SCHED_CTRL, value);
      if (value !== old_ctrl && (value !== new_ctrl || offset < -1))
        env.fail($sformatf("ch%0d SCHED_CTRL reads %h after a write of %h over %h cut at offset %0d", channel, value,
                           new_ctrl, old_ctrl, offset));
      env.hit(value === new_ctrl ? "cut_register_write_landed" : "cut_register_write_dropped");
      ctrl[channel] = value;
    end
    for (int c = 0; c < 4; c++)
      reg_write(c + 1, REG_SCHED_CTRL, 32'(SCHED_CTRL_RESET));
    require("ring_op_cut_by_reset", 10);
    require("cut_bias_write_dropped", 2);
    require("cut_register_write_dropped", 2);
    require("ring_first_cycle_access", 3);
    require("ring_packet_before_reset_end", 3);
  endtask

  // A read's descriptor crosses to its channel in the link clocks after its flit is sent, and its data
  // back to the link in the channel clocks after it returns, so the resets fall on each clock of both.
  // With link and chan, chan means every channel.
  task automatic crossing_sweep(bit link, bit chan, bit ring, string bin);
    tb_request list [$];
    tb_request first;
    int channel;
    logic [3:0] chans;
    mc_profile(100, 100, 0, 0, 0, 0);
    env.tx_ready_pct = 100;
    for (int offset = 0; offset < scaled(12); offset++) begin
      channel = offset % 4;
      chans = !chan ? 4'h0 : link ? 4'hf : 4'(1 << channel);
      list.delete();
      first = read_to(channel);
      list.push_back(first);
      send_batch(list);
      while (!first.sent && !env.abort)
        @(posedge clk_link);
      repeat (offset)
        @(posedge clk_link);
      pulse_resets(link, chans, ring, RESET_NS);
      wait_credits(REQUEST_CREDITS, 3000.0);
      drain(20, 5000.0);
      env.hit(bin);
    end
    for (int offset = 0; offset < scaled(8); offset++) begin
      channel = offset % 4;
      chans = !chan ? 4'h0 : link ? 4'hf : 4'(1 << channel);
      list.delete();
      first = read_to(channel);
      list.push_back(first);
      send_batch(list);
      while (!first.rd_returned && !env.abort)
        @(posedge clk_link);
      repeat (offset)
        @(posedge clk_ch[channel]);
      pulse_resets(link, chans, ring, RESET_NS);
      wait_credits(REQUEST_CREDITS, 3000.0);
      drain(20, 5000.0);
      env.hit(bin);
    end
  endtask

  task automatic test_reset_all();
    tb_stream_cfg cfg;
    tb_request list [$];
    tb_ring_op op;
    bit link;
    logic [3:0] chans;
    bit ring;
    int channel;
    int choice;

    section("resets alone and together");
    mc_profile(85, 85, 10, 0, 20, 3);
    env.tx_ready_pct = 90;
    for (int round = 0; round < 10; round++) begin
      cfg = new();
      cfg.headers_min = 2;
      cfg.headers_max = 5;
      cfg.empty_pct = 5;
      env.stream_stop = 1'b0;
      fork
        stream(cfg);
      join_none
      op = new();
      op.hop = env.rng.range(0, 4);
      op.addr = 12'(4 * env.rng.range(0, 2));
      env.ring_ops.push_back(op);
      #((120 + env.rng.range(0, 200)) * 1ns);
      #(env.rng.range(0, 999) * 1ps);
      choice = round;
      link = choice == 0 || choice >= 7;
      chans = choice >= 1 && choice <= 4 ? 4'(1 << (choice - 1)) : 4'h0;
      ring = choice == 5 || choice >= 7;
      if (choice == 6 || choice >= 8)
        chans = 4'(env.rng.range(1, 15));
      if (choice == 7 || choice == 9)
        chans = 4'hf;
      if (choice == 9) begin
        fork
          pulse_resets(1'b1, 4'h0, 1'b0, RESET_NS);
          begin
            #(env.rng.range(0, 20000) * 1ps);
            pulse_resets(1'b0, chans, 1'b0, RESET_NS);
          end
          begin
            #(env.rng.range(0, 20000) * 1ps);
            pulse_resets(1'b0, 4'h0, 1'b1, RESET_NS);
          end
        join
      end else begin
        reset_with_access(link, chans, ring, cfg);
      end
      env.hit($sformatf("reset_combination_%0d", choice));
      #(120ns);
      drain(60, 20000.0);
    end

    section("all resets over each crossing cycle");
    crossing_sweep(1'b1, 1'b1, 1'b1, "all_resets_crossing");

    section("link reset alone over each crossing cycle");
    crossing_sweep(1'b1, 1'b0, 1'b0, "link_alone_crossing");

    section("channel reset alone over each crossing cycle");
    crossing_sweep(1'b0, 1'b1, 1'b0, "chan_alone_crossing");

    section("one request to each channel");
    list.delete();
    for (int c = 0; c < 4; c++)
      list.push_back(c % 2 == 0 ? read_to(c) : write_to(c));
    send_batch(list);
    wait_answered(list, 3000.0);
    drain(100, 5000.0);
    reg_expect(0, REG_STATUS, 32'h3, "STATUS after resets");
    expect_idle_levels();
    require("link_first_cycle_flit", 3);
    require("ring_first_cycle_access", 3);
    require("chan_first_cycle_access", 3);
    require("all_resets_crossing", scaled(12) + scaled(8));
    require("link_alone_crossing", scaled(12) + scaled(8));
    require("chan_alone_crossing", scaled(12) + scaled(8));
  endtask

  task automatic finish_run();
    string cases;
    cases = "";
    foreach (env.cov[bin])
      cases = {cases, $sformatf(" %s=%0d", bin, env.cov[bin])};
    env.note($sformatf("requests %0d answered %0d, rx beats %0d, cases:%s", env.next_id, env.answered,
                       env.rx_beats, cases));
    if (env.errors == 0 && env.answered == 0)
      env.fail("no request was answered");
    if (finished)
      return;
    finished = 1'b1;
    if (env.errors == 0) begin
      $display("BENCH PASS");
      $finish;
      return;
    end
    $display("BENCH FAIL (%0d errors)", env.errors);
    $fatal(1, "BENCH FAIL");
  endtask

  function automatic string run_name();
    string name;
    name = "workload";
    void'($value$plusargs("test=%s", name));
    return name;
  endfunction

  task automatic start_run();
    setup();
    fork
      begin
        #(watchdog_ns() * 1ns);
        env.fail($sformatf("watchdog: run %s still going at %0.0f ns", env.test, watchdog_ns()));
        finish_run();
      end
      begin
        forever begin
          #(50ns);
          if (env.abort)
            finish_run();
        end
      end
    join_none
    start_up();
  endtask

  // each run is a process of its own, because in one process, with every task inlined, the bench
  // compiled to a single function of 73,000 lines, which took about nine minutes
  initial
    if (run_name() == "workload") begin
      start_run();
      test_workload();
      finish_run();
    end

  initial
    if (run_name() == "latency") begin
      start_run();
      test_latency();
      finish_run();
    end

  initial
    if (run_name() == "allread") begin
      start_run();
      test_allread();
      finish_run();
    end

  initial
    if (run_name() == "allwrite") begin
      start_run();
      test_allwrite();
      finish_run();
    end

  initial
    if (run_name() == "ordering") begin
      start_run();
      test_ordering();
      finish_run();
    end

  initial
    if (run_name() == "flow") begin
      start_run();
      test_flow();
      finish_run();
    end

  initial
    if (run_name() == "bias") begin
      start_run();
      test_bias();
      finish_run();
    end

  initial
    if (run_name() == "reset_link") begin
      start_run();
      test_reset_link();
      finish_run();
    end

  initial
    if (run_name() == "reset_chan") begin
      start_run();
      test_reset_chan();
      finish_run();
    end

  initial
    if (run_name() == "reset_ring") begin
      start_run();
      test_reset_ring();
      finish_run();
    end

  initial
    if (run_name() == "reset_all") begin
      start_run();
      test_reset_all();
      finish_run();
    end

  initial
    if (!(run_name() inside {"workload", "latency", "allread", "allwrite", "ordering", "flow", "bias",
                             "reset_link", "reset_chan", "reset_ring", "reset_all"})) begin
      start_run();
      env.fail($sformatf("no run named %s", env.test));
      finish_run();
    end

endmodule
