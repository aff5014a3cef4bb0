// Record address: surface base, tile row and column, bank swizzle
//
// The row offset ty * PITCH[31:15], in 32 KB units, is the only product. We take ty in four radix-4
// digits, each picking 0, 1, 2 or 3 times the pitch, and sum them over three registered cycles. The
// record address is a three-input add above bit 15 and an XOR of the bank bits, from operands that
// are registered here a cycle after the caller presents them.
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

  // row product ty * pitch, three cycles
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

  localparam int HIGH_W  = ADDR_W - 15;
  localparam int LOW_W   = 12;
  localparam int UPPER_W = HIGH_W - LOW_W;

  typedef struct packed {
    logic [HIGH_W-1:0] base;
    logic [ROW_W-1:0]  row;
    logic [9:0]        column;
    logic [1:0]        code;
    logic [2:0]        bank;
  } operands_t;

  logic                    request_valid_q;
  logic                    request_tag_q;
  logic [6:0]              request_y_q;
  logic [18:0]             pitch_units;
  logic [18:0]             pitch_triple_q;
  logic [3:0][18:0]        multiple;
  logic                    pair_valid_q;
  logic                    pair_tag_q;
`ifdef TSS_900
  logic [ROW_W-1:0]        digit_sum_q;
  logic [ROW_W-1:4]        digit_carry_q;
  logic [3:0][ROW_W-1:0]   digit_term;
  logic [ROW_W-1:0]        partial_sum;
  logic [ROW_W-1:0]        partial_carry;
  logic [ROW_W-1:0]        digit_sum;
  logic [ROW_W-1:0]        digit_carry;
`else
  logic [1:0][ROW_W-1:0]   pair_sum_q;
`endif
  logic [10:0]             row_low;
  logic [9:0]              row_upper;
  operands_t               fill_operands_q;
  operands_t               spill_operands_q;

  // Upper half plus the carry of the lower half (0, 1 or 2). It is written as AND prefixes so that
  // synthesis cannot fold it back into one long ripple adder, which it builds while the clock is
  // relaxed and which then misses the cycle after placement.
  function automatic logic [UPPER_W-1:0] add_carry(input logic [UPPER_W-1:0] value, input logic [1:0] carry);
    logic [UPPER_W-1:0] below;
    logic [UPPER_W-1:0] plus_one;
    logic [UPPER_W-1:0] plus_two;
    for (int i = 0; i < UPPER_W; i++) begin
      below       = (UPPER_W'(1) << i) - 1'b1;
      plus_one[i] = value[i] ^ (&(value | ~below));
      plus_two[i] = value[i] ^ ((i > 0) && (&(value | ~(below & ~UPPER_W'(1)))));
    end
    case (carry)
      2'd0:    return value;
      2'd1:    return plus_one;
      default: return plus_two;
    endcase
  endfunction

  // request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
      request_tag_q   <= 1'b0;
      request_y_q     <= '0;
    end else begin
      request_valid_q <= row_valid;
      request_tag_q   <= row_tag;
      request_y_q     <= row_tile[12:6];
    end
  end

  // digit multiples
  // The triple follows PITCH a cycle late. PITCH changes only while no command or job is in
  // flight, so no request can see the old triple.
  assign pitch_units = 19'(pitch[31:15]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pitch_triple_q <= '0;
    end else begin
      pitch_triple_q <= pitch_units + (pitch_units << 1);
    end
  end

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      case (2'(request_y_q >> (2 * d)))
        2'd0:    multiple[d] = '0;
        2'd1:    multiple[d] = pitch_units;
        2'd2:    multiple[d] = pitch_units << 1;
        default: multiple[d] = pitch_triple_q;
      endcase
    end
  end

`ifdef TSS_900
  // carry-save digit sum
  // Two rows of full adders reduce the four shifted multiples to a sum word and a carry word, so
  // this cycle holds the digit select and two adder delays rather than a 20-bit ripple. The carry
  // word is zero below bit 4 and gets no register there.
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      digit_term[d] = ROW_W'(multiple[d]) << (2 * d);
    end
  end

  assign partial_sum   = digit_term[0] ^ digit_term[1] ^ digit_term[2];
  assign partial_carry = ((digit_term[0] & digit_term[1]) | (digit_term[0] & digit_term[2])
                          | (digit_term[1] & digit_term[2])) << 1;
  assign digit_sum     = partial_sum ^ partial_carry ^ digit_term[3];
  assign digit_carry   = ((partial_sum & partial_carry) | (partial_sum & digit_term[3])
                          | (partial_carry & digit_term[3])) << 1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid_q  <= 1'b0;
      pair_tag_q    <= 1'b0;
      digit_sum_q   <= '0;
      digit_carry_q <= '0;
    end else begin
      pair_valid_q  <= request_valid_q;
      pair_tag_q    <= request_tag_q;
      digit_sum_q   <= digit_sum;
      digit_carry_q <= digit_carry[ROW_W-1:4];
    end
  end

  // row offset, split like the record address
  assign row_low   = {1'b0, digit_sum_q[13:4]} + {1'b0, digit_carry_q[13:4]};
  assign row_upper = digit_sum_q[23:14] + digit_carry_q[23:14];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_out_valid <= 1'b0;
      row_out_tag   <= 1'b0;
      row_out       <= '0;
    end else begin
      row_out_valid <= pair_valid_q;
      row_out_tag   <= pair_tag_q;
      row_out       <= {10'(add_carry(UPPER_W'(row_upper), {1'b0, row_low[10]})), row_low[9:0],
                        digit_sum_q[3:0]};
    end
  end
`else
  // digit pairs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid_q <= 1'b0;
      pair_tag_q   <= 1'b0;
      pair_sum_q   <= '0;
    end else begin
      pair_valid_q  <= request_valid_q;
      pair_tag_q    <= request_tag_q;
      pair_sum_q[0] <= ROW_W'(multiple[0]) + (ROW_W'(multiple[1]) << 2);
      pair_sum_q[1] <= ROW_W'(multiple[2]) + (ROW_W'(multiple[3]) << 2);
    end
  end

  // row offset, split like the record address
  assign row_low   = {1'b0, pair_sum_q[0][13:4]} + {1'b0, pair_sum_q[1][9:0]};
  assign row_upper = pair_sum_q[0][23:14] + pair_sum_q[1][19:10];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_out_valid <= 1'b0;
      row_out_tag   <= 1'b0;
      row_out       <= '0;
    end else begin
      row_out_valid <= pair_valid_q;
      row_out_tag   <= pair_tag_q;
      row_out       <= {10'(add_carry(UPPER_W'(row_upper), {1'b0, row_low[10]})), row_low[9:0],
                        pair_sum_q[0][3:0]};
    end
  end
`endif

  // Record address. Bases and pitch are 32 KB aligned (the decoder refuses anything else), so
  // bits [14:0] come from the column term alone and the add starts at bit 15. The surface, size
  // and column are chosen from the caller's next values and registered, so the add starts from
  // flops and the caller's decision never reaches it.
  function automatic operands_t record_operands(
    input logic [ROW_W-1:0]  row,
    input logic [TILE_W-1:0] tile,
    input logic [2:0]        record
  );
    logic [1:0]        code;
    logic [ADDR_W-1:0] base;
    logic [19:0]       column;
    code   = record[2] ? rec_size[3:2] : rec_size[1:0];
    base   = record[2] ? scr_base : pix_base;
    column = 20'({tile[5:0], record[1:0]}) << (5'd10 + 5'(code));
    return '{base: base[ADDR_W-1:15], row: row, column: column[19:10], code: code, bank: tile[8:6] ^ tile[5:3]};
  endfunction

  // The add is split at bit 27 and the halves run side by side.
  function automatic logic [ADDR_W+1:0] record_address(input operands_t operands);
    logic [LOW_W+1:0]   low;
    logic [UPPER_W-1:0] upper;
    logic [ADDR_W-1:0]  linear;
    low    = (LOW_W+2)'(operands.base[LOW_W-1:0]) + (LOW_W+2)'(operands.row[LOW_W-1:0])
             + (LOW_W+2)'(operands.column[9:5]);
    upper  = operands.base[HIGH_W-1:LOW_W] + UPPER_W'(operands.row[ROW_W-1:LOW_W]);
    linear = {add_carry(upper, low[LOW_W+1:LOW_W]), low[LOW_W-1:0], operands.column[4:0], 10'd0};
    return {operands.code, linear ^ (ADDR_W'(operands.bank) << 12)};
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_operands_q  <= '0;
      spill_operands_q <= '0;
    end else begin
      fill_operands_q  <= record_operands(fill_calc_row, fill_calc_tile, fill_calc_record);
      spill_operands_q <= record_operands(spill_calc_row, spill_calc_tile, spill_calc_record);
    end
  end

  assign {fill_calc_size, fill_calc_addr}   = record_address(fill_operands_q);
  assign {spill_calc_size, spill_calc_addr} = record_address(spill_operands_q);

endmodule
