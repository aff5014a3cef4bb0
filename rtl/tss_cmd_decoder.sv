// Command decoder, configuration registers and error status
//
// Commands enter a two-entry skid buffer, so cmd_ready comes from a register. Tile commands (OPEN,
// CLOSE, RELEASE) are handed to the scheduler from the head of the buffer, and PREFETCH packets go
// straight to the prefetch queue. CLEAR_ERROR and unknown opcodes are handled once every command
// ahead of them has been decided, and CONFIG also waits until no job is queued or in flight before
// it is applied or refused. The error status keeps the first error after a clear.
module tss_cmd_decoder
  import tss_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  bist_active,

  // command stream
  input  logic                  cmd_valid,
  output logic                  cmd_ready,
  input  logic [63:0]           cmd_data,

  // responses
  output logic                  cmd_rsp_valid,
  output logic [3:0]            cmd_rsp_opcode,
  output logic [TILE_W-1:0]     cmd_rsp_tile,
  output logic [1:0]            cmd_rsp_status,

  // sticky error status
  output logic                  cmd_err_valid,
  output logic [2:0]            cmd_err_source,
  output logic [1:0]            cmd_err_resp,
  output logic [TILE_W-1:0]     cmd_err_tile,
  output logic [2:0]            cmd_err_record,

  // tile commands to the scheduler
  output logic                  cmd_head_valid,
  output logic [3:0]            cmd_head_opcode,
  output logic [TILE_W-1:0]     cmd_head_tile,
  output logic [7:0]            cmd_head_distance,
  input  logic                  cmd_head_take,
  output logic                  decoder_empty,
  output logic                  config_waiting,
  output logic                  decoder_idle,

  // scheduler and residency state
  input  logic                  front_idle,
  input  logic                  jobs_idle,
  input  logic                  table_empty,
  input  logic                  pix_spilled_none,
  input  logic                  scr_spilled_none,
  input  logic                  clear_busy,

  // scheduler responses and errors
  input  logic                  sched_rsp_valid,
  input  logic [TILE_W-1:0]     sched_rsp_tile,
  input  logic [1:0]            sched_rsp_status,
  input  logic                  sched_err_valid,
  input  logic [2:0]            sched_err_source,
  input  logic [1:0]            sched_err_resp,
  input  logic [TILE_W-1:0]     sched_err_tile,
  input  logic [2:0]            sched_err_record,

  // prefetch order packets
  output logic                  pf_push_valid,
  output logic [1:0]            pf_push_count,
  output logic [4*TILE_W-1:0]   pf_push_tiles,
  input  logic                  pf_push_ready,

  // configuration
  output logic [ADDR_W-1:0]     pix_base,
  output logic [ADDR_W-1:0]     scr_base,
  output logic [ADDR_W-1:0]     pitch,
  output logic [3:0]            rec_size
);

  // skid buffer
  logic                  ready_q;
  logic                  main_valid_q;
  logic [63:0]           main_q;
  logic                  skid_valid_q;
  logic [63:0]           skid_q;
  logic                  accept;
  logic                  pop;
  logic                  main_free;
  logic                  main_valid_next;
  logic                  skid_valid_next;
  logic                  front_held;
  logic [1:0]            held_next;

  // head decode
  logic [3:0]            opcode;
  logic                  tile_command;
  logic                  local_go;
  logic                  prefetch_go;
  logic                  clear_go;
  logic                  config_go;
  logic                  unknown_go;

  // configuration check
  logic [3:0]            config_reg;
  logic [ADDR_W-1:0]     config_value;
  logic                  base_legal;
  logic                  pitch_legal;
  logic                  size_legal;
  logic                  config_refused;

  // errors
  logic                  local_err_valid;
  logic [2:0]            local_err_source;
  logic [TILE_W-1:0]     local_err_tile;
  logic [2:0]            local_err_record;
  logic                  err_valid_q;
  logic                  rsp_valid_q;

  // skid buffer
  assign cmd_ready = ready_q & rst_n & ~bist_active;
  assign accept    = cmd_valid & cmd_ready;
  assign main_free = ~main_valid_q | pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q      <= 1'b0;
      main_valid_q <= 1'b0;
      main_q       <= '0;
      skid_valid_q <= 1'b0;
      skid_q       <= '0;
    end else begin
      if (main_free) begin
        if (skid_valid_q) begin
          main_valid_q <= 1'b1;
          main_q       <= skid_q;
        end else begin
          main_valid_q <= accept;
          if (accept) begin
            main_q <= cmd_data;
          end
        end
      end
`ifdef TSS_900
      // The skid register takes cmd_data in every cycle that it is empty behind a full main
      // register, so cmd_valid, which arrives late from the port, only reaches the valid bits.
      // A word taken without a handshake is never marked valid.
      if (accept && !main_free) begin
        skid_valid_q <= 1'b1;
      end else if (main_free) begin
        skid_valid_q <= 1'b0;
      end
      if (main_valid_q && !skid_valid_q) begin
        skid_q <= cmd_data;
      end
`else
      if (accept && !main_free) begin
        skid_valid_q <= 1'b1;
        skid_q       <= cmd_data;
      end else if (main_free) begin
        skid_valid_q <= 1'b0;
      end
`endif
      ready_q <= (held_next < 2'd2) & ~clear_busy & ~bist_active;
    end
  end

  // A command held in the scheduler counts against the buffer, so that behind a waiting command
  // the stream can put only one more command into the block before cmd_ready falls.
  assign main_valid_next = main_free ? (skid_valid_q | accept) : 1'b1;
  assign skid_valid_next = main_free ? 1'b0 : (skid_valid_q | accept);
  assign front_held      = ~front_idle | cmd_head_take;
  assign held_next       = 2'(main_valid_next) + 2'(skid_valid_next) + 2'(front_held);

  assign decoder_empty = ~main_valid_q & ~skid_valid_q;

  // head decode
  assign opcode       = main_q[63:60];
  assign tile_command = (opcode == OP_OPEN) || (opcode == OP_CLOSE) || (opcode == OP_RELEASE);
  assign local_go     = main_valid_q & ~tile_command & front_idle;
  assign prefetch_go  = main_valid_q & (opcode == OP_PREFETCH) & pf_push_ready;
  assign clear_go     = local_go & (opcode == OP_CLEAR);
  assign config_go    = local_go & (opcode == OP_CONFIG) & jobs_idle;
  assign unknown_go   = local_go & (opcode != OP_PREFETCH) & (opcode != OP_CLEAR) & (opcode != OP_CONFIG);
  assign pop          = (main_valid_q & tile_command & cmd_head_take) | prefetch_go | clear_go | config_go | unknown_go;

  assign cmd_head_valid    = main_valid_q & tile_command;
  assign cmd_head_opcode   = opcode;
  assign cmd_head_tile     = main_q[TILE_W-1:0];
  assign cmd_head_distance = main_q[23:16];
  assign config_waiting    = main_valid_q & (opcode == OP_CONFIG);

  assign pf_push_valid = main_valid_q & (opcode == OP_PREFETCH);
  assign pf_push_count = main_q[53:52];
  assign pf_push_tiles = main_q[51:0];

  // configuration check
  assign config_reg   = main_q[59:56];
  assign config_value = main_q[ADDR_W-1:0];
  assign base_legal   = config_value[14:0] == '0;
  assign pitch_legal  = (config_value[14:0] == '0) && (config_value[39:32] == '0) && (config_value != '0);
  assign size_legal   = (config_value[39:4] == '0) && (config_value[1:0] != 2'd3) && (config_value[3:2] != 2'd3);

  always_comb begin
    case (config_reg)
      REG_PIX_BASE: config_refused = !base_legal || !pix_spilled_none;
      REG_SCR_BASE: config_refused = !base_legal || !scr_spilled_none;
      REG_PITCH:    config_refused = !pitch_legal || !pix_spilled_none || !scr_spilled_none;
      REG_REC_SIZE: config_refused = !size_legal || !pix_spilled_none || !scr_spilled_none || !table_empty;
      default:      config_refused = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_base <= PIX_BASE_RESET;
      scr_base <= SCR_BASE_RESET;
      pitch    <= PITCH_RESET;
      rec_size <= REC_SIZE_RESET;
    end else if (config_go && !config_refused) begin
      case (config_reg)
        REG_PIX_BASE: pix_base <= config_value;
        REG_SCR_BASE: scr_base <= config_value;
        REG_PITCH:    pitch    <= config_value;
        default:      rec_size <= config_value[3:0];
      endcase
    end
  end

  // responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q    <= 1'b0;
      cmd_rsp_opcode <= '0;
      cmd_rsp_tile   <= '0;
      cmd_rsp_status <= '0;
    end else begin
      rsp_valid_q <= sched_rsp_valid | config_go;
      if (config_go) begin
        cmd_rsp_opcode <= OP_CONFIG;
        cmd_rsp_tile   <= TILE_W'(config_reg);
        cmd_rsp_status <= config_refused ? RSP_REFUSED : RSP_OK;
      end else if (sched_rsp_valid) begin
        cmd_rsp_opcode <= OP_OPEN;
        cmd_rsp_tile   <= sched_rsp_tile;
        cmd_rsp_status <= sched_rsp_status;
      end
    end
  end

  assign cmd_rsp_valid = rsp_valid_q & rst_n & ~bist_active;

  // sticky error status
  assign local_err_valid  = (config_go & config_refused) | unknown_go;
  assign local_err_source = unknown_go ? ERR_PROTOCOL : ERR_CONFIG;
  assign local_err_tile   = unknown_go ? main_q[TILE_W-1:0] : '0;
  assign local_err_record = unknown_go ? 3'd0 : config_reg[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_valid_q    <= 1'b0;
      cmd_err_source <= ERR_NONE;
      cmd_err_resp   <= '0;
      cmd_err_tile   <= '0;
      cmd_err_record <= '0;
    end else if (!err_valid_q || clear_go) begin
      err_valid_q <= local_err_valid | sched_err_valid;
      if (local_err_valid) begin
        cmd_err_source <= local_err_source;
        cmd_err_resp   <= '0;
        cmd_err_tile   <= local_err_tile;
        cmd_err_record <= local_err_record;
      end else if (sched_err_valid) begin
        cmd_err_source <= sched_err_source;
        cmd_err_resp   <= sched_err_resp;
        cmd_err_tile   <= sched_err_tile;
        cmd_err_record <= sched_err_record;
      end else begin
        cmd_err_source <= ERR_NONE;
        cmd_err_resp   <= '0;
        cmd_err_tile   <= '0;
        cmd_err_record <= '0;
      end
    end
  end

  assign cmd_err_valid = err_valid_q & rst_n & ~bist_active;

  assign decoder_idle = ~main_valid_q & ~skid_valid_q & ~rsp_valid_q;

  // a CONFIG answer never meets an OPEN answer, since CONFIG needs the scheduler idle
  assert property (@(posedge clk) disable iff (!rst_n) !(config_go && sched_rsp_valid));

endmodule
