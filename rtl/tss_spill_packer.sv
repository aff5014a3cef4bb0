// Spill packer: tile-buffer records to AXI write bursts.
// A job is accepted only when its tile-buffer request and its AW can both be
// loaded in the same cycle, so requests and addresses run ahead of the data and
// every accepted SPILL holds a job slot until its B response. Beats arrive in
// raster order and are written turn by turn (32 beats) into the staging macro
// of the turn's parity, while the other macro reads the previous turn back in
// Morton order, so each macro sees one access a cycle at full rate.
module tss_spill_packer
  import tss_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              bist_active,

  input  logic              spill_job_valid,
  output logic              spill_job_ready,
  input  logic              spill_job_op,
  input  logic [TILE_W-1:0] spill_job_tile,
  input  logic [2:0]        spill_job_record,
  input  logic [1:0]        spill_job_size,
  input  logic [ADDR_W-1:0] spill_job_addr,

  output logic              spill_done_valid,
  output logic [TILE_W-1:0] spill_done_tile,
  output logic [2:0]        spill_done_record,
  output logic [1:0]        spill_done_resp,

  output logic              drop_done_valid,
  output logic [TILE_W-1:0] drop_done_tile,

  output logic              tb_req_valid,
  input  logic              tb_req_ready,
  output logic              tb_req_op,
  output logic [TILE_W-1:0] tb_req_tile,
  output logic [2:0]        tb_req_record,
  output logic [1:0]        tb_req_size,

  input  logic              tb_spill_valid,
  output logic              tb_spill_ready,
  input  logic [DATA_W-1:0] tb_spill_data,

  output logic              aw_valid,
  input  logic              aw_ready,
  output logic [ADDR_W-1:0] aw_addr,
  output logic [7:0]        aw_len,

  output logic              w_valid,
  input  logic              w_ready,
  output logic [DATA_W-1:0] w_data,
  output logic              w_last,

  input  logic              b_valid,
  input  logic [1:0]        b_resp,

  input  logic              bist_mode,
  input  logic              bist_ce,
  input  logic              bist_we,
  input  logic [7:0]        bist_addr,
  input  logic              bist_data,
  output logic [1:0]        bist_fail,

  output logic              spill_idle
);

  localparam int SLOTS   = 16;
  localparam int SLOT_W  = $clog2(SLOTS);
  localparam int BUFFERS = 3;

  // job slots
  logic [TILE_W-1:0] slot_tile_q   [SLOTS];
  logic [2:0]        slot_record_q [SLOTS];
  logic [1:0]        slot_size_q   [SLOTS];
  logic [SLOT_W-1:0] slot_tail_q;
  logic [SLOT_W-1:0] slot_head_q;
  logic [SLOT_W-1:0] slot_read_q;
  logic [SLOT_W:0]   slot_count_q;
  logic              slot_free;

  // job intake
  logic              request_pending_q;
  logic              job_accept;
  logic              spill_accept;
  logic              request_fire;

  // beats from the tile buffer
  logic              spill_ready_q;
  logic              beat_accept;
  logic              beat_valid_q;
  logic              beat_valid_next;
  logic [DATA_W-1:0] beat_data_q;
  logic              beat_clk;

  // staging turns
  logic [1:0]        turn_full_q;
  logic [1:0]        turn_full_next;
  logic              write_bank_q;
  logic              write_bank_next;
  logic [4:0]        write_beat_q;
  logic              write_go;
  logic              write_turn_end;
  logic              read_bank_q;
  logic [4:0]        read_beat_q;
  logic [1:0]        read_turn_q;
  logic [1:0]        read_last_turn;
  logic              read_go;
  logic              read_turn_end;
  logic              read_record_end;
  logic [5:0]        write_address;
  logic [5:0]        read_address;

  // staging macros
  logic [1:0]        stage_ce;
  logic [1:0]        stage_we;
  logic [5:0]        stage_addr [2];
  logic [DATA_W-1:0] stage_rdata [2];

  // read pipeline and output buffers
  logic              issued_valid_q;
  logic              issued_bank_q;
  logic              issued_last_q;
  logic              macro_valid_q;
  logic              macro_bank_q;
  logic              macro_last_q;
  logic [1:0]        in_flight_q;
  logic [DATA_W-1:0] buffer_data [BUFFERS];
  logic [BUFFERS-1:0] buffer_last_q;
  logic [BUFFERS-1:0] buffer_load;
  logic [BUFFERS-1:0] buffer_clk;
  logic [1:0]        buffer_write_q;
  logic [1:0]        buffer_read_q;
  logic [1:0]        buffer_count_q;
  logic              buffer_pop;
  logic [DATA_W-1:0] macro_rdata;
  logic [DATA_W-1:0] buffer_read_data;
  logic              buffer_read_last;

  // BIST controls, registered near the macros
  logic              bist_mode_q;
  logic              bist_ce_q;
  logic              bist_we_q;
  logic [7:0]        bist_addr_q;
  logic              bist_data_q;

  // job intake
  assign slot_free       = ~slot_count_q[SLOT_W];
  assign aw_valid        = spill_job_valid & ~spill_job_op & ~request_pending_q & slot_free;
  assign spill_job_ready = ~request_pending_q & (spill_job_op | (aw_ready & slot_free));
  assign job_accept      = spill_job_valid & spill_job_ready;
  assign spill_accept    = job_accept & ~spill_job_op;
  assign aw_addr         = spill_job_addr;
  assign aw_len          = {1'b0, spill_job_size[1], |spill_job_size, 5'b11111};

  // tile-buffer request register
  assign tb_req_valid = request_pending_q & rst_n & ~bist_active;
  assign request_fire = tb_req_valid & tb_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_pending_q <= 1'b0;
      tb_req_op         <= 1'b0;
      tb_req_tile       <= '0;
      tb_req_record     <= '0;
      tb_req_size       <= '0;
    end else if (job_accept) begin
      request_pending_q <= 1'b1;
      tb_req_op         <= spill_job_op;
      tb_req_tile       <= spill_job_tile;
      tb_req_record     <= spill_job_op ? 3'd0 : spill_job_record;
      tb_req_size       <= spill_job_op ? 2'd0 : spill_job_size;
    end else if (request_fire) begin
      request_pending_q <= 1'b0;
    end
  end

  // DROP handshake, for the scheduler
  // The request register loads a new job only while it is empty, so the tile of a DROP still
  // stands in it in the cycle after the handshake.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_done_valid <= 1'b0;
    end else begin
      drop_done_valid <= request_fire & tb_req_op;
    end
  end

  assign drop_done_tile = tb_req_tile;

  // job slots, freed in order by B
  always_ff @(posedge clk) begin
    if (spill_accept) begin
      slot_tile_q[slot_tail_q]   <= spill_job_tile;
      slot_record_q[slot_tail_q] <= spill_job_record;
      slot_size_q[slot_tail_q]   <= spill_job_size;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_tail_q  <= '0;
      slot_head_q  <= '0;
      slot_count_q <= '0;
    end else begin
      if (spill_accept) begin
        slot_tail_q <= slot_tail_q + 1'b1;
      end
      if (b_valid) begin
        slot_head_q <= slot_head_q + 1'b1;
      end
      if (spill_accept && !b_valid) begin
        slot_count_q <= slot_count_q + 1'b1;
      end else if (!spill_accept && b_valid) begin
        slot_count_q <= slot_count_q - 1'b1;
      end
    end
  end

  // completions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_done_valid  <= 1'b0;
      spill_done_tile   <= '0;
      spill_done_record <= '0;
      spill_done_resp   <= '0;
    end else begin
      spill_done_valid <= b_valid;
      if (b_valid) begin
        spill_done_tile   <= slot_tile_q[slot_head_q];
        spill_done_record <= slot_record_q[slot_head_q];
        spill_done_resp   <= b_resp;
      end
    end
  end

  assign spill_idle = (slot_count_q == '0) & ~request_pending_q;

  // beat register at the port
  // Ready is set one cycle ahead only if the beat it admits can be written
  // next cycle, so the port needs no skid register.
  assign tb_spill_ready  = spill_ready_q & rst_n & ~bist_active;
  assign beat_accept     = tb_spill_valid & tb_spill_ready;
  assign write_go        = beat_valid_q & ~turn_full_q[write_bank_q];
  assign write_turn_end  = write_go & (write_beat_q == 5'd31);
  assign beat_valid_next = beat_accept | (beat_valid_q & ~write_go);
  assign write_bank_next = write_bank_q ^ write_turn_end;

  tss_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_accept | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data_q <= tb_spill_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q  <= 1'b0;
      spill_ready_q <= 1'b1;
    end else begin
      beat_valid_q  <= beat_valid_next;
      spill_ready_q <= ~beat_valid_next | ~turn_full_next[write_bank_next];
    end
  end

  // turn bookkeeping
  assign read_last_turn  = {slot_size_q[slot_read_q][1], |slot_size_q[slot_read_q]};
  assign read_turn_end   = read_go & (read_beat_q == 5'd31);
  assign read_record_end = read_turn_end & (read_turn_q == read_last_turn);

  always_comb begin
    turn_full_next = turn_full_q;
    if (write_turn_end) begin
      turn_full_next[write_bank_q] = 1'b1;
    end
    if (read_turn_end) begin
      turn_full_next[read_bank_q] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_full_q  <= '0;
      write_bank_q <= 1'b0;
      write_beat_q <= '0;
      read_bank_q  <= 1'b0;
      read_beat_q  <= '0;
      read_turn_q  <= '0;
      slot_read_q  <= '0;
    end else begin
      turn_full_q  <= turn_full_next;
      write_bank_q <= write_bank_next;
      if (write_go) begin
        write_beat_q <= write_beat_q + 1'b1;
      end
      if (read_go) begin
        read_beat_q <= read_beat_q + 1'b1;
      end
      if (read_turn_end) begin
        read_bank_q <= ~read_bank_q;
        read_turn_q <= read_record_end ? 2'd0 : read_turn_q + 1'b1;
      end
      if (read_record_end) begin
        slot_read_q <= slot_read_q + 1'b1;
      end
    end
  end

  // staging access
  // Each macro holds one turn, so address bit 5 stays 0 outside BIST.
  // Raster order is written, Morton order {x2, y1, x1, y0, x0} is read, so the
  // read address is the Morton count with its bits moved to raster places.
  assign write_address = {1'b0, write_beat_q};
  assign read_address  = {1'b0, read_beat_q[3], read_beat_q[1], read_beat_q[4], read_beat_q[2], read_beat_q[0]};

  // Three beats can be between the macro request and the W channel at full
  // rate, so a read is issued only while the output buffers can take all of them.
  assign buffer_pop = (buffer_count_q != '0) & w_ready;
  assign read_go    = turn_full_q[read_bank_q] & ((in_flight_q != 2'd3) | buffer_pop);

  for (genvar bank = 0; bank < 2; bank++) begin : g_stage
    assign stage_ce[bank]   = (write_go & (write_bank_q == 1'(bank))) | (read_go & (read_bank_q == 1'(bank)));
    assign stage_we[bank]   = write_go & (write_bank_q == 1'(bank));
    assign stage_addr[bank] = turn_full_q[bank] ? read_address : write_address;
  end

  tss_sram_64x256 u_stage0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .ce        (stage_ce[0]),
    .we        (stage_we[0]),
    .addr      (stage_addr[0]),
    .wdata     (beat_data_q),
    .rdata     (stage_rdata[0]),
    .bist_mode (bist_mode_q),
    .bist_ce   (bist_ce_q),
    .bist_we   (bist_we_q),
    .bist_addr (bist_addr_q),
    .bist_data (bist_data_q),
    .bist_fail (bist_fail[0])
  );

  tss_sram_64x256 u_stage1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .ce        (stage_ce[1]),
    .we        (stage_we[1]),
    .addr      (stage_addr[1]),
    .wdata     (beat_data_q),
    .rdata     (stage_rdata[1]),
    .bist_mode (bist_mode_q),
    .bist_ce   (bist_ce_q),
    .bist_we   (bist_we_q),
    .bist_addr (bist_addr_q),
    .bist_data (bist_data_q),
    .bist_fail (bist_fail[1])
  );

  // read pipeline: request in the wrapper, then data on the macro pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_valid_q <= 1'b0;
      macro_valid_q  <= 1'b0;
      in_flight_q    <= '0;
    end else begin
      issued_valid_q <= read_go;
      macro_valid_q  <= issued_valid_q;
      in_flight_q    <= in_flight_q + 2'(read_go) - 2'(buffer_pop);
    end
  end

  // The bank selects are reset, so that no output is unknown after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_bank_q <= 1'b0;
      macro_bank_q  <= 1'b0;
    end else begin
      issued_bank_q <= read_bank_q;
      macro_bank_q  <= issued_bank_q;
    end
  end

  always_ff @(posedge clk) begin
    issued_last_q <= read_record_end;
    macro_last_q  <= issued_last_q;
  end

  // output buffers
  assign macro_rdata = macro_bank_q ? stage_rdata[1] : stage_rdata[0];

  for (genvar index = 0; index < BUFFERS; index++) begin : g_buffer
    assign buffer_load[index] = macro_valid_q & (buffer_write_q == 2'(index));

    tss_clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (buffer_load[index] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk[index])
    );

    logic [DATA_W-1:0] data_q;

    always_ff @(posedge buffer_clk[index]) begin
      data_q <= macro_rdata;
    end

    assign buffer_data[index] = data_q;

    always_ff @(posedge clk) begin
      if (buffer_load[index]) begin
        buffer_last_q[index] <= macro_last_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write_q <= '0;
      buffer_read_q  <= '0;
      buffer_count_q <= '0;
    end else begin
      if (macro_valid_q) begin
        buffer_write_q <= (buffer_write_q == 2'd2) ? 2'd0 : buffer_write_q + 1'b1;
      end
      if (buffer_pop) begin
        buffer_read_q <= (buffer_read_q == 2'd2) ? 2'd0 : buffer_read_q + 1'b1;
      end
      buffer_count_q <= buffer_count_q + 2'(macro_valid_q) - 2'(buffer_pop);
    end
  end

  // The read pointer counts 0 to 2, and the unused code reads buffer 2.
  always_comb begin
    case (buffer_read_q)
      2'd0: begin
        buffer_read_data = buffer_data[0];
        buffer_read_last = buffer_last_q[0];
      end
      2'd1: begin
        buffer_read_data = buffer_data[1];
        buffer_read_last = buffer_last_q[1];
      end
      default: begin
        buffer_read_data = buffer_data[2];
        buffer_read_last = buffer_last_q[2];
      end
    endcase
  end

  assign w_valid = buffer_count_q != '0;
  assign w_data  = buffer_read_data;
  assign w_last  = buffer_read_last;

  // BIST controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_mode_q <= 1'b0;
      bist_ce_q   <= 1'b0;
      bist_we_q   <= 1'b0;
    end else begin
      bist_mode_q <= bist_mode;
      bist_ce_q   <= bist_ce;
      bist_we_q   <= bist_we;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
  end

endmodule
