// Fill packer: AXI read bursts to tile-buffer records.
// A job goes straight into the AXI master's AR register when it is accepted
// and holds a job slot until the tile buffer has taken the record's last beat.
// R beats arrive in Morton order and are written turn by turn (32 beats) at
// their raster position into the staging macro of the turn's parity, while the
// other macro reads the previous turn out in raster order to the tile buffer.
module tss_fill_packer
  import tss_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              bist_active,

  input  logic              fill_job_valid,
  output logic              fill_job_ready,
  input  logic [TILE_W-1:0] fill_job_tile,
  input  logic [2:0]        fill_job_record,
  input  logic [1:0]        fill_job_size,
  input  logic [ADDR_W-1:0] fill_job_addr,
  input  logic              fill_job_flag,

  output logic              fill_done_valid,
  output logic [TILE_W-1:0] fill_done_tile,
  output logic [2:0]        fill_done_record,
  output logic [1:0]        fill_done_resp,

  output logic              tb_fill_valid,
  input  logic              tb_fill_ready,
  output logic [DATA_W-1:0] tb_fill_data,
  output logic [TILE_W-1:0] tb_fill_tile,
  output logic [2:0]        tb_fill_record,
  output logic              tb_fill_last,
  output logic              tb_fill_error,

  output logic              ar_valid,
  input  logic              ar_ready,
  output logic [ADDR_W-1:0] ar_addr,
  output logic [7:0]        ar_len,

  input  logic              r_valid,
  output logic              r_ready,
  input  logic [DATA_W-1:0] r_data,
  input  logic [1:0]        r_resp,

  input  logic              bist_mode,
  input  logic              bist_ce,
  input  logic              bist_we,
  input  logic [7:0]        bist_addr,
  input  logic              bist_data,
  output logic [1:0]        bist_fail,

  output logic              fill_idle
);

  localparam int SLOTS   = 16;
  localparam int SLOT_W  = $clog2(SLOTS);
  localparam int BUFFERS = 3;
  localparam int SIDE_W  = TILE_W + 5;

  // job slots
  logic [TILE_W-1:0] slot_tile_q   [SLOTS];
  logic [2:0]        slot_record_q [SLOTS];
  logic [1:0]        slot_size_q   [SLOTS];
  logic              slot_flag_q   [SLOTS];
  logic [1:0]        slot_resp_q   [SLOTS];
  logic [SLOT_W-1:0] slot_tail_q;
  logic [SLOT_W-1:0] slot_head_q;
  logic [SLOT_W-1:0] slot_write_q;
  logic [SLOT_W-1:0] slot_read_q;
  logic [SLOT_W:0]   slot_count_q;
  logic              slot_free;
  logic              job_accept;
  logic              done_fire;

  // staging turns
  logic [1:0]        turn_full_q;
  logic              write_bank_q;
  logic [4:0]        write_beat_q;
  logic [1:0]        write_turn_q;
  logic [1:0]        write_last_turn;
  logic              write_go;
  logic              write_turn_end;
  logic              write_record_end;
  logic [1:0]        record_resp_q;
  logic [1:0]        record_resp;
  logic              read_bank_q;
  logic [4:0]        read_beat_q;
  logic [1:0]        read_turn_q;
  logic [1:0]        read_last_turn;
  logic              read_go;
  logic              read_turn_end;
  logic              read_record_end;
  logic              read_error;
  logic [SIDE_W-1:0] read_side;
  logic [5:0]        write_address;
  logic [5:0]        read_address;

  // staging macros
  logic [1:0]        stage_ce;
  logic [1:0]        stage_we;
  logic [5:0]        stage_addr [2];
  logic [DATA_W-1:0] stage_rdata [2];

  // read pipeline and output buffers
  // Side information travels with each beat: {tile, record, last, error}.
  logic              issued_valid_q;
  logic              issued_bank_q;
  logic [SIDE_W-1:0] issued_side_q;
  logic              macro_valid_q;
  logic              macro_bank_q;
  logic [SIDE_W-1:0] macro_side_q;
  logic [1:0]        in_flight_q;
  logic [DATA_W-1:0] buffer_data [BUFFERS];
  logic [SIDE_W-1:0] buffer_side_q [BUFFERS];
  logic [BUFFERS-1:0] buffer_load;
  logic [BUFFERS-1:0] buffer_clk;
  logic [1:0]        buffer_write_q;
  logic [1:0]        buffer_read_q;
  logic [1:0]        buffer_count_q;
  logic              buffer_pop;
  logic [DATA_W-1:0] macro_rdata;
  logic [DATA_W-1:0] buffer_read_data;
  logic [SIDE_W-1:0] buffer_read_side;

  // tile-buffer port register and its skid
  logic              port_valid_q;
  logic [DATA_W-1:0] port_data_q;
  logic [SIDE_W-1:0] port_side_q;
  logic              skid_valid_q;
  logic [DATA_W-1:0] skid_data_q;
  logic [SIDE_W-1:0] skid_side_q;
  logic              port_fire;
  logic              port_free;
  logic              port_load;
  logic              port_clk;
  logic              skid_clk;

  // BIST controls, registered near the macros
  logic              bist_mode_q;
  logic              bist_ce_q;
  logic              bist_we_q;
  logic [7:0]        bist_addr_q;
  logic              bist_data_q;

  // job intake
  assign slot_free      = ~slot_count_q[SLOT_W];
  assign ar_valid       = fill_job_valid & slot_free;
  assign fill_job_ready = ar_ready & slot_free;
  assign job_accept     = fill_job_valid & fill_job_ready;
  assign ar_addr        = fill_job_addr;
  assign ar_len         = {1'b0, fill_job_size[1], |fill_job_size, 5'b11111};
`ifdef TSS_900

  // tb_fill_ready comes late from the tile buffer, so the slot count is worked
  // out for both of its values and tb_fill_ready picks one at the last gate.
  // Both values are kept apart, so synthesis does not fold the choice back in.
  logic              done_offer;
  (* keep *) logic [SLOT_W:0] slot_count_held;
  (* keep *) logic [SLOT_W:0] slot_count_ready;

  assign done_offer       = tb_fill_valid & tb_fill_last;
  assign done_fire        = done_offer & tb_fill_ready;
  assign slot_count_held  = job_accept ? slot_count_q + 1'b1 : slot_count_q;
  assign slot_count_ready = !done_offer ? slot_count_held : job_accept ? slot_count_q : slot_count_q - 1'b1;
`endif

  always_ff @(posedge clk) begin
    if (job_accept) begin
      slot_tile_q[slot_tail_q]   <= fill_job_tile;
      slot_record_q[slot_tail_q] <= fill_job_record;
      slot_size_q[slot_tail_q]   <= fill_job_size;
      slot_flag_q[slot_tail_q]   <= fill_job_flag;
    end
    if (write_record_end) begin
      slot_resp_q[slot_write_q] <= record_resp;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_tail_q  <= '0;
      slot_head_q  <= '0;
      slot_count_q <= '0;
    end else begin
      if (job_accept) begin
        slot_tail_q <= slot_tail_q + 1'b1;
      end
      if (done_fire) begin
        slot_head_q <= slot_head_q + 1'b1;
      end
`ifdef TSS_900
      slot_count_q <= tb_fill_ready ? slot_count_ready : slot_count_held;
`else
      if (job_accept && !done_fire) begin
        slot_count_q <= slot_count_q + 1'b1;
      end else if (!job_accept && done_fire) begin
        slot_count_q <= slot_count_q - 1'b1;
      end
`endif
    end
  end

  assign fill_idle = slot_count_q == '0;

  // completions, once the tile buffer has the last beat
`ifndef TSS_900
  assign done_fire = port_fire & tb_fill_last;
`endif

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_done_valid  <= 1'b0;
      fill_done_tile   <= '0;
      fill_done_record <= '0;
      fill_done_resp   <= '0;
    end else begin
      fill_done_valid <= done_fire;
      if (done_fire) begin
        fill_done_tile   <= slot_tile_q[slot_head_q];
        fill_done_record <= slot_record_q[slot_head_q];
        fill_done_resp   <= slot_resp_q[slot_head_q];
      end
    end
  end

  // R beats into staging
  // The first non-OKAY response of a burst is kept for the record.
  assign r_ready          = ~turn_full_q[write_bank_q];
  assign write_go         = r_valid & r_ready;
  assign write_last_turn  = {slot_size_q[slot_write_q][1], |slot_size_q[slot_write_q]};
  assign write_turn_end   = write_go & (write_beat_q == 5'd31);
  assign write_record_end = write_turn_end & (write_turn_q == write_last_turn);
  assign record_resp      = (record_resp_q != AXI_OKAY) ? record_resp_q : r_resp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_bank_q  <= 1'b0;
      write_beat_q  <= '0;
      write_turn_q  <= '0;
      slot_write_q  <= '0;
      record_resp_q <= AXI_OKAY;
    end else if (write_go) begin
      write_beat_q  <= write_beat_q + 1'b1;
      record_resp_q <= write_record_end ? AXI_OKAY : record_resp;
      if (write_turn_end) begin
        write_bank_q <= ~write_bank_q;
        write_turn_q <= write_record_end ? 2'd0 : write_turn_q + 1'b1;
      end
      if (write_record_end) begin
        slot_write_q <= slot_write_q + 1'b1;
      end
    end
  end

  // turns out to the tile buffer
  assign read_last_turn  = {slot_size_q[slot_read_q][1], |slot_size_q[slot_read_q]};
  assign read_turn_end   = read_go & (read_beat_q == 5'd31);
  assign read_record_end = read_turn_end & (read_turn_q == read_last_turn);
  assign read_error      = slot_flag_q[slot_read_q] | (slot_resp_q[slot_read_q] != AXI_OKAY);
  assign read_side       = {slot_tile_q[slot_read_q], slot_record_q[slot_read_q], read_record_end, read_record_end & read_error};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_full_q <= '0;
      read_bank_q <= 1'b0;
      read_beat_q <= '0;
      read_turn_q <= '0;
      slot_read_q <= '0;
    end else begin
      if (write_turn_end) begin
        turn_full_q[write_bank_q] <= 1'b1;
      end
      if (read_turn_end) begin
        turn_full_q[read_bank_q] <= 1'b0;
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
  // Morton count {x2, y1, x1, y0, x0} is written at its raster place
  // {y1, y0, x2, x1, x0}, and raster order is read.
  assign write_address = {1'b0, write_beat_q[3], write_beat_q[1], write_beat_q[4], write_beat_q[2], write_beat_q[0]};
  assign read_address  = {1'b0, read_beat_q};

  // Three beats can be between the macro request and the port at full rate,
  // so a read is issued only while the output buffers can take all of them.
  assign buffer_pop = (buffer_count_q != '0) & ~skid_valid_q;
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
    .wdata     (r_data),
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
    .wdata     (r_data),
    .rdata     (stage_rdata[1]),
    .bist_mode (bist_mode_q),
    .bist_ce   (bist_ce_q),
    .bist_we   (bist_we_q),
    .bist_addr (bist_addr_q),
    .bist_data (bist_data_q),
    .bist_fail (bist_fail[1])
  );

  // read pipeline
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
    issued_side_q <= read_side;
    macro_side_q  <= issued_side_q;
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
        buffer_side_q[index] <= macro_side_q;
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
        buffer_read_side = buffer_side_q[0];
      end
      2'd1: begin
        buffer_read_data = buffer_data[1];
        buffer_read_side = buffer_side_q[1];
      end
      default: begin
        buffer_read_data = buffer_data[2];
        buffer_read_side = buffer_side_q[2];
      end
    endcase
  end

  // port register with skid
  assign tb_fill_valid = port_valid_q & rst_n & ~bist_active;
  assign port_fire     = tb_fill_valid & tb_fill_ready;
  assign port_free     = ~port_valid_q | port_fire;
  assign port_load     = port_free & (skid_valid_q | buffer_pop);

  tss_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

`ifdef TSS_900
  // tb_fill_ready joins the skid enable at its last gate.
  (* keep *) logic skid_enable_early;
  (* keep *) logic skid_load_held;

  assign skid_enable_early = ~rst_n | (buffer_pop & port_valid_q & ~tb_fill_valid);
  assign skid_load_held    = buffer_pop & port_valid_q;

`endif
  tss_clock_gate u_skid_gate (
    .clk         (clk),
`ifdef TSS_900
    .enable      (skid_enable_early | (skid_load_held & ~tb_fill_ready)),
`else
    .enable      ((buffer_pop & ~port_free) | ~rst_n),
`endif
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data_q <= skid_valid_q ? skid_data_q : buffer_read_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data_q <= buffer_read_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      port_side_q  <= '0;
      skid_side_q  <= '0;
    end else begin
      if (port_free) begin
        port_valid_q <= skid_valid_q | buffer_pop;
      end
      skid_valid_q <= (skid_valid_q | buffer_pop) & ~port_free;
      if (port_load) begin
        port_side_q <= skid_valid_q ? skid_side_q : buffer_read_side;
      end
      if (buffer_pop && !port_free) begin
        skid_side_q <= buffer_read_side;
      end
    end
  end

  assign tb_fill_data = port_data_q;
  assign {tb_fill_tile, tb_fill_record, tb_fill_last, tb_fill_error} = port_side_q;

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
