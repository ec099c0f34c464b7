module mcfe_flit_tx
  import mcfe_pkg::*;
(
  input  logic          clk_link,
  input  logic          rst_link,
  input  logic          scan_en,

  output logic          lnk_tx_valid,
  input  logic          lnk_tx_ready,
  output logic          lnk_tx_sof,
  output logic [511:0]  lnk_tx_data,

  input  logic [3:0]    xr_valid,
  output logic [3:0]    xr_ready,
  input  logic [3:0]    xr_write,
  input  logic [63:0]   xr_tag,
  input  logic [3:0]    xr_poison,
  input  logic [19:0]   xr_slot,
  input  logic [23:0]   xr_credit,
  input  logic [3:0]    xr_chan_reset,

  output logic [3:0]    tx_rb_ren,
  output logic [23:0]   tx_rb_raddr,
  input  logic [1023:0] xr_rb_rdata,
  output logic [3:0]    tx_rb_free,
  output logic [19:0]   tx_rb_free_slot
);

  localparam int LINE_REGS = 6;
  localparam int COMPLETION_DEPTH = 8;

  function automatic logic [3:0] first_one(input logic [3:0] request);
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < 4; i++) begin
      first_one[i] = request[i] & !seen;
      seen = seen | request[i];
    end
  endfunction

  function automatic logic [3:0] above(input logic [3:0] grant);
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < 4; i++) begin
      above[i] = seen;
      seen = seen | grant[i];
    end
  endfunction

  function automatic logic [1:0] index_of(input logic [3:0] grant);
    index_of = 2'd0;
    for (int i = 0; i < 4; i++) begin
      if (grant[i]) begin
        index_of = 2'(i);
      end
    end
  endfunction

  function automatic logic [LINE_REGS-1:0] rotate(input logic [LINE_REGS-1:0] value, input int steps);
    rotate = '0;
    for (int e = 0; e < LINE_REGS; e++) begin
      rotate[(e + steps) % LINE_REGS] = value[e];
    end
  endfunction

  // one held event per channel
  logic [3:0]          event_valid;
  logic [3:0]          event_write;
  logic [TAG_BITS-1:0] event_tag [4];
  logic [3:0]          event_poison;
  logic [4:0]          event_slot [4];
  logic [3:0]          taken;
  logic [3:0]          read_new;
  logic [3:0]          read_held;

  assign taken = xr_valid & xr_ready;
  assign read_new = taken & ~xr_write;
  assign read_held = event_valid & ~event_write;

  // line registers in ring order
  logic [LINE_REGS-1:0] busy;
  logic [LINE_REGS-1:0] committed;
  logic [LINE_REGS-1:0] dropped;
  logic [LINE_REGS-1:0] no_free;
  logic [LINE_REGS-1:0] row1_done;
  logic [1:0]           line_channel [LINE_REGS];
  logic [TAG_BITS-1:0]  line_tag [LINE_REGS];
  logic [LINE_REGS-1:0] line_poison;
  logic [4:0]           line_slot [LINE_REGS];
  logic [255:0]         line_row0 [LINE_REGS];
  logic [255:0]         line_row1 [LINE_REGS];
  logic [LINE_REGS-1:0] tail;
  logic [LINE_REGS-1:0] commit_point;
  logic [LINE_REGS-1:0] line_chan_reset;
  logic [LINE_REGS-1:0] allocate;
  logic [LINE_REGS-1:0] commit_mask;
  logic [LINE_REGS-1:0] skip_line;
  logic [LINE_REGS-1:0] released;
  logic [LINE_REGS-1:0] commit_after_skip;
  logic [LINE_REGS-1:0] commit_after_start;
  logic [LINE_REGS-1:0] window_next;
  logic [LINE_REGS-1:0] release_line;

  always_comb begin
    for (int e = 0; e < LINE_REGS; e++) begin
      line_chan_reset[e] = xr_chan_reset[line_channel[e]];
    end
  end

  // flit state
  logic [LINE_REGS-1:0] window [4];
  logic [LINE_REGS-1:0] line_ready;
  logic [3:0]           window_ready;
  logic [2:0]           ready_count;
  logic [2:0]           read_count;
  logic [2:0]           completion_take;
  logic                 skip_dropped;
  logic                 continuation;
  logic [LINE_REGS-1:0] continuation_line;
  logic [LINE_REGS-1:0] flit_point;
  logic [7:0]           credits;
  logic                 advance;
  logic                 read_coming;
  logic                 start_ready;
  logic                 in_flit;
  logic [1:0]           beat_number;
  logic                 flit_continuation;
  logic [2:0]           flit_rows;
  logic [LINE_REGS-1:0] flit_read [4];
  logic [2:0]           start_rows;

  // fetch pipeline
  logic                 fetch1_valid;
  logic [1:0]           fetch1_channel;
  logic                 fetch2_valid;
  logic [3:0]           fetch2_channel;
  logic [LINE_REGS-1:0] fetch2_line;
  logic [TAG_BITS-1:0]  fetch2_tag;
  logic                 fetch2_poison;
  logic [4:0]           fetch2_slot;
  logic                 fetch3_valid;
  logic [3:0]           fetch3_channel;
  logic [LINE_REGS-1:0] fetch3_line;

  // a read starts before it holds a line register, and retries its row 1 read when none is free a clock later
  logic [3:0]           flight_valid;
  logic [3:0]           flight_retry;
  logic [TAG_BITS-1:0]  flight_tag [4];
  logic [3:0]           flight_poison;
  logic [4:0]           flight_slot [4];
  logic [3:0]           fresh_read;
  logic [3:0]           port_busy;
  logic [3:0]           fetch_candidate;
  logic                 fetch_start;
  logic [1:0]           fetch_winner;
  logic [3:0]           fetch_grant;
  logic [3:0]           fetch_mask;
  logic [3:0]           start_channel;
  logic [3:0]           early_read;
  logic [3:0]           early_channel;
  logic                 early_taken;
  logic [1:0]           stage_channel;
  logic                 fetch1_taken;
  logic                 line_taken;
  logic                 tail_releasing;
  logic [3:0]           taken_channel;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      port_busy[n] = fetch1_valid & (fetch1_channel == 2'(n));
    end
  end

  assign fresh_read = (read_new | read_held) & ~flight_valid;
  assign fetch_candidate = (flight_retry | fresh_read) & ~port_busy & ~xr_chan_reset;

  // round robin arbiter
  always_comb begin
    logic [3:0] masked;
    masked = fetch_candidate & fetch_mask;
    fetch_grant = first_one((masked != 4'd0) ? masked : fetch_candidate);
    fetch_winner = index_of(fetch_grant);
    fetch_start = (fetch_candidate != 4'd0) & !rst_link;
    start_channel = fetch_start ? fetch_grant : 4'd0;
  end

  // an early read takes its line register at once, because the crossing reads row 0 in that clock
  assign early_read = read_new & ~flight_valid & ~tx_rb_ren;
  assign early_channel = (!fetch1_valid && (tail & ~busy) != '0) ? (start_channel & early_read) : 4'd0;
  assign early_taken = early_channel != 4'd0;
  assign stage_channel = fetch1_valid ? fetch1_channel : fetch_winner;

  assign fetch1_taken = fetch1_valid & !xr_chan_reset[fetch1_channel] & (((tail & ~busy) != '0) | (advance & tail_releasing));
  assign line_taken = early_taken | fetch1_taken;

  // early read tag and slot
  logic [TAG_BITS-1:0] early_tag;
  logic [4:0]          early_slot;

  always_comb begin
    early_tag = '0;
    early_slot = '0;
    for (int n = 0; n < 4; n++) begin
      early_tag = early_tag | ({TAG_BITS{fetch_grant[n]}} & xr_tag[16*n +: 16]);
      early_slot = early_slot | ({5{fetch_grant[n]}} & xr_slot[5*n +: 5]);
    end
  end
  assign taken_channel = early_channel | (fetch1_taken ? (4'b0001 << fetch1_channel) : 4'd0);
  assign allocate = line_taken ? tail : '0;

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      fetch_mask <= 4'b1111;
    end else if (fetch_start) begin
      fetch_mask <= above(fetch_grant);
    end
  end

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      flight_valid <= 4'd0;
      flight_retry <= 4'd0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (xr_chan_reset[n] || taken_channel[n]) begin
          flight_valid[n] <= 1'b0;
          flight_retry[n] <= 1'b0;
        end else if (start_channel[n]) begin
          flight_valid[n] <= 1'b1;
          flight_retry[n] <= 1'b0;
        end else if (port_busy[n]) begin
          flight_retry[n] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_link) begin
    for (int n = 0; n < 4; n++) begin
      if (!flight_valid[n]) begin
        flight_tag[n] <= event_valid[n] ? event_tag[n] : xr_tag[16*n +: 16];
        flight_poison[n] <= event_valid[n] ? event_poison[n] : xr_poison[n];
        flight_slot[n] <= event_valid[n] ? event_slot[n] : xr_slot[5*n +: 5];
      end
    end
  end

  // completion queue
  logic [TAG_BITS-1:0] completion_tag [COMPLETION_DEPTH];
  logic [2:0]          completion_read;
  logic [3:0]          completion_count_kept;
  logic [3:0]          completion_count_taken;
  logic [2:0]          completion_write;
  logic [3:0]          completion_count;
  logic [3:0]          completion_held;
  logic [3:0]          completion_candidate;
  logic                completion_push;
  logic [1:0]          completion_winner;
  logic [3:0]          completion_grant;
  logic [3:0]          completion_mask;

  assign completion_held = event_valid & event_write;
  assign completion_candidate = completion_held;

  always_comb begin
    logic [3:0] masked;
    masked = completion_candidate & completion_mask;
    completion_grant = first_one((masked != 4'd0) ? masked : completion_candidate);
    completion_winner = index_of(completion_grant);
    completion_push = (completion_candidate != 4'd0) & (completion_count != 4'(COMPLETION_DEPTH));
  end

  assign completion_count_kept = completion_count + 4'(completion_push);
  assign completion_count_taken = completion_count_kept - 4'(completion_take);

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      completion_mask <= 4'b1111;
      completion_read <= 3'd0;
      completion_write <= 3'd0;
      completion_count <= 4'd0;
    end else begin
      if (completion_push) begin
        completion_mask <= above(completion_grant);
      end
      completion_write <= completion_write + 3'(completion_push);
      if (advance && start_ready) begin
        completion_read <= completion_read + completion_take;
        completion_count <= completion_count_taken;
      end else begin
        completion_count <= completion_count_kept;
      end
    end
  end

  always_ff @(posedge clk_link) begin
    if (completion_push) begin
      completion_tag[completion_write] <= event_tag[completion_winner];
    end
  end

  // one event every two clocks per channel, the rate of its read port
  logic [3:0] event_valid_next;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      logic drained;
      logic started;
      drained = completion_push & (completion_winner == 2'(n));
      started = start_channel[n] & !flight_retry[n];
      if (taken[n]) begin
        event_valid_next[n] = !started & !(xr_chan_reset[n] & !xr_write[n]);
      end else if (xr_chan_reset[n] && !event_write[n]) begin
        event_valid_next[n] = 1'b0;
      end else begin
        event_valid_next[n] = event_valid[n] & !started & !drained;
      end
    end
  end

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      event_valid <= 4'd0;
      xr_ready <= 4'd0;
    end else begin
      event_valid <= event_valid_next;
      xr_ready <= ~event_valid & ~taken & ~xr_chan_reset;
    end
  end

  always_ff @(posedge clk_link) begin
    for (int n = 0; n < 4; n++) begin
      if (xr_ready[n]) begin
        event_write[n] <= xr_write[n];
        event_tag[n] <= xr_tag[16*n +: 16];
        event_poison[n] <= xr_poison[n];
        event_slot[n] <= xr_slot[5*n +: 5];
      end
    end
  end

  // read buffer reads
  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      fetch1_valid <= 1'b0;
      fetch2_valid <= 1'b0;
      fetch3_valid <= 1'b0;
      tx_rb_ren <= 4'd0;
    end else begin
      fetch1_valid <= fetch_start & !early_taken;
      fetch2_valid <= line_taken;
      fetch3_valid <= fetch2_valid;
      tx_rb_ren <= start_channel | taken_channel;
    end
  end

  always_ff @(posedge clk_link) begin
    for (int n = 0; n < 4; n++) begin
      if (fetch_candidate[n]) begin
        if (flight_retry[n]) begin
          tx_rb_raddr[6*n +: 6] <= {flight_slot[n], 1'b0};
        end else begin
          tx_rb_raddr[6*n +: 6] <= {event_valid[n] ? event_slot[n] : xr_slot[5*n +: 5], early_channel[n]};
        end
      end else if (port_busy[n]) begin
        tx_rb_raddr[6*n] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_link) begin
    fetch1_channel <= fetch_winner;
    fetch2_line <= tail;
    if (fetch1_valid) begin
      fetch2_channel <= 4'b0001 << fetch1_channel;
      fetch2_tag <= flight_tag[fetch1_channel];
      fetch2_poison <= flight_poison[fetch1_channel];
      fetch2_slot <= flight_slot[fetch1_channel];
    end else begin
      fetch2_channel <= fetch_grant;
      fetch2_tag <= early_tag;
      fetch2_poison <= (fetch_grant & xr_poison) != 4'd0;
      fetch2_slot <= early_slot;
    end
    fetch3_channel <= fetch2_channel;
    fetch3_line <= fetch2_line;
  end

  logic [255:0] row0_bus;
  logic [255:0] row1_bus;

  always_comb begin
    row0_bus = '0;
    row1_bus = '0;
    for (int n = 0; n < 4; n++) begin
      row0_bus = row0_bus | ({256{fetch2_channel[n]}} & xr_rb_rdata[256*n +: 256]);
      row1_bus = row1_bus | ({256{fetch3_channel[n]}} & xr_rb_rdata[256*n +: 256]);
    end
  end

  // line register rows
  for (genvar e = 0; e < LINE_REGS; e++) begin : g_line
    logic                row0_fill;
    logic                row0_clk;
    logic [255:0]        row0;
    logic [TAG_BITS-1:0] tag;
    logic                poison;
    logic [4:0]          slot;
    logic                row1_fill;
    logic                row1_clk;
    logic [255:0]        row1;

    assign row0_fill = fetch2_valid && fetch2_line[e];
    assign row1_fill = fetch3_valid && fetch3_line[e];

    mcfe_clock_gate u_row0_gate (
      .clk        (clk_link),
      .enable     (row0_fill),
      .test_enable(scan_en),
      .gclk       (row0_clk)
    );

    always_ff @(posedge row0_clk) begin
      row0 <= row0_bus;
      tag <= fetch2_tag;
      poison <= fetch2_poison;
      slot <= fetch2_slot;
    end

    mcfe_clock_gate u_row1_gate (
      .clk        (clk_link),
      .enable     (row1_fill),
      .test_enable(scan_en),
      .gclk       (row1_clk)
    );

    always_ff @(posedge row1_clk) begin
      row1 <= row1_bus;
    end

    assign line_row0[e] = row0;
    assign line_tag[e] = tag;
    assign line_poison[e] = poison;
    assign line_slot[e] = slot;
    assign line_row1[e] = row1;
  end

  // commit window

  // a read commits as its row 1 leaves the buffer, since beat 0 carries only row 0
  assign line_ready = busy & ~committed & ~dropped & (row1_done | ({LINE_REGS{fetch3_valid}} & fetch3_line));
  assign skip_dropped = (commit_point & busy & dropped & row1_done) != '0;

  always_comb begin
    logic run;
    run = 1'b1;
    ready_count = 3'd0;
    for (int j = 0; j < 4; j++) begin
      window[j] = rotate(commit_point, j);
      window_ready[j] = (window[j] & line_ready) != '0;
      run = run & window_ready[j];
      ready_count = ready_count + 3'(run);
    end
    if (continuation && ready_count > 3'd3) begin
      read_count = 3'd3;
    end else begin
      read_count = ready_count;
    end
    case (read_count)
      3'd1: window_next = window[1];
      3'd2: window_next = window[2];
      3'd3: window_next = window[3];
      default: window_next = rotate(commit_point, 4);
    endcase
    if (completion_count > 4'(3'd4 - read_count)) begin
      completion_take = 3'd4 - read_count;
    end else begin
      completion_take = completion_count[2:0];
    end
  end

  // flit sequencing

  // a flit without read data waits for a read in flight
  assign read_coming = (read_held != 4'd0) | (flight_valid != 4'd0) | fetch2_valid;
  assign advance = !lnk_tx_valid | lnk_tx_ready;
  // lnk_tx_ready arrives late, so it joins the registered start decision last
  assign start_ready = !in_flit & !rst_link & (continuation | (ready_count != 3'd0) | (((completion_count != 4'd0) | (credits != 8'd0)) & !read_coming));
  assign start_rows = (!continuation && read_count == 3'd4) ? 3'd7 : {read_count[1:0], 1'b0} + 3'(continuation);

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      in_flit <= 1'b0;
      beat_number <= 2'd0;
      continuation <= 1'b0;
    end else if (advance) begin
      if (start_ready) begin
        in_flit <= 1'b1;
        beat_number <= 2'd1;
        continuation <= !continuation & (read_count == 3'd4);
      end else if (in_flit) begin
        in_flit <= beat_number != 2'd3;
        beat_number <= beat_number + 2'd1;
      end
    end
  end

  always_ff @(posedge clk_link) begin
    if (advance && start_ready) begin
      flit_continuation <= continuation;
      flit_rows <= start_rows;
      flit_point <= commit_point;
    end
  end

  // reads of the flit
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      flit_read[j] = rotate(flit_point, j);
    end
  end

  assign continuation_line = flit_read[3];

  // half beat row sources
  logic [LINE_REGS-1:0] half0_line;
  logic                 half0_row1;
  logic                 half0_valid;
  logic [LINE_REGS-1:0] half1_line;
  logic                 half1_row1;
  logic                 half1_valid;
  logic [LINE_REGS-1:0] beat_read;
  logic [LINE_REGS-1:0] beat_read_after;

  always_comb begin
    beat_read = '0;
    beat_read_after = '0;
    case (beat_number)
      2'd1: begin
        beat_read = flit_read[0];
        beat_read_after = flit_read[1];
      end
      2'd2: begin
        beat_read = flit_read[1];
        beat_read_after = flit_read[2];
      end
      default: begin
        beat_read = flit_read[2];
        beat_read_after = flit_read[3];
      end
    endcase
  end

  always_comb begin
    if (in_flit) begin
      half0_line = beat_read;
      half0_row1 = !flit_continuation;
      half0_valid = {beat_number, 1'b0} - 3'd1 < flit_rows;
      half1_line = flit_continuation ? beat_read : beat_read_after;
      half1_row1 = flit_continuation;
      half1_valid = {beat_number, 1'b0} < flit_rows;
      if (flit_continuation ? half1_valid : half0_valid) begin
        release_line = beat_read;
      end else begin
        release_line = '0;
      end
    end else begin
      half0_line = '0;
      half0_row1 = 1'b0;
      half0_valid = 1'b0;
      half1_line = continuation ? continuation_line : commit_point;
      half1_row1 = continuation;
      half1_valid = continuation | (read_count != 3'd0);
      release_line = continuation ? continuation_line : '0;
    end
  end

  logic [255:0] half0_data;
  logic [255:0] half1_data;

  always_comb begin
    half0_data = '0;
    half1_data = '0;
    for (int e = 0; e < LINE_REGS; e++) begin
      half0_data = half0_data | ({256{half0_line[e] & !half0_row1}} & line_row0[e]) | ({256{half0_line[e] & half0_row1}} & line_row1[e]);
      half1_data = half1_data | ({256{half1_line[e] & !half1_row1}} & line_row0[e]) | ({256{half1_line[e] & half1_row1}} & line_row1[e]);
    end
  end

  // flit and response headers
  logic [127:0] flit_header;
  logic [127:0] response_slot;

  always_comb begin
    flit_header = '0;
    flit_header[1:0] = (read_count != 3'd0 || completion_take != 3'd0) ? SLOT_HEADER : SLOT_EMPTY;
    for (int r = 0; r < 7; r++) begin
      if (3'(r) < start_rows) begin
        flit_header[4*r + 2 +: 2] = SLOT_DATA;
        flit_header[4*r + 4 +: 2] = SLOT_DATA;
      end
    end
    flit_header[HDR_CREDIT_LSB +: HDR_CREDIT_BITS] = credits;
  end

  always_comb begin
    response_slot = '0;
    for (int i = 0; i < 4; i++) begin
      if (3'(i) < read_count) begin
        for (int e = 0; e < LINE_REGS; e++) begin
          if (window[i][e]) begin
            response_slot[32*i + RS_VALID] = 1'b1;
            response_slot[32*i + RS_POISON] = line_poison[e];
            response_slot[32*i + RS_TAG_LSB +: TAG_BITS] = line_tag[e];
          end
        end
      end else if (3'(i) < read_count + completion_take) begin
        response_slot[32*i + RS_VALID] = 1'b1;
        response_slot[32*i + RS_WRITE_DONE] = 1'b1;
        response_slot[32*i + RS_TAG_LSB +: TAG_BITS] = completion_tag[completion_read + 3'(i) - read_count];
      end
    end
  end

  // tx beat register
  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      lnk_tx_valid <= 1'b0;
    end else if (advance) begin
      lnk_tx_valid <= start_ready | in_flit;
    end
  end

  // next beat
  logic [511:0] next_beat;

  always_comb begin
    if (in_flit) begin
      next_beat[255:0] = half0_valid ? half0_data : '0;
    end else begin
      next_beat[255:0] = {response_slot, flit_header};
    end
    next_beat[511:256] = half1_valid ? half1_data : '0;
  end

  logic beat_clk;

  mcfe_clock_gate u_beat_gate (
    .clk        (clk_link),
    .enable     (advance),
    .test_enable(scan_en),
    .gclk       (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    lnk_tx_sof <= !in_flit;
    lnk_tx_data <= next_beat;
  end

  // returned credits, modulo 256
  logic [7:0] credit_sum;
  logic [7:0] credits_received;
  logic [7:0] credits_sent;

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      credit_sum <= 8'd0;
      credits_received <= 8'(REQUEST_CREDITS);
      credits_sent <= 8'd0;
    end else begin
      credit_sum <= 8'(xr_credit[5:0]) + 8'(xr_credit[11:6]) + 8'(xr_credit[17:12]) + 8'(xr_credit[23:18]);
      credits_received <= credits_received + credit_sum;
      if (advance && start_ready) begin
        credits_sent <= credits_received;
      end
    end
  end

  assign credits = credits_received - credits_sent;

  // line register state
  assign skip_line = skip_dropped ? commit_point : '0;
  assign commit_after_skip = skip_dropped ? rotate(commit_point, 1) : commit_point;
  assign commit_after_start = (read_count != 3'd0) ? window_next : commit_after_skip;
  assign released = (advance & (in_flit | continuation) & !rst_link) ? release_line : '0;
  assign tail_releasing = (in_flit | continuation) & !rst_link & ((tail & release_line) != '0);

  always_comb begin
    commit_mask = '0;
    for (int j = 0; j < 4; j++) begin
      if (3'(j) < read_count) begin
        commit_mask = commit_mask | window[j];
      end
    end
  end

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      busy <= '0;
      tail <= LINE_REGS'(1);
      commit_point <= LINE_REGS'(1);
    end else begin
      busy <= (busy & ~released & ~skip_line) | allocate;
      if (line_taken) begin
        tail <= rotate(tail, 1);
      end
      if (advance && start_ready) begin
        commit_point <= commit_after_start;
      end else begin
        commit_point <= commit_after_skip;
      end
    end
  end

  // given-up line registers
  logic [LINE_REGS-1:0] given_up;

  assign given_up = released | skip_line;

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      committed <= '0;
      dropped <= '0;
      no_free <= '0;
      row1_done <= '0;
    end else begin
      if (advance && start_ready) begin
        committed <= (committed | commit_mask) & ~given_up;
      end else begin
        committed <= committed & ~given_up;
      end
      dropped <= (dropped | (busy & ~committed & line_chan_reset)) & ~given_up;
      no_free <= (no_free | (busy & line_chan_reset)) & ~given_up;
      row1_done <= (row1_done | ({LINE_REGS{fetch3_valid}} & fetch3_line)) & ~given_up;
    end
  end

  always_ff @(posedge clk_link) begin
    for (int e = 0; e < LINE_REGS; e++) begin
      if (allocate[e]) begin
        line_channel[e] <= stage_channel;
      end
    end
  end

  // read slot free on release
  logic       release_pending;
  logic       release_free;
  logic [1:0] release_channel;
  logic [4:0] release_slot;

  always_comb begin
    release_free = 1'b0;
    release_channel = 2'd0;
    release_slot = 5'd0;
    for (int e = 0; e < LINE_REGS; e++) begin
      if (release_line[e]) begin
        release_free = !no_free[e] & !line_chan_reset[e];
        release_channel = line_channel[e];
        release_slot = line_slot[e];
      end
    end
  end

  assign release_pending = (in_flit | continuation) & (release_line != '0);

  // the free follows the release by a clock and is dropped while its channel is in reset
  logic       free_fire;
  logic [1:0] free_channel;
  logic [4:0] free_slot;

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      free_fire <= 1'b0;
      tx_rb_free <= 4'd0;
    end else begin
      free_fire <= advance & release_pending & release_free;
      tx_rb_free <= (free_fire && !xr_chan_reset[free_channel]) ? (4'b0001 << free_channel) : 4'd0;
    end
  end

  always_ff @(posedge clk_link) begin
    free_channel <= release_channel;
    free_slot <= release_slot;
  end

  // sent free slot
  logic [4:0] free_slot_sent;

  always_ff @(posedge clk_link) begin
    free_slot_sent <= free_slot;
  end

  assign tx_rb_free_slot = {4{free_slot_sent}};

endmodule
