// Record address: surface base, tile row and column, bank swizzle
//
// The row offset ty * PITCH is the only product. PITCH has its low 15 bits zero, so we multiply ty by
// PITCH[31:15] as seven shifted partial products summed over two registered stages, and keep the
// result in 32 KB units. The record address is then one short three-input add above bit 15 and an
// XOR of the bank bits, done combinationally for the job register that takes it.
module tss_addr_gen
  import tss_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // configuration
  input  logic [ADDR_W-1:0]     pix_base,
  input  logic [ADDR_W-1:0]     scr_base,
  input  logic [ADDR_W-1:0]     pitch,
  input  logic [3:0]            rec_size,

  // row product ty * pitch, two cycles
  input  logic                  row_valid,
  input  logic [TILE_W-1:0]     row_tile,
  input  logic                  row_tag,
  output logic                  row_out_valid,
  output logic                  row_out_tag,
  output logic [ROW_W-1:0]      row_out,

  // fill record address
  input  logic [ROW_W-1:0]      fill_calc_row,
  input  logic [TILE_W-1:0]     fill_calc_tile,
  input  logic [2:0]            fill_calc_record,
  output logic [ADDR_W-1:0]     fill_calc_addr,
  output logic [1:0]            fill_calc_size,

  // spill record address
  input  logic [ROW_W-1:0]      spill_calc_row,
  input  logic [TILE_W-1:0]     spill_calc_tile,
  input  logic [2:0]            spill_calc_record,
  output logic [ADDR_W-1:0]     spill_calc_addr,
  output logic [1:0]            spill_calc_size
);

  localparam int HIGH_W = ADDR_W - 15;

  logic [16:0]             pitch_units;
  logic [6:0]              row_y;
  logic [6:0][ROW_W-1:0]   partial;
  logic [3:0][ROW_W-1:0]   pair_q;
  logic                    pair_valid_q;
  logic                    pair_tag_q;

  // row product
  assign pitch_units = pitch[31:15];
  assign row_y       = row_tile[12:6];

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      partial[i] = row_y[i] ? (ROW_W'(pitch_units) << i) : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid_q <= 1'b0;
      pair_tag_q   <= 1'b0;
      pair_q       <= '0;
    end else begin
      pair_valid_q <= row_valid;
      pair_tag_q   <= row_tag;
      pair_q[0]    <= partial[0] + partial[1];
      pair_q[1]    <= partial[2] + partial[3];
      pair_q[2]    <= partial[4] + partial[5];
      pair_q[3]    <= partial[6];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_out_valid <= 1'b0;
      row_out_tag   <= 1'b0;
      row_out       <= '0;
    end else begin
      row_out_valid <= pair_valid_q;
      row_out_tag   <= pair_tag_q;
      row_out       <= (pair_q[0] + pair_q[1]) + (pair_q[2] + pair_q[3]);
    end
  end

  // Record address. Bases and pitch are 32 KB aligned (the decoder refuses anything else), so
  // bits [14:0] come from the column term alone and the add starts at bit 15.
  function automatic logic [ADDR_W+1:0] record_address(
    input logic [ROW_W-1:0]  row,
    input logic [TILE_W-1:0] tile,
    input logic [2:0]        record
  );
    logic [1:0]        code;
    logic [ADDR_W-1:0] base;
    logic [19:0]       column;
    logic [HIGH_W-1:0] high;
    logic [ADDR_W-1:0] linear;
    logic [2:0]        bank;
    code   = record[2] ? rec_size[3:2] : rec_size[1:0];
    base   = record[2] ? scr_base : pix_base;
    column = 20'({tile[5:0], record[1:0]}) << (5'd10 + 5'(code));
    high   = base[ADDR_W-1:15] + HIGH_W'(row) + HIGH_W'(column[19:15]);
    linear = {high, column[14:0]};
    bank   = tile[8:6] ^ tile[5:3];
    return {code, linear ^ (ADDR_W'(bank) << 12)};
  endfunction

  assign {fill_calc_size, fill_calc_addr}   = record_address(fill_calc_row, fill_calc_tile, fill_calc_record);
  assign {spill_calc_size, spill_calc_addr} = record_address(spill_calc_row, spill_calc_tile, spill_calc_record);

endmodule
