// Spill bitmap with read-modify-write, forwarding and clear
//
// The bitmap holds one bit per record of each of the 8,192 tiles, in four 256x64 macros: tile[12:11]
// picks the macro, tile[10:3] the word and {tile[2:0], record} the bit. One access starts per cycle,
// shared by a clear write, an update's write-back, an update's read and a lookup, in that order of
// priority. Updates are queued and always go ahead of lookups, so a lookup issued after an update
// was queued sees its result. A word read in the cycle after another access wrote it is replaced
// by that write's data, because the macro had not yet stored it when the read was sampled.
module tss_residency
  import tss_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  bist_active,

  // BIST broadcast
  input  logic                  bist_mode,
  input  logic                  bist_ce,
  input  logic                  bist_we,
  input  logic [7:0]            bist_addr,
  input  logic                  bist_data,
  output logic [3:0]            bist_fail,

  // tile lookup
  input  logic                  lookup_valid,
  input  logic [TILE_W-1:0]     lookup_tile,
  output logic                  lookup_ready,
  output logic [7:0]            lookup_bits,

  // bit updates
  input  logic                  upd_valid,
  input  logic [TILE_W-1:0]     upd_tile,
  input  logic [7:0]            upd_mask,
  input  logic                  upd_set,
  output logic                  upd_ready,
  output logic                  upd_busy,

  // status
  output logic                  clear_busy,
  output logic                  pix_spilled_none,
  output logic                  scr_spilled_none
);

  localparam int QUEUE_DEPTH = 4;
  localparam int COUNT_W     = 16;

  typedef struct packed {
    logic [TILE_W-1:0] tile;
    logic [7:0]        mask;
    logic              set;
  } update_t;

  typedef struct packed {
    logic              valid;
    logic              update;
    logic [TILE_W-1:0] tile;
    logic [7:0]        mask;
    logic              set;
  } access_t;

  // update queue
  update_t [QUEUE_DEPTH-1:0] queue_q;
  logic [1:0]                queue_head_q;
  logic [1:0]                queue_tail_q;
  logic [2:0]                queue_count_q;
  logic                      queue_push;
  logic                      queue_pop;
  update_t                   queue_head;

  // clear sequence
  logic                      clear_busy_q;
  logic [7:0]                clear_addr_q;
  logic                      clear_run;

  // access slot
  access_t                   stage1_q;
  access_t                   stage2_q;
  access_t                   start;
  logic                      writeback;
  logic                      start_update;
  logic                      start_lookup;

  // macro side
  logic [3:0]                macro_ce;
  logic                      macro_we;
  logic [7:0]                macro_addr;
  logic [63:0]               macro_wdata;
  logic [3:0][63:0]          macro_rdata;
  logic                      bist_mode_q;
  logic                      bist_ce_q;
  logic                      bist_we_q;
  logic [7:0]                bist_addr_q;
  logic                      bist_data_q;

  // merge
  logic                      last_write_q;
  logic [1:0]                last_bank_q;
  logic [7:0]                last_word_q;
  logic [63:0]               last_data_q;
  logic [1:0]                read_bank;
  logic [7:0]                read_word;
  logic [2:0]                read_byte;
  logic [63:0]               read_data;
  logic [7:0]                old_bits;
  logic [7:0]                new_bits;
  logic [63:0]               new_data;

  // spilled-record counters
  logic                      delta_valid_q;
  logic                      delta_set_q;
  logic [7:0]                delta_bits_q;
  logic [COUNT_W-1:0]        pix_count_q;
  logic [COUNT_W-1:0]        scr_count_q;
  logic [2:0]                pix_delta;
  logic [2:0]                scr_delta;

  // update queue
  assign upd_ready  = (queue_count_q != 3'(QUEUE_DEPTH)) & ~bist_active;
  assign queue_push = upd_valid & upd_ready;
  assign queue_head = queue_q[queue_head_q];

  always_ff @(posedge clk) begin
    if (!rst_n || bist_active) begin
      queue_head_q  <= '0;
      queue_tail_q  <= '0;
      queue_count_q <= '0;
    end else begin
      if (queue_push) begin
        queue_tail_q <= queue_tail_q + 1'b1;
      end
      if (queue_pop) begin
        queue_head_q <= queue_head_q + 1'b1;
      end
      queue_count_q <= queue_count_q + 3'(queue_push) - 3'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_q <= '0;
    end else if (queue_push) begin
      queue_q[queue_tail_q] <= '{tile: upd_tile, mask: upd_mask, set: upd_set};
    end
  end

  // Clear after reset and after every BIST run; cmd_ready stays low meanwhile.
  assign clear_run = clear_busy_q & ~bist_active;

  always_ff @(posedge clk) begin
    if (!rst_n || bist_active) begin
      clear_busy_q <= 1'b1;
      clear_addr_q <= '0;
    end else if (clear_busy_q) begin
      clear_addr_q <= clear_addr_q + 1'b1;
      if (clear_addr_q == 8'hFF) begin
        clear_busy_q <= 1'b0;
      end
    end
  end

  assign clear_busy = clear_busy_q;

  // slot arbitration
  assign writeback    = stage2_q.valid & stage2_q.update;
  assign lookup_ready = ~clear_busy_q & ~bist_active & ~writeback & (queue_count_q == '0);
  assign start_update = ~clear_busy_q & ~bist_active & ~writeback & (queue_count_q != '0);
  assign start_lookup = lookup_valid & lookup_ready;
  assign queue_pop    = start_update;

  always_comb begin
    start = '0;
    if (start_update) begin
      start = '{valid: 1'b1, update: 1'b1, tile: queue_head.tile, mask: queue_head.mask, set: queue_head.set};
    end else if (start_lookup) begin
      start = '{valid: 1'b1, update: 1'b0, tile: lookup_tile, mask: 8'h00, set: 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_active) begin
      stage1_q <= '0;
      stage2_q <= '0;
    end else begin
      stage1_q <= start;
      stage2_q <= stage1_q;
    end
  end

  // merge with the write made one cycle earlier
  assign read_bank = stage2_q.tile[12:11];
  assign read_word = stage2_q.tile[10:3];
  assign read_byte = stage2_q.tile[2:0];

  always_comb begin
    if (last_write_q && (last_bank_q == read_bank) && (last_word_q == read_word)) begin
      read_data = last_data_q;
    end else begin
      read_data = macro_rdata[read_bank];
    end
  end

  assign old_bits = read_data[8*read_byte +: 8];
  assign new_bits = stage2_q.set ? (old_bits | stage2_q.mask) : (old_bits & ~stage2_q.mask);

  // Write the byte back through constant selects. Yosys turns an indexed part-select on the left
  // into a select with a negative base, and Verilator gets that wrong in the netlist Yosys writes.
  always_comb begin
    new_data = read_data;
    for (int b = 0; b < 8; b++) begin
      if (read_byte == 3'(b)) begin
        new_data[8*b +: 8] = new_bits;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_active) begin
      last_write_q <= 1'b0;
      last_bank_q  <= '0;
      last_word_q  <= '0;
      last_data_q  <= '0;
    end else begin
      last_write_q <= writeback;
      last_bank_q  <= read_bank;
      last_word_q  <= read_word;
      last_data_q  <= new_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_bits <= '0;
    end else if (stage2_q.valid && !stage2_q.update) begin
      lookup_bits <= old_bits;
    end
  end

  // macro requests
  always_comb begin
    macro_ce    = '0;
    macro_we    = 1'b0;
    macro_addr  = start.tile[10:3];
    macro_wdata = new_data;
    if (clear_run) begin
      macro_ce    = 4'hF;
      macro_we    = 1'b1;
      macro_addr  = clear_addr_q;
      macro_wdata = '0;
    end else if (writeback) begin
      macro_ce[read_bank] = 1'b1;
      macro_we            = 1'b1;
      macro_addr          = read_word;
    end else if (start.valid) begin
      macro_ce[start.tile[12:11]] = 1'b1;
    end
  end

  // BIST controls registered once beside the macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_mode_q <= 1'b0;
      bist_ce_q   <= 1'b0;
      bist_we_q   <= 1'b0;
      bist_addr_q <= '0;
      bist_data_q <= 1'b0;
    end else begin
      bist_mode_q <= bist_mode;
      bist_ce_q   <= bist_ce;
      bist_we_q   <= bist_we;
      bist_addr_q <= bist_addr;
      bist_data_q <= bist_data;
    end
  end

  // bitmap banks, by tile[12:11]
  tss_sram_256x64 u_bitmap0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .ce        (macro_ce[0]),
    .we        (macro_we),
    .addr      (macro_addr),
    .wdata     (macro_wdata),
    .rdata     (macro_rdata[0]),
    .bist_mode (bist_mode_q),
    .bist_ce   (bist_ce_q),
    .bist_we   (bist_we_q),
    .bist_addr (bist_addr_q),
    .bist_data (bist_data_q),
    .bist_fail (bist_fail[0])
  );

  tss_sram_256x64 u_bitmap1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .ce        (macro_ce[1]),
    .we        (macro_we),
    .addr      (macro_addr),
    .wdata     (macro_wdata),
    .rdata     (macro_rdata[1]),
    .bist_mode (bist_mode_q),
    .bist_ce   (bist_ce_q),
    .bist_we   (bist_we_q),
    .bist_addr (bist_addr_q),
    .bist_data (bist_data_q),
    .bist_fail (bist_fail[1])
  );

  tss_sram_256x64 u_bitmap2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .ce        (macro_ce[2]),
    .we        (macro_we),
    .addr      (macro_addr),
    .wdata     (macro_wdata),
    .rdata     (macro_rdata[2]),
    .bist_mode (bist_mode_q),
    .bist_ce   (bist_ce_q),
    .bist_we   (bist_we_q),
    .bist_addr (bist_addr_q),
    .bist_data (bist_data_q),
    .bist_fail (bist_fail[2])
  );

  tss_sram_256x64 u_bitmap3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .ce        (macro_ce[3]),
    .we        (macro_we),
    .addr      (macro_addr),
    .wdata     (macro_wdata),
    .rdata     (macro_rdata[3]),
    .bist_mode (bist_mode_q),
    .bist_ce   (bist_ce_q),
    .bist_we   (bist_we_q),
    .bist_addr (bist_addr_q),
    .bist_data (bist_data_q),
    .bist_fail (bist_fail[3])
  );

  // spilled-record counters, one cycle after the write-back
  always_ff @(posedge clk) begin
    if (!rst_n || bist_active) begin
      delta_valid_q <= 1'b0;
      delta_set_q   <= 1'b0;
      delta_bits_q  <= '0;
    end else begin
      delta_valid_q <= writeback;
      delta_set_q   <= stage2_q.set;
      delta_bits_q  <= old_bits ^ new_bits;
    end
  end

  assign pix_delta = 3'(delta_bits_q[0]) + 3'(delta_bits_q[1]) + 3'(delta_bits_q[2]) + 3'(delta_bits_q[3]);
  assign scr_delta = 3'(delta_bits_q[4]) + 3'(delta_bits_q[5]) + 3'(delta_bits_q[6]) + 3'(delta_bits_q[7]);

  always_ff @(posedge clk) begin
    if (!rst_n || clear_busy_q) begin
      pix_count_q <= '0;
      scr_count_q <= '0;
    end else if (delta_valid_q) begin
      if (delta_set_q) begin
        pix_count_q <= pix_count_q + COUNT_W'(pix_delta);
        scr_count_q <= scr_count_q + COUNT_W'(scr_delta);
      end else begin
        pix_count_q <= pix_count_q - COUNT_W'(pix_delta);
        scr_count_q <= scr_count_q - COUNT_W'(scr_delta);
      end
    end
  end

  assign pix_spilled_none = pix_count_q == '0;
  assign scr_spilled_none = scr_count_q == '0;
  assign upd_busy         = (queue_count_q != '0) | stage1_q.update | stage2_q.update | delta_valid_q;

endmodule
