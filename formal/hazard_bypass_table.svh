  // a write that keeps its tile while the compare names that tile
  logic kept_write_q;

  always_ff @(posedge clk) begin
    kept_write_q <= wr_valid && wr_state != ST_FREE && wr_tile == cmp_tile;
  end
