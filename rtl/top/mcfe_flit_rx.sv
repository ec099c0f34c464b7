module mcfe_flit_rx
  import mcfe_pkg::*;
(
  input  logic         clk_link,
  input  logic         rst_link,
  input  logic         scan_en,
  input  logic         rx_enable,

  input  logic         lnk_rx_valid,
  output logic         lnk_rx_ready,
  input  logic         lnk_rx_sof,
  input  logic [511:0] lnk_rx_data,

  output logic         rx_req_valid,
  input  logic         rx_req_ready,
  output logic [52:0]  rx_req_hdr,
  output logic [511:0] rx_req_line
);

  localparam int BEAT_HEADERS = 2 * SLOTS_PER_BEAT;
  localparam int QUEUE_DEPTH = 8;
  localparam int LINE_ENTRIES = 4;
  localparam int LINE_INDEX_BITS = $clog2(LINE_ENTRIES);
  localparam int LINE_COUNT_BITS = $clog2(LINE_ENTRIES + 1);

  // lnk_rx_sof arrives late, so it is only stored and enters no sum
  logic        beat_taken;
  logic        last_sof;
  logic        last_in_flit;
  logic [1:0]  last_index;
  logic        in_flit;
  logic [1:0]  beat_index;
  logic [23:0] flit_types;

  assign beat_taken = lnk_rx_valid & lnk_rx_ready;
  assign in_flit = last_sof | (last_in_flit & last_index != 2'd3);
  assign beat_index = last_sof ? 2'd1 : last_index + 2'd1;

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      last_sof <= 1'b0;
      last_in_flit <= 1'b0;
      last_index <= 2'd0;
    end else if (beat_taken) begin
      last_sof <= lnk_rx_sof;
      last_in_flit <= in_flit;
      last_index <= beat_index;
    end
  end

  // slot types of the flit
  always_ff @(posedge clk_link) begin
    if (lnk_rx_valid && lnk_rx_sof) begin
      flit_types <= lnk_rx_data[29:6];
    end
  end

  // slot types travel with the beat, because the next header can replace flit_types while a beat waits
  logic [7:0] later_types;
  logic [7:0] in_types;
  logic [3:0] in_data_slot;
  logic [7:0] in_header_valid;

  always_comb begin
    later_types = '0;
    if (in_flit) begin
      case (beat_index)
        2'd1: later_types = flit_types[7:0];
        2'd2: later_types = flit_types[15:8];
        2'd3: later_types = flit_types[23:16];
        default: later_types = '0;
      endcase
    end
    if (lnk_rx_sof) begin
      in_types = {lnk_rx_data[5:0], SLOT_EMPTY};
    end else begin
      in_types = later_types;
    end
    for (int s = 0; s < SLOTS_PER_BEAT; s++) begin
      in_data_slot[s] = in_types[2*s +: 2] == SLOT_DATA;
      in_header_valid[2*s] = in_types[2*s +: 2] == SLOT_HEADER && lnk_rx_data[128*s + RQ_VALID];
      in_header_valid[2*s+1] = in_types[2*s +: 2] == SLOT_HEADER && lnk_rx_data[128*s + 64 + RQ_VALID];
    end
  end

  // input and skid registers
  logic         head_valid;
  logic [511:0] head_data;
  logic [3:0]   data_slot;
  logic [7:0]   header_valid;
  logic         skid_valid;
  logic [511:0] skid_data;
  logic [3:0]   skid_data_slot;
  logic [7:0]   skid_header_valid;
  logic         head_take;
  logic         head_free;
  logic         data_left;
  logic         headers_left;
  logic         data_take;
  logic         header_take;
  logic         skid_valid_next;

  assign head_free = !head_valid | head_take;
  assign skid_valid_next = head_free ? (skid_valid & beat_taken) : (skid_valid | beat_taken);

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      head_valid <= 1'b0;
      data_left <= 1'b0;
      headers_left <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      if (head_free) begin
        head_valid <= skid_valid | beat_taken;
        data_left <= 1'b1;
        headers_left <= 1'b1;
      end else begin
        data_left <= data_left & !data_take;
        headers_left <= headers_left & !header_take;
      end
    end
  end

  // input ready
  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      lnk_rx_ready <= 1'b0;
    end else begin
      lnk_rx_ready <= rx_enable & !skid_valid_next;
    end
  end

  logic head_clk;
  logic skid_load;
  logic skid_clk;

  mcfe_clock_gate u_head_gate (
    .clk        (clk_link),
    .enable     (head_free),
    .test_enable(scan_en),
    .gclk       (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (skid_valid) begin
      head_data <= skid_data;
      data_slot <= skid_data_slot;
      header_valid <= skid_header_valid;
    end else begin
      head_data <= lnk_rx_data;
      data_slot <= in_data_slot;
      header_valid <= in_header_valid;
    end
  end

  assign skid_load = beat_taken && (skid_valid || !head_free);

  mcfe_clock_gate u_skid_gate (
    .clk        (clk_link),
    .enable     (skid_load),
    .test_enable(scan_en),
    .gclk       (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= lnk_rx_data;
    skid_data_slot <= in_data_slot;
    skid_header_valid <= in_header_valid;
  end

  // header places, one-hot
  logic [BEAT_HEADERS:0] headers_before [BEAT_HEADERS+1];
  logic                  header_any;

  always_comb begin
    for (int k = 0; k <= BEAT_HEADERS; k++) begin
      logic [BEAT_HEADERS-1:0] below;
      below = header_valid & BEAT_HEADERS'((1 << k) - 1);
      for (int j = 0; j <= BEAT_HEADERS; j++) begin
        headers_before[k][j] = $countones(below) == j;
      end
    end
  end

  assign header_any = header_valid != '0;

  // data slots in slot order
  logic [1:0] data_offset [SLOTS_PER_BEAT];
  logic [1:0] data_count;
  logic       data_any;
  logic       data_two;
  logic       data_three;
  logic       data_four;

  always_comb begin
    data_count = 2'd0;
    for (int s = 0; s < SLOTS_PER_BEAT; s++) begin
      data_offset[s] = data_count;
      data_count = data_count + {1'b0, data_slot[s]};
    end
  end

  assign data_any = data_slot != 4'd0;
  assign data_two = (data_slot[0] & (data_slot[1] | data_slot[2] | data_slot[3])) | (data_slot[1] & (data_slot[2] | data_slot[3])) | (data_slot[2] & data_slot[3]);
  assign data_three = (data_slot[0] & data_slot[1] & (data_slot[2] | data_slot[3])) | (data_slot[2] & data_slot[3] & (data_slot[0] | data_slot[1]));
  assign data_four = data_slot == 4'hf;

  // line and header room
  logic [1:0] fill_quarter;
  logic       line_starts;
  logic       line_ends;
  logic       line_completes;
  logic       line_room;
  logic       stage_valid;
  logic       stage_drain;

  always_comb begin
    case (fill_quarter)
      2'd0: begin
        line_starts = data_any;
        line_ends = data_four;
      end
      2'd1: begin
        line_starts = data_four;
        line_ends = data_three;
      end
      2'd2: begin
        line_starts = data_three;
        line_ends = data_two;
      end
      default: begin
        line_starts = data_two;
        line_ends = data_any;
      end
    endcase
  end

  // data and headers taken apart
  assign data_take = head_valid && data_left && (!line_starts || line_room);
  assign header_take = head_valid && headers_left && (!header_any || !stage_valid || stage_drain);
  assign head_take = head_valid && (!data_left || data_take) && (!headers_left || header_take);
  assign line_completes = data_take & line_ends;

  // data slots into line quarters
  logic [LINE_INDEX_BITS-1:0] write_line;
  logic [LINE_INDEX_BITS-1:0] write_line_next;
  logic [127:0]               packed_data [SLOTS_PER_BEAT];
  logic [127:0]               quarter_data [4];
  logic [3:0]                 quarter_write;
  logic [3:0]                 quarter_next_line;
  logic [3:0]                 quarter_allowed;

  assign write_line_next = (write_line == LINE_INDEX_BITS'(LINE_ENTRIES - 1)) ? '0 : write_line + 1'b1;

  always_comb begin
    for (int c = 0; c < SLOTS_PER_BEAT; c++) begin
      packed_data[c] = '0;
      for (int s = c; s < SLOTS_PER_BEAT; s++) begin
        if (data_slot[s] && data_offset[s] == 2'(c)) begin
          packed_data[c] = packed_data[c] | head_data[128*s +: 128];
        end
      end
    end
    for (int q = 0; q < 4; q++) begin
      logic [1:0] order;
      order = 2'(q) - fill_quarter;
      quarter_data[q] = packed_data[order];
      quarter_next_line[q] = 2'(q) < fill_quarter;
      case (order)
        2'd0: quarter_write[q] = data_any;
        2'd1: quarter_write[q] = data_two;
        2'd2: quarter_write[q] = data_three;
        default: quarter_write[q] = data_four;
      endcase
    end
  end

  // a quarter may be written before its data slots are taken, since it is not yet part of a line
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      quarter_allowed[q] = head_valid & data_left & quarter_write[q] & (line_room | (fill_quarter != 2'd0 & !quarter_next_line[q]));
    end
  end

  logic [511:0] line_data [LINE_ENTRIES];

  for (genvar e = 0; e < LINE_ENTRIES; e++) begin : g_line
    for (genvar q = 0; q < 4; q++) begin : g_quarter
      logic         fill;
      logic         quarter_clk;
      logic [127:0] value;

      assign fill = quarter_allowed[q] && LINE_INDEX_BITS'(e) == (quarter_next_line[q] ? write_line_next : write_line);

      mcfe_clock_gate u_gate (
        .clk        (clk_link),
        .enable     (fill),
        .test_enable(scan_en),
        .gclk       (quarter_clk)
      );

      always_ff @(posedge quarter_clk) begin
        value <= quarter_data[q];
      end

      assign line_data[e][128*q +: 128] = value;
    end
  end

  // at most 8 headers wait for data (the header limit), so with 8 entries the stage always drains
  logic [51:0]             stage_word [BEAT_HEADERS];
  logic [BEAT_HEADERS-1:0] stage_pick [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]  stage_rank [BEAT_HEADERS];
  logic [QUEUE_DEPTH-1:0]  stage_distance [QUEUE_DEPTH];
  logic [BEAT_HEADERS-1:0] stage_read;
  logic [BEAT_HEADERS:0]   stage_count;
  logic [BEAT_HEADERS:0]   place_count;
  logic                    stage_skip;
  logic                    stage_load;
  logic                    stage_waiting;
  logic                    stage_source;
  logic                    stage_waiting_next;
  logic [QUEUE_DEPTH-1:0]  stage_start;
  logic [QUEUE_DEPTH-1:0]  stage_end;
  logic [QUEUE_DEPTH-1:0]  entries_free;
  logic [QUEUE_DEPTH-1:0]  entries_free_moved;
  logic [QUEUE_DEPTH-1:0]  entries_free_drained;
  logic                    entries_filled;
  logic [QUEUE_DEPTH-1:0]  read_select;
  logic [51:0]             queue_data [QUEUE_DEPTH];
  logic                    bypass;
  logic                    pop;

  // one-hot counts, thermometer free entries
  assign stage_load = header_take && header_any;

  // entries of headers already left

  always_comb begin
    stage_drain = 1'b0;
    for (int n = 1; n <= BEAT_HEADERS; n++) begin
      stage_drain = stage_drain | (stage_count[n] & entries_free[n-1]);
    end
    stage_drain = stage_drain & stage_valid;
  end

  // entries of a newly loaded stage
  assign place_count = stage_valid ? stage_count : (BEAT_HEADERS+1)'(1);

  always_comb begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      stage_end[e] = place_count[0] & stage_start[e];
      for (int j = 1; j <= QUEUE_DEPTH; j++) begin
        stage_end[e] = stage_end[e] | (place_count[j] & stage_start[(e - j + QUEUE_DEPTH) % QUEUE_DEPTH]);
      end
    end
  end

  // stage header entries
  always_comb begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      for (int k = 0; k < BEAT_HEADERS; k++) begin
        stage_pick[e][k] = |(stage_distance[e] & stage_rank[k]);
      end
    end
  end

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      stage_valid <= 1'b0;
      stage_skip <= 1'b0;
      stage_waiting <= 1'b0;
      stage_start <= QUEUE_DEPTH'(1);
    end else begin
      if (stage_load || stage_drain) begin
        stage_start <= stage_end;
      end
      if (stage_load) begin
        stage_valid <= 1'b1;
        stage_skip <= bypass;
      end else if (stage_drain) begin
        stage_valid <= 1'b0;
        stage_skip <= 1'b0;
      end
      stage_waiting <= stage_waiting_next;
    end
  end

  logic stage_clk;

  mcfe_clock_gate u_stage_gate (
    .clk        (clk_link),
    .enable     (stage_load),
    .test_enable(scan_en),
    .gclk       (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    for (int k = 0; k < BEAT_HEADERS; k++) begin
      stage_word[k] <= head_data[64*k + 1 +: 52];
      stage_read[k] <= header_valid[k] & (bypass ? headers_before[k][1] : headers_before[k][0]);
      stage_rank[k] <= header_valid[k] ? headers_before[k][QUEUE_DEPTH-1:0] : '0;
    end
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      for (int j = 0; j < QUEUE_DEPTH; j++) begin
        stage_distance[e][j] <= stage_end[(e - j + QUEUE_DEPTH) % QUEUE_DEPTH];
      end
    end
    stage_count <= headers_before[BEAT_HEADERS];
  end

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic        fill;
    logic [51:0] word;
    logic        entry_clk;
    logic [51:0] value;

    always_comb begin
      word = '0;
      for (int k = 0; k < BEAT_HEADERS; k++) begin
        if (stage_pick[e][k]) begin
          word = word | stage_word[k];
        end
      end
    end

    assign fill = stage_drain && stage_pick[e] != '0;

    mcfe_clock_gate u_gate (
      .clk        (clk_link),
      .enable     (fill),
      .test_enable(scan_en),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= word;
    end

    assign queue_data[e] = value;
  end

  // request serializer, in header order
  logic [51:0]                entry_header;
  logic [51:0]                stage_header;
  logic [51:0]                first_header;
  logic [51:0]                candidate;
  logic                       candidate_valid;
  logic                       request_free;
  logic                       request_load;
  logic                       request_taken;
  logic                       line_taken;
  logic                       write_ahead;
  logic                       line_ok;
  logic [LINE_INDEX_BITS-1:0] read_line;
  logic [LINE_COUNT_BITS-1:0] lines_used;
  logic [LINE_COUNT_BITS-1:0] lines_complete;
  logic                       line_starting;
  logic [LINE_INDEX_BITS-1:0] held_line;
  logic                       held_valid;
  logic                       held_release;

  always_comb begin
    entry_header = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (read_select[e]) begin
        entry_header = entry_header | queue_data[e];
      end
    end
    stage_header = '0;
    first_header = '0;
    for (int k = 0; k < BEAT_HEADERS; k++) begin
      if (stage_read[k]) begin
        stage_header = stage_header | stage_word[k];
      end
      if (header_valid[k] && headers_before[k][0]) begin
        first_header = first_header | head_data[64*k + 1 +: 52];
      end
    end
  end

  // header source order
  always_comb begin
    if (entries_filled) begin
      candidate = entry_header;
    end else if (stage_source) begin
      candidate = stage_header;
    end else begin
      candidate = first_header;
    end
  end

  // the next source is registered, because the choice fans out to the whole header register
  always_comb begin
    if (stage_load) begin
      stage_waiting_next = !headers_before[BEAT_HEADERS][0] && !(bypass && headers_before[BEAT_HEADERS][1]);
    end else begin
      stage_waiting_next = stage_waiting && !stage_drain;
    end
  end

  assign candidate_valid = entries_filled | stage_waiting | stage_load;
  assign request_free = !rx_req_valid | rx_req_ready;
  assign write_ahead = rx_req_valid & rx_req_hdr[RQ_WRITE];
  assign line_ok = (lines_complete > LINE_COUNT_BITS'(write_ahead)) | ((lines_complete == LINE_COUNT_BITS'(write_ahead)) & line_completes);
  assign request_load = request_free & candidate_valid & (!candidate[RQ_WRITE-1] | line_ok);
  assign pop = request_load & (entries_filled | stage_waiting);
  assign bypass = request_load & !entries_filled & !stage_waiting;
  assign request_taken = rx_req_valid & rx_req_ready;
  assign line_taken = request_taken & rx_req_hdr[RQ_WRITE];

  // the last write keeps its line in its entry until route has moved the write on
  assign held_release = held_valid & (rx_req_ready | line_taken);

  // entries freed from the next clock
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      entries_free_moved[i] = 1'b0;
      for (int n = 0; n + i < QUEUE_DEPTH; n++) begin
        entries_free_moved[i] = entries_free_moved[i] | ((stage_drain ? stage_count[n] : n == 0) & entries_free[i+n]);
      end
    end
  end

  assign entries_free_drained = stage_drain && stage_skip ? {entries_free_moved[QUEUE_DEPTH-2:0], 1'b1} : entries_free_moved;

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      read_select <= QUEUE_DEPTH'(1);
      entries_free <= '1;
      entries_filled <= 1'b0;
      stage_source <= 1'b0;
    end else begin
      if (request_load) begin
        read_select <= {read_select[QUEUE_DEPTH-2:0], read_select[QUEUE_DEPTH-1]};
      end
      if (pop) begin
        entries_free <= {entries_free_drained[QUEUE_DEPTH-2:0], 1'b1};
        entries_filled <= !entries_free_drained[QUEUE_DEPTH-2];
        stage_source <= entries_free_drained[QUEUE_DEPTH-2] && stage_waiting_next;
      end else begin
        entries_free <= entries_free_drained;
        entries_filled <= !entries_free_drained[QUEUE_DEPTH-1];
        stage_source <= entries_free_drained[QUEUE_DEPTH-1] && stage_waiting_next;
      end
    end
  end

  assign line_starting = data_take & line_starts;

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      fill_quarter <= 2'd0;
      write_line <= '0;
      read_line <= '0;
      lines_used <= '0;
      line_room <= 1'b1;
      lines_complete <= '0;
    end else begin
      if (data_take) begin
        fill_quarter <= fill_quarter + data_count;
      end
      if (line_completes) begin
        write_line <= write_line_next;
      end
      if (line_taken) begin
        read_line <= (read_line == LINE_INDEX_BITS'(LINE_ENTRIES - 1)) ? '0 : read_line + 1'b1;
      end
      if (line_starting && !held_release) begin
        lines_used <= lines_used + 1'b1;
        line_room <= lines_used < LINE_COUNT_BITS'(LINE_ENTRIES - 1);
      end else if (!line_starting && held_release) begin
        lines_used <= lines_used - 1'b1;
        line_room <= 1'b1;
      end
      lines_complete <= lines_complete + LINE_COUNT_BITS'(line_completes) - LINE_COUNT_BITS'(line_taken);
    end
  end

  // header register
  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      rx_req_valid <= 1'b0;
    end else begin
      rx_req_valid <= request_load | (rx_req_valid & !rx_req_ready);
    end
  end

  always_ff @(posedge clk_link) begin
    if (request_free) begin
      rx_req_hdr[52:1] <= candidate;
    end
  end

  assign rx_req_hdr[0] = 1'b1;

  // line register, one clock behind
  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      held_valid <= 1'b0;
    end else if (line_taken) begin
      held_valid <= 1'b1;
    end else if (held_release) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_link) begin
    if (line_taken) begin
      held_line <= read_line;
    end
  end

  always_comb begin
    rx_req_line = '0;
    for (int e = 0; e < LINE_ENTRIES; e++) begin
      if (held_line == LINE_INDEX_BITS'(e)) begin
        rx_req_line = line_data[e];
      end
    end
  end

endmodule
