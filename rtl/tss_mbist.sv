// March C- engine for the ten macros, started from the TAP.
// A rising edge of the synchronized start level closes the command stream, and
// three cycles later begins a run if the core and datapath are idle, or is
// refused. One operation per cycle is broadcast to every wrapper over 256 words,
// and each wrapper's fail bit clears its macro's pass bit. done is set after the
// last read has been compared.
module tss_mbist (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       bist_start,
  input  logic       core_idle,
  input  logic       datapath_idle,
  input  logic       front_idle,
  input  logic       decoder_idle,
  output logic       bist_claim,

  output logic       bist_active,
  output logic       bist_mode,
  output logic       bist_ce,
  output logic       bist_we,
  output logic [7:0] bist_addr,
  output logic       bist_data,
  input  logic [9:0] bist_fail,

  output logic       bist_running,
  output logic       bist_done,
  output logic       bist_aborted,
  output logic [9:0] bist_pass
);

  // From an operation leaving this block to its compare arriving back: the
  // unit's broadcast register, the wrapper's input register, the macro read
  // and the wrapper's compare register.
  localparam logic [2:0] DRAIN_CYCLES = 3'd4;

  localparam logic [2:0] ELEMENT_LAST = 3'd5;

  logic       start_sync;
  logic [1:0] settled_q;
  logic       start_seen_q;
  logic       start_rise;
  logic       idle_q;
  logic [2:0] claim_q;
  logic       idle_now;
  logic       accept;
  logic       refuse;

  logic       active_q;
  logic [2:0] element_q;
  logic       phase_q;
  logic [7:0] addr_q;
  logic       ce_q;
  logic       we_q;
  logic       data_q;
  logic [2:0] drain_q;
  logic       done_q;
  logic       aborted_q;
  logic [9:0] pass_q;

  logic       two_ops;
  logic       descending;
  logic       last_addr;
  logic       last_op;
  logic       run_end;
  logic       finish;
  logic [2:0] element_next;
  logic       phase_next;
  logic [7:0] addr_next;
  logic       we_next;
  logic       data_next;

  // start request
  tss_sync #(
    .WIDTH (1)
  ) u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_start),
    .q     (start_sync)
  );

  // The synchronizer reads 0 for two cycles after reset even while start is
  // held high, so the detector keeps "seen high" until those cycles have passed.
  // Otherwise rst_n alone would start a new run.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settled_q <= 2'b00;
    end else begin
      settled_q <= {settled_q[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_seen_q <= 1'b1;
    end else if (settled_q[1]) begin
      start_seen_q <= start_sync;
    end
  end

  assign start_rise = settled_q[1] & start_sync & ~start_seen_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= core_idle & datapath_idle;
    end
  end

  // A start edge closes the command stream for three cycles before it is decided,
  // so that idle_q, two registers behind the scheduler, has seen the last command
  // taken. The decoder and the front end are also read as they stand, so a command,
  // an answer or a prefetch still in them refuses the start. A start during a run
  // is ignored.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_q <= 3'b000;
    end else begin
      claim_q <= {claim_q[1:0], start_rise & ~active_q};
    end
  end

  assign bist_claim = start_rise | (|claim_q);
  assign idle_now   = idle_q & front_idle & decoder_idle;
  assign accept     = claim_q[2] & idle_now;
  assign refuse     = claim_q[2] & ~idle_now;

  // March C- sequence
  // element 0 up (w0), 1 up (r0,w1), 2 up (r1,w0), 3 down (r0,w1),
  // 4 down (r1,w0), 5 up (r0)
  assign two_ops    = (element_q != 3'd0) && (element_q != ELEMENT_LAST);
  assign descending = (element_q == 3'd3) || (element_q == 3'd4);
  assign last_addr  = descending ? (addr_q == 8'h00) : (addr_q == 8'hFF);
  assign last_op    = ~two_ops | phase_q;
  assign run_end    = last_op & last_addr & (element_q == ELEMENT_LAST);

  always_comb begin
    element_next = element_q;
    phase_next   = 1'b0;
    addr_next    = addr_q;
    if (!last_op) begin
      phase_next = 1'b1;
    end else if (!last_addr) begin
      addr_next = descending ? (addr_q - 8'd1) : (addr_q + 8'd1);
    end else begin
      element_next = element_q + 3'd1;
      addr_next    = ((element_next == 3'd3) || (element_next == 3'd4)) ? 8'hFF : 8'h00;
    end
  end

  // operation of the next state: reads come first in a two-operation element
  always_comb begin
    if (element_next == 3'd0) begin
      we_next   = 1'b1;
      data_next = 1'b0;
    end else if (element_next == ELEMENT_LAST) begin
      we_next   = 1'b0;
      data_next = 1'b0;
    end else if (!phase_next) begin
      we_next   = 1'b0;
      data_next = (element_next == 3'd2) || (element_next == 3'd4);
    end else begin
      we_next   = 1'b1;
      data_next = (element_next == 3'd1) || (element_next == 3'd3);
    end
  end

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      ce_q     <= 1'b0;
    end else if (accept) begin
      active_q <= 1'b1;
      ce_q     <= 1'b1;
    end else if (finish) begin
      active_q <= 1'b0;
    end else if (ce_q && run_end) begin
      ce_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      element_q <= 3'd0;
      phase_q   <= 1'b0;
      addr_q    <= 8'h00;
      we_q      <= 1'b1;
      data_q    <= 1'b0;
    end else if (ce_q) begin
      element_q <= element_next;
      phase_q   <= phase_next;
      addr_q    <= addr_next;
      we_q      <= we_next;
      data_q    <= data_next;
    end
  end

  // wait for the last compare
  always_ff @(posedge clk) begin
    if (ce_q) begin
      drain_q <= DRAIN_CYCLES;
    end else if (drain_q != 3'd0) begin
      drain_q <= drain_q - 3'd1;
    end
  end

  assign finish = active_q & ~ce_q & (drain_q == 3'd1);

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q    <= 1'b0;
      aborted_q <= 1'b1;
    end else if (accept) begin
      done_q    <= 1'b0;
      aborted_q <= 1'b0;
    end else if (refuse) begin
      done_q    <= 1'b0;
      aborted_q <= 1'b1;
    end else if (finish) begin
      done_q <= 1'b1;
    end
  end

  // The pass bits have no reset. An accepted start sets them all and each
  // wrapper's fail bit clears its own, so they hold still from the end of a run
  // to the next start. rst_n just after done must not change them, because the
  // TAP may already have seen done and still be about to load them.
  always_ff @(posedge clk) begin
    if (accept) begin
      pass_q <= 10'h3FF;
    end else if (active_q) begin
      pass_q <= pass_q & ~bist_fail;
    end
  end

  assign bist_active  = active_q;
  assign bist_mode    = active_q;
  assign bist_ce      = ce_q;
  assign bist_we      = we_q;
  assign bist_addr    = addr_q;
  assign bist_data    = data_q;
  assign bist_running = active_q;
  assign bist_done    = done_q;
  assign bist_aborted = aborted_q;
  assign bist_pass    = pass_q;

endmodule
