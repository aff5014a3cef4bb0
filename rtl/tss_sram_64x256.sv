// Staging SRAM wrapper, 64 words of 256 bits
module tss_sram_64x256 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,
  input  logic         bist_mode,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  output logic         bist_fail
);

  logic         bist_in_range;
  logic         ce_next;
  logic         we_next;
  logic [5:0]   addr_next;
  logic [255:0] wdata_next;
  logic         check_next;

  logic         ce_q;
  logic         we_q;
  logic [5:0]   addr_q;
  logic [255:0] wdata_q;
  logic         check_q;
  logic         expect_q;
  logic         check_read_q;
  logic         expect_read_q;
  logic         mismatch;

  // BIST select ahead of the input registers
  // The March sequence runs over 256 words, so requests above word 63 are dropped here.
  assign bist_in_range = (bist_addr[7:6] == 2'b00);
  assign ce_next       = bist_mode ? (bist_ce & bist_in_range) : ce;
  assign we_next       = bist_mode ? bist_we : we;
  assign addr_next     = bist_mode ? bist_addr[5:0] : addr;
  assign wdata_next    = bist_mode ? {256{bist_data}} : wdata;
  assign check_next    = bist_mode & bist_ce & ~bist_we & bist_in_range;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q    <= 1'b0;
      check_q <= 1'b0;
    end else begin
      ce_q    <= ce_next;
      check_q <= check_next;
    end
  end

  always_ff @(posedge clk) begin
    we_q     <= we_next;
    addr_q   <= addr_next;
    wdata_q  <= wdata_next;
    expect_q <= bist_data;
  end

  // macro, clock never gated
  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (ce_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (rdata)
  );

  // read check, one cycle behind the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_read_q <= 1'b0;
    end else begin
      check_read_q <= check_q;
    end
  end

  always_ff @(posedge clk) begin
    expect_read_q <= expect_q;
  end

  assign mismatch = expect_read_q ? ~(&rdata) : (|rdata);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else begin
      bist_fail <= check_read_q & mismatch;
    end
  end

endmodule
