module mcfe_chan_release
  import mcfe_pkg::*;
#(
  parameter int QUEUE_DEPTH = 48,
  localparam int INDEX_BITS = $clog2(QUEUE_DEPTH)
) (
  input  logic                       clk,
  input  logic                       rst,

  input  logic                       dq_flush,
  output logic                       flush,
  input  logic                       intake_empty,
  input  logic                       queue_empty,
  input  logic                       issue_idle,
  output logic                       cr_flush_done,

  input  logic [QUEUE_DEPTH-1:0]     grant,
  input  logic                       grant_valid,
  output logic                       release_valid,
  output logic [INDEX_BITS-1:0]      release_index,

  input  logic                       write_done_valid,
  input  logic [SLOT_INDEX_BITS-1:0] write_done_slot,
  input  logic [TAG_BITS-1:0]        write_done_tag,
  output logic                       write_done_room,
  input  logic                       read_ready_valid,
  input  logic [SLOT_INDEX_BITS-1:0] read_ready_slot,
  input  logic                       read_ready_poison,
  output logic                       read_ready_room,
  input  logic                       dropped_beat,
  output logic [15:0]                dropped_reads,

  output logic                       cr_valid,
  output logic [CR_WORD_BITS-1:0]    cr_word,
  input  logic                       cr_ready
);

  localparam int PENDING_DEPTH = 4;

  // entry release
  assign release_valid = grant_valid;

  always_comb begin
    release_index = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (grant[i]) begin
        release_index = release_index | INDEX_BITS'(i);
      end
    end
  end

  // link flush
  always_ff @(posedge clk) begin
    if (rst) begin
      flush <= 1'b0;
      cr_flush_done <= 1'b0;
    end else begin
      flush <= dq_flush;
      cr_flush_done <= flush && intake_empty && queue_empty && issue_idle;
    end
  end

  // completions are dropped while the link side is flushed
  logic       send;
  logic [6:0] credits;
  logic       credit_out;

  assign send = cr_ready && !flush;
  assign credit_out = send && (credits != 7'd0 || release_valid);

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      credits <= '0;
    end else begin
      credits <= credits + 7'(release_valid) - 7'(credit_out);
    end
  end

  // pending write completions
  logic [SLOT_INDEX_BITS-1:0] done_slot [PENDING_DEPTH];
  logic [TAG_BITS-1:0]        done_tag [PENDING_DEPTH];
  logic [1:0]                 done_head;
  logic [1:0]                 done_tail;
  logic [2:0]                 done_count;
  logic                       done_out;
  logic                       done_push;
  logic                       done_pop;
  logic [SLOT_INDEX_BITS-1:0] done_out_slot;
  logic [TAG_BITS-1:0]        done_out_tag;

  assign done_out = send && (done_count != 3'd0 || write_done_valid);
  assign done_pop = done_out && done_count != 3'd0;
  assign done_push = write_done_valid && !(done_out && done_count == 3'd0);
  assign done_out_slot = done_count != 3'd0 ? done_slot[done_head] : write_done_slot;
  assign done_out_tag = done_count != 3'd0 ? done_tag[done_head] : write_done_tag;
  assign write_done_room = done_count <= 3'd1;

  always_ff @(posedge clk) begin
    if (done_push) begin
      done_slot[done_tail] <= write_done_slot;
      done_tag[done_tail] <= write_done_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      done_head <= '0;
      done_tail <= '0;
      done_count <= '0;
    end else begin
      done_head <= done_head + 2'(done_pop);
      done_tail <= done_tail + 2'(done_push);
      done_count <= done_count + 3'(done_push) - 3'(done_pop);
    end
  end

  // pending read flags
  logic [SLOT_INDEX_BITS-1:0] ready_slot [PENDING_DEPTH];
  logic                       ready_poison [PENDING_DEPTH];
  logic [1:0]                 ready_head;
  logic [1:0]                 ready_tail;
  logic [2:0]                 ready_count;
  logic [2:0]                 ready_count_next;
  logic                       ready_out;
  logic                       ready_push;
  logic                       ready_pop;
  logic [SLOT_INDEX_BITS-1:0] ready_out_slot;
  logic                       ready_out_poison;

  assign ready_out = send && (ready_count != 3'd0 || read_ready_valid);
  assign ready_pop = ready_out && ready_count != 3'd0;
  assign ready_push = read_ready_valid && !(ready_out && ready_count == 3'd0);
  assign ready_out_slot = ready_count != 3'd0 ? ready_slot[ready_head] : read_ready_slot;
  assign ready_out_poison = ready_count != 3'd0 ? ready_poison[ready_head] : read_ready_poison;
  assign ready_count_next = ready_count + 3'(ready_push) - 3'(ready_pop);

  // two flags can still arrive after mc_rd_ready falls
  assign read_ready_room = ready_count_next <= 3'(PENDING_DEPTH - 2);

  always_ff @(posedge clk) begin
    if (ready_push) begin
      ready_slot[ready_tail] <= read_ready_slot;
      ready_poison[ready_tail] <= read_ready_poison;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      ready_head <= '0;
      ready_tail <= '0;
      ready_count <= '0;
    end else begin
      ready_head <= ready_head + 2'(ready_pop);
      ready_tail <= ready_tail + 2'(ready_push);
      ready_count <= ready_count_next;
    end
  end

  // completion word
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      cr_valid <= 1'b0;
      cr_word <= '0;
    end else begin
      cr_valid <= credit_out || done_out || ready_out;
      cr_word <= '0;
      cr_word[CR_CREDIT] <= credit_out;
      cr_word[CR_WDONE] <= done_out;
      if (done_out) begin
        cr_word[CR_WSLOT_LSB +: SLOT_INDEX_BITS] <= done_out_slot;
        cr_word[CR_WTAG_LSB +: TAG_BITS] <= done_out_tag;
      end
      cr_word[CR_RREADY] <= ready_out;
      if (ready_out) begin
        cr_word[CR_RSLOT_LSB +: SLOT_INDEX_BITS] <= ready_out_slot;
        cr_word[CR_RPOISON] <= ready_out_poison;
      end
    end
  end

  // dropped read beats, saturating
  always_ff @(posedge clk) begin
    if (rst) begin
      dropped_reads <= '0;
    end else if (dropped_beat && dropped_reads != 16'hffff) begin
      dropped_reads <= dropped_reads + 16'd1;
    end
  end

endmodule
