// Prefetch tile order queue in two 256x32 SRAMs
//
// The queue holds up to PF_DEPTH tiles, one per SRAM word, with even slots in one macro and odd
// slots in the other, so a packet of up to four tiles is written two per cycle. A packet is taken
// whole or dropped whole and counted. Reads run ahead into a two-entry head buffer, and a write
// to a macro takes its cycle before a read.
module tss_prefetch_queue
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
  output logic [1:0]            bist_fail,

  // order packets from the decoder
  input  logic                  pf_push_valid,
  input  logic [1:0]            pf_push_count,
  input  logic [4*TILE_W-1:0]   pf_push_tiles,
  output logic                  pf_push_ready,

  // queue head to the scheduler
  output logic                  pf_head_valid,
  output logic [TILE_W-1:0]     pf_head_tile,
  input  logic                  pf_head_pop,

  // dropped packets
  output logic [7:0]            cmd_pf_dropped
);

  localparam int SLOT_W  = $clog2(PF_DEPTH);
  localparam int POINT_W = SLOT_W + 1;

  // occupancy and drops
  logic [POINT_W-1:0]          occupancy_q;
  logic [2:0]                  push_tiles;
  logic                        push_take;
  logic                        push_fits;
  logic                        push_accept;
  logic                        push_drop;
`ifdef TSS_900
  logic [POINT_W-1:0]          occupancy_next;
  (* keep *) logic [POINT_W-1:0] push_sum;
  (* keep *) logic [POINT_W-1:0] push_sum_popped;
  (* keep *) logic [POINT_W-1:0] occupancy_popped;
`endif

  // staging
  logic [3:0][TILE_W-1:0]      stage_tile_q;
  logic [2:0]                  stage_left_q;
  logic [1:0]                  stage_index_q;
  logic [1:0]                  write_count;
  logic [TILE_W-1:0]           write_first;
  logic [TILE_W-1:0]           write_second;

  // pointers
  logic [POINT_W-1:0]          write_slot_q;
  logic [POINT_W-1:0]          read_slot_q;
  logic [SLOT_W-1:0]           second_slot;

  // macros
  logic [1:0]                  macro_ce;
  logic [1:0]                  macro_we;
  logic [1:0][7:0]             macro_addr;
  logic [1:0][31:0]            macro_wdata;
  logic [1:0][31:0]            macro_rdata;
  logic                        bist_mode_q;
  logic                        bist_ce_q;
  logic                        bist_we_q;
  logic [7:0]                  bist_addr_q;
  logic                        bist_data_q;

  // reads and head buffer
  logic                        read_start;
  logic                        read_macro;
  logic                        flight1_q;
  logic                        flight2_q;
  logic                        flight1_macro_q;
  logic                        flight2_macro_q;
  logic [1:0]                  buffer_count_q;
  logic [1:0][TILE_W-1:0]      buffer_q;
  logic                        buffer_pop;
  logic [1:0]                  buffer_claimed;
  logic [TILE_W-1:0]           read_tile;

  // packet acceptance
  assign push_tiles    = 3'(pf_push_count) + 3'd1;
  assign pf_push_ready = (stage_left_q == '0) & ~bist_active;
  assign push_take     = pf_push_valid & pf_push_ready;
`ifdef TSS_900
  assign push_sum      = occupancy_q + POINT_W'(push_tiles);
  assign push_fits     = push_sum <= POINT_W'(PF_DEPTH);
`else
  assign push_fits     = (occupancy_q + POINT_W'(push_tiles)) <= POINT_W'(PF_DEPTH);
`endif
  assign push_accept   = push_take & push_fits;
  assign push_drop     = push_take & ~push_fits;
  assign buffer_pop    = pf_head_pop & pf_head_valid;

`ifdef TSS_900
  // The four possible counts are formed ahead of the packet's accept and the head's pop, which
  // arrive late and only pick one of them.
  assign push_sum_popped  = occupancy_q + POINT_W'(pf_push_count);
  assign occupancy_popped = occupancy_q - 1'b1;

  always_comb begin
    case ({push_accept, buffer_pop})
      2'b11:   occupancy_next = push_sum_popped;
      2'b10:   occupancy_next = push_sum;
      2'b01:   occupancy_next = occupancy_popped;
      default: occupancy_next = occupancy_q;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_active) begin
      occupancy_q <= '0;
    end else begin
      occupancy_q <= occupancy_next;
    end
  end
`else
  always_ff @(posedge clk) begin
    if (!rst_n || bist_active) begin
      occupancy_q <= '0;
    end else begin
      occupancy_q <= occupancy_q + (push_accept ? POINT_W'(push_tiles) : '0) - POINT_W'(buffer_pop);
    end
  end
`endif

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_pf_dropped <= '0;
    end else if (push_drop && (cmd_pf_dropped != 8'hFF)) begin
      cmd_pf_dropped <= cmd_pf_dropped + 1'b1;
    end
  end

  // staging, two tiles a cycle
  assign write_count  = (stage_left_q >= 3'd2) ? 2'd2 : 2'(stage_left_q);
  assign write_first  = stage_tile_q[stage_index_q];
  assign write_second = stage_tile_q[stage_index_q + 1'b1];
  assign second_slot  = write_slot_q[SLOT_W-1:0] + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n || bist_active) begin
      stage_tile_q  <= '0;
      stage_left_q  <= '0;
      stage_index_q <= '0;
      write_slot_q  <= '0;
    end else begin
`ifdef TSS_900
      // The tiles are taken with every packet offered to the empty stage, so the fit test only
      // reaches the count registers. The tiles of a dropped packet are never written, because
      // the stage stays empty.
      if (push_take) begin
        stage_tile_q <= pf_push_tiles;
      end
      if (push_accept) begin
        stage_left_q  <= push_tiles;
        stage_index_q <= '0;
      end else if (stage_left_q != '0) begin
`else
      if (push_accept) begin
        stage_tile_q  <= pf_push_tiles;
        stage_left_q  <= push_tiles;
        stage_index_q <= '0;
      end else if (stage_left_q != '0) begin
`endif
        stage_left_q  <= stage_left_q - 3'(write_count);
        stage_index_q <= stage_index_q + write_count;
      end
      write_slot_q <= write_slot_q + POINT_W'(write_count);
    end
  end

  // head buffer reads, never into a macro written this cycle
  assign buffer_claimed = buffer_count_q + 2'(flight1_q) + 2'(flight2_q);
  assign read_macro     = read_slot_q[0];
  assign read_start     = (read_slot_q != write_slot_q) && (buffer_claimed < 2'd2)
                          && !((write_count != '0) && (write_slot_q[0] == read_macro))
                          && !((write_count == 2'd2) && (second_slot[0] == read_macro))
                          && !bist_active;

  always_comb begin
    macro_ce    = '0;
    macro_we    = '0;
    macro_addr  = '0;
    macro_wdata = '0;
    if (write_count != '0) begin
      macro_ce[write_slot_q[0]]    = 1'b1;
      macro_we[write_slot_q[0]]    = 1'b1;
      macro_addr[write_slot_q[0]]  = write_slot_q[SLOT_W-1:1];
      macro_wdata[write_slot_q[0]] = 32'(write_first);
    end
    if (write_count == 2'd2) begin
      macro_ce[second_slot[0]]    = 1'b1;
      macro_we[second_slot[0]]    = 1'b1;
      macro_addr[second_slot[0]]  = second_slot[SLOT_W-1:1];
      macro_wdata[second_slot[0]] = 32'(write_second);
    end
    if (read_start) begin
      macro_ce[read_macro]   = 1'b1;
      macro_addr[read_macro] = read_slot_q[SLOT_W-1:1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_active) begin
      read_slot_q     <= '0;
      flight1_q       <= 1'b0;
      flight2_q       <= 1'b0;
      flight1_macro_q <= 1'b0;
      flight2_macro_q <= 1'b0;
    end else begin
      if (read_start) begin
        read_slot_q <= read_slot_q + 1'b1;
      end
      flight1_q       <= read_start;
      flight2_q       <= flight1_q;
      flight1_macro_q <= read_macro;
      flight2_macro_q <= flight1_macro_q;
    end
  end

  assign read_tile = macro_rdata[flight2_macro_q][TILE_W-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n || bist_active) begin
      buffer_count_q <= '0;
      buffer_q       <= '0;
    end else begin
      buffer_count_q <= buffer_count_q + 2'(flight2_q) - 2'(buffer_pop);
      if (buffer_pop) begin
        buffer_q[0] <= buffer_q[1];
      end
      if (flight2_q) begin
        buffer_q[buffer_count_q - 2'(buffer_pop)] <= read_tile;
      end
    end
  end

  assign pf_head_valid = buffer_count_q != '0;
  assign pf_head_tile  = buffer_q[0];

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

  tss_sram_256x32 u_queue0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .ce        (macro_ce[0]),
    .we        (macro_we[0]),
    .addr      (macro_addr[0]),
    .wdata     (macro_wdata[0]),
    .rdata     (macro_rdata[0]),
    .bist_mode (bist_mode_q),
    .bist_ce   (bist_ce_q),
    .bist_we   (bist_we_q),
    .bist_addr (bist_addr_q),
    .bist_data (bist_data_q),
    .bist_fail (bist_fail[0])
  );

  tss_sram_256x32 u_queue1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .ce        (macro_ce[1]),
    .we        (macro_we[1]),
    .addr      (macro_addr[1]),
    .wdata     (macro_wdata[1]),
    .rdata     (macro_rdata[1]),
    .bist_mode (bist_mode_q),
    .bist_ce   (bist_ce_q),
    .bist_we   (bist_we_q),
    .bist_addr (bist_addr_q),
    .bist_data (bist_data_q),
    .bist_fail (bist_fail[1])
  );

endmodule
