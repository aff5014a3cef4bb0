// Spill and fill scheduling from commands, hazards and bitmap reads
//
// A front end takes one tile command (or one prefetch queue head) at a time through a fixed
// pipeline: lookup and row product, hazard compare, decision, bitmap bits, first fill job. A command
// that must wait stays in the front end and is replayed from its first cycle, except a demand OPEN
// short of credits, which is parked in the demand issuer so that the stream goes on, and a RELEASE
// holds the front end until its DROP has been taken. Spill jobs come from one issuer that walks a
// launched victim's records, fill jobs from a demand and a prefetch issuer, and every job is tracked
// in order until its completion updates the bitmap and, for the last record of a tile, settles the
// tile's hazard entry. Completions, settles and front-end decisions share one commit slot per
// cycle, so the hazard table sees at most one write per cycle.
module tss_scheduler
  import tss_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      bist_active,

  // tile buffer: eviction requests and fill credits
  input  logic                      tb_evict_valid,
  output logic                      tb_evict_ready,
  input  logic                      tb_credit,

  // failed-record table overflow
  output logic                      cmd_err_lost,

  // commands from the decoder
  input  logic                      cmd_head_valid,
  input  logic [3:0]                cmd_head_opcode,
  input  logic [TILE_W-1:0]         cmd_head_tile,
  input  logic [7:0]                cmd_head_distance,
  output logic                      cmd_head_take,
  input  logic                      decoder_empty,
  input  logic                      config_waiting,
  output logic                      front_idle,
  output logic                      jobs_idle,
  output logic                      core_idle,

  // responses and errors to the decoder
  output logic                      sched_rsp_valid,
  output logic [TILE_W-1:0]         sched_rsp_tile,
  output logic [1:0]                sched_rsp_status,
  output logic                      sched_err_valid,
  output logic [2:0]                sched_err_source,
  output logic [1:0]                sched_err_resp,
  output logic [TILE_W-1:0]         sched_err_tile,
  output logic [2:0]                sched_err_record,

  // hazard table
  output logic [TILE_W-1:0]         cmp_tile,
  input  logic                      res_hit,
  input  logic [ENTRY_W-1:0]        res_entry,
  input  logic [2:0]                res_state,
  input  logic                      res_free_valid,
  input  logic [ENTRY_W-1:0]        res_free_entry,
  output logic                      wr_valid,
  output logic [ENTRY_W-1:0]        wr_entry,
  output logic [2:0]                wr_state,
  output logic [TILE_W-1:0]         wr_tile,
  output logic [7:0]                wr_distance,
  output logic                      wr_stop,
  output logic                      launch_req,
  input  logic                      launch_fire,
  input  logic [ENTRY_W-1:0]        launch_entry,
  input  logic [TILE_W-1:0]         launch_tile,
  input  logic                      closed_any,
  input  logic                      open_full,
  input  logic                      table_empty,
  input  logic [3*TILE_ENTRIES-1:0] entry_state,
  input  logic [TILE_ENTRIES-1:0]   entry_stop,

  // residency
  output logic                      lookup_valid,
  output logic [TILE_W-1:0]         lookup_tile,
  input  logic                      lookup_ready,
  input  logic [7:0]                lookup_bits,
  output logic                      upd_valid,
  output logic [TILE_W-1:0]         upd_tile,
  output logic [7:0]                upd_mask,
  output logic                      upd_set,
  input  logic                      upd_ready,
  input  logic                      upd_busy,
  input  logic                      clear_busy,

  // address generator
  input  logic [3:0]                rec_size,
  output logic                      row_valid,
  output logic [TILE_W-1:0]         row_tile,
  output logic                      row_tag,
  input  logic                      row_out_valid,
  input  logic                      row_out_tag,
  input  logic [ROW_W-1:0]          row_out,
  output logic [ROW_W-1:0]          fill_calc_row,
  output logic [TILE_W-1:0]         fill_calc_tile,
  output logic [2:0]                fill_calc_record,
  input  logic [ADDR_W-1:0]         fill_calc_addr,
  input  logic [1:0]                fill_calc_size,
  output logic [ROW_W-1:0]          spill_calc_row,
  output logic [TILE_W-1:0]         spill_calc_tile,
  output logic [2:0]                spill_calc_record,
  input  logic [ADDR_W-1:0]         spill_calc_addr,
  input  logic [1:0]                spill_calc_size,

  // prefetch queue head
  input  logic                      pf_head_valid,
  input  logic [TILE_W-1:0]         pf_head_tile,
  output logic                      pf_head_pop,

  // spill jobs and completions
  output logic                      spill_job_valid,
  input  logic                      spill_job_ready,
  output logic                      spill_job_op,
  output logic [TILE_W-1:0]         spill_job_tile,
  output logic [2:0]                spill_job_record,
  output logic [1:0]                spill_job_size,
  output logic [ADDR_W-1:0]         spill_job_addr,
  input  logic                      spill_done_valid,
  input  logic [TILE_W-1:0]         spill_done_tile,
  input  logic [2:0]                spill_done_record,
  input  logic [1:0]                spill_done_resp,
  input  logic                      drop_done_valid,
  input  logic [TILE_W-1:0]         drop_done_tile,

  // fill jobs and completions
  output logic                      fill_job_valid,
  input  logic                      fill_job_ready,
  output logic [TILE_W-1:0]         fill_job_tile,
  output logic [2:0]                fill_job_record,
  output logic [1:0]                fill_job_size,
  output logic [ADDR_W-1:0]         fill_job_addr,
  output logic                      fill_job_flag,
  input  logic                      fill_done_valid,
  input  logic [TILE_W-1:0]         fill_done_tile,
  input  logic [2:0]                fill_done_record,
  input  logic [1:0]                fill_done_resp,

  input  logic                      datapath_idle
);

  localparam int TRACK_DEPTH = 8;
  localparam int TRACK_W     = $clog2(TRACK_DEPTH);
  localparam int FAIL_W      = $clog2(FAIL_ENTRIES);
  localparam int ENTRY_SPAN  = 1 << ENTRY_W;

  typedef enum logic [2:0] {
    FRONT_IDLE,
    FRONT_COMPARE,
    FRONT_DECIDE,
    FRONT_BITS,
    FRONT_ISSUE,
    FRONT_WAIT,
    FRONT_DROP
  } front_e;

  typedef enum logic [1:0] {
    WAIT_NONE,
    WAIT_ENTRY,
    WAIT_FREE
  } wait_e;

  typedef enum logic [2:0] {
    SPILL_IDLE,
    SPILL_ROW,
    SPILL_ROW_WAIT,
    SPILL_RUN,
    SPILL_FINISH
  } spill_e;

  typedef struct packed {
    logic [ENTRY_W-1:0] entry;
    logic [TILE_W-1:0]  tile;
    logic [2:0]         record;
    logic               last;
    logic               demand;
    logic               flag;
  } track_t;

  typedef struct packed {
    logic [ENTRY_W-1:0] entry;
    logic [TILE_W-1:0]  tile;
    logic [2:0]         record;
  } spill_track_t;

  // port registers
  logic                      credit_q;
  logic                      evict_ready_q;
  logic                      evict_request_q;
  logic                      evict_busy;
  logic                      victim_request_q;
  logic                      spill_evict_q;
  logic                      spill_job_evict_q;
  logic [CREDIT_W-1:0]       credits_q;
`ifdef TSS_900
  logic [CREDIT_W-1:0]       credits_kept;
  (* keep *) logic [CREDIT_W-1:0] credits_claimed;
  (* keep *) logic [CREDIT_W-1:0] credits_reserved;
`else
  logic [5:0]                reserve;
`endif
  logic                      credits_short;

  // front end
  front_e                    front_q;
  wait_e                     wait_q;
  logic                      front_prefetch_q;
  logic [3:0]                front_op_q;
  logic [TILE_W-1:0]         front_tile_q;
  logic [7:0]                front_distance_q;
  logic [ENTRY_W-1:0]        front_entry_q;
  logic [ENTRY_W-1:0]        wait_entry_q;
  logic [7:0]                front_mask_q;
  logic [5:0]                front_need_q;
  logic [ROW_W-1:0]          front_row_q;
  logic                      pf_blocked_q;
  logic [2:0]                pf_active_q;
  logic                      replay_ready;
  logic                      issue_slot;
  logic                      issue_replay;
  logic                      issue_command;
  logic                      issue_prefetch;
  logic                      issue;
  logic [TILE_W-1:0]         issue_tile;
  logic                      front_grant;
  logic [2:0]                wait_state;
  logic                      hit_busy;
  logic                      open_refused;
  logic [7:0]                bits_mask;
  logic [2:0]                pixel_count;
  logic [2:0]                scratch_count;
  logic [5:0]                bits_need;

  // front-end actions
  logic                      front_wr;
  logic [ENTRY_W-1:0]        front_wr_entry;
  logic [2:0]                front_wr_state;
  logic                      front_wr_stop;
  logic                      front_rsp;
  logic [1:0]                front_rsp_status;
  logic                      front_err;
  logic [2:0]                front_err_source;
  logic                      front_release;
  logic                      front_victim;
  logic                      front_pop;
  logic                      front_block;
  logic                      demand_load;
  logic                      park_load;
  logic                      prefetch_load;
  front_e                    front_next;
  wait_e                     wait_next;
  logic [ENTRY_W-1:0]        wait_entry_next;

  // fill issuers and job register
  logic                      demand_busy_q;
  logic                      demand_wait_q;
  logic [5:0]                demand_need_q;
  logic                      demand_claim;
  logic                      demand_ready;
  logic [ENTRY_W-1:0]        demand_entry_q;
  logic [TILE_W-1:0]         demand_tile_q;
  logic [7:0]                demand_mask_q;
  logic [ROW_W-1:0]          demand_row_q;
  logic                      prefetch_busy_q;
  logic [ENTRY_W-1:0]        prefetch_entry_q;
  logic [TILE_W-1:0]         prefetch_tile_q;
  logic [7:0]                prefetch_mask_q;
  logic [ROW_W-1:0]          prefetch_row_q;
  logic                      fill_slot_free;
  logic                      fill_pend_free;
  logic                      fill_load;
  logic                      fill_send;
  logic                      fill_from_front;
  logic                      fill_from_demand;
  logic                      fill_from_prefetch;
  logic [ENTRY_W-1:0]        fill_entry;
  logic [7:0]                fill_mask;
  logic [ROW_W-1:0]          fill_row;
  logic [TILE_W-1:0]         fill_tile;
  logic [2:0]                fill_record;
  logic [7:0]                fill_rest;
  logic                      fill_demand;
  logic                      fill_flag;
  logic                      fill_pend_valid_q;
  logic [ROW_W-1:0]          fill_pend_row_q;
  logic [TILE_W-1:0]         fill_pend_tile_q;
  logic [2:0]                fill_pend_record_q;
  logic                      fill_pend_flag_q;
  logic                      fill_job_valid_q;

  // fill tracking
  track_t [TRACK_DEPTH-1:0]  fill_track_q;
  logic [TRACK_DEPTH-1:0][1:0] fill_resp_q;
  logic [TRACK_W-1:0]        fill_head_q;
  logic [TRACK_W-1:0]        fill_tail_q;
  logic [TRACK_W-1:0]        fill_done_ptr_q;
  logic [TRACK_W:0]          fill_count_q;
  logic [TRACK_W:0]          fill_done_count_q;
  track_t                    fill_head;
  logic [1:0]                fill_head_resp;
  logic                      fill_track_full;
  logic                      fill_head_bad;
  logic [TILE_ENTRIES-1:0]   tile_error_q;
  logic [ENTRY_SPAN-1:0]     tile_error_view;
  logic                      fill_head_error;

  // entry views padded to every index value
  logic [ENTRY_SPAN-1:0][2:0] entry_state_view;
  logic [ENTRY_SPAN-1:0]     entry_stop_view;

  // spill issuer and job register
  spill_e                    spill_q;
  logic [ENTRY_W-1:0]        spill_entry_q;
  logic [TILE_W-1:0]         spill_tile_q;
  logic [2:0]                spill_record_q;
  logic [ROW_W-1:0]          spill_row_q;
  logic [TILE_W-1:0]         spill_tile_next;
  logic [2:0]                spill_record_next;
  logic [ROW_W-1:0]          spill_row_next;
  logic                      spill_stop;
  logic                      spill_slot_free;
  logic                      spill_issue;
  logic                      drop_issue;
  logic                      drop_pending_q;
  logic [TILE_W-1:0]         drop_tile_q;
  logic                      spill_job_valid_q;
  logic                      spill_row_request;

  // spill tracking
  spill_track_t [TRACK_DEPTH-1:0] spill_track_q;
  logic [TRACK_DEPTH-1:0][1:0] spill_resp_q;
  logic [TRACK_W-1:0]        spill_head_q;
  logic [TRACK_W-1:0]        spill_tail_q;
  logic [TRACK_W-1:0]        spill_done_ptr_q;
  logic [TRACK_W:0]          spill_count_q;
  logic [TRACK_W:0]          spill_done_count_q;
  spill_track_t              spill_head;
  logic [ENTRY_W-1:0]        spill_next_entry;
  logic [1:0]                spill_head_resp;
  logic                      spill_track_full;
  logic                      spill_head_last;
  logic                      spill_holds_entry;

  // commit slot
  logic                      write_valid;
  logic [ENTRY_W-1:0]        write_entry;
  logic [2:0]                write_state;
  logic [TILE_W-1:0]         write_tile;
  logic [7:0]                write_distance;
  logic                      write_stop;
  logic                      commit_spill;
  logic                      commit_fill;
  logic                      commit_finish;
  logic                      finish_free;
  logic [TRACK_DEPTH-1:0]    spill_busy_q;
  logic [TRACK_DEPTH-1:0]    spill_entry_match;

  // failed-record table
  logic [FAIL_ENTRIES-1:0]              fail_valid_q;
  logic [FAIL_ENTRIES-1:0][TILE_W-1:0]  fail_tile_q;
  logic [FAIL_ENTRIES-1:0][2:0]         fail_record_q;
  logic                                 lost_q;
  logic [FAIL_ENTRIES-1:0]              fail_job_match;
  logic [FAIL_ENTRIES-1:0]              fail_release_match;
  logic                                 fail_insert;
  logic                                 fail_has_room;
  logic [FAIL_W-1:0]                    fail_slot;

  // port registers and credits

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= tb_credit;
    end
  end

  // The handshake pairs a request with its victim's first SPILL request. A waiting request
  // launches a victim when none is under way for it, and ready rises in the cycle in which the
  // packer takes that first job, which is the first cycle it is offered on tb_req. A spill that an
  // OPEN stops before then frees no room, so the request keeps waiting and picks another CLOSED
  // tile. A request with no CLOSED tile to take holds nothing else, and BIST leaves it waiting.
  assign tb_evict_ready = evict_ready_q & rst_n & ~bist_active;
  assign evict_busy     = spill_evict_q | spill_job_evict_q | evict_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n || bist_active) begin
      evict_request_q   <= 1'b0;
      evict_ready_q     <= 1'b0;
      victim_request_q  <= 1'b0;
      spill_evict_q     <= 1'b0;
      spill_job_evict_q <= 1'b0;
    end else begin
      evict_request_q <= tb_evict_valid & ~evict_ready_q;
      if (launch_fire) begin
        spill_evict_q <= ~victim_request_q;
      end else if (spill_issue || commit_finish) begin
        spill_evict_q <= 1'b0;
      end
      if (drop_issue || spill_issue) begin
        spill_job_evict_q <= spill_issue & spill_evict_q;
      end else if (spill_job_ready) begin
        spill_job_evict_q <= 1'b0;
      end
      evict_ready_q <= spill_job_valid_q & spill_job_ready & spill_job_evict_q;
      if (front_victim) begin
        victim_request_q <= 1'b1;
      end else if (launch_fire || issue_replay) begin
        victim_request_q <= 1'b0;
      end
    end
  end

  // A parked OPEN claims its credits from its own registers. The front end reserves nothing in
  // that cycle, because a demand fill needs the issuer free and no prefetch enters while one is parked.
  assign demand_claim = demand_wait_q & (credits_q >= CREDIT_W'(demand_need_q));

`ifdef TSS_900
  // A grant that would take the count past 255 KB is lost. The three possible counts are formed
  // from registers, and the front end's late load decision only picks one of them.
  assign credits_kept     = credits_q + CREDIT_W'(credit_q && (credits_q != '1));
  assign credits_claimed  = credits_kept - CREDIT_W'(demand_need_q);
  assign credits_reserved = credits_kept - CREDIT_W'(front_need_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= '0;
    end else if (demand_claim) begin
      credits_q <= credits_claimed;
    end else if (demand_load || prefetch_load) begin
      credits_q <= credits_reserved;
    end else begin
      credits_q <= credits_kept;
    end
  end
`else
  always_comb begin
    if (demand_claim) begin
      reserve = demand_need_q;
    end else if (demand_load || prefetch_load) begin
      reserve = front_need_q;
    end else begin
      reserve = '0;
    end
  end

  // A grant that would take the count past 255 KB is lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= '0;
    end else begin
      credits_q <= credits_q + CREDIT_W'(credit_q && (credits_q != '1)) - CREDIT_W'(reserve);
    end
  end
`endif

  // front end: issue

  // Entries past TILE_ENTRIES read as FREE and not stopped, so no index runs off the end.
  assign entry_state_view = (3*ENTRY_SPAN)'(entry_state);
  assign entry_stop_view  = ENTRY_SPAN'(entry_stop);
  assign wait_state       = entry_state_view[wait_entry_q];

  always_comb begin
    case (wait_q)
      WAIT_ENTRY: replay_ready = (wait_state != ST_SPILLING) && (wait_state != ST_FILL_DEMAND)
                                 && (wait_state != ST_FILL_PREFETCH);
      WAIT_FREE:  replay_ready = res_free_valid;
      default:    replay_ready = 1'b1;
    endcase
  end

  // A lookup must not start in a cycle that queues a bitmap update. The compare one cycle later
  // already sees a settle committed with that update, so the lookup has to come after it.
  assign issue_slot     = lookup_ready & ~upd_valid;
  assign issue_replay   = (front_q == FRONT_WAIT) && replay_ready && issue_slot;
  assign issue_command  = (front_q == FRONT_IDLE) && cmd_head_valid && issue_slot;
  assign issue_prefetch = (front_q == FRONT_IDLE) && !cmd_head_valid && pf_head_valid && !pf_blocked_q
                          && !config_waiting && !demand_wait_q && (pf_active_q < 3'(PF_AHEAD)) && issue_slot;
  assign issue          = issue_replay | issue_command | issue_prefetch;

  always_comb begin
    if (issue_replay) begin
      issue_tile = front_tile_q;
    end else if (issue_command) begin
      issue_tile = cmd_head_tile;
    end else begin
      issue_tile = pf_head_tile;
    end
  end

  assign cmd_head_take = issue_command;
  assign lookup_valid  = issue;
  assign lookup_tile   = issue_tile;
  assign cmp_tile      = front_tile_q;
  assign front_idle    = front_q == FRONT_IDLE;

  // front end: decision, bits and first job

  assign front_grant = ~commit_spill & ~commit_fill & ~commit_finish;
  assign hit_busy    = res_hit && ((res_state == ST_SPILLING) || (res_state == ST_FILL_DEMAND)
                                   || (res_state == ST_FILL_PREFETCH));

  // An OPEN at the open limit that finds its tile SPILLING is refused at once, and the spill goes
  // on. Stopping it would leave the tile untracked with its other records still in the tile buffer.
  assign open_refused = (front_op_q == OP_OPEN) && open_full && res_hit && (res_state == ST_SPILLING);

  assign bits_mask     = lookup_bits;
  assign pixel_count   = 3'(bits_mask[0]) + 3'(bits_mask[1]) + 3'(bits_mask[2]) + 3'(bits_mask[3]);
  assign scratch_count = 3'(bits_mask[4]) + 3'(bits_mask[5]) + 3'(bits_mask[6]) + 3'(bits_mask[7]);
  assign bits_need     = (6'(pixel_count) << rec_size[1:0]) + (6'(scratch_count) << rec_size[3:2]);

  always_comb begin
    front_next       = front_q;
    wait_next        = wait_q;
    wait_entry_next  = wait_entry_q;
    front_wr         = 1'b0;
    front_wr_entry   = res_entry;
    front_wr_state   = ST_FREE;
    front_wr_stop    = 1'b0;
    front_rsp        = 1'b0;
    front_rsp_status = RSP_OK;
    front_err        = 1'b0;
    front_err_source = ERR_PROTOCOL;
    front_release    = 1'b0;
    front_victim     = 1'b0;
    front_pop        = 1'b0;
    front_block      = 1'b0;
    demand_load      = 1'b0;
    park_load        = 1'b0;
    prefetch_load    = 1'b0;

    case (front_q)
      FRONT_IDLE,
      FRONT_WAIT: begin
        if (issue) begin
          front_next = FRONT_COMPARE;
        end
      end

      FRONT_COMPARE: begin
        front_next = FRONT_DECIDE;
      end

      // The compare saw every write up to the one applied in its own cycle. A write committed
      // in that cycle lands only now, and a decision that loses the commit slot would go stale,
      // so both replay the command rather than hold it.
      FRONT_DECIDE: begin
        if (!front_grant || wr_valid) begin
          front_next = FRONT_WAIT;
          wait_next  = WAIT_NONE;
        end else if (front_prefetch_q) begin
          if (res_hit) begin
            front_pop  = 1'b1;
            front_next = FRONT_IDLE;
          end else if (!res_free_valid) begin
            front_block = 1'b1;
            front_next  = FRONT_IDLE;
          end else begin
            front_next = FRONT_BITS;
          end
        end else if (hit_busy && !open_refused) begin
          front_wr        = (res_state == ST_SPILLING) && (front_op_q == OP_OPEN);
          front_wr_state  = ST_SPILLING;
          front_wr_stop   = 1'b1;
          front_next      = FRONT_WAIT;
          wait_next       = WAIT_ENTRY;
          wait_entry_next = res_entry;
        end else begin
          case (front_op_q)
            OP_OPEN: begin
              if (res_hit && ((res_state == ST_OPEN) || !open_full)) begin
                front_wr       = res_state == ST_CLOSED;
                front_wr_state = ST_OPEN;
                front_rsp      = 1'b1;
                front_next     = FRONT_IDLE;
              end else if (open_full) begin
                front_rsp        = 1'b1;
                front_rsp_status = RSP_REFUSED;
                front_err        = 1'b1;
                front_err_source = ERR_OPEN_LIMIT;
                front_next       = FRONT_IDLE;
              end else if (!res_free_valid) begin
                front_victim = 1'b1;
                front_next   = FRONT_WAIT;
                wait_next    = WAIT_FREE;
              end else begin
                front_wr       = 1'b1;
                front_wr_entry = res_free_entry;
                front_wr_state = ST_FILL_DEMAND;
                front_next     = FRONT_BITS;
              end
            end
            OP_CLOSE: begin
              if (res_hit && (res_state == ST_OPEN)) begin
                front_wr       = 1'b1;
                front_wr_state = ST_CLOSED;
              end else begin
                front_err = 1'b1;
              end
              front_next = FRONT_IDLE;
            end
            default: begin
              if (upd_ready && !drop_pending_q) begin
                front_wr      = res_hit;
                front_release = 1'b1;
                front_next    = FRONT_DROP;
              end else begin
                front_next = FRONT_WAIT;
                wait_next  = WAIT_NONE;
              end
            end
          endcase
        end
      end

      FRONT_BITS: begin
        front_next = FRONT_ISSUE;
      end

      FRONT_ISSUE: begin
        front_wr_entry = front_entry_q;
        if (front_prefetch_q) begin
          if (front_mask_q == '0) begin
            front_pop  = 1'b1;
            front_next = FRONT_IDLE;
          end else if (front_grant) begin
            if (!prefetch_busy_q && (credits_q >= CREDIT_W'(front_need_q))) begin
              front_wr       = 1'b1;
              front_wr_state = ST_FILL_PREFETCH;
              prefetch_load  = 1'b1;
              front_pop      = 1'b1;
            end else begin
              front_block = 1'b1;
            end
            front_next = FRONT_IDLE;
          end
        end else if (front_mask_q == '0) begin
          if (front_grant) begin
            front_wr       = 1'b1;
            front_wr_state = ST_OPEN;
            front_rsp      = 1'b1;
            front_next     = FRONT_IDLE;
          end
        end else if (fill_from_front && fill_pend_free) begin
          demand_load = 1'b1;
          front_next  = FRONT_IDLE;
        end else if (!demand_busy_q && credits_short) begin
          park_load  = 1'b1;
          front_next = FRONT_IDLE;
        end
      end

      // A RELEASE holds the stream until the tile buffer has taken its DROP, so that a later OPEN
      // of the tile is never answered while the DROP could still discard new records.
      FRONT_DROP: begin
        if (drop_done_valid) begin
          front_next = FRONT_IDLE;
        end
      end

      default: begin
        front_next = FRONT_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_active) begin
      front_q          <= FRONT_IDLE;
      wait_q           <= WAIT_NONE;
      wait_entry_q     <= '0;
      front_prefetch_q <= 1'b0;
      front_op_q       <= '0;
      front_tile_q     <= '0;
      front_distance_q <= '0;
      front_entry_q    <= '0;
      front_mask_q     <= '0;
      front_need_q     <= '0;
      front_row_q      <= '0;
    end else begin
      front_q      <= front_next;
      wait_q       <= wait_next;
      wait_entry_q <= wait_entry_next;
      if (issue_command) begin
        front_prefetch_q <= 1'b0;
        front_op_q       <= cmd_head_opcode;
        front_distance_q <= cmd_head_distance;
      end else if (issue_prefetch) begin
        front_prefetch_q <= 1'b1;
      end
      if (issue) begin
        front_tile_q <= issue_tile;
      end
      if (row_out_valid && !row_out_tag) begin
        front_row_q <= row_out;
      end
      if (front_q == FRONT_DECIDE) begin
        front_entry_q <= res_hit ? res_entry : res_free_entry;
      end
      if (front_q == FRONT_BITS) begin
        front_mask_q <= bits_mask;
        front_need_q <= bits_need;
      end
    end
  end

  // Prefetch heads that could not be served wait for credits or an entry to come back. Any table
  // write counts, since a RELEASE frees its entry through the front end and not through a commit.
  always_ff @(posedge clk) begin
    if (!rst_n || bist_active) begin
      pf_blocked_q <= 1'b0;
      pf_active_q  <= '0;
    end else begin
      if (front_block) begin
        pf_blocked_q <= 1'b1;
      end else if (credit_q || commit_spill || commit_fill || commit_finish || fill_load || write_valid) begin
        pf_blocked_q <= 1'b0;
      end
      pf_active_q <= pf_active_q + 3'(prefetch_load)
                     - 3'(commit_fill && fill_head.last && !fill_head.demand);
    end
  end

  assign pf_head_pop = front_pop;

  // fill issuers and job register

  // A fill job is picked into a pending register and sent to the job register a cycle later, so
  // the record address is added from flops and never from the credit and source decision. The
  // source is chosen from registers alone, so the packer's ready only gates the loads.
  assign fill_slot_free     = ~fill_job_valid_q | fill_job_ready;
  assign fill_send          = fill_pend_valid_q & fill_slot_free;
  assign fill_pend_free     = ~fill_pend_valid_q | fill_send;
  // A demand OPEN short of credits is parked in the demand issuer, which then waits for its credits
  // alone, so the front end goes on with the stream. A prefetch that holds its credits keeps issuing.
  assign credits_short      = credits_q < CREDIT_W'(front_need_q);
  assign demand_ready       = demand_busy_q & ~demand_wait_q;
  assign fill_from_front    = (front_q == FRONT_ISSUE) & ~front_prefetch_q & (front_mask_q != '0) & ~demand_busy_q
                              & ~credits_short & ~fill_track_full;
  assign fill_from_demand   = ~fill_from_front & demand_ready;
  assign fill_from_prefetch = ~fill_from_front & ~demand_ready & prefetch_busy_q;
  assign fill_load          = fill_pend_free & ~fill_track_full
                              & (fill_from_front | fill_from_demand | fill_from_prefetch);

  always_comb begin
    if (fill_from_front) begin
      fill_entry       = front_entry_q;
      fill_mask        = front_mask_q;
      fill_demand      = 1'b1;
      fill_row         = front_row_q;
      fill_tile        = front_tile_q;
    end else if (fill_from_demand) begin
      fill_entry       = demand_entry_q;
      fill_mask        = demand_mask_q;
      fill_demand      = 1'b1;
      fill_row         = demand_row_q;
      fill_tile        = demand_tile_q;
    end else begin
      fill_entry       = prefetch_entry_q;
      fill_mask        = prefetch_mask_q;
      fill_demand      = 1'b0;
      fill_row         = prefetch_row_q;
      fill_tile        = prefetch_tile_q;
    end
  end

  always_comb begin
    fill_record = '0;
    for (int r = 7; r >= 0; r--) begin
      if (fill_mask[r]) begin
        fill_record = 3'(r);
      end
    end
  end

  assign fill_rest        = fill_mask & ~(8'd1 << fill_record);
  // The address generator registers its operands, so it is given what the pending register takes
  // next and holds the pending job's operands in step with it.
  assign fill_calc_row    = fill_load ? fill_row : fill_pend_row_q;
  assign fill_calc_tile   = fill_load ? fill_tile : fill_pend_tile_q;
  assign fill_calc_record = fill_load ? fill_record : fill_pend_record_q;

  always_comb begin
    for (int i = 0; i < FAIL_ENTRIES; i++) begin
      fail_job_match[i] = fail_valid_q[i] && (fail_tile_q[i] == fill_tile) && (fail_record_q[i] == fill_record);
    end
  end

  assign fill_flag = lost_q | (|fail_job_match);

  always_ff @(posedge clk) begin
    if (!rst_n || bist_active) begin
      demand_busy_q    <= 1'b0;
      demand_wait_q    <= 1'b0;
      demand_need_q    <= '0;
      demand_entry_q   <= '0;
      demand_tile_q    <= '0;
      demand_mask_q    <= '0;
      demand_row_q     <= '0;
      prefetch_busy_q  <= 1'b0;
      prefetch_entry_q <= '0;
      prefetch_tile_q  <= '0;
      prefetch_mask_q  <= '0;
      prefetch_row_q   <= '0;
    end else begin
      if (fill_load && fill_from_front) begin
        demand_busy_q  <= fill_rest != '0;
        demand_entry_q <= front_entry_q;
        demand_tile_q  <= front_tile_q;
        demand_mask_q  <= fill_rest;
        demand_row_q   <= front_row_q;
      end else if (park_load) begin
        demand_busy_q  <= 1'b1;
        demand_wait_q  <= 1'b1;
        demand_need_q  <= front_need_q;
        demand_entry_q <= front_entry_q;
        demand_tile_q  <= front_tile_q;
        demand_mask_q  <= front_mask_q;
        demand_row_q   <= front_row_q;
      end else if (fill_load && fill_from_demand) begin
        demand_busy_q <= fill_rest != '0;
        demand_mask_q <= fill_rest;
      end
      if (demand_claim) begin
        demand_wait_q <= 1'b0;
      end
      if (prefetch_load) begin
        prefetch_busy_q  <= 1'b1;
        prefetch_entry_q <= front_entry_q;
        prefetch_tile_q  <= front_tile_q;
        prefetch_mask_q  <= front_mask_q;
        prefetch_row_q   <= front_row_q;
      end else if (fill_load && fill_from_prefetch) begin
        prefetch_busy_q <= fill_rest != '0;
        prefetch_mask_q <= fill_rest;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_active) begin
      fill_pend_valid_q  <= 1'b0;
      fill_pend_row_q    <= '0;
      fill_pend_tile_q   <= '0;
      fill_pend_record_q <= '0;
      fill_pend_flag_q   <= 1'b0;
    end else if (fill_load) begin
      fill_pend_valid_q  <= 1'b1;
      fill_pend_row_q    <= fill_row;
      fill_pend_tile_q   <= fill_tile;
      fill_pend_record_q <= fill_record;
      fill_pend_flag_q   <= fill_flag;
    end else if (fill_send) begin
      fill_pend_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_active) begin
      fill_job_valid_q <= 1'b0;
      fill_job_tile    <= '0;
      fill_job_record  <= '0;
      fill_job_size    <= '0;
      fill_job_addr    <= '0;
      fill_job_flag    <= 1'b0;
    end else if (fill_send) begin
      fill_job_valid_q <= 1'b1;
      fill_job_tile    <= fill_pend_tile_q;
      fill_job_record  <= fill_pend_record_q;
      fill_job_size    <= fill_calc_size;
      fill_job_addr    <= fill_calc_addr;
      fill_job_flag    <= fill_pend_flag_q;
    end else if (fill_job_ready) begin
      fill_job_valid_q <= 1'b0;
    end
  end

  assign fill_job_valid = fill_job_valid_q;

  // fill tracking, in job order

  assign fill_track_full = fill_count_q == (TRACK_W+1)'(TRACK_DEPTH);
  assign fill_head       = fill_track_q[fill_head_q];
  assign fill_head_resp  = fill_resp_q[fill_head_q];
  assign fill_head_bad   = (fill_head_resp != AXI_OKAY) | fill_head.flag;

  always_ff @(posedge clk) begin
    if (!rst_n || bist_active) begin
      fill_track_q      <= '0;
      fill_resp_q       <= '0;
      fill_head_q       <= '0;
      fill_tail_q       <= '0;
      fill_done_ptr_q   <= '0;
      fill_count_q      <= '0;
      fill_done_count_q <= '0;
    end else begin
      if (fill_load) begin
        fill_track_q[fill_tail_q] <= '{entry: fill_entry, tile: fill_tile, record: fill_record,
                                       last: fill_rest == '0, demand: fill_demand, flag: fill_flag};
        fill_tail_q <= fill_tail_q + 1'b1;
      end
      if (fill_done_valid) begin
        fill_resp_q[fill_done_ptr_q] <= fill_done_resp;
        fill_done_ptr_q <= fill_done_ptr_q + 1'b1;
      end
      if (commit_fill) begin
        fill_head_q <= fill_head_q + 1'b1;
      end
      fill_count_q      <= fill_count_q + (TRACK_W+1)'(fill_load) - (TRACK_W+1)'(commit_fill);
      fill_done_count_q <= fill_done_count_q + (TRACK_W+1)'(fill_done_valid) - (TRACK_W+1)'(commit_fill);
    end
  end

  // Demand tiles report DATA_ERROR if any record came back flagged.
  assign tile_error_view = ENTRY_SPAN'(tile_error_q);
  assign fill_head_error = tile_error_view[fill_head.entry];

  always_ff @(posedge clk) begin
    if (!rst_n || bist_active) begin
      tile_error_q <= '0;
    end else if (commit_fill) begin
      for (int k = 0; k < TILE_ENTRIES; k++) begin
        if (fill_head.entry == ENTRY_W'(k)) begin
          tile_error_q[k] <= ~fill_head.last & (fill_head_error | fill_head_bad);
        end
      end
    end
  end

  // spill issuer and job register

  // No launch while the front end decides, because its write to a CLOSED entry lands a cycle later.
  assign launch_req        = ((evict_request_q & ~evict_busy) | victim_request_q) & (spill_q == SPILL_IDLE)
                             & (front_q != FRONT_DECIDE)
                             & ~bist_active;
  assign spill_stop        = entry_stop_view[spill_entry_q];
  assign spill_slot_free   = ~spill_job_valid_q | spill_job_ready;
  assign drop_issue        = spill_slot_free & drop_pending_q;
  assign spill_issue       = spill_slot_free & ~drop_pending_q & ~spill_track_full
                             & (spill_q == SPILL_RUN) & ~spill_stop;
  assign spill_row_request = (spill_q == SPILL_ROW) & ~issue;
  assign row_valid         = issue | spill_row_request;
  assign row_tile          = issue ? issue_tile : spill_tile_q;
  assign row_tag           = ~issue;

  // spill operands of the next cycle
  always_comb begin
    spill_tile_next   = spill_tile_q;
    spill_record_next = spill_record_q;
    spill_row_next    = spill_row_q;
    if (!rst_n || bist_active) begin
      spill_tile_next   = '0;
      spill_record_next = '0;
      spill_row_next    = '0;
    end else if ((spill_q == SPILL_IDLE) && launch_fire) begin
      spill_tile_next   = launch_tile;
      spill_record_next = '0;
    end else if ((spill_q == SPILL_ROW_WAIT) && row_out_valid && row_out_tag) begin
      spill_row_next = row_out;
    end else if (spill_issue) begin
      spill_record_next = spill_record_q + 1'b1;
    end
  end

  // The address generator registers its operands, so it is given the values of the next cycle.
  assign spill_calc_row    = spill_row_next;
  assign spill_calc_tile   = spill_tile_next;
  assign spill_calc_record = spill_record_next;

  always_ff @(posedge clk) begin
    spill_tile_q   <= spill_tile_next;
    spill_record_q <= spill_record_next;
    spill_row_q    <= spill_row_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_active) begin
      spill_q       <= SPILL_IDLE;
      spill_entry_q <= '0;
    end else begin
      case (spill_q)
        SPILL_IDLE: begin
          if (launch_fire) begin
            spill_q       <= SPILL_ROW;
            spill_entry_q <= launch_entry;
          end
        end
        SPILL_ROW: begin
          if (spill_row_request) begin
            spill_q <= SPILL_ROW_WAIT;
          end
        end
        SPILL_ROW_WAIT: begin
          if (row_out_valid && row_out_tag) begin
            spill_q <= SPILL_RUN;
          end
        end
        SPILL_RUN: begin
          if (spill_stop) begin
            spill_q <= SPILL_FINISH;
          end else if (spill_issue) begin
            if (spill_record_q == 3'd7) begin
              spill_q <= SPILL_FINISH;
            end
          end
        end
        default: begin
          if (commit_finish) begin
            spill_q <= SPILL_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_active) begin
      drop_pending_q <= 1'b0;
      drop_tile_q    <= '0;
    end else if (front_release) begin
      drop_pending_q <= 1'b1;
      drop_tile_q    <= front_tile_q;
    end else if (drop_issue) begin
      drop_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_active) begin
      spill_job_valid_q <= 1'b0;
      spill_job_op      <= TB_OP_SPILL;
      spill_job_tile    <= '0;
      spill_job_record  <= '0;
      spill_job_size    <= '0;
      spill_job_addr    <= '0;
    end else if (drop_issue) begin
      spill_job_valid_q <= 1'b1;
      spill_job_op      <= TB_OP_DROP;
      spill_job_tile    <= drop_tile_q;
      spill_job_record  <= '0;
      spill_job_size    <= '0;
      spill_job_addr    <= '0;
    end else if (spill_issue) begin
      spill_job_valid_q <= 1'b1;
      spill_job_op      <= TB_OP_SPILL;
      spill_job_tile    <= spill_tile_q;
      spill_job_record  <= spill_record_q;
      spill_job_size    <= spill_calc_size;
      spill_job_addr    <= spill_calc_addr;
    end else if (spill_job_ready) begin
      spill_job_valid_q <= 1'b0;
    end
  end

  assign spill_job_valid = spill_job_valid_q;

  // spill tracking, in job order

  assign spill_track_full = spill_count_q == (TRACK_W+1)'(TRACK_DEPTH);
  assign spill_head       = spill_track_q[spill_head_q];
  assign spill_next_entry = spill_track_q[spill_head_q + 1'b1].entry;
  assign spill_head_resp  = spill_resp_q[spill_head_q];

  // A spill settles on its last B, unless the issuer is still on the tile. If the issuer stops
  // after that B, the settle happens when it finishes.
  assign spill_holds_entry = (spill_q != SPILL_IDLE) && (spill_entry_q == spill_head.entry);
  assign spill_head_last   = !spill_holds_entry
                             && !((spill_count_q > 1) && (spill_next_entry == spill_head.entry));

  // Each tracking slot keeps a busy bit, so the finish check needs no walk from the head.
  always_comb begin
    for (int i = 0; i < TRACK_DEPTH; i++) begin
      spill_entry_match[i] = spill_track_q[i].entry == spill_entry_q;
    end
  end

  assign finish_free = ~|(spill_busy_q & spill_entry_match);

  always_ff @(posedge clk) begin
    if (!rst_n || bist_active) begin
      spill_track_q      <= '0;
      spill_busy_q       <= '0;
      spill_resp_q       <= '0;
      spill_head_q       <= '0;
      spill_tail_q       <= '0;
      spill_done_ptr_q   <= '0;
      spill_count_q      <= '0;
      spill_done_count_q <= '0;
    end else begin
      if (spill_issue) begin
        spill_track_q[spill_tail_q] <= '{entry: spill_entry_q, tile: spill_tile_q, record: spill_record_q};
        spill_busy_q[spill_tail_q] <= 1'b1;
        spill_tail_q <= spill_tail_q + 1'b1;
      end
      if (spill_done_valid) begin
        spill_resp_q[spill_done_ptr_q] <= spill_done_resp;
        spill_done_ptr_q <= spill_done_ptr_q + 1'b1;
      end
      if (commit_spill) begin
        spill_busy_q[spill_head_q] <= 1'b0;
        spill_head_q <= spill_head_q + 1'b1;
      end
      spill_count_q      <= spill_count_q + (TRACK_W+1)'(spill_issue) - (TRACK_W+1)'(commit_spill);
      spill_done_count_q <= spill_done_count_q + (TRACK_W+1)'(spill_done_valid) - (TRACK_W+1)'(commit_spill);
    end
  end

  // commit slot: completions first, then the spill issuer's finish, then the front end

  assign commit_spill  = (spill_done_count_q != '0) & upd_ready;
  assign commit_fill   = (fill_done_count_q != '0) & upd_ready & ~commit_spill;
  assign commit_finish = (spill_q == SPILL_FINISH) & ~commit_spill & ~commit_fill;

  // The hazard table takes its write from these registers one cycle after the commit, so every
  // input of its compare comes straight from a flop. The payload loads every cycle and is read only
  // with wr_valid, which keeps the settle decision off its load enable.
  always_comb begin
    write_valid    = 1'b0;
    write_entry    = front_wr_entry;
    write_state    = front_wr_state;
    write_tile     = front_tile_q;
    write_distance = '0;
    write_stop     = 1'b0;
    if (commit_spill) begin
      write_valid = spill_head_last;
      write_entry = spill_head.entry;
      write_state = ST_FREE;
      write_tile  = spill_head.tile;
    end else if (commit_fill) begin
      write_valid = fill_head.last;
      write_entry = fill_head.entry;
      write_state = fill_head.demand ? ST_OPEN : ST_CLOSED;
      write_tile  = fill_head.tile;
    end else if (commit_finish) begin
      write_valid = finish_free;
      write_entry = spill_entry_q;
      write_state = ST_FREE;
      write_tile  = spill_tile_q;
    end else begin
      write_valid    = front_wr;
      write_distance = front_distance_q;
      write_stop     = front_wr_stop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_active) begin
      wr_valid    <= 1'b0;
      wr_entry    <= '0;
      wr_state    <= ST_FREE;
      wr_tile     <= '0;
      wr_distance <= '0;
      wr_stop     <= 1'b0;
    end else begin
      wr_valid    <= write_valid;
      wr_entry    <= write_entry;
      wr_state    <= write_state;
      wr_tile     <= write_tile;
      wr_distance <= write_distance;
      wr_stop     <= write_stop;
    end
  end

  always_comb begin
    upd_valid = 1'b0;
    upd_tile  = front_tile_q;
    upd_mask  = 8'hFF;
    upd_set   = 1'b0;
    if (commit_spill) begin
      upd_valid = 1'b1;
      upd_tile  = spill_head.tile;
      upd_mask  = 8'd1 << spill_head.record;
      upd_set   = 1'b1;
    end else if (commit_fill) begin
      upd_valid = 1'b1;
      upd_tile  = fill_head.tile;
      upd_mask  = 8'd1 << fill_head.record;
    end else if (front_release) begin
      upd_valid = 1'b1;
    end
  end

  always_comb begin
    sched_rsp_valid  = front_rsp;
    sched_rsp_tile   = front_tile_q;
    sched_rsp_status = front_rsp_status;
    if (commit_fill && fill_head.last && fill_head.demand) begin
      sched_rsp_valid  = 1'b1;
      sched_rsp_tile   = fill_head.tile;
      sched_rsp_status = (fill_head_error || fill_head_bad) ? RSP_DATA_ERROR : RSP_OK;
    end
  end

  always_comb begin
    sched_err_valid  = front_err;
    sched_err_source = front_err_source;
    sched_err_resp   = '0;
    sched_err_tile   = front_tile_q;
    sched_err_record = '0;
    if (commit_spill) begin
      sched_err_valid  = spill_head_resp != AXI_OKAY;
      sched_err_source = ERR_WRITE;
      sched_err_resp   = spill_head_resp;
      sched_err_tile   = spill_head.tile;
      sched_err_record = spill_head.record;
    end else if (commit_fill) begin
      sched_err_valid  = fill_head_resp != AXI_OKAY;
      sched_err_source = ERR_READ;
      sched_err_resp   = fill_head_resp;
      sched_err_tile   = fill_head.tile;
      sched_err_record = fill_head.record;
    end
  end

  // failed-record table

  assign fail_insert = commit_spill & (spill_head_resp != AXI_OKAY);

  always_comb begin
    fail_has_room = 1'b0;
    fail_slot     = '0;
    for (int i = FAIL_ENTRIES - 1; i >= 0; i--) begin
      if (!fail_valid_q[i]) begin
        fail_has_room = 1'b1;
        fail_slot     = FAIL_W'(i);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < FAIL_ENTRIES; i++) begin
      fail_release_match[i] = fail_valid_q[i] && (fail_tile_q[i] == front_tile_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_active) begin
      fail_valid_q  <= '0;
      fail_tile_q   <= '0;
      fail_record_q <= '0;
    end else begin
      for (int i = 0; i < FAIL_ENTRIES; i++) begin
        if ((fill_load && fail_job_match[i]) || (front_release && fail_release_match[i])) begin
          fail_valid_q[i] <= 1'b0;
        end
      end
      if (fail_insert && fail_has_room) begin
        fail_valid_q[fail_slot]  <= 1'b1;
        fail_tile_q[fail_slot]   <= spill_head.tile;
        fail_record_q[fail_slot] <= spill_head.record;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_q <= 1'b0;
    end else if (fail_insert && !fail_has_room) begin
      lost_q <= 1'b1;
    end
  end

  assign cmd_err_lost = lost_q;

  // idle

  // A parked OPEN holds no credits and has issued no read, so a CONFIG does not wait for it. If it
  // did, the RELEASE that frees the OPEN's room could be stuck behind the CONFIG (DR-29). The CONFIG
  // refusals keep the parked tile's base, pitch and sizes unchanged.
  assign jobs_idle = ~demand_ready & ~prefetch_busy_q & (spill_q == SPILL_IDLE) & ~spill_job_valid_q
                     & ~fill_pend_valid_q & ~fill_job_valid_q & ~drop_pending_q & (spill_count_q == '0)
                     & (fill_count_q == '0) & datapath_idle & ~upd_busy & ~(evict_request_q & closed_any) & ~victim_request_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_idle <= 1'b0;
    end else begin
      core_idle <= jobs_idle & table_empty & front_idle & decoder_empty & ~clear_busy;
    end
  end

  // checks

  assert property (@(posedge clk) disable iff (!rst_n || bist_active)
                   !spill_done_valid || (spill_done_count_q != (TRACK_W+1)'(spill_count_q)));
  assert property (@(posedge clk) disable iff (!rst_n || bist_active)
                   !spill_done_valid || (spill_track_q[spill_done_ptr_q].tile == spill_done_tile)
                                        && (spill_track_q[spill_done_ptr_q].record == spill_done_record));
  assert property (@(posedge clk) disable iff (!rst_n || bist_active)
                   !fill_done_valid || (fill_done_count_q != (TRACK_W+1)'(fill_count_q)));
  assert property (@(posedge clk) disable iff (!rst_n || bist_active)
                   !fill_done_valid || (fill_track_q[fill_done_ptr_q].tile == fill_done_tile)
                                       && (fill_track_q[fill_done_ptr_q].record == fill_done_record));
  assert property (@(posedge clk) disable iff (!rst_n || bist_active)
                   !drop_done_valid || ((front_q == FRONT_DROP) && (drop_done_tile == drop_tile_q)));
  assert property (@(posedge clk) disable iff (!rst_n || bist_active)
                   !(prefetch_load && demand_wait_q));

endmodule
