module mcfe_sched_queue
  import mcfe_pkg::*;
#(
  parameter int QUEUE_DEPTH = 48,
  localparam int INDEX_BITS = $clog2(QUEUE_DEPTH),
  localparam int LEVEL_BITS = $clog2(QUEUE_DEPTH + 1)
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,
  input  logic                               flush,

  input  logic                               in_valid,
  input  logic [DQ_DESC_BITS-1:0]            in_desc,
  input  logic                               in_row_hit,

  input  logic [QUEUE_DEPTH-1:0]             grant,
  input  logic [QUEUE_DEPTH-1:0]             oldest_ready,
  input  logic                               grant_is_oldest,
  input  logic                               release_valid,
  input  logic [INDEX_BITS-1:0]              release_index,

  output logic [QUEUE_DEPTH-1:0]             eligible,
  output logic [QUEUE_DEPTH-1:0]             is_write,
  output logic [QUEUE_DEPTH-1:0]             row_hit,
  output logic [QUEUE_DEPTH*QUEUE_DEPTH-1:0] older,

  output logic [DQ_DESC_BITS-1:0]            picked_desc,
  output logic                               open_valid,
  output logic [BANK_BITS-1:0]               open_bank,
  output logic [ROW_BITS-1:0]                open_row,

  output logic [LEVEL_BITS-1:0]              level,
  output logic                               empty
);

  localparam int KEY_BITS = COL_BITS + BANK_BITS + ROW_BITS;
  localparam int AGE_BITS = QUEUE_DEPTH * (QUEUE_DEPTH - 1) / 2;

  // age bit (i, j), i < j, set when j is older
  function automatic int age_position(int i, int j);
    return i * (2 * QUEUE_DEPTH - i - 1) / 2 + (j - i - 1);
  endfunction

  logic [QUEUE_DEPTH-1:0]  valid;
  logic [QUEUE_DEPTH-1:0]  waiting;
  logic [DQ_DESC_BITS-1:0] payload [QUEUE_DEPTH];
  logic [INDEX_BITS-1:0]   depends_on [QUEUE_DEPTH];
  logic [AGE_BITS-1:0]     age;

  logic                   insert;
  logic [QUEUE_DEPTH-1:0] insert_select;
  logic [KEY_BITS-1:0]    in_key;
  logic                   in_write;
  logic [QUEUE_DEPTH-1:0] same_line;
  logic [QUEUE_DEPTH-1:0] line_tail;
  logic [QUEUE_DEPTH-1:0] write_tail;
  logic [QUEUE_DEPTH-1:0] youngest_conflict;
  logic [INDEX_BITS-1:0]  in_depends_on;
  logic                   in_waiting;
  logic                   oldest_hit;
  logic                   age_clock;

  assign insert = in_valid && !flush;
  assign in_key = in_desc[DQ_COL_LSB +: KEY_BITS];
  assign in_write = in_desc[DQ_WRITE];

  // lowest free entry
  always_comb begin
    logic found;
    found = 1'b0;
    insert_select = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (!valid[i] && !found) begin
        insert_select[i] = insert;
        found = 1'b1;
      end
    end
  end

  // full age matrix
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_older_row
    for (genvar j = 0; j < QUEUE_DEPTH; j++) begin : g_older_bit
      if (i < j) begin : g_upper
        assign older[i*QUEUE_DEPTH + j] = age[age_position(i, j)];
      end else if (i > j) begin : g_lower
        assign older[i*QUEUE_DEPTH + j] = !age[age_position(j, i)];
      end else begin : g_diagonal
        assign older[i*QUEUE_DEPTH + j] = 1'b0;
      end
    end
  end

  // same-line entries
  for (genvar j = 0; j < QUEUE_DEPTH; j++) begin : g_same_line
    assign same_line[j] = valid[j] && payload[j][DQ_COL_LSB +: KEY_BITS] == in_key;
  end

  // tail bits mark the youngest entry and youngest write of a line, so a conflict needs no age search
  assign youngest_conflict = same_line & (in_write ? line_tail : write_tail);

  always_ff @(posedge clk) begin
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      if (rst || flush) begin
        line_tail[j] <= 1'b0;
        write_tail[j] <= 1'b0;
      end else if (insert_select[j]) begin
        line_tail[j] <= 1'b1;
        write_tail[j] <= in_write;
      end else if (insert && same_line[j]) begin
        line_tail[j] <= 1'b0;
        if (in_write) begin
          write_tail[j] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    in_depends_on = '0;
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      if (youngest_conflict[j]) begin
        in_depends_on = in_depends_on | INDEX_BITS'(j);
      end
    end
  end

  // an entry released on the insertion edge was the last ahead on its line, so the new one does not wait
  assign in_waiting = |(youngest_conflict & ~grant);

  // entry state
  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (rst || flush) begin
        valid[i] <= 1'b0;
        waiting[i] <= 1'b0;
      end else if (insert_select[i]) begin
        valid[i] <= 1'b1;
        waiting[i] <= in_waiting;
      end else begin
        if (grant[i]) begin
          valid[i] <= 1'b0;
        end
        if (release_valid && release_index == depends_on[i]) begin
          waiting[i] <= 1'b0;
        end
      end
    end
  end

  // payload, written once
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_payload
    logic entry_clock;

    mcfe_clock_gate u_gate (
      .clk        (clk),
      .enable     (insert_select[i]),
      .test_enable(scan_en),
      .gclk       (entry_clock)
    );

    logic [DQ_DESC_BITS-1:0] entry_desc;
    logic [INDEX_BITS-1:0]   entry_depends_on;

    always_ff @(posedge entry_clock) begin
      entry_desc <= in_desc;
      entry_depends_on <= in_depends_on;
    end

    assign payload[i] = entry_desc;
    assign depends_on[i] = entry_depends_on;
  end

  // age matrix
  mcfe_clock_gate u_age_gate (
    .clk        (clk),
    .enable     (insert),
    .test_enable(scan_en),
    .gclk       (age_clock)
  );

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_age_row
    for (genvar j = i + 1; j < QUEUE_DEPTH; j++) begin : g_age_bit
      always_ff @(posedge age_clock) begin
        if (insert_select[i]) begin
          age[age_position(i, j)] <= valid[j];
        end else if (insert_select[j]) begin
          age[age_position(i, j)] <= 1'b0;
        end
      end
    end
  end

  // picked entry
  always_comb begin
    picked_desc = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      picked_desc = picked_desc | (payload[i] & {DQ_DESC_BITS{grant[i]}});
    end
  end

  // only a pick of the oldest ready entry can miss its row, so its row is taken ahead of the grant
  always_comb begin
    open_bank = '0;
    open_row = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      open_bank = open_bank | (payload[i][DQ_BANK_LSB +: BANK_BITS] & {BANK_BITS{oldest_ready[i]}});
      open_row = open_row | (payload[i][DQ_ROW_LSB +: ROW_BITS] & {ROW_BITS{oldest_ready[i]}});
    end
  end

  assign oldest_hit = |(oldest_ready & row_hit);
  assign open_valid = release_valid && grant_is_oldest && !oldest_hit;

  // row-hit bits
  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (rst) begin
        row_hit[i] <= 1'b0;
      end else if (insert_select[i]) begin
        row_hit[i] <= in_row_hit;
      end else if (open_valid && payload[i][DQ_BANK_LSB +: BANK_BITS] == open_bank) begin
        row_hit[i] <= payload[i][DQ_ROW_LSB +: ROW_BITS] == open_row;
      end
    end
  end

  // occupancy
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      level <= '0;
    end else begin
      level <= level + LEVEL_BITS'(insert) - LEVEL_BITS'(release_valid);
    end
  end

  assign empty = level == '0;
  assign eligible = valid & ~waiting;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_write
    assign is_write[i] = payload[i][DQ_WRITE];
  end

endmodule
