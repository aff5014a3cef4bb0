// Reset synchronizer: asynchronous assert, release on the second clk edge
module tss_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
`ifdef TSS_900
  output logic rst_n_port,
`endif
  output logic rst_n_sync
);

  logic stage1_q;
  logic stage2_q;

  // These two flops are the only asynchronous reset in the clk domain.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // In shift and capture the reset comes straight from the pin, so the tester controls it.
  // The select is built from kit cells because synthesis maps a plain mux with a
  // consensus term (rst_n & stage2_q) that lets the pin reach every register in
  // functional mode, where only these two flops may see it.
  logic functional;

  INVx1_ASAP7_75t_R u_mode_inv (
    .A (test_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_R u_select (
    .A1 (test_mode),
    .A2 (rst_n),
    .B1 (functional),
    .B2 (stage2_q),
    .Y  (rst_n_sync)
  );
`ifdef TSS_900

  // A second select drives only the valid and ready gating at the ports, so
  // those outputs do not wait on the buffer tree of the register resets. It
  // must stay a separate cell, with the same inputs as u_select.
  AO22x1_ASAP7_75t_R u_port_select (
    .A1 (test_mode),
    .A2 (rst_n),
    .B1 (functional),
    .B2 (stage2_q),
    .Y  (rst_n_port)
  );
`endif

endmodule
