module mcfe_xing_band
  import mcfe_pkg::*;
(
  input  logic                       clk_link,
  input  logic                       rst_link,
  input  logic                       hold,
  input  logic                       scan_en,

  input  logic                       rt_valid,
  output logic                       rt_ready,
  input  logic [DQ_DESC_BITS-1:0]    rt_desc,
  input  logic [LINE_BITS-1:0]       rt_line,

  input  logic                       spare_valid,
  input  logic [SLOT_INDEX_BITS-1:0] spare_slot,
  output logic                       spare_take,

  input  logic [3:0]                 dq_free,
  output logic                       dq_write,
  output logic [DQ_DESC_BITS-1:0]    dq_word,

  output logic                       wb_we,
  output logic [5:0]                 wb_waddr,
  output logic [255:0]               wb_wdata
);

  localparam int ENTRIES = 3;
  localparam int ENTRY_BITS = DQ_DESC_BITS + LINE_BITS;

  logic [ENTRY_BITS-1:0]      entry [ENTRIES];
  logic [1:0]                 head;
  logic [1:0]                 count;
  logic                       second_row;
  logic [SLOT_INDEX_BITS-1:0] current_slot;

  logic                       transfer;
  logic                       bypass;
  logic                       head_valid;
  logic [ENTRY_BITS-1:0]      head_entry;
  logic [DQ_DESC_BITS-1:0]    head_desc;
  logic [255:0]               head_row;
  logic                       head_write;
  logic                       start;
  logic                       push;
  logic                       pop;
  logic [1:0]                 count_next;
  logic [1:0]                 push_index;
  logic                       dq_room;
  logic                       empty;

  function automatic logic [1:0] wrap(input logic [2:0] index);
    return index >= 3'(ENTRIES) ? 2'(index - 3'(ENTRIES)) : index[1:0];
  endfunction

  assign transfer = rt_valid && rt_ready;

  // bypass on an empty queue
  assign bypass = empty;

  always_comb begin
    case (head)
      2'd0: head_entry = entry[0];
      2'd1: head_entry = entry[1];
      default: head_entry = entry[2];
    endcase
  end

  assign head_valid = bypass ? transfer : 1'b1;
  assign head_desc = bypass ? rt_desc : head_entry[DQ_DESC_BITS-1:0];
  assign head_row = bypass ? rt_line[255:0] : head_entry[DQ_DESC_BITS +: 256];
  assign head_write = head_desc[DQ_WRITE];

  assign start = !hold && !second_row && head_valid && dq_room && (!head_write || spare_valid);
  assign spare_take = start && head_write;

  // descriptor FIFO write
  always_comb begin
    dq_word = head_desc;
    dq_word[DQ_SLOT_LSB +: SLOT_INDEX_BITS] = head_write ? spare_slot : '0;
  end

  assign dq_write = start;

  // the second row of a write follows its descriptor a link clock later, which is safe because the
  // partition reads the line at least four channel clocks after the pointer moves
  always_comb begin
    wb_we = 1'b0;
    wb_waddr = {spare_slot, 1'b0};
    wb_wdata = head_row;
    if (second_row) begin
      wb_we = !hold;
      wb_waddr = {current_slot, 1'b1};
      wb_wdata = head_entry[DQ_DESC_BITS + 256 +: 256];
    end else if (spare_take) begin
      wb_we = 1'b1;
    end
  end

  // queue bookkeeping
  assign pop = second_row || (start && !head_write && !bypass);
  assign push = transfer && !(bypass && start && !head_write);
  assign count_next = count - 2'(pop) + 2'(push);
  assign push_index = wrap(3'(head) + 3'(count));

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      head <= 2'd0;
      count <= 2'd0;
      empty <= 1'b1;
      second_row <= 1'b0;
      rt_ready <= 1'b0;
      dq_room <= 1'b0;
    end else begin
      if (pop) begin
        head <= wrap(3'(head) + 3'd1);
      end
      count <= count_next;
      empty <= count_next == 2'd0;
      second_row <= spare_take;
      rt_ready <= !hold && count_next != 2'(ENTRIES);
      dq_room <= dq_free > 4'(dq_write);
    end
  end

  always_ff @(posedge clk_link) begin
    if (spare_take) begin
      current_slot <= spare_slot;
    end
  end

  // band entries
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic                  fill;
    logic                  gated_clk;
    logic [ENTRY_BITS-1:0] value;

    assign fill = push && push_index == 2'(i);

    mcfe_clock_gate u_gate (
      .clk        (clk_link),
      .enable     (fill),
      .test_enable(scan_en),
      .gclk       (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= {rt_line, rt_desc};
    end

    assign entry[i] = value;
  end

endmodule
