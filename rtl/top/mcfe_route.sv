module mcfe_route
  import mcfe_pkg::*;
(
  input  logic         clk_link,
  input  logic         rst_link,

  input  logic         rx_req_valid,
  output logic         rx_req_ready,
  input  logic [52:0]  rx_req_hdr,
  input  logic [511:0] rx_req_line,

  output logic [3:0]   rt_valid,
  input  logic [3:0]   rt_ready,
  output logic [56:0]  rt_desc,
  output logic [511:0] rt_line,

  output logic         rx_enable,

  input  logic         rg_valid,
  input  logic         rg_write,
  input  logic [11:0]  rg_addr,
  input  logic [31:0]  rg_wdata,
  output logic         rg_done,
  output logic [31:0]  rg_rdata
);

  localparam logic [11:0] ADDR_BIAS_GRANULE = 12'h000;
  localparam logic [11:0] ADDR_BIAS_STATE = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;

  // line address A[35:6] and hash
  logic [29:0]          line_address;
  logic [1:0]           channel;
  logic [3:0]           channel_select;
  logic [COL_BITS-1:0]  column;
  logic [BANK_BITS-1:0] bank;
  logic [ROW_BITS-1:0]  row;
  logic [1:0]           lookup_sram;
  logic [7:0]           lookup_word;

  assign line_address = rx_req_hdr[RQ_ADDR_LSB +: LINE_ADDR_BITS];
  assign channel = line_address[1:0] ^ line_address[7:6] ^ line_address[13:12] ^ line_address[19:18] ^ line_address[25:24]
                 ^ line_address[27:26] ^ line_address[29:28];
  assign channel_select = 4'b0001 << channel;
  assign column = line_address[8:2];
  assign bank = line_address[13:9] ^ line_address[18:14] ^ {1'b0, line_address[29:26]};
  assign row = line_address[29:14];
  assign lookup_sram = line_address[16:15];
  assign lookup_word = line_address[24:17];

  // table clear after link reset
  logic       clearing;
  logic [7:0] clear_address;

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      clearing <= 1'b1;
      clear_address <= 8'd0;
      rx_enable <= 1'b0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
      clearing <= clear_address != 8'd255;
      rx_enable <= clear_address == 8'd255;
    end
  end

  // ring register access
  typedef enum logic [1:0] {
    RING_IDLE,
    RING_WAIT,
    RING_READ,
    RING_MODIFY
  } ring_state_t;

  ring_state_t ring_state;
  logic        ring_write;
  logic [1:0]  ring_state_value;
  logic [14:0] bias_granule;
  logic        ring_sram_read;
  logic        ring_sram_write;
  logic [63:0] ring_word;
  logic [63:0] ring_new_word;
  logic [1:0]  ring_field_value;
  logic [63:0] sram_rdata [4];

  assign ring_sram_read = ring_state == RING_READ;
  assign ring_sram_write = (ring_state == RING_MODIFY) & ring_write;
  assign ring_word = sram_rdata[bias_granule[1:0]];
  assign ring_field_value = ring_word[2*bias_granule[14:10] +: 2];

  always_comb begin
    for (int f = 0; f < 32; f++) begin
      if (bias_granule[14:10] == 5'(f)) begin
        ring_new_word[2*f +: 2] = ring_state_value;
      end else begin
        ring_new_word[2*f +: 2] = ring_word[2*f +: 2];
      end
    end
  end

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      ring_state <= RING_IDLE;
      bias_granule <= '0;
      rg_done <= 1'b0;
    end else begin
      rg_done <= 1'b0;
      case (ring_state)
        RING_IDLE: begin
          if (rg_valid) begin
            if (rg_addr == ADDR_BIAS_STATE) begin
              ring_state <= clearing ? RING_WAIT : RING_READ;
            end else begin
              rg_done <= 1'b1;
              if (rg_write && rg_addr == ADDR_BIAS_GRANULE) begin
                bias_granule <= rg_wdata[14:0];
              end
            end
          end
        end
        RING_WAIT: begin
          if (!clearing) begin
            ring_state <= RING_READ;
          end
        end
        RING_READ: begin
          ring_state <= RING_MODIFY;
        end
        default: begin
          ring_state <= RING_IDLE;
          rg_done <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk_link) begin
    if (ring_state == RING_IDLE && rg_valid) begin
      ring_write <= rg_write;
      ring_state_value <= rg_wdata[1:0];
    end
  end

  // ring read data
  always_ff @(posedge clk_link) begin
    if (ring_state == RING_IDLE && rg_valid) begin
      case (rg_addr)
        ADDR_BIAS_GRANULE: rg_rdata[14:0] <= rg_write ? rg_wdata[14:0] : bias_granule;
        ADDR_STATUS: rg_rdata[14:0] <= {13'd0, rx_enable, !clearing};
        default: rg_rdata[14:0] <= '0;
      endcase
    end else if (ring_state == RING_MODIFY) begin
      rg_rdata[14:0] <= {13'd0, ring_write ? ring_state_value : ring_field_value};
    end
  end

  assign rg_rdata[31:15] = '0;

  // pipeline control
  logic lookup;
  logic stage_valid;
  logic stage_fresh;
  logic stage_move;
  logic output_free;

  assign output_free = (rt_valid == 4'd0) | ((rt_valid & rt_ready) != 4'd0);
  assign stage_move = stage_valid & output_free;
  assign rx_req_ready = !rst_link & !clearing & !ring_sram_read & !ring_sram_write & (!stage_valid | output_free);
  assign lookup = rx_req_valid & rx_req_ready;

  // bias sram
  logic [3:0]  sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [63:0] sram_wdata;

  always_comb begin
    sram_we = clearing | ring_sram_write;
    sram_wdata = clearing ? 64'd0 : ring_new_word;
    if (clearing) begin
      sram_addr = clear_address;
    end else if (ring_sram_read || ring_sram_write) begin
      sram_addr = bias_granule[9:2];
    end else begin
      sram_addr = lookup_word;
    end
    for (int i = 0; i < 4; i++) begin
      sram_ce[i] = (clearing & !rst_link) | ((ring_sram_read | ring_sram_write) & bias_granule[1:0] == 2'(i)) | (lookup & lookup_sram == 2'(i));
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_bias
    mcfe_sram_256x64 u_bias (
      .clk   (clk_link),
      .ce    (sram_ce[i]),
      .we    (sram_we),
      .addr  (sram_addr),
      .wdata (sram_wdata),
      .rdata (sram_rdata[i])
    );
  end

  // lookup stage
  logic                 stage_write;
  logic [3:0]           stage_channel;
  logic [COL_BITS-1:0]  stage_column;
  logic [BANK_BITS-1:0] stage_bank;
  logic [ROW_BITS-1:0]  stage_row;
  logic                 stage_poison;
  logic [META_BITS-1:0] stage_meta;
  logic [TAG_BITS-1:0]  stage_tag;
  logic [1:0]           stage_sram;
  logic [4:0]           stage_field;
  logic [1:0]           stage_bias_held;
  logic [63:0]          stage_word;
  logic [1:0]           stage_bias;

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      stage_valid <= 1'b0;
      stage_fresh <= 1'b0;
    end else begin
      stage_valid <= lookup | (stage_valid & !stage_move);
      stage_fresh <= lookup;
    end
  end

  // stage payload, loaded when free
  always_ff @(posedge clk_link) begin
    if (!stage_valid || output_free) begin
      stage_write <= rx_req_hdr[RQ_WRITE];
      stage_channel <= channel_select;
      stage_column <= column;
      stage_bank <= bank;
      stage_row <= row;
      stage_poison <= rx_req_hdr[RQ_POISON];
      stage_meta <= rx_req_hdr[RQ_META_LSB +: META_BITS];
      stage_tag <= rx_req_hdr[RQ_TAG_LSB +: TAG_BITS];
    end
  end

  // sram select and field from the row
  assign stage_sram = stage_row[2:1];
  assign stage_field = stage_row[15:11];

  // a stalled request keeps its own copy of the bias, because the sram output is valid only in its first cycle
  assign stage_word = sram_rdata[stage_sram];
  assign stage_bias = stage_fresh ? stage_word[2*stage_field +: 2] : stage_bias_held;

  always_ff @(posedge clk_link) begin
    if (stage_fresh) begin
      stage_bias_held <= stage_word[2*stage_field +: 2];
    end
  end

  // descriptor to the crossings
  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      rt_valid <= 4'd0;
    end else if (stage_move) begin
      rt_valid <= stage_channel;
    end else if (output_free) begin
      rt_valid <= 4'd0;
    end
  end

  always_ff @(posedge clk_link) begin
    if (stage_move) begin
      rt_desc[DQ_WRITE] <= stage_write;
      rt_desc[DQ_SLOT_LSB +: SLOT_INDEX_BITS] <= '0;
      rt_desc[DQ_COL_LSB +: COL_BITS] <= stage_column;
      rt_desc[DQ_BANK_LSB +: BANK_BITS] <= stage_bank;
      rt_desc[DQ_ROW_LSB +: ROW_BITS] <= stage_row;
      rt_desc[DQ_BIAS_LSB +: 2] <= stage_bias;
      rt_desc[DQ_POISON] <= stage_poison;
      rt_desc[DQ_META_LSB +: META_BITS] <= stage_meta;
      rt_desc[DQ_TAG_LSB +: TAG_BITS] <= stage_tag;
    end
  end

  always_ff @(posedge clk_link) begin
    if (stage_move && stage_write) begin
      rt_line <= rx_req_line;
    end
  end

endmodule
