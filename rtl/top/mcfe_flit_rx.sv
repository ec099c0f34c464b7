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

  localparam int QUEUE_DEPTH = 8;
  localparam int LINE_ENTRIES = 3;
  localparam int LINE_INDEX_BITS = $clog2(LINE_ENTRIES);
  localparam int LINE_COUNT_BITS = $clog2(LINE_ENTRIES + 1);

  // slot types of an incoming beat
  logic [29:0] flit_types;
  logic        in_flit;
  logic [1:0]  beat_index;
  logic [1:0]  in_type [SLOTS_PER_BEAT];
  logic [3:0]  in_data_slot;
  logic [7:0]  in_header_valid;
  logic [3:0]  in_pending;
  logic        beat_taken;

  assign beat_taken = lnk_rx_valid & lnk_rx_ready;

  always_comb begin
    for (int s = 0; s < SLOTS_PER_BEAT; s++) begin
      in_type[s] = SLOT_EMPTY;
      if (lnk_rx_sof) begin
        if (s != 0) begin
          in_type[s] = lnk_rx_data[2*s-2 +: 2];
        end
      end else if (in_flit) begin
        case (beat_index)
          2'd1: in_type[s] = flit_types[2*(4+s)-2 +: 2];
          2'd2: in_type[s] = flit_types[2*(8+s)-2 +: 2];
          2'd3: in_type[s] = flit_types[2*(12+s)-2 +: 2];
          default: in_type[s] = SLOT_EMPTY;
        endcase
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS_PER_BEAT; s++) begin
      in_data_slot[s] = in_type[s] == SLOT_DATA;
      in_header_valid[2*s] = (in_type[s] == SLOT_HEADER) & lnk_rx_data[128*s + RQ_VALID];
      in_header_valid[2*s+1] = (in_type[s] == SLOT_HEADER) & lnk_rx_data[128*s + 64 + RQ_VALID];
      in_pending[s] = in_data_slot[s] | in_header_valid[2*s] | in_header_valid[2*s+1];
    end
  end

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      in_flit <= 1'b0;
      beat_index <= 2'd0;
    end else if (beat_taken) begin
      if (lnk_rx_sof) begin
        in_flit <= 1'b1;
        beat_index <= 2'd1;
      end else if (in_flit) begin
        in_flit <= beat_index != 2'd3;
        beat_index <= beat_index + 2'd1;
      end
    end
  end

  // a first beat on offer means that every beat of the flit before has been taken
  always_ff @(posedge clk_link) begin
    if (lnk_rx_valid && lnk_rx_sof) begin
      flit_types <= lnk_rx_data[29:0];
    end
  end

  // input register and skid register
  logic         head_valid;
  logic [511:0] head_data;
  logic [3:0]   head_pending;
  logic [3:0]   head_data_slot;
  logic [7:0]   head_header_valid;
  logic         skid_valid;
  logic [511:0] skid_data;
  logic [3:0]   skid_pending;
  logic [3:0]   skid_data_slot;
  logic [7:0]   skid_header_valid;

  // line assembly state
  logic [1:0]                 fill_quarter;
  logic [LINE_INDEX_BITS-1:0] write_line;
  logic [LINE_INDEX_BITS-1:0] write_line_next;
  logic [LINE_INDEX_BITS-1:0] read_line;
  logic [LINE_COUNT_BITS-1:0] lines_used;
  logic [LINE_COUNT_BITS-1:0] lines_complete;
  logic                       line_room;
  logic [LINE_INDEX_BITS-1:0] held_line;
  logic                       held_valid;
  logic                       held_release;

  // header queue state
  logic [51:0]  queue_data [QUEUE_DEPTH];
  logic [2:0]   queue_write;
  logic [2:0]   queue_read;
  logic [3:0]   queue_count;
  logic [3:0]   queue_free;
  logic [3:0]   queue_count_next;
  logic [LINE_COUNT_BITS-1:0] lines_used_next;

  assign write_line_next = (write_line == LINE_INDEX_BITS'(LINE_ENTRIES - 1)) ? '0 : write_line + 1'b1;

  // slot decode of the input register, in slot order
  logic [1:0] header_count [SLOTS_PER_BEAT];
  logic [3:0] header_before [SLOTS_PER_BEAT];
  logic [2:0] data_index [SLOTS_PER_BEAT];
  logic [3:0] slot_ok;
  logic [3:0] slot_take;
  logic       head_done;
  logic       head_free;

  always_comb begin
    logic [3:0] headers;
    logic [2:0] index;
    headers = 4'd0;
    index = {1'b0, fill_quarter};
    for (int s = 0; s < SLOTS_PER_BEAT; s++) begin
      header_count[s] = {1'b0, head_pending[s] & head_header_valid[2*s]} + {1'b0, head_pending[s] & head_header_valid[2*s+1]};
      header_before[s] = headers;
      data_index[s] = index;
      headers = headers + {2'b0, header_count[s]};
      if (head_pending[s] && head_data_slot[s]) begin
        index = index + 3'd1;
      end
    end
  end

  always_comb begin
    logic good;
    good = head_valid;
    for (int s = 0; s < SLOTS_PER_BEAT; s++) begin
      if (!head_pending[s]) begin
        slot_ok[s] = 1'b1;
      end else if (head_data_slot[s]) begin
        slot_ok[s] = (data_index[s][1:0] != 2'd0) | line_room;
      end else begin
        slot_ok[s] = header_before[s] + {2'b0, header_count[s]} <= queue_free;
      end
      good = good & slot_ok[s];
      slot_take[s] = head_pending[s] & good;
    end
  end

  assign head_done = head_valid & ((head_pending & ~slot_take) == 4'd0);
  assign head_free = !head_valid | head_done;

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= skid_valid | beat_taken;
      skid_valid <= skid_valid & beat_taken;
    end else begin
      skid_valid <= skid_valid | beat_taken;
    end
  end

  always_ff @(posedge clk_link) begin
    if (head_free) begin
      head_pending <= skid_valid ? skid_pending : in_pending;
    end else begin
      head_pending <= head_pending & ~slot_take;
    end
  end

  // input and skid banks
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
      head_data_slot <= skid_data_slot;
      head_header_valid <= skid_header_valid;
    end else begin
      head_data <= lnk_rx_data;
      head_data_slot <= in_data_slot;
      head_header_valid <= in_header_valid;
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
    skid_pending <= in_pending;
    skid_data_slot <= in_data_slot;
    skid_header_valid <= in_header_valid;
  end

  // ready while the skid register will be empty
  logic skid_valid_next;

  assign skid_valid_next = head_free ? (skid_valid & beat_taken) : (skid_valid | beat_taken);

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      lnk_rx_ready <= 1'b0;
    end else begin
      lnk_rx_ready <= rx_enable & !skid_valid_next;
    end
  end

  // data slots into line quarters
  logic [127:0] quarter_data [4];
  logic [3:0]   quarter_write;
  logic [3:0]   quarter_next_line;
  logic [2:0]   data_taken;
  logic [2:0]   fill_sum;
  logic         line_completes;
  logic         line_starts;

  always_comb begin
    data_taken = 3'd0;
    line_starts = 1'b0;
    for (int q = 0; q < 4; q++) begin
      quarter_data[q] = '0;
      quarter_write[q] = 1'b0;
      quarter_next_line[q] = 1'b0;
    end
    for (int s = 0; s < SLOTS_PER_BEAT; s++) begin
      if (slot_take[s] && head_data_slot[s]) begin
        data_taken = data_taken + 3'd1;
        if (data_index[s][1:0] == 2'd0) begin
          line_starts = 1'b1;
        end
      end
    end
    for (int q = 0; q < 4; q++) begin
      for (int s = 0; s < SLOTS_PER_BEAT; s++) begin
        if (slot_take[s] && head_data_slot[s] && data_index[s][1:0] == 2'(q)) begin
          quarter_data[q] = quarter_data[q] | head_data[128*s +: 128];
          quarter_write[q] = 1'b1;
          quarter_next_line[q] = data_index[s][2];
        end
      end
    end
  end

  assign fill_sum = {1'b0, fill_quarter} + data_taken;
  assign line_completes = fill_sum[2];

  // line entries, one gate for each quarter
  logic [511:0] line_data [LINE_ENTRIES];

  for (genvar e = 0; e < LINE_ENTRIES; e++) begin : g_line
    for (genvar q = 0; q < 4; q++) begin : g_quarter
      logic         fill;
      logic         quarter_clk;
      logic [127:0] value;

      assign fill = quarter_write[q] && LINE_INDEX_BITS'(e) == (quarter_next_line[q] ? write_line_next : write_line);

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

  // header queue writes
  logic [7:0]  header_push;
  logic [2:0]  header_offset [8];
  logic [3:0]  push_count;
  logic [51:0] first_header;

  // slots are taken as a prefix, so a taken header's place follows from the pending headers alone
  logic [7:0] header_pending;

  always_comb begin
    logic [2:0] offset;
    offset = 3'd0;
    push_count = 4'd0;
    first_header = '0;
    for (int k = 0; k < 8; k++) begin
      header_pending[k] = head_pending[k/2] & head_header_valid[k];
      header_push[k] = slot_take[k/2] & head_header_valid[k];
      header_offset[k] = offset;
      if (header_pending[k]) begin
        offset = offset + 3'd1;
      end
    end
    push_count = header_before[3] + {2'b0, header_count[3]};
    for (int s = 3; s >= 0; s--) begin
      if (head_pending[s] && !slot_take[s]) begin
        push_count = header_before[s];
      end
    end
    if (!head_valid) begin
      push_count = 4'd0;
    end
    for (int k = 7; k >= 0; k--) begin
      if (header_pending[k]) begin
        first_header = head_data[64*k + 1 +: 52];
      end
    end
  end

  // pushed headers have distinct offsets, so at most one of them selects an entry
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic        fill;
    logic [51:0] word;
    logic        entry_clk;
    logic [51:0] value;

    always_comb begin
      fill = 1'b0;
      word = '0;
      for (int k = 0; k < 8; k++) begin
        if (header_push[k] && queue_write + header_offset[k] == 3'(e)) begin
          fill = 1'b1;
          word = word | head_data[64*k + 1 +: 52];
        end
      end
    end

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
  logic        queue_empty;
  logic        candidate_valid;
  logic [51:0] candidate;
  logic        write_ahead;
  logic        line_ok;
  logic        request_load;
  logic        request_taken;
  logic        line_taken;

  assign queue_empty = queue_count == 4'd0;
  assign candidate_valid = !queue_empty | (push_count != 4'd0);
  assign candidate = queue_empty ? first_header : queue_data[queue_read];
  assign write_ahead = rx_req_valid & rx_req_hdr[RQ_WRITE];
  assign line_ok = (lines_complete > LINE_COUNT_BITS'(write_ahead)) | ((lines_complete == LINE_COUNT_BITS'(write_ahead)) & line_completes);
  assign request_load = (!rx_req_valid | rx_req_ready) & candidate_valid & (!candidate[RQ_WRITE-1] | line_ok);
  assign request_taken = rx_req_valid & rx_req_ready;
  assign line_taken = request_taken & rx_req_hdr[RQ_WRITE];

  // the line of the last write taken stays in its entry until route has moved the write on,
  // which is certain after any later clock with rx_req_ready high
  assign held_release = held_valid & (rx_req_ready | line_taken);

  assign queue_count_next = queue_count + push_count - 4'(request_load);
  assign lines_used_next = lines_used + LINE_COUNT_BITS'(line_starts) - LINE_COUNT_BITS'(held_release);

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      queue_write <= 3'd0;
      queue_read <= 3'd0;
      queue_count <= 4'd0;
      queue_free <= 4'(QUEUE_DEPTH);
    end else begin
      queue_write <= queue_write + push_count[2:0];
      queue_read <= queue_read + 3'(request_load);
      queue_count <= queue_count_next;
      queue_free <= queue_free - push_count + 4'(request_load);
    end
  end

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      fill_quarter <= 2'd0;
      write_line <= '0;
      read_line <= '0;
      lines_used <= '0;
      line_room <= 1'b1;
      lines_complete <= '0;
    end else begin
      fill_quarter <= fill_sum[1:0];
      if (line_completes) begin
        write_line <= write_line_next;
      end
      if (line_taken) begin
        read_line <= (read_line == LINE_INDEX_BITS'(LINE_ENTRIES - 1)) ? '0 : read_line + 1'b1;
      end
      lines_used <= lines_used_next;
      line_room <= lines_used_next < LINE_COUNT_BITS'(LINE_ENTRIES);
      lines_complete <= lines_complete + LINE_COUNT_BITS'(line_completes) - LINE_COUNT_BITS'(line_taken);
    end
  end

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      rx_req_valid <= 1'b0;
    end else begin
      rx_req_valid <= request_load | (rx_req_valid & !rx_req_ready);
    end
  end

  always_ff @(posedge clk_link) begin
    if (request_load) begin
      rx_req_hdr[52:1] <= candidate;
    end
  end

  assign rx_req_hdr[0] = 1'b1;

  // the line follows its header by one clock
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
