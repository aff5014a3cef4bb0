// Prefetch queue SRAM wrapper, 256 words of 32 bits
module tss_sram_256x32 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [31:0]  wdata,
  output logic [31:0]  rdata,
  input  logic         bist_mode,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  output logic         bist_fail
);

  logic         ce_next;
  logic         we_next;
  logic [7:0]   addr_next;
  logic [31:0]  wdata_next;
  logic         check_next;

  logic         ce_q;
  logic         we_q;
  logic [7:0]   addr_q;
  logic [31:0]  wdata_q;
  logic         check_q;
  logic         expect_q;
  logic         check_read_q;
  logic         expect_read_q;
  logic         mismatch;

  // BIST select ahead of the input registers
  assign ce_next    = bist_mode ? bist_ce : ce;
  assign we_next    = bist_mode ? bist_we : we;
  assign addr_next  = bist_mode ? bist_addr : addr;
  assign wdata_next = bist_mode ? {32{bist_data}} : wdata;
  assign check_next = bist_mode & bist_ce & ~bist_we;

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
  fakeram7_256x32 u_macro (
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
