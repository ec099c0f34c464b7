module mcfe_chan_issue
  import mcfe_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       flush,
  input  logic                       flush_next,

  input  logic                       pick_valid,
  input  logic [DQ_DESC_BITS-1:0]    pick_desc,
  output logic                       read_pick_enable,
  output logic                       write_pick_enable,

  input  logic                       prefetch_valid,
  input  logic [SLOT_INDEX_BITS-1:0] prefetch_slot,

  output logic                       mc_req_valid,
  input  logic                       mc_req_ready,
  output logic [MC_DESC_BITS-1:0]    mc_req_desc,
  output logic                       mc_wd_valid,
  input  logic                       mc_wd_ready,
  output logic [255:0]               mc_wd_data,
  output logic                       mc_wd_last,
  input  logic                       mc_rd_valid,
  output logic                       mc_rd_ready,
  input  logic [255:0]               mc_rd_data,
  input  logic [SLOT_INDEX_BITS-1:0] mc_rd_tag,
  input  logic                       mc_rd_last,
  input  logic                       mc_rd_poison,

  output logic                       wb_ren,
  output logic [5:0]                 wb_raddr,
  input  logic [255:0]               wb_rdata,
  output logic                       rb_we,
  output logic [5:0]                 rb_waddr,
  output logic [255:0]               rb_wdata,
  output logic                       rb_side_we,
  output logic [SLOT_INDEX_BITS-1:0] rb_side_slot,
  output logic [TAG_BITS-1:0]        rb_side_tag,
  input  logic                       rb_free_valid,
  input  logic [SLOT_INDEX_BITS-1:0] rb_free_slot,

  output logic                       write_done_valid,
  output logic [SLOT_INDEX_BITS-1:0] write_done_slot,
  output logic [TAG_BITS-1:0]        write_done_tag,
  input  logic                       write_done_room,
  output logic                       read_ready_valid,
  output logic [SLOT_INDEX_BITS-1:0] read_ready_slot,
  output logic                       read_ready_poison,
  input  logic                       read_ready_room,
  output logic                       dropped_beat,
  output logic                       idle
);

  localparam int JOB_DEPTH = 4;

  logic                       pick_write;
  logic                       pick_read;
  logic [TAG_BITS-1:0]        pick_tag;
  logic [SLOT_INDEX_BITS-1:0] pick_slot;

  assign pick_write = pick_valid && pick_desc[DQ_WRITE];
  assign pick_read = pick_valid && !pick_desc[DQ_WRITE];
  assign pick_tag = pick_desc[DQ_TAG_LSB +: TAG_BITS];
  assign pick_slot = pick_desc[DQ_SLOT_LSB +: SLOT_INDEX_BITS];

  // east descriptor and skid
  logic                       req_take;
  logic                       req_free;
  logic                       skid_valid;
  logic                       skid_valid_next;
  logic [MC_DESC_BITS-1:0]    skid_desc;
  logic [MC_DESC_BITS-1:0]    new_desc;
  logic [SLOT_INDEX_BITS-1:0] offer_slot;
  logic                       offer_valid;

  assign req_take = mc_req_valid && mc_req_ready;
  assign req_free = !mc_req_valid || mc_req_ready;
  assign skid_valid_next = !req_free && (skid_valid || pick_valid);

  always_comb begin
    new_desc = '0;
    new_desc[MD_WRITE] = pick_desc[DQ_WRITE];
    new_desc[MD_SLOT_LSB +: SLOT_INDEX_BITS] = pick_desc[DQ_WRITE] ? pick_slot : offer_slot;
    new_desc[MD_COL_LSB +: COL_BITS] = pick_desc[DQ_COL_LSB +: COL_BITS];
    new_desc[MD_BANK_LSB +: BANK_BITS] = pick_desc[DQ_BANK_LSB +: BANK_BITS];
    new_desc[MD_ROW_LSB +: ROW_BITS] = pick_desc[DQ_ROW_LSB +: ROW_BITS];
    new_desc[MD_BIAS_LSB +: 2] = pick_desc[DQ_BIAS_LSB +: 2];
    new_desc[MD_POISON] = pick_desc[DQ_POISON];
    new_desc[MD_META_LSB +: META_BITS] = pick_desc[DQ_META_LSB +: META_BITS];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mc_req_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (req_free) begin
      mc_req_valid <= skid_valid || pick_valid;
      skid_valid <= 1'b0;
    end else if (pick_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (req_free && skid_valid) begin
      mc_req_desc <= skid_desc;
    end else if (req_free && pick_valid) begin
      mc_req_desc <= new_desc;
    end
    if (!req_free && pick_valid) begin
      skid_desc <= new_desc;
    end
  end

  // side array entry
  always_ff @(posedge clk) begin
    if (rst) begin
      rb_side_we <= 1'b0;
    end else begin
      rb_side_we <= pick_read;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rb_side_slot <= '0;
      rb_side_tag <= '0;
    end else if (pick_read) begin
      rb_side_slot <= offer_slot;
      rb_side_tag <= pick_tag;
    end
  end

  // read slots, busy from pick to rb_free
  logic [BUFFER_LINES-1:0]    slot_busy;
  logic [BUFFER_LINES-1:0]    slot_returned;
  logic [BUFFER_LINES-1:0]    slot_dropped;
  logic [BUFFER_LINES-1:0]    slot_poison;
  logic [BUFFER_LINES-1:0]    busy_next;
  logic [BUFFER_LINES-1:0]    returned_next;
  logic [BUFFER_LINES-1:0]    dropped_next;
  logic [BUFFER_LINES-1:0]    offer_mask;
  logic [BUFFER_LINES-1:0]    spare;
  logic [SLOT_INDEX_BITS-1:0] spare_slot;
  logic                       spare_valid;
  logic                       offer_valid_next;
  logic                       free_valid;
  logic [SLOT_INDEX_BITS-1:0] free_slot;
  logic [BUFFER_LINES-1:0]    slot_waiting;
  logic                       rd_take;
  logic                       rd_expected;
  logic                       rd_discard;
  logic                       return_valid;
  logic [SLOT_INDEX_BITS-1:0] return_slot;
  logic                       return_discard;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= rb_free_valid;
    end
  end

  always_ff @(posedge clk) begin
    free_slot <= rb_free_slot;
  end

  // A slot whose last beat is still in return_valid has both its beats already. The mask is taken from
  // flops alone, so the tag still meets a single lookup.
  assign slot_waiting = slot_busy & ~slot_returned & ~(return_valid ? BUFFER_LINES'(1) << return_slot : '0);
  assign rd_take = mc_rd_valid && mc_rd_ready;
  assign rd_expected = slot_waiting[mc_rd_tag];
  assign rd_discard = slot_dropped[mc_rd_tag] || flush;

  // a last beat changes its slot a clock later, to keep the lookup alone on the east input path
  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= rd_take && mc_rd_last && rd_expected;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_take) begin
      return_slot <= mc_rd_tag;
      return_discard <= rd_discard;
    end
  end

  // frees and returns
  always_comb begin
    busy_next = slot_busy;
    returned_next = slot_returned;
    dropped_next = slot_dropped;
    if (flush) begin
      for (int slot = 0; slot < BUFFER_LINES; slot++) begin
        if (slot_busy[slot] && slot_returned[slot]) begin
          busy_next[slot] = 1'b0;
          returned_next[slot] = 1'b0;
        end else if (slot_busy[slot]) begin
          dropped_next[slot] = 1'b1;
        end
      end
    end
    if (free_valid && slot_busy[free_slot] && slot_returned[free_slot]) begin
      busy_next[free_slot] = 1'b0;
      returned_next[free_slot] = 1'b0;
    end
    if (return_valid && return_discard) begin
      busy_next[return_slot] = 1'b0;
      dropped_next[return_slot] = 1'b0;
    end else if (return_valid) begin
      returned_next[return_slot] = 1'b1;
    end
  end

  // next slot on offer
  assign offer_mask = offer_valid ? BUFFER_LINES'(1) << offer_slot : '0;
  assign spare = ~busy_next & ~offer_mask;
  assign spare_valid = |spare;
  assign offer_valid_next = pick_read || !offer_valid ? spare_valid : offer_valid;

  always_comb begin
    spare_slot = '0;
    for (int slot = BUFFER_LINES - 1; slot >= 0; slot--) begin
      if (spare[slot]) begin
        spare_slot = SLOT_INDEX_BITS'(slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_busy <= '0;
      slot_returned <= '0;
      slot_dropped <= '0;
      offer_valid <= 1'b0;
      offer_slot <= '0;
    end else begin
      slot_busy <= busy_next | (pick_read ? offer_mask : '0);
      slot_returned <= returned_next;
      slot_dropped <= dropped_next & ~(pick_read ? offer_mask : '0);
      offer_valid <= offer_valid_next;
      if (pick_read || !offer_valid) begin
        offer_slot <= spare_slot;
      end
    end
  end

  // read return into the read buffer
  always_ff @(posedge clk) begin
    if (rd_take) begin
      rb_wdata <= mc_rd_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rb_we <= 1'b0;
      rb_waddr <= '0;
      read_ready_valid <= 1'b0;
      read_ready_slot <= '0;
      read_ready_poison <= 1'b0;
      dropped_beat <= 1'b0;
      mc_rd_ready <= 1'b0;
    end else begin
      rb_we <= rd_take && rd_expected && !rd_discard;
      if (rd_take) begin
        rb_waddr <= {mc_rd_tag, mc_rd_last};
        read_ready_slot <= mc_rd_tag;
        read_ready_poison <= mc_rd_poison || slot_poison[mc_rd_tag];
      end
      read_ready_valid <= rd_take && mc_rd_last && rd_expected && !rd_discard;
      dropped_beat <= rd_take && !rd_expected;
      mc_rd_ready <= read_ready_room;
    end
  end

  // first beat poison
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_poison <= '0;
    end else if (rd_take && !mc_rd_last) begin
      slot_poison[mc_rd_tag] <= mc_rd_poison;
    end
  end

  // write jobs
  logic [SLOT_INDEX_BITS-1:0] job_slot [JOB_DEPTH];
  logic [TAG_BITS-1:0]        job_tag [JOB_DEPTH];
  logic [1:0]                 job_head;
  logic [1:0]                 job_tail;
  logic [2:0]                 job_count;
  logic [2:0]                 job_count_next;
  logic                       head_valid;
  logic [SLOT_INDEX_BITS-1:0] head_slot;
  logic [TAG_BITS-1:0]        head_tag;
  logic                       head_beat;
  logic                       job_finish;

  assign head_valid = job_count != 3'd0;
  assign head_slot = job_slot[job_head];
  assign head_tag = job_tag[job_head];
  assign job_count_next = job_count + 3'(pick_write) - 3'(job_finish);

  always_ff @(posedge clk) begin
    if (pick_write) begin
      job_slot[job_tail] <= pick_slot;
      job_tag[job_tail] <= pick_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      job_head <= '0;
      job_tail <= '0;
      job_count <= '0;
    end else begin
      job_head <= job_head + 2'(job_finish);
      job_tail <= job_tail + 2'(pick_write);
      job_count <= job_count_next;
    end
  end

  // pick enables are registered, so no east handshake reaches the pick
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pick_enable <= 1'b0;
      write_pick_enable <= 1'b0;
    end else begin
      read_pick_enable <= !skid_valid_next && offer_valid_next && !flush_next;
      write_pick_enable <= !skid_valid_next && job_count_next < 3'(JOB_DEPTH) && !flush_next;
    end
  end

  // write line staging
  logic                       stage_held;
  logic                       stage_picked;
  logic [SLOT_INDEX_BITS-1:0] stage_slot;
  logic [1:0]                 stage_full;
  logic                       stage_generation;
  logic [255:0]               stage_data [2];
  logic                       head_staged;

  // write buffer reads
  logic                       read_to_stream;
  logic                       read_generation;
  logic [TAG_BITS-1:0]        read_tag;
  logic                       prefetch_second;
  logic                       land_valid;
  logic                       land_to_stream;
  logic                       land_beat;
  logic                       land_generation;
  logic [SLOT_INDEX_BITS-1:0] land_slot;
  logic [TAG_BITS-1:0]        land_tag;

  // write data stream
  logic                       wd_take;
  logic                       wd_free;
  logic                       wd_skid_valid;
  logic [255:0]               wd_skid_data;
  logic                       wd_skid_last;
  logic [SLOT_INDEX_BITS-1:0] wd_skid_slot;
  logic [TAG_BITS-1:0]        wd_skid_tag;
  logic [SLOT_INDEX_BITS-1:0] wd_out_slot;
  logic [TAG_BITS-1:0]        wd_out_tag;
  logic [1:0]                 stream_reserved;

  // head job engine
  logic [2:0] desc_ahead;
  logic       start_allowed;
  logic       beat_allowed;
  logic       stream_space;
  logic       demand_in_flight;
  logic       move_staged;
  logic       issue_demand;
  logic       start_prefetch;
  logic       push_valid;

  assign head_staged = stage_held && stage_slot == head_slot;

  // a flush keeps the staged line only for a write that was already picked
  always_comb begin
    stage_picked = 1'b0;
    for (int job = 0; job < JOB_DEPTH; job++) begin
      if (3'(job) < job_count && job_slot[2'(job_head + 2'(job))] == stage_slot) begin
        stage_picked = 1'b1;
      end
    end
  end

  assign wd_take = mc_wd_valid && mc_wd_ready;
  assign wd_free = !mc_wd_valid || mc_wd_ready;

  // the first beat enters the stream no earlier than its descriptor is taken
  assign start_allowed = (desc_ahead != 3'd0 || (req_take && mc_req_desc[MD_WRITE])) && write_done_room;
  assign beat_allowed = head_beat || start_allowed;
  assign stream_space = stream_reserved != 2'd2 || wd_take;
  assign demand_in_flight = (wb_ren && read_to_stream) || (land_valid && land_to_stream);

  assign move_staged = head_valid && head_staged && beat_allowed && stage_full[head_beat] && stream_space
                       && !demand_in_flight;
  assign issue_demand = head_valid && !head_staged && beat_allowed && stream_space && !prefetch_second;
  assign start_prefetch = prefetch_valid && !stage_held && !prefetch_second && !issue_demand;
  assign job_finish = (move_staged || issue_demand) && head_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_beat <= 1'b0;
      desc_ahead <= '0;
      stream_reserved <= '0;
    end else begin
      if (move_staged || issue_demand) begin
        head_beat <= !head_beat;
      end
      desc_ahead <= desc_ahead + 3'(req_take && mc_req_desc[MD_WRITE])
                    - 3'((move_staged || issue_demand) && !head_beat);
      stream_reserved <= stream_reserved + 2'(move_staged || issue_demand) - 2'(wd_take);
    end
  end

  // write buffer read port
  always_ff @(posedge clk) begin
    if (rst) begin
      wb_ren <= 1'b0;
      wb_raddr <= '0;
      read_to_stream <= 1'b0;
      read_generation <= 1'b0;
      prefetch_second <= 1'b0;
    end else if (prefetch_second) begin
      wb_ren <= 1'b1;
      wb_raddr <= {stage_slot, 1'b1};
      read_to_stream <= 1'b0;
      read_generation <= stage_generation;
      prefetch_second <= 1'b0;
    end else if (issue_demand) begin
      wb_ren <= 1'b1;
      wb_raddr <= {head_slot, head_beat};
      read_to_stream <= 1'b1;
    end else if (start_prefetch) begin
      wb_ren <= 1'b1;
      wb_raddr <= {prefetch_slot, 1'b0};
      read_to_stream <= 1'b0;
      read_generation <= !stage_generation;
      prefetch_second <= 1'b1;
    end else begin
      wb_ren <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_demand) begin
      read_tag <= head_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      land_valid <= 1'b0;
    end else begin
      land_valid <= wb_ren;
    end
  end

  always_ff @(posedge clk) begin
    land_to_stream <= read_to_stream;
    land_beat <= wb_raddr[0];
    land_slot <= wb_raddr[5:1];
    land_generation <= read_generation;
    land_tag <= read_tag;
  end

  // staging state
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_held <= 1'b0;
      stage_slot <= '0;
      stage_full <= '0;
      stage_generation <= 1'b0;
    end else begin
      if (land_valid && !land_to_stream && land_generation == stage_generation) begin
        stage_full[land_beat] <= 1'b1;
      end
      if (move_staged && head_beat) begin
        stage_held <= 1'b0;
      end else if (flush && !stage_picked) begin
        stage_held <= 1'b0;
      end
      if (start_prefetch) begin
        stage_held <= 1'b1;
        stage_slot <= prefetch_slot;
        stage_full <= '0;
        stage_generation <= !stage_generation;
      end
    end
  end

  for (genvar beat = 0; beat < 2; beat++) begin : g_stage
    logic stage_clock;

    mcfe_clock_gate u_gate (
      .clk        (clk),
      .enable     (land_valid && !land_to_stream && land_beat == 1'(beat)),
      .test_enable(scan_en),
      .gclk       (stage_clock)
    );

    logic [255:0] beat_data;

    always_ff @(posedge stage_clock) begin
      beat_data <= wb_rdata;
    end

    assign stage_data[beat] = beat_data;
  end

  // stream input
  logic [255:0]               push_data;
  logic                       push_last;
  logic [SLOT_INDEX_BITS-1:0] push_slot;
  logic [TAG_BITS-1:0]        push_tag;
  logic                       out_load;
  logic                       skid_load;
  logic                       out_clock;
  logic                       skid_clock;

  assign push_valid = move_staged || (land_valid && land_to_stream);
  assign push_data = move_staged ? stage_data[head_beat] : wb_rdata;
  assign push_last = move_staged ? head_beat : land_beat;
  assign push_slot = move_staged ? head_slot : land_slot;
  assign push_tag = move_staged ? head_tag : land_tag;
  assign out_load = wd_free && (wd_skid_valid || push_valid);
  assign skid_load = push_valid && (!wd_free || wd_skid_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      mc_wd_valid <= 1'b0;
      wd_skid_valid <= 1'b0;
    end else if (wd_free) begin
      mc_wd_valid <= wd_skid_valid || push_valid;
      wd_skid_valid <= wd_skid_valid && push_valid;
    end else if (push_valid) begin
      wd_skid_valid <= 1'b1;
    end
  end

  mcfe_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (out_load),
    .test_enable(scan_en),
    .gclk       (out_clock)
  );

  mcfe_clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (skid_load),
    .test_enable(scan_en),
    .gclk       (skid_clock)
  );

  always_ff @(posedge out_clock) begin
    if (wd_skid_valid) begin
      mc_wd_data <= wd_skid_data;
      wd_out_slot <= wd_skid_slot;
      wd_out_tag <= wd_skid_tag;
    end else begin
      mc_wd_data <= push_data;
      wd_out_slot <= push_slot;
      wd_out_tag <= push_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mc_wd_last <= 1'b0;
    end else if (out_load) begin
      mc_wd_last <= wd_skid_valid ? wd_skid_last : push_last;
    end
  end

  always_ff @(posedge skid_clock) begin
    wd_skid_data <= push_data;
    wd_skid_last <= push_last;
    wd_skid_slot <= push_slot;
    wd_skid_tag <= push_tag;
  end

  // write completion
  assign write_done_valid = wd_take && mc_wd_last;
  assign write_done_slot = wd_out_slot;
  assign write_done_tag = wd_out_tag;

  assign idle = !mc_req_valid && !skid_valid && job_count == 3'd0 && stream_reserved == 2'd0;

endmodule
