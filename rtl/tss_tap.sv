// IEEE 1149.1 test access port with the memory BIST data registers.
// The tck registers run on the rising edge and reset asynchronously from
// trst_n, so the TAP reaches Test-Logic-Reset with tck stopped, and tdo is
// retimed to the falling edge. MBIST_CTRL holds the BIST start level, and
// MBIST_STATUS reads the engine's levels through synchronizers beside a result
// register that loads the pass bits when done rises.
module tss_tap #(
  // Manufacturer field [11:1] is left 0 and is set at chip integration.
  parameter logic [31:0] IDCODE = 32'h0A5B_0001
) (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,

  output logic       bist_start,
  input  logic       bist_running,
  input  logic       bist_done,
  input  logic       bist_aborted,
  input  logic [9:0] bist_pass
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'h0,
    RUN_TEST_IDLE    = 4'h1,
    SELECT_DR_SCAN   = 4'h2,
    CAPTURE_DR       = 4'h3,
    SHIFT_DR         = 4'h4,
    EXIT1_DR         = 4'h5,
    PAUSE_DR         = 4'h6,
    EXIT2_DR         = 4'h7,
    UPDATE_DR        = 4'h8,
    SELECT_IR_SCAN   = 4'h9,
    CAPTURE_IR       = 4'hA,
    SHIFT_IR         = 4'hB,
    EXIT1_IR         = 4'hC,
    PAUSE_IR         = 4'hD,
    EXIT2_IR         = 4'hE,
    UPDATE_IR        = 4'hF
  } tap_state_e;

  localparam logic [3:0] INSTR_IDCODE       = 4'h2;
  localparam logic [3:0] INSTR_MBIST_CTRL   = 4'h8;
  localparam logic [3:0] INSTR_MBIST_STATUS = 4'h9;

  tap_state_e  state_q;
  tap_state_e  state_next;
  logic [3:0]  ir_shift_q;
  logic [3:0]  ir_q;
  logic [31:0] dr_shift_q;
  logic [31:0] dr_shift_next;
  logic        start_q;
  logic [9:0]  result_q;
  logic        done_seen_q;
  logic        tdo_q;
  logic [2:0]  status_stage1_q;
  logic [2:0]  status_stage2_q;

  logic        select_idcode;
`ifdef TSS_REVB
  // Base layout B reads its version field from the revision cells beside the
  // TAP, version TSS_REVB_VERSION (1 unless a metal revision sets it).
`ifndef TSS_REVB_VERSION
`define TSS_REVB_VERSION 1
`endif
  logic [3:0]  revision;

  tss_revision #(
    .VERSION (4'(`TSS_REVB_VERSION))
  ) u_revision (
    .version (revision)
  );
`endif
  logic        select_ctrl;
  logic        select_status;
  logic        running_sync;
  logic        done_sync;
  logic        aborted_sync;
  logic [12:0] status_word;
  logic        start_write;
  logic        done_rise;

  // state machine
  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift_q <= 4'b0001;
    end else if (state_q == CAPTURE_IR) begin
      ir_shift_q <= 4'b0001;
    end else if (state_q == SHIFT_IR) begin
      ir_shift_q <= {tdi, ir_shift_q[3:1]};
    end
  end

  // The new instruction takes effect on the rising edge that leaves Update-IR,
  // half a tck period after the standard's falling edge, to keep tck on one edge.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_q <= INSTR_IDCODE;
    end else if (state_q == TEST_LOGIC_RESET) begin
      ir_q <= INSTR_IDCODE;
    end else if (state_q == UPDATE_IR) begin
      ir_q <= ir_shift_q;
    end
  end

  // EXTEST (0), SAMPLE/PRELOAD (1), BYPASS (F) and unused codes select the bypass bit
  assign select_idcode = (ir_q == INSTR_IDCODE);
  assign select_ctrl   = (ir_q == INSTR_MBIST_CTRL);
  assign select_status = (ir_q == INSTR_MBIST_STATUS);

  // status from the clk domain
  // Two stages like tss_sync, but reset asynchronously with the rest of the TAP.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status_stage1_q <= 3'b000;
      status_stage2_q <= 3'b000;
    end else begin
      status_stage1_q <= {bist_aborted, bist_done, bist_running};
      status_stage2_q <= status_stage1_q;
    end
  end

  assign running_sync = status_stage2_q[0];
  assign done_sync    = status_stage2_q[1];
  assign aborted_sync = status_stage2_q[2];
  // Done is reported from the register that loads with the pass bits, so a
  // capture never shows done with the result still cleared.
  assign status_word  = {result_q, aborted_sync, done_seen_q, running_sync};

  // shared data register: 32 bits for IDCODE, 13 for status, 1 otherwise
  always_comb begin
    dr_shift_next = {tdi, dr_shift_q[31:1]};
    if (select_status) begin
      dr_shift_next[12] = tdi;
    end
    if (!select_idcode && !select_status) begin
      dr_shift_next[0] = tdi;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift_q <= 32'd0;
    end else if (state_q == CAPTURE_DR) begin
      if (select_idcode) begin
`ifdef TSS_REVB
        dr_shift_q <= {revision, IDCODE[27:0]};
`else
        dr_shift_q <= IDCODE;
`endif
      end else if (select_status) begin
        dr_shift_q <= {19'd0, status_word};
      end else if (select_ctrl) begin
        dr_shift_q <= {31'd0, start_q};
      end else begin
        dr_shift_q <= 32'd0;
      end
    end else if (state_q == SHIFT_DR) begin
      dr_shift_q <= dr_shift_next;
    end
  end

  // BIST start level
  assign start_write = (state_q == UPDATE_DR) && select_ctrl;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_q <= 1'b0;
    end else if (state_q == TEST_LOGIC_RESET) begin
      start_q <= 1'b0;
    end else if (start_write) begin
      start_q <= dr_shift_q[0];
    end
  end

  assign bist_start = start_q;

  // result register
  // bist_pass is held from before done rises until the next accepted start, so
  // it is sampled without its own synchronizer on the synchronized done edge.
  // done_seen_q resets to 0, so a done that is still high after trst_n loads
  // the result again.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_seen_q <= 1'b0;
    end else begin
      done_seen_q <= done_sync;
    end
  end

  assign done_rise = done_sync & ~done_seen_q;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      result_q <= 10'd0;
    end else if (start_write && !start_q && dr_shift_q[0]) begin
      result_q <= 10'd0;
    end else if (done_rise) begin
      result_q <= bist_pass;
    end
  end

  // tdo on the falling edge
  // tdo has no reset, because the kit has no falling-edge flop with an
  // asynchronous reset. After trst_n it reads 0 from the first falling edge of
  // tck, since the state machine is then in Test-Logic-Reset, and a tester
  // samples it only in Shift-IR and Shift-DR.
  always_ff @(negedge tck) begin
    if (state_q == SHIFT_IR) begin
      tdo_q <= ir_shift_q[0];
    end else if (state_q == SHIFT_DR) begin
      tdo_q <= dr_shift_q[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tdo = tdo_q;

endmodule
