package mcfe_tb_pkg;

  import mcfe_pkg::*;

  typedef logic [LINE_ADDR_BITS-1:0] line_t;
  typedef logic [LINE_BITS-1:0] line_data_t;

  localparam int HOST_RULE_HEADERS = 7;
  localparam int SCHED_CTRL_RESET = 16;

  localparam logic [11:0] REG_BIAS_GRANULE = 12'h000;
  localparam logic [11:0] REG_BIAS_STATE = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_SCHED_CTRL = 12'h000;
  localparam logic [11:0] REG_DROPPED_READS = 12'h004;
  localparam logic [11:0] REG_QUEUE_LEVEL = 12'h008;

  typedef class tb_bias_event;
  typedef class tb_controller;
  typedef class tb_sched;

  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  // address map and channel hash
  function automatic int chan_of(line_t line);
    logic [1:0] channel;
    channel = line[1:0] ^ line[7:6] ^ line[13:12] ^ line[19:18] ^ line[25:24] ^ line[27:26] ^ line[29:28];
    return int'(channel);
  endfunction

  function automatic int col_of(line_t line);
    return int'(line[8:2]);
  endfunction

  function automatic int row_of(line_t line);
    return int'(line[29:14]);
  endfunction

  function automatic int bank_of(line_t line);
    logic [4:0] bank;
    bank = line[13:9] ^ line[18:14] ^ {1'b0, line[29:26]};
    return int'(bank);
  endfunction

  function automatic int granule_of(line_t line);
    return int'(line[29:15]);
  endfunction

  function automatic line_t line_of(int channel, int row, int bank, int col);
    line_t line;
    logic [1:0] fold;
    line = '0;
    line[29:14] = 16'(row);
    line[8:2] = 7'(col);
    line[13:9] = 5'(bank) ^ line[18:14] ^ {1'b0, line[29:26]};
    fold = line[7:6] ^ line[13:12] ^ line[19:18] ^ line[25:24] ^ line[27:26] ^ line[29:28];
    line[1:0] = 2'(channel) ^ fold;
    return line;
  endfunction

  // untouched line content
  function automatic line_data_t initial_pattern(line_t line);
    line_data_t data;
    logic [63:0] mix;
    for (int word = 0; word < LINE_BITS / 64; word++) begin
      mix = {30'd0, line, 4'(word)};
      mix = (mix ^ (mix >> 31)) * 64'hbf58476d1ce4e5b9;
      mix = (mix ^ (mix >> 27)) * 64'h94d049bb133111eb;
      mix = mix ^ (mix >> 31);
      data[64*word +: 64] = mix;
    end
    return data;
  endfunction

  class tb_random;
    local logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed ^ 64'h9e3779b97f4a7c15;
      if (state == 0)
        state = 64'd1;
      void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545f4914f6cdd1d;
    endfunction

    function int range(int low, int high);
      logic [63:0] value;
      logic [63:0] span;
      if (high <= low)
        return low;
      value = next() >> 32;
      span = 64'(high) - 64'(low) + 64'd1;
      return low + int'(value % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function line_data_t line_data();
      line_data_t data;
      for (int word = 0; word < LINE_BITS / 64; word++)
        data[64*word +: 64] = next();
      return data;
    endfunction
  endclass

  class tb_request;
    int id = 0;
    bit write = 0;
    logic [TAG_BITS-1:0] tag = '0;
    line_t line = '0;
    bit poison = 0;
    logic [META_BITS-1:0] meta = '0;
    line_data_t data = '0;
    int chan = 0;
    int link_epoch = 0;

    // west side
    bit sent = 0;
    bit complete = 0;
    int quarters_sent = 0;
    real t_sent = 0.0;
    real t_complete = 0.0;
    bit answered = 0;
    real t_answer = 0.0;

    // east side
    bit east_seen = 0;
    real t_east = 0.0;
    int east_chan = -1;
    int east_bank = -1;
    int east_slot = 0;
    logic [1:0] east_bias = '0;
    int wd_beats = 0;
    line_data_t mc_data = '0;
    bit rd_returned = 0;
    real t_rd_last = 0.0;
    bit rd_poison_injected = 0;
    bit expect_data = 0;

    // what a reset left open
    bit cancelled = 0;
    bit resp_optional = 0;
    bit resp_forbidden = 0;
    bit east_optional = 0;
    bit uncertain = 0;
    bit lost = 0;

    // response being collected
    bit resp_poison = 0;
    line_data_t resp_data = '0;
    int resp_quarters = 0;
    int resp_flit = 0;
    int sent_flit = 0;

    function new();
      expect_data = 1;
      east_slot = -1;
    endfunction

    function string describe();
      return $sformatf("#%0d %s tag=%h line=%h ch%0d row=%h bank=%0d col=%0d",
                       id, write ? "W" : "R", tag, line, chan, row_of(line), bank_of(line), col_of(line));
    endfunction
  endclass

  class tb_plan;
    int link_epoch = 0;
    logic [1:0] kind [16];
    tb_request header_a [16];
    tb_request header_b [16];
    tb_request data_req [16];
    int data_quarter [16];
    bit headers = 0;

    function new(int epoch);
      link_epoch = epoch;
      for (int slot = 0; slot < 16; slot++) begin
        kind[slot] = SLOT_EMPTY;
        data_quarter[slot] = 0;
      end
    endfunction

    function logic [FLIT_BEAT_BITS-1:0] beat(int index);
      logic [FLIT_BEAT_BITS-1:0] bits;
      logic [SLOT_BITS-1:0] slot_bits;
      int slot;
      bits = '0;
      for (int part = 0; part < SLOTS_PER_BEAT; part++) begin
        slot = SLOTS_PER_BEAT * index + part;
        slot_bits = '0;
        if (slot == 0) begin
          for (int s = 1; s < 16; s++)
            slot_bits[2*s-2 +: 2] = kind[s];
        end else if (kind[slot] == SLOT_HEADER) begin
          slot_bits[63:0] = encode(header_a[slot]);
          slot_bits[127:64] = encode(header_b[slot]);
        end else if (kind[slot] == SLOT_DATA) begin
          slot_bits = data_req[slot].data[SLOT_BITS*data_quarter[slot] +: SLOT_BITS];
        end
        bits[SLOT_BITS*part +: SLOT_BITS] = slot_bits;
      end
      return bits;
    endfunction

    static function logic [REQ_HDR_BITS-1:0] encode(tb_request request);
      logic [REQ_HDR_BITS-1:0] header;
      header = '0;
      if (request != null) begin
        header[RQ_VALID] = 1'b1;
        header[RQ_WRITE] = request.write;
        header[RQ_TAG_LSB +: TAG_BITS] = request.tag;
        header[RQ_ADDR_LSB +: LINE_ADDR_BITS] = request.line;
        header[RQ_POISON] = request.poison;
        header[RQ_META_LSB +: META_BITS] = request.meta;
      end
      return header;
    endfunction
  endclass

  class tb_stream_cfg;
    int read_pct = 60;
    int headers_min = 3;
    int headers_max = 4;
    int empty_pct = 0;
    int data_first_pct = 50;
    logic [3:0] chan_mask = 4'hf;
    int reuse_pct = 10;
    int poison_pct = 5;
    int granule = -1;
    int granule_pct = 0;
    int bank = -1;
    int rows [$];
    int cols = 0;
    line_t lines [$];
    tb_request made [$];
    int limit = -1;
    int issued = 0;
  endclass

  class tb_mc_cfg;
    int req_ready_pct = 100;
    int wd_ready_pct = 100;
    int rd_gap_pct = 0;
    int rd_delay_min = 0;
    int rd_delay_max = 0;
    int poison_pct = 0;
    bit hold_reads = 0;
    bit hold_wd = 0;
    bit hold_req = 0;
    real stall_at_ns = -1.0;
    int spurious_slot = -1;
    int stray_gap = -1;
    int req_pace = 0;
    int req_budget = -1;
    bit poison_alternate = 0;
    real release_at_ns = -1.0;
    int return_from = -1;
  endclass

  class tb_read_job;
    tb_request req;
    int slot = 0;
    line_t line = '0;
    int due = 0;
    bit held = 0;
    tb_request after_write;
    line_data_t data = '0;
    bit poison = 0;
    logic [1:0] inject = '0;
  endclass

  class tb_ring_op;
    bit write = 0;
    int hop = 0;
    logic [11:0] addr = '0;
    logic [31:0] wdata = '0;
    logic [31:0] rdata = '0;
    bit passthrough = 0;
    int passing = 0;
    bit sent = 0;
    bit done = 0;
    bit lost = 0;
    real t_issue = 0.0;
    real t_done = 0.0;
    int link_resets = 0;
    int chan_resets = 0;
    tb_bias_event bias;
  endclass

  class tb_bias_event;
    int granule = 0;
    logic [1:0] value = '0;
    real t_issue = 0.0;
    real t_done = 0.0;
    bit done = 0;
  endclass

  class tb_env;
    string test = "";
    tb_random rng;
    int errors = 0;
    int error_limit = 12;
    bit abort = 0;
    real period_link = 0.0;
    real period_ch = 0.0;
    real period_ring = 0.0;

    // link epochs and reset state
    int link_epoch = 0;
    bit link_in_reset = 0;
    bit chan_in_reset [4];
    bit ring_in_reset = 0;
    int link_resets = 0;
    int chan_resets [4];
    bit armed = 0;
    bit rx_first_pending = 0;
    bit credit_flit_pending = 0;
    logic [31:0] granule_reg = '0;

    // requests
    int next_id = 0;
    logic [TAG_BITS-1:0] next_tag = '0;
    tb_request by_tag [logic [TAG_BITS-1:0]];
    tb_request pend_east [4][$];
    tb_request line_writes [line_t][$];
    real answer_times [$];
    int answered = 0;
    int sent_headers = 0;

    // plan builder and host
    tb_plan plans [$];
    tb_plan building;
    int build_slot = 0;
    tb_request pend_data [$];
    int pend_quarter = 0;
    int headers_after [$];
    line_t line_pool [$];
    int credits = 0;
    bit host_busy = 0;
    bit rx_ready_now = 0;
    tb_plan presenting;
    bit stream_pause = 0;
    int tx_stall_cycles = 0;
    int tx_ready_pct = 100;
    bit tx_hold = 0;
    bit stream_stop = 0;
    int rx_beats = 0;
    int rx_stall_cycles = 0;

    // response flit decoder
    bit tx_in_flit = 0;
    int tx_beat = 0;
    logic [1:0] tx_kind [16];
    bit tx_useful = 0;
    int tx_flits = 0;
    int rx_flits = 0;
    tb_request rd_wait [$];

    // controller models and ring
    tb_mc_cfg mc_cfg [4];
    tb_controller mc [4];
    tb_sched sched [4];
    tb_ring_op ring_ops [$];
    tb_ring_op ring_lost;
    tb_ring_op ring_first;
    tb_ring_op ring_blind;
    logic [RING_BITS-1:0] ring_passing [$];
    real chan_reset_time [4];

    // bias table model
    tb_bias_event bias_events [int][$];
    int bias_seen [int][$];
    int bias_seen_id [int][$];

    // figures
    real worst_request_ns = 0.0;
    real worst_return_ns = 0.0;
    int latency_samples = 0;
    int return_samples = 0;

    int cov [string];

    function new();
      rng = new(64'd1);
      next_tag = '0;
      for (int channel = 0; channel < 4; channel++) begin
        mc_cfg[channel] = new();
        sched[channel] = new(channel, this);
        chan_in_reset[channel] = 1'b0;
        chan_resets[channel] = 0;
        chan_reset_time[channel] = 0.0;
      end
      for (int slot = 0; slot < 16; slot++)
        tx_kind[slot] = SLOT_EMPTY;
    endfunction

    function void fail(string message);
      errors++;
      $display("[%0.3f ns] ERROR %s", now_ns(), message);
      if (errors >= error_limit)
        abort = 1'b1;
    endfunction

    function void note(string message);
      $display("[%0.3f ns] %s", now_ns(), message);
    endfunction

    function void hit(string bin);
      if (cov.exists(bin))
        cov[bin] = cov[bin] + 1;
      else
        cov[bin] = 1;
    endfunction

    function int count(string bin);
      return cov.exists(bin) ? cov[bin] : 0;
    endfunction

    // request generation
    function tb_request new_request(bit write, line_t line, bit poison, logic [3:0] meta);
      tb_request request = new();
      request.write = write;
      request.line = line;
      request.chan = chan_of(line);
      request.poison = poison;
      request.meta = meta;
      if (write)
        request.data = rng.line_data();
      return request;
    endfunction

    function line_t stream_line(tb_stream_cfg cfg);
      line_t line;
      int channel;
      int choices [$];
      if (cfg.lines.size() > 0)
        return cfg.lines[cfg.issued % cfg.lines.size()];
      for (int c = 0; c < 4; c++)
        if (cfg.chan_mask[c])
          choices.push_back(c);
      channel = choices[rng.range(0, choices.size() - 1)];
      if (cfg.bank >= 0) begin
        line = line_of(channel, cfg.rows[rng.range(0, cfg.rows.size() - 1)], cfg.bank,
                       rng.range(0, cfg.cols > 0 ? cfg.cols - 1 : 127));
        return line;
      end
      if (line_pool.size() > 0 && rng.chance(cfg.reuse_pct)) begin
        line = line_pool[rng.range(0, line_pool.size() - 1)];
        if (cfg.chan_mask[chan_of(line)])
          return line;
      end
      line = line_t'(rng.next());
      if (cfg.granule >= 0 && rng.chance(cfg.granule_pct))
        line[29:15] = 15'(cfg.granule);
      line[1:0] = line[1:0] ^ 2'(chan_of(line)) ^ 2'(channel);
      line_pool.push_back(line);
      if (line_pool.size() > 64)
        void'(line_pool.pop_front());
      return line;
    endfunction

    function tb_request stream_request(tb_stream_cfg cfg);
      bit write;
      tb_request request;
      write = !rng.chance(cfg.read_pct);
      request = new_request(write, stream_line(cfg), rng.chance(cfg.poison_pct), 4'(rng.range(0, 15)));
      if (cfg.lines.size() > 0)
        cfg.made.push_back(request);
      return request;
    endfunction

    // flit plans
    function void plan_begin();
      building = new(link_epoch);
      build_slot = 1;
    endfunction

    function int plan_free();
      return 16 - build_slot;
    endfunction

    function int headers_allowed();
      int allowed = 2 * HOST_RULE_HEADERS;
      foreach (headers_after[i])
        if (HOST_RULE_HEADERS - headers_after[i] < allowed)
          allowed = HOST_RULE_HEADERS - headers_after[i];
      return allowed;
    endfunction

    function logic [TAG_BITS-1:0] alloc_tag();
      while (by_tag.exists(next_tag))
        next_tag++;
      alloc_tag = next_tag;
      next_tag++;
    endfunction

    function void place_header(tb_request request);
      if (headers_allowed() < 1 && !abort)
        fail("bench: flit plan breaks the rule of seven headers before a write's last data slot");
      if (credits < 1 && !abort)
        fail("bench: flit plan sends a request header without a credit");
      credits--;
      request.id = next_id++;
      request.tag = alloc_tag();
      request.link_epoch = link_epoch;
      by_tag[request.tag] = request;
      foreach (headers_after[i])
        headers_after[i]++;
      if (request.write) begin
        pend_data.push_back(request);
        headers_after.push_back(0);
      end
    endfunction

    function void plan_header(tb_request first, tb_request second);
      building.kind[build_slot] = SLOT_HEADER;
      building.header_a[build_slot] = first;
      building.header_b[build_slot] = second;
      building.headers = 1'b1;
      if (first != null)
        place_header(first);
      if (second != null)
        place_header(second);
      build_slot++;
    endfunction

    function void plan_data();
      tb_request request = pend_data[0];
      building.kind[build_slot] = SLOT_DATA;
      building.data_req[build_slot] = request;
      building.data_quarter[build_slot] = pend_quarter;
      build_slot++;
      pend_quarter++;
      if (pend_quarter == 4) begin
        pend_quarter = 0;
        void'(pend_data.pop_front());
        void'(headers_after.pop_front());
      end
    endfunction

    function void plan_empty();
      build_slot++;
    endfunction

    function void plan_end();
      plans.push_back(building);
      building = null;
    endfunction

    // one flit of a stream; returns 0 when nothing could be placed
    function bit stream_plan(tb_stream_cfg cfg);
      int target;
      int placed;
      bit any;
      bit more;
      tb_request first;
      tb_request second;
      more = !stream_stop && !stream_pause && (cfg.limit < 0 || cfg.issued < cfg.limit);
      if (!more && pend_data.size() == 0)
        return 0;
      if (pend_data.size() == 0 && (credits < 1 || headers_allowed() < 1))
        return 0;
      plan_begin();
      target = rng.range(cfg.headers_min, cfg.headers_max);
      placed = 0;
      any = 0;
      while (plan_free() > 0) begin
        more = !stream_stop && !stream_pause && (cfg.limit < 0 || cfg.issued < cfg.limit);
        if (cfg.empty_pct > 0 && rng.chance(cfg.empty_pct)) begin
          plan_empty();
          continue;
        end
        if (more && placed < target && credits >= 1 && headers_allowed() >= 1 &&
            (pend_data.size() == 0 || !rng.chance(cfg.data_first_pct))) begin
          first = stream_request(cfg);
          second = null;
          cfg.issued++;
          placed++;
          if (placed < target && credits >= 2 && headers_allowed() >= 2 &&
              (cfg.limit < 0 || cfg.issued < cfg.limit)) begin
            second = stream_request(cfg);
            cfg.issued++;
            placed++;
          end
          plan_header(first, second);
          any = 1;
        end else if (pend_data.size() > 0) begin
          plan_data();
          any = 1;
        end else begin
          break;
        end
      end
      if (!any) begin
        building = null;
        return 0;
      end
      plan_end();
      return 1;
    endfunction

    // west transfers
    // A request completed just after a channel reset pin falls is left open, because it may still pass
    // the FIFO write before the reset acts.
    function void reset_window(tb_request request, real now);
      if (chan_in_reset[request.chan] && now - chan_reset_time[request.chan] < 4.0 * period_link) begin
        request.resp_optional = 1'b1;
        request.east_optional = 1'b1;
        if (request.write)
          request.uncertain = 1'b1;
      end
    endfunction

    function void on_header_sent(tb_request request, real now);
      if (request == null)
        return;
      request.sent = 1'b1;
      request.t_sent = now;
      request.sent_flit = rx_flits;
      sent_headers++;
      pend_east[request.chan].push_back(request);
      if (request.write) begin
        line_writes[request.line].push_back(request);
      end else begin
        request.complete = 1'b1;
        request.t_complete = now;
        reset_window(request, now);
      end
    endfunction

    function void on_data_sent(tb_request request, int quarter, real now);
      if (quarter != request.quarters_sent)
        fail($sformatf("bench: data slot %0d of %s out of order", quarter, request.describe()));
      request.quarters_sent++;
      if (request.quarters_sent == 4) begin
        request.complete = 1'b1;
        request.t_complete = now;
        reset_window(request, now);
        if (request.sent_flit != rx_flits)
          hit("rx_data_across_flits");
      end
    endfunction

    function void on_credits(int returned);
      if (returned == 0)
        return;
      credits += returned;
      hit("credit_return");
      if (credits > REQUEST_CREDITS)
        fail($sformatf("request credits reach %0d, above %0d", credits, REQUEST_CREDITS));
    endfunction

    // response flit decoder
    function void on_tx_beat(bit sof, logic [FLIT_BEAT_BITS-1:0] bits, real now);
      logic [SLOT_BITS-1:0] slot_bits;
      int slot;
      if (!tx_in_flit) begin
        if (!sof)
          fail("response beat without start of flit outside a flit");
        tx_in_flit = 1'b1;
        tx_beat = 0;
        tx_useful = 1'b0;
      end else if (sof) begin
        fail($sformatf("start of flit on beat %0d of a response flit", tx_beat));
      end
      for (int part = 0; part < SLOTS_PER_BEAT; part++) begin
        slot = SLOTS_PER_BEAT * tx_beat + part;
        slot_bits = bits[SLOT_BITS*part +: SLOT_BITS];
        if (slot == 0)
          tx_flit_header(slot_bits);
        else if (tx_kind[slot] == SLOT_HEADER)
          tx_header_slot(slot_bits, now);
        else if (tx_kind[slot] == SLOT_DATA)
          tx_data_slot(slot_bits, now);
      end
      tx_beat++;
      if (tx_beat == BEATS_PER_FLIT) begin
        if (!tx_useful)
          fail("response flit carries no response, data or credit");
        tx_in_flit = 1'b0;
        tx_flits++;
      end
    endfunction

    function void tx_flit_header(logic [SLOT_BITS-1:0] bits);
      int returned;
      if ($isunknown(bits[HDR_CREDIT_LSB + HDR_CREDIT_BITS - 1:0]))
        fail("unknown bits in a response flit header");
      for (int s = 1; s < 16; s++)
        tx_kind[s] = bits[2*s-2 +: 2];
      returned = int'(bits[HDR_CREDIT_LSB +: HDR_CREDIT_BITS]);
      if (bits[SLOT_BITS-1:HDR_CREDIT_LSB + HDR_CREDIT_BITS] != '0)
        fail($sformatf("response flit header has nonzero reserved bits %h", bits));
      if (returned > 0)
        tx_useful = 1'b1;
      if (credit_flit_pending) begin
        credit_flit_pending = 1'b0;
        if (returned != REQUEST_CREDITS)
          fail($sformatf("first response flit after a link reset returns %0d credits, not %0d", returned,
                         REQUEST_CREDITS));
        else
          hit("credits_in_first_flit");
      end
      on_credits(returned);
    endfunction

    function void tx_header_slot(logic [SLOT_BITS-1:0] bits, real now);
      logic [RSP_HDR_BITS-1:0] header;
      logic [TAG_BITS-1:0] tag;
      tb_request request;
      for (int index = 0; index < 4; index++) begin
        header = bits[RSP_HDR_BITS*index +: RSP_HDR_BITS];
        if ($isunknown(header[RS_VALID])) begin
          fail("unknown valid bit in a response header");
          continue;
        end
        if (!header[RS_VALID])
          continue;
        tx_useful = 1'b1;
        if (header[RSP_HDR_BITS-1:RS_TAG_LSB + TAG_BITS] != '0)
          fail($sformatf("response header %h has nonzero reserved bits", header));
        tag = header[RS_TAG_LSB +: TAG_BITS];
        if (!by_tag.exists(tag)) begin
          fail($sformatf("response for tag %h, which has no request outstanding", tag));
          continue;
        end
        request = by_tag[tag];
        if (!request.sent) begin
          fail($sformatf("response for %s before its header was sent", request.describe()));
          continue;
        end
        if (request.resp_forbidden) begin
          fail($sformatf("response for %s, which a reset discarded", request.describe()));
          continue;
        end
        if (header[RS_WRITE_DONE] != request.write) begin
          fail($sformatf("response of the wrong kind for %s", request.describe()));
          continue;
        end
        if (request.write) begin
          if (header[RS_POISON])
            fail($sformatf("write completion for %s with poison set", request.describe()));
          if (request.wd_beats != 2)
            fail($sformatf("write completion for %s before its data left the east port", request.describe()));
          finish_request(request, now);
        end else begin
          request.resp_poison = header[RS_POISON];
          request.resp_quarters = 0;
          request.resp_flit = tx_flits;
          request.resp_forbidden = 1'b1;
          rd_wait.push_back(request);
        end
      end
    endfunction

    function void tx_data_slot(logic [SLOT_BITS-1:0] bits, real now);
      tb_request request;
      tx_useful = 1'b1;
      if (rd_wait.size() == 0) begin
        fail("response data slot with no read header before it");
        return;
      end
      request = rd_wait[0];
      request.resp_data[SLOT_BITS*request.resp_quarters +: SLOT_BITS] = bits;
      request.resp_quarters++;
      if (request.resp_quarters < 4)
        return;
      void'(rd_wait.pop_front());
      if (request.resp_flit != tx_flits)
        hit("tx_data_across_flits");
      if (!request.rd_returned)
        take_east_record(request);
      check_read(request);
      if (request.rd_returned) begin
        if (now - request.t_rd_last > worst_return_ns)
          worst_return_ns = now - request.t_rd_last;
        return_samples++;
      end else begin
        fail($sformatf("read data for %s sent before the controller returned it", request.describe()));
      end
      finish_request(request, now);
    endfunction

    // Two reads to one line with equal fields look the same at the east port and may pass each other, so a
    // response can belong to the descriptor that was matched to its twin. The records are swapped then.
    function void take_east_record(tb_request request);
      tb_request twin;
      twin = null;
      foreach (by_tag[tag]) begin
        if (by_tag[tag] != request && !by_tag[tag].write && by_tag[tag].line == request.line &&
            by_tag[tag].meta == request.meta && by_tag[tag].poison == request.poison &&
            by_tag[tag].rd_returned && !by_tag[tag].answered && by_tag[tag].resp_quarters == 0 &&
            (twin == null || by_tag[tag].id < twin.id))
          twin = by_tag[tag];
      end
      if (twin == null)
        return;
      swap_east(request, twin);
      hit("identical_reads_swapped");
    endfunction

    function void swap_east(tb_request first, tb_request second);
      bit east_seen;
      real t_east;
      int east_slot;
      logic [1:0] east_bias;
      bit rd_returned;
      real t_rd_last;
      bit injected;
      int position;
      east_seen = first.east_seen;
      t_east = first.t_east;
      east_slot = first.east_slot;
      east_bias = first.east_bias;
      rd_returned = first.rd_returned;
      t_rd_last = first.t_rd_last;
      injected = first.rd_poison_injected;
      first.east_seen = second.east_seen;
      first.t_east = second.t_east;
      first.east_slot = second.east_slot;
      first.east_bias = second.east_bias;
      first.rd_returned = second.rd_returned;
      first.t_rd_last = second.t_rd_last;
      first.rd_poison_injected = second.rd_poison_injected;
      second.east_seen = east_seen;
      second.t_east = t_east;
      second.east_slot = east_slot;
      second.east_bias = east_bias;
      second.rd_returned = rd_returned;
      second.t_rd_last = t_rd_last;
      second.rd_poison_injected = injected;

      // requeue the one without a descriptor
      for (int i = 0; i < pend_east[first.chan].size(); i++)
        if (pend_east[first.chan][i] == first || pend_east[first.chan][i] == second) begin
          pend_east[first.chan].delete(i);
          break;
        end
      position = 0;
      if (!first.east_seen || !second.east_seen) begin
        while (position < pend_east[first.chan].size() &&
               pend_east[first.chan][position].id < (first.east_seen ? second.id : first.id))
          position++;
        pend_east[first.chan].insert(position, first.east_seen ? second : first);
      end
    endfunction

    function void finish_request(tb_request request, real now);
      request.answered = 1'b1;
      request.t_answer = now;
      request.resp_forbidden = 1'b1;
      answered++;
      answer_times.push_back(now);
      if (request.resp_optional)
        hit("answered_after_reset");
      by_tag.delete(request.tag);
    endfunction

    // reference model: expected read data
    function void check_read(tb_request request);
      tb_request write;
      line_data_t data [$];
      bit poison [$];
      bit settled;
      bit found;
      settled = 0;
      if (line_writes.exists(request.line)) begin
        for (int i = line_writes[request.line].size() - 1; i >= 0; i--) begin
          write = line_writes[request.line][i];
          if (write.id > request.id || write.lost)
            continue;
          data.push_back(write.data);
          poison.push_back(write.poison);
          if (write.answered || !write.uncertain) begin
            settled = 1;
            break;
          end
        end
      end
      if (!settled) begin
        data.push_back(initial_pattern(request.line));
        poison.push_back(1'b0);
      end
      if (data.size() > 1)
        hit("read_after_uncertain_write");
      found = 0;
      foreach (data[i])
        if (request.resp_data == data[i] && request.resp_poison == (poison[i] | request.rd_poison_injected))
          found = 1;
      if (!found) begin
        fail($sformatf("read data for %s: got poison %0b data %h", request.describe(),
                       request.resp_poison, request.resp_data));
        $display("    expected poison %0b data %h (%0d candidates)",
                 poison[0] | request.rd_poison_injected, data[0], data.size());
      end
      if (request.resp_poison)
        hit("poisoned_read");
    endfunction

    // reference model: bias state allowed for a request at the east port
    function bit bias_allowed(tb_request request, logic [1:0] bias, real now);
      int granule;
      logic [1:0] known;
      bit ok;
      granule = granule_of(request.line);
      known = BIAS_HOST;
      if (!bias_events.exists(granule))
        return bias == known;
      for (int i = 0; i < bias_events[granule].size(); i++)
        if (bias_events[granule][i].done && bias_events[granule][i].t_done <= request.t_sent)
          known = bias_events[granule][i].value;
      ok = (bias == known);
      for (int i = 0; i < bias_events[granule].size(); i++)
        if (bias_events[granule][i].t_issue < now && bias_events[granule][i].t_issue > 0.0 &&
            !(bias_events[granule][i].done && bias_events[granule][i].t_done <= request.t_sent) &&
            bias_events[granule][i].value == bias)
          ok = 1;
      return ok;
    endfunction

    function void bias_observe(tb_request request, logic [1:0] bias);
      int key;
      key = granule_of(request.line);
      if (!bias_events.exists(key))
        return;
      bias_seen[key].push_back(int'(bias));
      bias_seen_id[key].push_back(request.id);
    endfunction

    // bias states in header order
    function void bias_order_check();
      int ids [$];
      int order [$];
      int values [$];
      int position;
      int found;
      foreach (bias_seen[granule]) begin
        values.delete();
        values.push_back(int'(BIAS_HOST));
        for (int i = 0; i < bias_events[granule].size(); i++)
          if (bias_events[granule][i].done)
            values.push_back(int'(bias_events[granule][i].value));
        ids = bias_seen_id[granule];
        order.delete();
        foreach (ids[i]) begin
          position = order.size();
          while (position > 0 && ids[order[position-1]] > ids[i])
            position--;
          order.insert(position, i);
        end
        position = 0;
        foreach (order[k]) begin
          found = -1;
          for (int v = position; v < values.size(); v++)
            if (values[v] == bias_seen[granule][order[k]]) begin
              found = v;
              break;
            end
          if (found < 0) begin
            fail($sformatf("granule %h: request #%0d saw bias %0d after a younger state",
                           granule, ids[order[k]], bias_seen[granule][order[k]]));
            break;
          end
          if (found > position)
            hit("bias_change_seen");
          position = found;
        end
      end
    endfunction

    // east port descriptors
    function tb_request on_east_desc(int channel, logic [MC_DESC_BITS-1:0] desc, real now);
      bit write;
      line_t line;
      logic [1:0] bias;
      bit poison;
      logic [3:0] meta;
      bit blocked_any;
      bit blocked_write;
      tb_request entry;
      tb_request request;
      int index;
      write = desc[MD_WRITE];
      bias = desc[MD_BIAS_LSB +: 2];
      poison = desc[MD_POISON];
      meta = desc[MD_META_LSB +: META_BITS];
      line = line_of(channel, int'(desc[MD_ROW_LSB +: ROW_BITS]), int'(desc[MD_BANK_LSB +: BANK_BITS]),
                     int'(desc[MD_COL_LSB +: COL_BITS]));
      blocked_any = 0;
      blocked_write = 0;
      index = -1;
      for (int i = 0; i < pend_east[channel].size(); i++) begin
        entry = pend_east[channel][i];
        if (entry.line != line)
          continue;
        if ((write ? !blocked_any : !blocked_write) && entry.write == write && entry.poison == poison &&
            entry.meta == meta && bias_allowed(entry, bias, now)) begin
          index = i;
          break;
        end
        if (!entry.east_optional) begin
          blocked_any = 1;
          if (entry.write)
            blocked_write = 1;
        end
      end
      if (index < 0) begin
        fail($sformatf("ch%0d descriptor %h (%s line %h bias %0d poison %0b meta %h) matches no request in order",
                       channel, desc, write ? "W" : "R", line, bias, poison, meta));
        for (int i = 0; i < pend_east[channel].size(); i++)
          if (pend_east[channel][i].line == line)
            $display("    waiting: %s poison %0b meta %h optional %0b", pend_east[channel][i].describe(),
                     pend_east[channel][i].poison, pend_east[channel][i].meta, pend_east[channel][i].east_optional);
        return null;
      end
      request = pend_east[channel][index];
      for (int i = index - 1; i >= 0; i--) begin
        entry = pend_east[channel][i];
        if (entry.line == line && entry.east_optional && (write || entry.write)) begin
          entry.lost = entry.lost | !entry.answered;
          pend_east[channel].delete(i);
          index--;
        end
      end
      pend_east[channel].delete(index);
      if (request.east_optional)
        hit("east_after_reset");
      request.east_seen = 1'b1;
      request.t_east = now;
      request.east_chan = channel;
      request.east_bank = int'(desc[MD_BANK_LSB +: BANK_BITS]);
      request.east_slot = int'(desc[MD_SLOT_LSB +: SLOT_INDEX_BITS]);
      request.east_bias = bias;
      bias_observe(request, bias);
      if (!request.complete)
        fail($sformatf("descriptor for %s before the request was complete on the link", request.describe()));
      return request;
    endfunction

    function void record_request_latency(tb_request request, real now);
      if (request == null || !request.complete)
        return;
      if (now - request.t_complete > worst_request_ns)
        worst_request_ns = now - request.t_complete;
      latency_samples++;
    endfunction

    // resets, called when the bench asserts a reset pin
    function void link_reset_begin(real now);
      logic [TAG_BITS-1:0] tags [$];
      tb_request request;
      link_epoch++;
      link_resets++;
      link_in_reset = 1'b1;
      rx_first_pending = 1'b1;
      credit_flit_pending = 1'b1;
      granule_reg = '0;
      credits = 0;
      plans.delete();
      building = null;
      pend_data.delete();
      headers_after.delete();
      pend_quarter = 0;
      tx_in_flit = 1'b0;
      rd_wait.delete();
      foreach (by_tag[tag])
        tags.push_back(tag);
      foreach (tags[i]) begin
        request = by_tag[tags[i]];
        if (!request.sent) begin
          request.cancelled = 1'b1;
          by_tag.delete(tags[i]);
          continue;
        end
        request.resp_forbidden = 1'b1;
        request.resp_optional = 1'b1;
        request.east_optional = 1'b1;
        if (request.write && !request.complete)
          request.lost = 1'b1;
        else if (request.write)
          request.uncertain = 1'b1;
        if (request.east_seen)
          hit("link_reset_with_request_at_east");
      end
      bias_events.delete();
      bias_seen.delete();
      bias_seen_id.delete();
    endfunction

    function void link_reset_end();
      link_in_reset = 1'b0;
    endfunction

    function void chan_reset_begin(int channel, real now);
      tb_request request;
      chan_resets[channel]++;
      chan_in_reset[channel] = 1'b1;
      chan_reset_time[channel] = now;
      foreach (by_tag[tag]) begin
        request = by_tag[tag];
        if (request.chan != channel || !request.complete || request.answered)
          continue;
        request.resp_optional = 1'b1;
        request.east_optional = 1'b1;
        if (request.write)
          request.uncertain = 1'b1;
        hit("chan_reset_with_request");
      end
    endfunction

    function void chan_reset_end(int channel);
      chan_in_reset[channel] = 1'b0;
    endfunction

    // requests still owed a response
    function int owed();
      int count_owed = 0;
      foreach (by_tag[tag])
        if (by_tag[tag].sent && !by_tag[tag].resp_optional && !by_tag[tag].resp_forbidden)
          count_owed++;
      return count_owed;
    endfunction

    function int unsent();
      int count_unsent = 0;
      foreach (by_tag[tag])
        if (!by_tag[tag].sent)
          count_unsent++;
      return count_unsent + pend_data.size();
    endfunction

    // settle open requests
    function void settle();
      foreach (by_tag[tag]) begin
        if (by_tag[tag].resp_optional && !by_tag[tag].answered) begin
          by_tag[tag].resp_forbidden = 1'b1;
          if (by_tag[tag].write && by_tag[tag].wd_beats == 2)
            by_tag[tag].uncertain = 1'b0;
          else if (by_tag[tag].write)
            by_tag[tag].lost = 1'b1;
          hit("discarded_by_reset");
        end
      end
    endfunction

    function void list_owed(int limit);
      int shown = 0;
      foreach (by_tag[tag]) begin
        if (shown >= limit)
          break;
        if (by_tag[tag].sent && !by_tag[tag].resp_optional && !by_tag[tag].resp_forbidden) begin
          $display("    no response: %s sent %0.3f east %0b wd %0d rd %0b", by_tag[tag].describe(),
                   by_tag[tag].t_sent, by_tag[tag].east_seen, by_tag[tag].wd_beats, by_tag[tag].rd_returned);
          shown++;
        end
      end
    endfunction
  endclass

  // valid and ready that one domain drives, around its resets
  class tb_reset_watch;
    string name;
    string signals;
    tb_env env;
    bit low = 0;
    int fall_edges = 0;
    int rise_edges = 0;
    int low_length = 0;
    string trace [$];
    bit reported = 0;

    function new(string domain, string names, tb_env owner);
      name = domain;
      signals = names;
      env = owner;
    endfunction

    function void show();
      foreach (trace[i])
        $display("    %s", trace[i]);
    endfunction

    // Called at every rising edge with the levels sampled at the falling edge before it, which are those
    // that the previous rising edge left. Edges are counted from the pin's change, F1 and R1 being the
    // first after it. The levels left by F3 up to those left by R2 must be low.
    function void step(bit pin, logic [7:0] levels, int width, real now);
      string label;
      string shown;
      bit quiet;
      logic [7:0] mask;
      mask = 8'((1 << width) - 1);
      shown = "";
      for (int i = width - 1; i >= 0; i--)
        shown = {shown, levels[i] === 1'b1 ? "1" : (levels[i] === 1'b0 ? "0" : "x")};
      if (!pin) begin
        if (!low) begin
          low = 1'b1;
          fall_edges = 0;
          reported = 1'b0;
        end
        fall_edges++;
        label = $sformatf("F%0d", fall_edges);
        quiet = fall_edges >= 4;
      end else begin
        if (low) begin
          low = 1'b0;
          low_length = fall_edges;
          rise_edges = 0;
        end
        if (rise_edges < 1000000)
          rise_edges++;
        label = $sformatf("R%0d", rise_edges);
        quiet = rise_edges <= 3 && low_length >= 3;
      end
      trace.push_back($sformatf("%0.3f ns %s edge %s, %s %s", now, name, label, signals, shown));
      if (trace.size() > 8)
        void'(trace.pop_front());
      if (quiet && (levels & mask) !== 8'h00 && !reported) begin
        reported = 1'b1;
        env.fail($sformatf("%s: %s %s at edge %s of its reset", name, signals, shown, label));
        show();
      end
    endfunction
  endclass

  // controller model for one east port
  class tb_controller;
    int chan = 0;
    tb_env env;
    tb_mc_cfg cfg;
    tb_random rng;
    line_data_t mem [line_t];
    bit mem_poison [line_t];
    tb_read_job reads [$];
    tb_request writes [$];
    tb_request overtaker [$];
    int write_beat = 0;
    bit poison_next = 0;
    bit read_slot_busy [32];
    bit write_slot_busy [32];
    bit bank_open [32];
    int bank_row [32];
    int cycle = 0;
    bit armed = 0;
    int reset_edges = 0;

    bit req_ready = 0;
    bit wd_ready = 0;
    bit rd_valid = 0;
    logic [255:0] rd_data = '0;
    logic [SLOT_INDEX_BITS-1:0] rd_tag = '0;
    bit rd_last = 0;
    bit rd_poison = 0;
    tb_read_job current;
    int current_beat = 0;
    int stray_slot = -1;
    int stray_wait = 0;

    bit req_waiting = 0;
    logic [MC_DESC_BITS-1:0] req_waiting_desc = '0;
    bit wd_waiting = 0;
    logic [256:0] wd_waiting_word = '0;

    int descriptors = 0;
    int write_beats = 0;
    int read_beats = 0;

    function new(int channel, tb_env owner);
      chan = channel;
      env = owner;
      cfg = owner.mc_cfg[channel];
      rng = new(64'(channel + 11) * 64'h1000193 ^ owner.rng.next());
      clear();
    endfunction

    function void clear();
      reads.delete();
      writes.delete();
      overtaker.delete();
      write_beat = 0;
      for (int slot = 0; slot < 32; slot++) begin
        read_slot_busy[slot] = 1'b0;
        write_slot_busy[slot] = 1'b0;
      end
      for (int bank = 0; bank < 32; bank++) begin
        bank_open[bank] = 1'b0;
        bank_row[bank] = 0;
      end
      current = null;
      current_beat = 0;
      stray_slot = -1;
      stray_wait = 0;
      req_ready = 1'b0;
      wd_ready = 1'b0;
      rd_valid = 1'b0;
      rd_data = '0;
      rd_tag = '0;
      rd_last = 1'b0;
      rd_poison = 1'b0;
      req_waiting = 1'b0;
      wd_waiting = 1'b0;
    endfunction

    function bit busy();
      return reads.size() > 0 || writes.size() > 0 || current != null || stray_slot >= 0;
    endfunction

    function bit row_hit(line_t line);
      return bank_open[bank_of(line)] && bank_row[bank_of(line)] == row_of(line);
    endfunction

    function int held();
      int count_held = 0;
      foreach (reads[i])
        if (reads[i].held)
          count_held++;
      return count_held;
    endfunction

    function void release_held();
      foreach (reads[i])
        reads[i].held = 1'b0;
    endfunction

    // Wide results are assigned to a local before the return, because Verilator returns zeros for a wide
    // function result returned directly from a class method.
    function line_data_t read_mem(line_t line);
      line_data_t data;
      if (mem.exists(line))
        data = mem[line];
      else
        data = initial_pattern(line);
      return data;
    endfunction

    function void step(bit rst_n, bit req_valid, logic [MC_DESC_BITS-1:0] req_desc, bit wd_valid,
                       logic [255:0] wd_data, bit wd_last, bit rd_ready, real now);
      if (!rst_n) begin
        reset_edges++;
        if (reset_edges >= 4)
          armed = 1'b1;
        clear();
        return;
      end
      reset_edges = 0;
      cycle++;
      if (!armed)
        return;

      // handshake rules
      if ($isunknown({req_valid, wd_valid, rd_ready}))
        env.fail($sformatf("ch%0d: unknown valid or ready on the east port", chan));
      if (req_waiting && (req_valid !== 1'b1 || req_desc !== req_waiting_desc))
        env.fail($sformatf("ch%0d: descriptor withdrawn or changed before it was taken", chan));
      if (wd_waiting && (wd_valid !== 1'b1 || {wd_last, wd_data} !== wd_waiting_word))
        env.fail($sformatf("ch%0d: write data withdrawn or changed before it was taken", chan));
      req_waiting = req_valid && !req_ready;
      req_waiting_desc = req_desc;
      wd_waiting = wd_valid && !wd_ready;
      wd_waiting_word = {wd_last, wd_data};
      if (req_valid && !req_ready)
        env.hit("east_req_stall");
      if (wd_valid && !wd_ready)
        env.hit("east_wd_stall");
      if (rd_valid && !rd_ready)
        env.hit("east_rd_stall");

      if (req_valid && req_ready)
        take_desc(req_desc, now);
      if (wd_valid && wd_ready)
        take_data(wd_data, wd_last, now);
      if (rd_valid && rd_ready)
        read_beat_sent(now);
      drive(now);
    endfunction

    function void take_desc(logic [MC_DESC_BITS-1:0] desc, real now);
      tb_request request;
      tb_read_job job;
      int slot;
      descriptors++;
      if ($isunknown(desc)) begin
        env.fail($sformatf("ch%0d: unknown bits in descriptor %h", chan, desc));
        return;
      end
      slot = int'(desc[MD_SLOT_LSB +: SLOT_INDEX_BITS]);
      if (cfg.req_budget > 0)
        cfg.req_budget--;
      if (env.sched[chan].active)
        env.sched[chan].observe(desc, this);
      bank_open[int'(desc[MD_BANK_LSB +: BANK_BITS])] = 1'b1;
      bank_row[int'(desc[MD_BANK_LSB +: BANK_BITS])] = int'(desc[MD_ROW_LSB +: ROW_BITS]);
      request = env.on_east_desc(chan, desc, now);
      if (request == null) begin
        request = new();
        request.write = desc[MD_WRITE];
        request.line = line_of(chan, int'(desc[MD_ROW_LSB +: ROW_BITS]), int'(desc[MD_BANK_LSB +: BANK_BITS]),
                               int'(desc[MD_COL_LSB +: COL_BITS]));
        request.poison = desc[MD_POISON];
        request.expect_data = 1'b0;
        request.link_epoch = env.link_epoch;
        request.east_slot = slot;
      end

      // Link flush order is judged at the write's first beat, once its data has told apart two writes
      // with equal descriptors.
      foreach (writes[i])
        if (writes[i].link_epoch < request.link_epoch && request.expect_data && overtaker[i] == null)
          overtaker[i] = request;

      if (request.write) begin
        if (write_slot_busy[slot])
          env.fail($sformatf("ch%0d: write-buffer slot %0d reused before its data left", chan, slot));
        write_slot_busy[slot] = 1'b1;
        writes.push_back(request);
        overtaker.push_back(null);
        return;
      end

      if (read_slot_busy[slot])
        env.fail($sformatf("ch%0d: read slot %0d reused while the controller holds it", chan, slot));
      read_slot_busy[slot] = 1'b1;
      env.record_request_latency(request, now);
      job = new();
      job.req = request;
      job.slot = slot;
      job.line = request.line;
      job.due = cycle + rng.range(cfg.rd_delay_min, cfg.rd_delay_max);
      job.held = cfg.hold_reads;
      job.inject = 2'b00;
      job.after_write = null;
      foreach (writes[i])
        if (writes[i].line == request.line)
          job.after_write = writes[i];
      if (job.after_write == null) begin
        job.data = read_mem(request.line);
        job.poison = mem_poison.exists(request.line) ? mem_poison[request.line] : 1'b0;
      end
      if (cfg.poison_pct > 0 && rng.chance(cfg.poison_pct)) begin
        job.inject = 2'(rng.range(1, 3));
        request.rd_poison_injected = 1'b1;
        env.hit("poison_injected");
      end
      if (job.after_write != null)
        env.hit("mc_read_behind_write");
      reads.push_back(job);
    endfunction

    function void take_data(logic [255:0] data, bit last, real now);
      tb_request write;
      write_beats++;
      if (writes.size() == 0) begin
        env.fail($sformatf("ch%0d: write data beat with no write descriptor before it", chan));
        return;
      end
      write = writes[0];
      if (write_beat == 0 && write.expect_data && write.east_optional && data !== write.data[255:0])
        write = write_twin(write, data);
      if (write_beat == 0 && overtaker[0] != null && overtaker[0].link_epoch > write.link_epoch)
        env.fail($sformatf("ch%0d: %s issued before the data of %s, a write from before the link reset", chan,
                           overtaker[0].describe(), write.describe()));
      if (last !== (write_beat == 1))
        env.fail($sformatf("ch%0d: wd_last %0b on beat %0d of %s", chan, last, write_beat, write.describe()));
      if (write.expect_data && data !== write.data[256*write_beat +: 256])
        env.fail($sformatf("ch%0d: write data beat %0d of %s: got %h expected %h", chan, write_beat,
                           write.describe(), data, write.data[256*write_beat +: 256]));
      write.mc_data[256*write_beat +: 256] = data;
      write_beat++;
      write.wd_beats = write_beat;
      if (write_beat < 2)
        return;
      write_beat = 0;
      void'(writes.pop_front());
      void'(overtaker.pop_front());
      write_slot_busy[write.east_slot] = 1'b0;
      mem[write.line] = write.mc_data;
      mem_poison[write.line] = write.poison;
      foreach (reads[i])
        if (reads[i].after_write == write) begin
          reads[i].after_write = null;
          reads[i].data = write.mc_data;
          reads[i].poison = write.poison;
        end
      if (current != null && current.after_write == write) begin
        current.after_write = null;
        current.data = write.mc_data;
        current.poison = write.poison;
      end
      env.record_request_latency(write, now);
    endfunction

    // A reset may have discarded an older write whose descriptor equals a younger one's, and the data
    // tells them apart.
    function tb_request write_twin(tb_request write, logic [255:0] data);
      tb_request twin;
      for (int i = 0; i < env.pend_east[chan].size(); i++) begin
        twin = env.pend_east[chan][i];
        if (twin.write && twin.line == write.line && twin.meta == write.meta && twin.poison == write.poison &&
            twin.data[255:0] === data) begin
          env.pend_east[chan].delete(i);
          twin.east_seen = 1'b1;
          twin.t_east = write.t_east;
          twin.east_slot = write.east_slot;
          twin.east_bias = write.east_bias;
          write.east_seen = 1'b0;
          write.lost = 1'b1;
          writes[0] = twin;
          env.hit("identical_writes_swapped");
          return twin;
        end
      end
      return write;
    endfunction

    function void read_beat_sent(real now);
      read_beats++;
      if (current_beat == 0) begin
        current_beat = 1;
        return;
      end
      read_slot_busy[current.slot] = 1'b0;
      if (current.req != null) begin
        current.req.rd_returned = 1'b1;
        current.req.t_rd_last = now;
      end

      // a stray pair for the same slot, a set number of idle clocks after this last beat
      if (current.req != null && cfg.stray_gap >= 0) begin
        stray_slot = current.slot;
        stray_wait = cfg.stray_gap;
        cfg.stray_gap = -1;
      end
      current = null;
      current_beat = 0;
    endfunction

    function void drive(real now);
      int ready [$];
      tb_read_job job;
      if (current == null && stray_slot >= 0) begin
        if (stray_wait > 0) begin
          stray_wait--;
        end else begin
          job = new();
          job.req = null;
          job.slot = stray_slot;
          job.data = rng.line_data();
          job.poison = 1'b0;
          job.inject = 2'b00;
          read_slot_busy[job.slot] = 1'b1;
          current = job;
          current_beat = 0;
          stray_slot = -1;
          env.hit("stray_after_last");
        end
      end
      if (current == null && cfg.spurious_slot >= 0 && !read_slot_busy[cfg.spurious_slot]) begin
        job = new();
        job.req = null;
        job.slot = cfg.spurious_slot;
        job.data = rng.line_data();
        job.poison = 1'b0;
        job.inject = 2'b00;
        read_slot_busy[job.slot] = 1'b1;
        current = job;
        current_beat = 0;
        cfg.spurious_slot = -1;
        env.hit("spurious_read");
      end
      if (current == null && stray_slot < 0 && !rng.chance(cfg.rd_gap_pct)) begin
        foreach (reads[i])
          if (!reads[i].held && reads[i].due <= cycle && reads[i].after_write == null)
            ready.push_back(i);
        if (ready.size() > 0) begin
          job = reads[ready[rng.range(0, ready.size() - 1)]];

          // slots in order from a given one, so that a known set of them has its data returned first
          if (cfg.return_from >= 0)
            foreach (ready[i])
              if ((reads[ready[i]].slot - cfg.return_from + 32) % 32 < (job.slot - cfg.return_from + 32) % 32)
                job = reads[ready[i]];
          foreach (reads[i])
            if (reads[i] == job) begin
              reads.delete(i);
              break;
            end
          if (ready.size() > 1)
            env.hit("mc_read_choice");
          current = job;
          current_beat = 0;

          // poison on the first beat of every other read returned
          if (cfg.poison_alternate && job.req != null) begin
            job.inject = {1'b0, poison_next};
            job.req.rd_poison_injected = poison_next;
            poison_next = !poison_next;
            env.hit("alternate_poison");
          end
        end
      end
      rd_valid = current != null;
      if (current != null) begin
        rd_data = current.data[256*current_beat +: 256];
        rd_tag = SLOT_INDEX_BITS'(current.slot);
        rd_last = current_beat == 1;
        rd_poison = current.poison | current.inject[current_beat];
      end else begin
        rd_data = '0;
        rd_tag = '0;
        rd_last = 1'b0;
        rd_poison = 1'b0;
      end

      req_ready = !cfg.hold_req && rng.chance(cfg.req_ready_pct);
      if (cfg.stall_at_ns >= 0.0 && now >= cfg.stall_at_ns) begin
        req_ready = 1'b0;
        cfg.stall_at_ns = -1.0;
        env.hit("one_cycle_stall");
      end

      // paced or counted descriptor transfers
      if (cfg.release_at_ns >= 0.0 && now >= cfg.release_at_ns) begin
        cfg.req_budget = 1;
        cfg.release_at_ns = -1.0;
      end
      if (cfg.req_pace > 0 && cycle % cfg.req_pace != 0)
        req_ready = 1'b0;
      if (cfg.req_budget == 0)
        req_ready = 1'b0;
      wd_ready = !cfg.hold_wd && rng.chance(cfg.wd_ready_pct);
    endfunction
  endclass

  // Pick rule of the specification for a channel whose queue the bench knows entry by entry. Every entry
  // is ready except behind an older conflicting entry of its line, because the controller takes one
  // descriptor every few clocks and read slots and write jobs never run out.
  class tb_sched;
    int chan = 0;
    tb_env env;
    bit active = 0;
    int limit = SCHED_CTRL_RESET;
    int counter = 0;
    int picks = 0;
    int skip = 0;
    int bypasses = 0;
    int forced = 0;
    tb_request queue [$];
    int visible_from [$];

    function new(int channel, tb_env owner);
      chan = channel;
      env = owner;
    endfunction

    function void start(int plugs, int starve_limit);
      active = 1'b1;
      skip = plugs;
      limit = starve_limit;
      counter = 0;
      picks = 0;
      bypasses = 0;
      forced = 0;
      queue.delete();
      visible_from.delete();
    endfunction

    // an entry joins the candidates from the given pick of the section on
    function void add(tb_request request, int from_pick);
      queue.push_back(request);
      visible_from.push_back(from_pick);
    endfunction

    function bit ready(int index);
      for (int i = 0; i < index; i++)
        if (queue[i].line == queue[index].line && (queue[i].write || queue[index].write))
          return 1'b0;
      return 1'b1;
    endfunction

    function string show(int index);
      return $sformatf("%s %s", queue[index].describe(), env.mc[chan].row_hit(queue[index].line) ? "hit" : "miss");
    endfunction

    function void observe(logic [MC_DESC_BITS-1:0] desc, tb_controller mc);
      int oldest;
      int hit;
      int choice;
      bit write;
      line_t line;
      if (skip > 0) begin
        skip--;
        return;
      end
      write = desc[MD_WRITE];
      line = line_of(chan, int'(desc[MD_ROW_LSB +: ROW_BITS]), int'(desc[MD_BANK_LSB +: BANK_BITS]),
                     int'(desc[MD_COL_LSB +: COL_BITS]));
      oldest = -1;
      hit = -1;
      foreach (queue[i]) begin
        if (visible_from[i] > picks || !ready(i))
          continue;
        if (oldest < 0)
          oldest = i;
        if (hit < 0 && mc.row_hit(queue[i].line))
          hit = i;
      end
      if (oldest < 0) begin
        env.fail($sformatf("ch%0d: %s descriptor for line %h at pick %0d, with no entry left to pick", chan,
                           write ? "write" : "read", line, picks));
        active = 1'b0;
        return;
      end
      choice = (hit >= 0 && counter < limit) ? hit : oldest;
      if (queue[choice].line != line || queue[choice].write != write) begin
        env.fail($sformatf("ch%0d pick %0d: %s to line %h row %h bank %0d issued, the pick rule gives %s", chan,
                           picks, write ? "write" : "read", line, row_of(line), bank_of(line), show(choice)));
        $display("    oldest ready %s, starvation count %0d of %0d", show(oldest), counter, limit);
        active = 1'b0;
        return;
      end
      if (choice == oldest) begin
        if (counter == limit && hit >= 0 && hit != oldest)
          forced++;
        counter = 0;
      end else begin
        counter++;
        bypasses++;
      end
      queue.delete(choice);
      visible_from.delete(choice);
      picks++;
    endfunction
  endclass

  tb_env env_handle;

  function automatic tb_env get_env();
    if (env_handle == null)
      env_handle = new();
    return env_handle;
  endfunction

endpackage
