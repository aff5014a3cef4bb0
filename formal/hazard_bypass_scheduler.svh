  // compare and decision cycles of the front end, counted from its lookups
  logic compare_q;
  logic decide_q;

  always_ff @(posedge clk) begin
    if (!rst_n || bist_active) begin
      compare_q <= 1'b0;
      decide_q  <= 1'b0;
    end else begin
      compare_q <= design_lookup_valid;
      decide_q  <= compare_q;
    end
  end

  // no table write that keeps its tile lands in a compare cycle
  always_ff @(posedge clk) begin
    if (compare_q) begin
      assert (!design_wr_valid || design_wr_state == ST_FREE);
    end
  end
