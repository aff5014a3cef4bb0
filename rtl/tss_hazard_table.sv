// Hazard table of in-flight tiles with victim pick
//
// Every tile that is open, resident or in flight holds one entry. The tile index presented each
// cycle is compared with every entry, with that cycle's write taken into account, and the hit and
// the first free entry are registered. All writes come through one port, and a victim launch takes
// it only in a cycle with no other write. The victim is the CLOSED entry with the largest distance,
// then the earliest close (kept as the number of CLOSED or SPILLING entries closed later), then
// the lowest index, from a three-stage tree of four-way picks that counts only once the table has been quiet
// for all three stages.
module tss_hazard_table
  import tss_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      bist_active,

  // tile compare, result registered
  input  logic [TILE_W-1:0]         cmp_tile,
  output logic                      res_hit,
  output logic [ENTRY_W-1:0]        res_entry,
  output logic [2:0]                res_state,
  output logic                      res_free_valid,
  output logic [ENTRY_W-1:0]        res_free_entry,

  // entry write port
  input  logic                      wr_valid,
  input  logic [ENTRY_W-1:0]        wr_entry,
  input  logic [2:0]                wr_state,
  input  logic [TILE_W-1:0]         wr_tile,
  input  logic [7:0]                wr_distance,
  input  logic                      wr_stop,

  // victim launch
  input  logic                      launch_req,
  output logic                      launch_fire,
  output logic [ENTRY_W-1:0]        launch_entry,
  output logic [TILE_W-1:0]         launch_tile,

  // summary and entry views
  output logic                      closed_any,
  output logic                      open_full,
  output logic                      table_empty,
  output logic [3*TILE_ENTRIES-1:0] entry_state,
  output logic [TILE_ENTRIES-1:0]   entry_stop
);

  localparam int GROUPS     = (TILE_ENTRIES + 3) / 4;
  localparam int SUPERS     = (GROUPS + 3) / 4;
  localparam int KEY_W      = 8 + ENTRY_W;
  localparam int COUNT_W    = ENTRY_W + 1;

  typedef struct packed {
    logic               found;
    logic [KEY_W-1:0]   key;
    logic [ENTRY_W-1:0] entry;
  } candidate_t;

  // entry array
  logic                                 entry_clk;
  logic                                 entry_enable;
  logic [TILE_ENTRIES-1:0][2:0]         state_q;
  logic [TILE_ENTRIES-1:0][TILE_W-1:0]  tile_q;
  logic [TILE_ENTRIES-1:0][7:0]         distance_q;
  logic [TILE_ENTRIES-1:0][ENTRY_W-1:0] younger_q;
  logic [TILE_ENTRIES-1:0]              stop_q;

  logic [TILE_ENTRIES-1:0]              used_vec;
  logic [TILE_ENTRIES-1:0]              open_vec;
  logic [TILE_ENTRIES-1:0]              closed_vec;
  logic [TILE_ENTRIES-1:0]              aged_vec;

  // effective write: the scheduler's, else a launch
  logic                                 pick_found_q;
  logic [ENTRY_W-1:0]                   pick_entry_q;
  logic                                 quiet1_q;
  logic                                 quiet2_q;
  logic                                 quiet3_q;
  logic                                 pick_valid;
  logic [TILE_ENTRIES-1:0]              pick_sel;
  logic                                 eff_valid;
  logic [2:0]                           eff_state;
  logic [TILE_ENTRIES-1:0]              eff_sel;
  logic [TILE_ENTRIES-1:0]              wr_sel;

  // compare
  logic                                 wr_match;
  logic [TILE_ENTRIES-1:0]              stored_match;
  logic [TILE_ENTRIES-1:0]              match;
  logic [TILE_ENTRIES-1:0][2:0]         state_next;
  logic                                 hit;
  logic [ENTRY_W-1:0]                   hit_entry;
  logic [2:0]                           hit_state;
  logic                                 free_found;
  logic [ENTRY_W-1:0]                   free_entry;

  // age and counts
  logic                                 prev_used;
  logic                                 prev_open;
  logic                                 prev_aged;
  logic [ENTRY_W-1:0]                   prev_younger;
  logic                                 new_aged;
  logic                                 new_used;
  logic                                 new_open;
  logic                                 entering;
  logic                                 leaving;
  logic [COUNT_W-1:0]                   used_count_q;
  logic [COUNT_W-1:0]                   open_count_q;
  logic [COUNT_W-1:0]                   used_count_next;
  logic [COUNT_W-1:0]                   open_count_next;

  // pick tree
  candidate_t [4*GROUPS-1:0]            entry_candidate;
  candidate_t [GROUPS-1:0]              group_best;
  candidate_t [GROUPS-1:0]              group_best_q;
  candidate_t [4*SUPERS-1:0]            group_padded;
  candidate_t [SUPERS-1:0]              super_best;
  candidate_t [SUPERS-1:0]              super_best_q;
  candidate_t [3:0]                     super_padded;
  candidate_t                           final_best;

  always_comb begin
    for (int k = 0; k < TILE_ENTRIES; k++) begin
      used_vec[k]   = state_q[k] != ST_FREE;
      open_vec[k]   = (state_q[k] == ST_OPEN) || (state_q[k] == ST_FILL_DEMAND);
      closed_vec[k] = state_q[k] == ST_CLOSED;
      aged_vec[k]   = (state_q[k] == ST_CLOSED) || (state_q[k] == ST_SPILLING);
    end
  end

  // launch
  assign pick_valid  = pick_found_q & quiet1_q & quiet2_q & quiet3_q;
  assign launch_fire = launch_req & pick_valid & ~wr_valid;
  assign eff_valid   = wr_valid | launch_fire;
  assign eff_state   = wr_valid ? wr_state : ST_SPILLING;

  // A launch never coincides with a write, so the launch decision only gates the pick's select.
  always_comb begin
    for (int k = 0; k < TILE_ENTRIES; k++) begin
      wr_sel[k]   = wr_valid && (wr_entry == ENTRY_W'(k));
      pick_sel[k] = pick_entry_q == ENTRY_W'(k);
      eff_sel[k]  = wr_sel[k] || (launch_fire && pick_sel[k]);
    end
  end

  // Compare with bypass. A launch keeps the entry's tile and leaves it in use, so only the
  // scheduler's write can change a match; the launch only changes the state reported.
  assign wr_match = (wr_state != ST_FREE) && (wr_tile == cmp_tile);

  always_comb begin
    for (int k = 0; k < TILE_ENTRIES; k++) begin
      stored_match[k] = used_vec[k] && (tile_q[k] == cmp_tile);
      match[k]        = wr_sel[k] ? wr_match : stored_match[k];
      state_next[k]   = eff_sel[k] ? eff_state : state_q[k];
    end
  end

  always_comb begin
    hit       = 1'b0;
    hit_entry = '0;
    hit_state = '0;
    for (int k = 0; k < TILE_ENTRIES; k++) begin
      hit       = hit | match[k];
      hit_entry = hit_entry | (match[k] ? ENTRY_W'(k) : '0);
      hit_state = hit_state | (match[k] ? state_next[k] : '0);
    end
  end

  // The free search ignores this cycle's write. Only the scheduler's front end allocates, and it
  // never does so while its own compare is running, so a write here can only free an entry.
  always_comb begin
    free_found = 1'b0;
    free_entry = '0;
    for (int k = TILE_ENTRIES - 1; k >= 0; k--) begin
      if (!used_vec[k]) begin
        free_found = 1'b1;
        free_entry = ENTRY_W'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_hit        <= 1'b0;
      res_entry      <= '0;
      res_state      <= '0;
      res_free_valid <= 1'b0;
      res_free_entry <= '0;
    end else begin
      res_hit        <= hit;
      res_entry      <= hit_entry;
      res_state      <= hit_state;
      res_free_valid <= free_found;
      res_free_entry <= free_entry;
    end
  end

  // Previous state of the written entry. A launch turns a CLOSED entry into a SPILLING one, which
  // changes neither count. Ages are kept over CLOSED and SPILLING entries alike, so a launch leaves
  // them alone as well, and the launch decision reaches only the state of the picked entry. The
  // order among CLOSED entries is the same as if only CLOSED entries were counted.
  always_comb begin
    prev_used    = |(wr_sel & used_vec);
    prev_open    = |(wr_sel & open_vec);
    prev_aged    = |(wr_sel & aged_vec);
    prev_younger = '0;
    for (int k = 0; k < TILE_ENTRIES; k++) begin
      prev_younger = prev_younger | (wr_sel[k] ? younger_q[k] : '0);
    end
  end

  assign new_used = wr_state != ST_FREE;
  assign new_open = (wr_state == ST_OPEN) || (wr_state == ST_FILL_DEMAND);
  assign new_aged = (wr_state == ST_CLOSED) || (wr_state == ST_SPILLING);
  assign entering = wr_valid && new_aged && !prev_aged;
  assign leaving  = wr_valid && !new_aged && prev_aged;

  // The entry array changes only on a write, so its clock is gated. The enable carries the reset
  // and BIST so that both still clear the array.
  assign entry_enable = eff_valid | ~rst_n | bist_active;

  tss_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (entry_enable),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  // entry array update
  always_ff @(posedge entry_clk) begin
    if (!rst_n || bist_active) begin
      state_q    <= '0;
      tile_q     <= '0;
      distance_q <= '0;
      younger_q  <= '0;
      stop_q     <= '0;
    end else begin
      for (int k = 0; k < TILE_ENTRIES; k++) begin
        if (eff_sel[k]) begin
          state_q[k] <= eff_state;
          stop_q[k]  <= wr_valid & wr_stop;
          if (wr_valid) begin
            tile_q[k]     <= wr_tile;
            distance_q[k] <= wr_distance;
          end
          if (entering) begin
            younger_q[k] <= '0;
          end
        end else if (aged_vec[k]) begin
          if (entering) begin
            younger_q[k] <= younger_q[k] + 1'b1;
          end else if (leaving && (younger_q[k] > prev_younger)) begin
            younger_q[k] <= younger_q[k] - 1'b1;
          end
        end
      end
    end
  end

  // counts
  always_comb begin
    used_count_next = used_count_q;
    open_count_next = open_count_q;
    if (wr_valid) begin
      used_count_next = used_count_q + COUNT_W'(new_used) - COUNT_W'(prev_used);
      open_count_next = open_count_q + COUNT_W'(new_open) - COUNT_W'(prev_open);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_active) begin
      used_count_q <= '0;
      open_count_q <= '0;
      table_empty  <= 1'b1;
      open_full    <= 1'b0;
    end else begin
      used_count_q <= used_count_next;
      open_count_q <= open_count_next;
      table_empty  <= used_count_next == '0;
      open_full    <= open_count_next >= COUNT_W'(MAX_OPEN);
    end
  end

  assign closed_any = |closed_vec;

`ifdef TSS_900
  // pick: four-way compare, lower index first on equal keys
  function automatic logic wins(input candidate_t first, input candidate_t second);
    return first.found && (!second.found || (first.key >= second.key));
  endfunction

  // The six pairwise compares run side by side and steer a one-hot select, which leaves one
  // compare in series instead of two. The select follows release 1.2's pairwise tournament, down
  // to the entry and key passed on when nothing is found, because every pick register must match.
  function automatic candidate_t best_of_four(input candidate_t [3:0] four);
    logic       wins01;
    logic       wins02;
    logic       wins03;
    logic       wins12;
    logic       wins13;
    logic       wins23;
    logic [3:0] select;
    candidate_t best;

    wins01 = wins(four[0], four[1]);
    wins02 = wins(four[0], four[2]);
    wins03 = wins(four[0], four[3]);
    wins12 = wins(four[1], four[2]);
    wins13 = wins(four[1], four[3]);
    wins23 = wins(four[2], four[3]);

    select[0] =  wins01 &&  (wins23 ? wins02 : wins03);
    select[1] = !wins01 &&  (wins23 ? wins12 : wins13);
    select[2] =  wins23 && !(wins01 ? wins02 : wins12);
    select[3] = !wins23 && !(wins01 ? wins03 : wins13);

    best = '0;
    for (int k = 0; k < 4; k++) begin
      best = best | (select[k] ? four[k] : '0);
    end
    return best;
  endfunction
`else
  // pick: four-way compare, lower index first on equal keys
  function automatic candidate_t better(input candidate_t first, input candidate_t second);
    return (first.found && (!second.found || (first.key >= second.key))) ? first : second;
  endfunction

  function automatic candidate_t best_of_four(input candidate_t [3:0] four);
    return better(better(four[0], four[1]), better(four[2], four[3]));
  endfunction
`endif

  // pick, stage 1: best of each group of four entries
  always_comb begin
    for (int k = 0; k < 4 * GROUPS; k++) begin
      if (k < TILE_ENTRIES) begin
        entry_candidate[k] = '{found: closed_vec[k], key: {distance_q[k], younger_q[k]}, entry: ENTRY_W'(k)};
      end else begin
        entry_candidate[k] = '0;
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_best[g] = best_of_four(entry_candidate[4*g +: 4]);
    end
  end

  // pick, stage 2: best of each group of four groups
  always_comb begin
    for (int g = 0; g < 4 * SUPERS; g++) begin
      group_padded[g] = (g < GROUPS) ? group_best_q[g] : '0;
    end
    for (int g = 0; g < SUPERS; g++) begin
      super_best[g] = best_of_four(group_padded[4*g +: 4]);
    end
  end

  // pick, stage 3: best of the supergroups
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      super_padded[g] = (g < SUPERS) ? super_best_q[g] : '0;
    end
  end

  assign final_best = best_of_four(super_padded);

  always_ff @(posedge clk) begin
    if (!rst_n || bist_active) begin
      group_best_q <= '0;
      super_best_q <= '0;
      pick_found_q <= 1'b0;
      pick_entry_q <= '0;
      quiet1_q     <= 1'b0;
      quiet2_q     <= 1'b0;
      quiet3_q     <= 1'b0;
    end else begin
      group_best_q <= group_best;
      super_best_q <= super_best;
      pick_found_q <= final_best.found;
      pick_entry_q <= final_best.entry;
      quiet1_q     <= ~eff_valid;
      quiet2_q     <= quiet1_q;
      quiet3_q     <= quiet2_q;
    end
  end

  assign launch_entry = pick_entry_q;

  always_comb begin
    launch_tile = '0;
    for (int k = 0; k < TILE_ENTRIES; k++) begin
      launch_tile = launch_tile | ((pick_entry_q == ENTRY_W'(k)) ? tile_q[k] : '0);
    end
  end

  always_comb begin
    for (int k = 0; k < TILE_ENTRIES; k++) begin
      entry_state[3*k +: 3] = state_q[k];
      entry_stop[k]         = stop_q[k];
    end
  end

  // a launch always finds its entry still CLOSED
  assert property (@(posedge clk) disable iff (!rst_n)
                   !launch_fire || ((int'(pick_entry_q) < TILE_ENTRIES) && (state_q[pick_entry_q] == ST_CLOSED)));

  // a tile is never held by two entries
  assert property (@(posedge clk) disable iff (!rst_n) (stored_match & (stored_match - 1'b1)) == '0);

endmodule
