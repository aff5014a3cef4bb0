// One clock gate against clk, at every step of the solver
module clock_gate_check (
  input wire clk,
  input wire enable,
  input wire test_enable,
  input wire gated_clk
);

  reg started = 1'b0;
  reg clk_before;
  reg enable_before;
  reg gated_before;

  always @($global_clock) begin
    started       <= 1'b1;
    clk_before    <= clk;
    enable_before <= enable | test_enable;
    gated_before  <= gated_clk;
  end

  // high only while clk is high
  always @* begin
    assert (!gated_clk || clk);
  end

  // edges only with the edges of clk, and a pulse exactly when enabled before the rise
  always @($global_clock) begin
    if (started) begin
      if (gated_clk != gated_before) begin
        assert (clk != clk_before && gated_clk == clk);
      end
      if (clk && !clk_before) begin
        assert (gated_clk == enable_before);
      end
    end
  end

endmodule
