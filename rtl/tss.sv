// Asabra-TSS top level: tile-memory spill and prefetch scheduler.
// The command front end, hazard table, residency tracker and scheduler turn
// tile commands into record jobs; the packers move records between the
// tile-buffer port and AXI through the staging macros; the BIST engine and
// the TAP test all ten macros.
module tss
  import tss_pkg::*;
(
  // clock, reset and test
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               scan_en,
  input  logic [15:0]        scan_in,
  output logic [15:0]        scan_out,

  // TAP
  input  logic               tck,
  input  logic               tms,
  input  logic               tdi,
  output logic               tdo,
  input  logic               trst_n,

  // command stream
  input  logic               cmd_valid,
  output logic               cmd_ready,
  input  logic [63:0]        cmd_data,
  output logic               cmd_rsp_valid,
  output logic [3:0]         cmd_rsp_opcode,
  output logic [TILE_W-1:0]  cmd_rsp_tile,
  output logic [1:0]         cmd_rsp_status,

  // error status
  output logic               cmd_err_valid,
  output logic [2:0]         cmd_err_source,
  output logic [1:0]         cmd_err_resp,
  output logic [TILE_W-1:0]  cmd_err_tile,
  output logic [2:0]         cmd_err_record,
  output logic               cmd_err_lost,
  output logic [7:0]         cmd_pf_dropped,

  // tile buffer: eviction and credits
  input  logic               tb_evict_valid,
  output logic               tb_evict_ready,
  input  logic               tb_credit,

  // tile buffer: requests
  output logic               tb_req_valid,
  input  logic               tb_req_ready,
  output logic               tb_req_op,
  output logic [TILE_W-1:0]  tb_req_tile,
  output logic [2:0]         tb_req_record,
  output logic [1:0]         tb_req_size,

  // tile buffer: spill beats in
  input  logic               tb_spill_valid,
  output logic               tb_spill_ready,
  input  logic [DATA_W-1:0]  tb_spill_data,
  input  logic               tb_spill_last,

  // tile buffer: fill beats out
  output logic               tb_fill_valid,
  input  logic               tb_fill_ready,
  output logic [DATA_W-1:0]  tb_fill_data,
  output logic [TILE_W-1:0]  tb_fill_tile,
  output logic [2:0]         tb_fill_record,
  output logic               tb_fill_last,
  output logic               tb_fill_error,

  // AXI write address
  output logic               m_axi_awvalid,
  input  logic               m_axi_awready,
  output logic [3:0]         m_axi_awid,
  output logic [ADDR_W-1:0]  m_axi_awaddr,
  output logic [7:0]         m_axi_awlen,
  output logic [2:0]         m_axi_awsize,
  output logic [1:0]         m_axi_awburst,
  output logic [3:0]         m_axi_awcache,
  output logic [2:0]         m_axi_awprot,

  // AXI write data and response
  output logic               m_axi_wvalid,
  input  logic               m_axi_wready,
  output logic [DATA_W-1:0]  m_axi_wdata,
  output logic [STRB_W-1:0]  m_axi_wstrb,
  output logic               m_axi_wlast,
  input  logic               m_axi_bvalid,
  output logic               m_axi_bready,
  input  logic [3:0]         m_axi_bid,
  input  logic [1:0]         m_axi_bresp,

  // AXI read address
  output logic               m_axi_arvalid,
  input  logic               m_axi_arready,
  output logic [3:0]         m_axi_arid,
  output logic [ADDR_W-1:0]  m_axi_araddr,
  output logic [7:0]         m_axi_arlen,
  output logic [2:0]         m_axi_arsize,
  output logic [1:0]         m_axi_arburst,
  output logic [3:0]         m_axi_arcache,
  output logic [2:0]         m_axi_arprot,

  // AXI read data
  input  logic               m_axi_rvalid,
  output logic               m_axi_rready,
  input  logic [3:0]         m_axi_rid,
  input  logic [DATA_W-1:0]  m_axi_rdata,
  input  logic [1:0]         m_axi_rresp,
  input  logic               m_axi_rlast
);

  // reset and BIST
  logic bist_aborted;
  logic bist_active;
  logic bist_claim;
  logic [7:0] bist_addr;
  logic bist_ce;
  logic bist_data;
  logic bist_done;
  logic bist_mode;
  logic [9:0] bist_pass;
  logic bist_running;
  logic bist_start;
  logic bist_we;
  logic core_idle;
  logic [1:0] fill_bist_fail;
  logic [1:0] queue_bist_fail;
  logic [3:0] residency_bist_fail;
  logic rst_n_sync;
`ifdef TSS_900
  logic rst_n_port;
`endif
  logic [1:0] spill_bist_fail;

  // command front end
  logic [7:0] cmd_head_distance;
  logic [3:0] cmd_head_opcode;
  logic cmd_head_take;
  logic [TILE_W-1:0] cmd_head_tile;
  logic cmd_head_valid;
  logic config_waiting;
  logic decoder_empty;
  logic decoder_idle;
  logic front_idle;
  logic jobs_idle;
  logic [ADDR_W-1:0] pitch;
  logic [ADDR_W-1:0] pix_base;
  logic [3:0] rec_size;
  logic [2:0] sched_err_record;
  logic [1:0] sched_err_resp;
  logic [2:0] sched_err_source;
  logic [TILE_W-1:0] sched_err_tile;
  logic sched_err_valid;
  logic [1:0] sched_rsp_status;
  logic [TILE_W-1:0] sched_rsp_tile;
  logic sched_rsp_valid;
  logic [ADDR_W-1:0] scr_base;

  // hazard table
  logic closed_any;
  logic [TILE_W-1:0] cmp_tile;
  logic [3*TILE_ENTRIES-1:0] entry_state;
  logic [TILE_ENTRIES-1:0] entry_stop;
  logic [ENTRY_W-1:0] launch_entry;
  logic launch_fire;
  logic launch_req;
  logic [TILE_W-1:0] launch_tile;
  logic open_full;
  logic [ENTRY_W-1:0] res_entry;
  logic [ENTRY_W-1:0] res_free_entry;
  logic res_free_valid;
  logic res_hit;
  logic [2:0] res_state;
  logic table_empty;
  logic [7:0] wr_distance;
  logic [ENTRY_W-1:0] wr_entry;
  logic [2:0] wr_state;
  logic wr_stop;
  logic [TILE_W-1:0] wr_tile;
  logic wr_valid;

  // residency
  logic clear_busy;
  logic [7:0] lookup_bits;
  logic lookup_ready;
  logic [TILE_W-1:0] lookup_tile;
  logic lookup_valid;
  logic pix_spilled_none;
  logic scr_spilled_none;
  logic upd_busy;
  logic [7:0] upd_mask;
  logic upd_ready;
  logic upd_set;
  logic [TILE_W-1:0] upd_tile;
  logic upd_valid;

  // address generator
  logic [ADDR_W-1:0] fill_calc_addr;
  logic [2:0] fill_calc_record;
  logic [ROW_W-1:0] fill_calc_row;
  logic [1:0] fill_calc_size;
  logic [TILE_W-1:0] fill_calc_tile;
  logic [ROW_W-1:0] row_out;
  logic row_out_tag;
  logic row_out_valid;
  logic row_tag;
  logic [TILE_W-1:0] row_tile;
  logic row_valid;
  logic [ADDR_W-1:0] spill_calc_addr;
  logic [2:0] spill_calc_record;
  logic [ROW_W-1:0] spill_calc_row;
  logic [1:0] spill_calc_size;
  logic [TILE_W-1:0] spill_calc_tile;

  // prefetch queue
  logic pf_head_pop;
  logic [TILE_W-1:0] pf_head_tile;
  logic pf_head_valid;
  logic [1:0] pf_push_count;
  logic pf_push_ready;
  logic [4*TILE_W-1:0] pf_push_tiles;
  logic pf_push_valid;

  // spill path
  logic [ADDR_W-1:0] aw_addr;
  logic [7:0] aw_len;
  logic aw_ready;
  logic aw_valid;
  logic [1:0] b_resp;
  logic b_valid;
  logic [2:0] spill_done_record;
  logic [1:0] spill_done_resp;
  logic [TILE_W-1:0] spill_done_tile;
  logic spill_done_valid;
  logic drop_done_valid;
  logic [TILE_W-1:0] drop_done_tile;
  logic spill_idle;
  logic [ADDR_W-1:0] spill_job_addr;
  logic spill_job_op;
  logic spill_job_ready;
  logic [2:0] spill_job_record;
  logic [1:0] spill_job_size;
  logic [TILE_W-1:0] spill_job_tile;
  logic spill_job_valid;
  logic [DATA_W-1:0] w_data;
  logic w_last;
  logic w_ready;
  logic w_valid;

  // fill path
  logic [ADDR_W-1:0] ar_addr;
  logic [7:0] ar_len;
  logic ar_ready;
  logic ar_valid;
  logic [2:0] fill_done_record;
  logic [1:0] fill_done_resp;
  logic [TILE_W-1:0] fill_done_tile;
  logic fill_done_valid;
  logic fill_idle;
  logic [ADDR_W-1:0] fill_job_addr;
  logic fill_job_flag;
  logic fill_job_ready;
  logic [2:0] fill_job_record;
  logic [1:0] fill_job_size;
  logic [TILE_W-1:0] fill_job_tile;
  logic fill_job_valid;
  logic [DATA_W-1:0] r_data;
  logic r_ready;
  logic [1:0] r_resp;
  logic r_valid;

  // datapath status
  logic datapath_idle;
  logic [9:0] macro_bist_fail;

  // Scan chains are stitched after placement; until then the outputs are low.
  assign scan_out = '0;

  // pass/fail order: staging spill, staging fill, bitmap, prefetch queue
  assign macro_bist_fail = {queue_bist_fail, residency_bist_fail, fill_bist_fail, spill_bist_fail};

  tss_reset_sync u_reset_sync (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
`ifdef TSS_900
    .rst_n_port          (rst_n_port),
`endif
    .rst_n_sync          (rst_n_sync)
  );

  tss_cmd_decoder u_cmd_decoder (
    .clk                 (clk),
    .rst_n               (rst_n_sync),
    .bist_active         (bist_active),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (cmd_ready),
    .cmd_data            (cmd_data),
    .cmd_rsp_valid       (cmd_rsp_valid),
    .cmd_rsp_opcode      (cmd_rsp_opcode),
    .cmd_rsp_tile        (cmd_rsp_tile),
    .cmd_rsp_status      (cmd_rsp_status),
    .cmd_err_valid       (cmd_err_valid),
    .cmd_err_source      (cmd_err_source),
    .cmd_err_resp        (cmd_err_resp),
    .cmd_err_tile        (cmd_err_tile),
    .cmd_err_record      (cmd_err_record),
    .cmd_head_valid      (cmd_head_valid),
    .cmd_head_opcode     (cmd_head_opcode),
    .cmd_head_tile       (cmd_head_tile),
    .cmd_head_distance   (cmd_head_distance),
    .cmd_head_take       (cmd_head_take),
    .decoder_empty       (decoder_empty),
    .config_waiting      (config_waiting),
    .decoder_idle        (decoder_idle),
    .front_idle          (front_idle),
    .jobs_idle           (jobs_idle),
    .table_empty         (table_empty),
    .pix_spilled_none    (pix_spilled_none),
    .scr_spilled_none    (scr_spilled_none),
    // A BIST start being decided holds cmd_ready low as the bitmap clear does.
    .clear_busy          (clear_busy | bist_claim),
    .sched_rsp_valid     (sched_rsp_valid),
    .sched_rsp_tile      (sched_rsp_tile),
    .sched_rsp_status    (sched_rsp_status),
    .sched_err_valid     (sched_err_valid),
    .sched_err_source    (sched_err_source),
    .sched_err_resp      (sched_err_resp),
    .sched_err_tile      (sched_err_tile),
    .sched_err_record    (sched_err_record),
    .pf_push_valid       (pf_push_valid),
    .pf_push_count       (pf_push_count),
    .pf_push_tiles       (pf_push_tiles),
    .pf_push_ready       (pf_push_ready),
    .pix_base            (pix_base),
    .scr_base            (scr_base),
    .pitch               (pitch),
    .rec_size            (rec_size)
  );

  tss_hazard_table u_hazard_table (
    .clk                 (clk),
    .rst_n               (rst_n_sync),
    .scan_en             (scan_en),
    .bist_active         (bist_active),
    .cmp_tile            (cmp_tile),
    .res_hit             (res_hit),
    .res_entry           (res_entry),
    .res_state           (res_state),
    .res_free_valid      (res_free_valid),
    .res_free_entry      (res_free_entry),
    .wr_valid            (wr_valid),
    .wr_entry            (wr_entry),
    .wr_state            (wr_state),
    .wr_tile             (wr_tile),
    .wr_distance         (wr_distance),
    .wr_stop             (wr_stop),
    .launch_req          (launch_req),
    .launch_fire         (launch_fire),
    .launch_entry        (launch_entry),
    .launch_tile         (launch_tile),
    .closed_any          (closed_any),
    .open_full           (open_full),
    .table_empty         (table_empty),
    .entry_state         (entry_state),
    .entry_stop          (entry_stop)
  );

  tss_residency u_residency (
    .clk                 (clk),
    .rst_n               (rst_n_sync),
    .bist_active         (bist_active),
    .bist_mode           (bist_mode),
    .bist_ce             (bist_ce),
    .bist_we             (bist_we),
    .bist_addr           (bist_addr),
    .bist_data           (bist_data),
    .bist_fail           (residency_bist_fail),
    .lookup_valid        (lookup_valid),
    .lookup_tile         (lookup_tile),
    .lookup_ready        (lookup_ready),
    .lookup_bits         (lookup_bits),
    .upd_valid           (upd_valid),
    .upd_tile            (upd_tile),
    .upd_mask            (upd_mask),
    .upd_set             (upd_set),
    .upd_ready           (upd_ready),
    .upd_busy            (upd_busy),
    .clear_busy          (clear_busy),
    .pix_spilled_none    (pix_spilled_none),
    .scr_spilled_none    (scr_spilled_none)
  );

  tss_addr_gen u_addr_gen (
    .clk                 (clk),
    .rst_n               (rst_n_sync),
    .pix_base            (pix_base),
    .scr_base            (scr_base),
    .pitch               (pitch),
    .rec_size            (rec_size),
    .row_valid           (row_valid),
    .row_tile            (row_tile),
    .row_tag             (row_tag),
    .row_out_valid       (row_out_valid),
    .row_out_tag         (row_out_tag),
    .row_out             (row_out),
    .fill_calc_row       (fill_calc_row),
    .fill_calc_tile      (fill_calc_tile),
    .fill_calc_record    (fill_calc_record),
    .fill_calc_addr      (fill_calc_addr),
    .fill_calc_size      (fill_calc_size),
    .spill_calc_row      (spill_calc_row),
    .spill_calc_tile     (spill_calc_tile),
    .spill_calc_record   (spill_calc_record),
    .spill_calc_addr     (spill_calc_addr),
    .spill_calc_size     (spill_calc_size)
  );

  tss_prefetch_queue u_prefetch_queue (
    .clk                 (clk),
    .rst_n               (rst_n_sync),
    .bist_active         (bist_active),
    .bist_mode           (bist_mode),
    .bist_ce             (bist_ce),
    .bist_we             (bist_we),
    .bist_addr           (bist_addr),
    .bist_data           (bist_data),
    .bist_fail           (queue_bist_fail),
    .pf_push_valid       (pf_push_valid),
    .pf_push_count       (pf_push_count),
    .pf_push_tiles       (pf_push_tiles),
    .pf_push_ready       (pf_push_ready),
    .pf_head_valid       (pf_head_valid),
    .pf_head_tile        (pf_head_tile),
    .pf_head_pop         (pf_head_pop),
    .cmd_pf_dropped      (cmd_pf_dropped)
  );

  tss_scheduler u_scheduler (
    .clk                 (clk),
    .rst_n               (rst_n_sync),
    .bist_active         (bist_active),
    .tb_evict_valid      (tb_evict_valid),
    .tb_evict_ready      (tb_evict_ready),
    .tb_credit           (tb_credit),
    .cmd_err_lost        (cmd_err_lost),
    .cmd_head_valid      (cmd_head_valid),
    .cmd_head_opcode     (cmd_head_opcode),
    .cmd_head_tile       (cmd_head_tile),
    .cmd_head_distance   (cmd_head_distance),
    .cmd_head_take       (cmd_head_take),
    .decoder_empty       (decoder_empty),
    .config_waiting      (config_waiting),
    .front_idle          (front_idle),
    .jobs_idle           (jobs_idle),
    .core_idle           (core_idle),
    .sched_rsp_valid     (sched_rsp_valid),
    .sched_rsp_tile      (sched_rsp_tile),
    .sched_rsp_status    (sched_rsp_status),
    .sched_err_valid     (sched_err_valid),
    .sched_err_source    (sched_err_source),
    .sched_err_resp      (sched_err_resp),
    .sched_err_tile      (sched_err_tile),
    .sched_err_record    (sched_err_record),
    .cmp_tile            (cmp_tile),
    .res_hit             (res_hit),
    .res_entry           (res_entry),
    .res_state           (res_state),
    .res_free_valid      (res_free_valid),
    .res_free_entry      (res_free_entry),
    .wr_valid            (wr_valid),
    .wr_entry            (wr_entry),
    .wr_state            (wr_state),
    .wr_tile             (wr_tile),
    .wr_distance         (wr_distance),
    .wr_stop             (wr_stop),
    .launch_req          (launch_req),
    .launch_fire         (launch_fire),
    .launch_entry        (launch_entry),
    .launch_tile         (launch_tile),
    .closed_any          (closed_any),
    .open_full           (open_full),
    .table_empty         (table_empty),
    .entry_state         (entry_state),
    .entry_stop          (entry_stop),
    .lookup_valid        (lookup_valid),
    .lookup_tile         (lookup_tile),
    .lookup_ready        (lookup_ready),
    .lookup_bits         (lookup_bits),
    .upd_valid           (upd_valid),
    .upd_tile            (upd_tile),
    .upd_mask            (upd_mask),
    .upd_set             (upd_set),
    .upd_ready           (upd_ready),
    .upd_busy            (upd_busy),
    .clear_busy          (clear_busy),
    .rec_size            (rec_size),
    .row_valid           (row_valid),
    .row_tile            (row_tile),
    .row_tag             (row_tag),
    .row_out_valid       (row_out_valid),
    .row_out_tag         (row_out_tag),
    .row_out             (row_out),
    .fill_calc_row       (fill_calc_row),
    .fill_calc_tile      (fill_calc_tile),
    .fill_calc_record    (fill_calc_record),
    .fill_calc_addr      (fill_calc_addr),
    .fill_calc_size      (fill_calc_size),
    .spill_calc_row      (spill_calc_row),
    .spill_calc_tile     (spill_calc_tile),
    .spill_calc_record   (spill_calc_record),
    .spill_calc_addr     (spill_calc_addr),
    .spill_calc_size     (spill_calc_size),
    .pf_head_valid       (pf_head_valid),
    .pf_head_tile        (pf_head_tile),
    .pf_head_pop         (pf_head_pop),
    .spill_job_valid     (spill_job_valid),
    .spill_job_ready     (spill_job_ready),
    .spill_job_op        (spill_job_op),
    .spill_job_tile      (spill_job_tile),
    .spill_job_record    (spill_job_record),
    .spill_job_size      (spill_job_size),
    .spill_job_addr      (spill_job_addr),
    .spill_done_valid    (spill_done_valid),
    .spill_done_tile     (spill_done_tile),
    .spill_done_record   (spill_done_record),
    .spill_done_resp     (spill_done_resp),
    .drop_done_valid     (drop_done_valid),
    .drop_done_tile      (drop_done_tile),
    .fill_job_valid      (fill_job_valid),
    .fill_job_ready      (fill_job_ready),
    .fill_job_tile       (fill_job_tile),
    .fill_job_record     (fill_job_record),
    .fill_job_size       (fill_job_size),
    .fill_job_addr       (fill_job_addr),
    .fill_job_flag       (fill_job_flag),
    .fill_done_valid     (fill_done_valid),
    .fill_done_tile      (fill_done_tile),
    .fill_done_record    (fill_done_record),
    .fill_done_resp      (fill_done_resp),
    .datapath_idle       (datapath_idle)
  );

  tss_spill_packer u_spill_packer (
    .clk                 (clk),
    .rst_n               (rst_n_sync),
    .scan_en             (scan_en),
    .bist_active         (bist_active),
    .spill_job_valid     (spill_job_valid),
    .spill_job_ready     (spill_job_ready),
    .spill_job_op        (spill_job_op),
    .spill_job_tile      (spill_job_tile),
    .spill_job_record    (spill_job_record),
    .spill_job_size      (spill_job_size),
    .spill_job_addr      (spill_job_addr),
    .spill_done_valid    (spill_done_valid),
    .spill_done_tile     (spill_done_tile),
    .spill_done_record   (spill_done_record),
    .spill_done_resp     (spill_done_resp),
    .drop_done_valid     (drop_done_valid),
    .drop_done_tile      (drop_done_tile),
    .tb_req_valid        (tb_req_valid),
    .tb_req_ready        (tb_req_ready),
    .tb_req_op           (tb_req_op),
    .tb_req_tile         (tb_req_tile),
    .tb_req_record       (tb_req_record),
    .tb_req_size         (tb_req_size),
    .tb_spill_valid      (tb_spill_valid),
    .tb_spill_ready      (tb_spill_ready),
    .tb_spill_data       (tb_spill_data),
    .aw_valid            (aw_valid),
    .aw_ready            (aw_ready),
    .aw_addr             (aw_addr),
    .aw_len              (aw_len),
    .w_valid             (w_valid),
    .w_ready             (w_ready),
    .w_data              (w_data),
    .w_last              (w_last),
    .b_valid             (b_valid),
    .b_resp              (b_resp),
    .bist_mode           (bist_mode),
    .bist_ce             (bist_ce),
    .bist_we             (bist_we),
    .bist_addr           (bist_addr),
    .bist_data           (bist_data),
    .bist_fail           (spill_bist_fail),
    .spill_idle          (spill_idle)
  );

  tss_fill_packer u_fill_packer (
    .clk                 (clk),
    .rst_n               (rst_n_sync),
    .scan_en             (scan_en),
    .bist_active         (bist_active),
    .fill_job_valid      (fill_job_valid),
    .fill_job_ready      (fill_job_ready),
    .fill_job_tile       (fill_job_tile),
    .fill_job_record     (fill_job_record),
    .fill_job_size       (fill_job_size),
    .fill_job_addr       (fill_job_addr),
    .fill_job_flag       (fill_job_flag),
    .fill_done_valid     (fill_done_valid),
    .fill_done_tile      (fill_done_tile),
    .fill_done_record    (fill_done_record),
    .fill_done_resp      (fill_done_resp),
    .tb_fill_valid       (tb_fill_valid),
    .tb_fill_ready       (tb_fill_ready),
    .tb_fill_data        (tb_fill_data),
    .tb_fill_tile        (tb_fill_tile),
    .tb_fill_record      (tb_fill_record),
    .tb_fill_last        (tb_fill_last),
    .tb_fill_error       (tb_fill_error),
    .ar_valid            (ar_valid),
    .ar_ready            (ar_ready),
    .ar_addr             (ar_addr),
    .ar_len              (ar_len),
    .r_valid             (r_valid),
    .r_ready             (r_ready),
    .r_data              (r_data),
    .r_resp              (r_resp),
    .bist_mode           (bist_mode),
    .bist_ce             (bist_ce),
    .bist_we             (bist_we),
    .bist_addr           (bist_addr),
    .bist_data           (bist_data),
    .bist_fail           (fill_bist_fail),
    .fill_idle           (fill_idle)
  );

  tss_axi_master u_axi_master (
    .clk                 (clk),
    .rst_n               (rst_n_sync),
`ifdef TSS_900
    .rst_n_port          (rst_n_port),
`endif
    .scan_en             (scan_en),
    .bist_active         (bist_active),
    .aw_valid            (aw_valid),
    .aw_ready            (aw_ready),
    .aw_addr             (aw_addr),
    .aw_len              (aw_len),
    .w_valid             (w_valid),
    .w_ready             (w_ready),
    .w_data              (w_data),
    .w_last              (w_last),
    .b_valid             (b_valid),
    .b_resp              (b_resp),
    .ar_valid            (ar_valid),
    .ar_ready            (ar_ready),
    .ar_addr             (ar_addr),
    .ar_len              (ar_len),
    .r_valid             (r_valid),
    .r_ready             (r_ready),
    .r_data              (r_data),
    .r_resp              (r_resp),
    .spill_idle          (spill_idle),
    .fill_idle           (fill_idle),
    .datapath_idle       (datapath_idle),
    .m_axi_awvalid       (m_axi_awvalid),
    .m_axi_awready       (m_axi_awready),
    .m_axi_awid          (m_axi_awid),
    .m_axi_awaddr        (m_axi_awaddr),
    .m_axi_awlen         (m_axi_awlen),
    .m_axi_awsize        (m_axi_awsize),
    .m_axi_awburst       (m_axi_awburst),
    .m_axi_awcache       (m_axi_awcache),
    .m_axi_awprot        (m_axi_awprot),
    .m_axi_wvalid        (m_axi_wvalid),
    .m_axi_wready        (m_axi_wready),
    .m_axi_wdata         (m_axi_wdata),
    .m_axi_wstrb         (m_axi_wstrb),
    .m_axi_wlast         (m_axi_wlast),
    .m_axi_bvalid        (m_axi_bvalid),
    .m_axi_bready        (m_axi_bready),
    .m_axi_bresp         (m_axi_bresp),
    .m_axi_arvalid       (m_axi_arvalid),
    .m_axi_arready       (m_axi_arready),
    .m_axi_arid          (m_axi_arid),
    .m_axi_araddr        (m_axi_araddr),
    .m_axi_arlen         (m_axi_arlen),
    .m_axi_arsize        (m_axi_arsize),
    .m_axi_arburst       (m_axi_arburst),
    .m_axi_arcache       (m_axi_arcache),
    .m_axi_arprot        (m_axi_arprot),
    .m_axi_rvalid        (m_axi_rvalid),
    .m_axi_rready        (m_axi_rready),
    .m_axi_rdata         (m_axi_rdata),
    .m_axi_rresp         (m_axi_rresp)
  );

  tss_mbist u_mbist (
    .clk                 (clk),
    .rst_n               (rst_n_sync),
    .bist_start          (bist_start),
    .core_idle           (core_idle),
    .datapath_idle       (datapath_idle),
    .front_idle          (front_idle),
    .decoder_idle        (decoder_idle),
    .bist_claim          (bist_claim),
    .bist_active         (bist_active),
    .bist_mode           (bist_mode),
    .bist_ce             (bist_ce),
    .bist_we             (bist_we),
    .bist_addr           (bist_addr),
    .bist_data           (bist_data),
    .bist_fail           (macro_bist_fail),
    .bist_running        (bist_running),
    .bist_done           (bist_done),
    .bist_aborted        (bist_aborted),
    .bist_pass           (bist_pass)
  );

  tss_tap u_tap (
    .tck                 (tck),
    .trst_n              (trst_n),
    .tms                 (tms),
    .tdi                 (tdi),
    .tdo                 (tdo),
    .bist_start          (bist_start),
    .bist_running        (bist_running),
    .bist_done           (bist_done),
    .bist_aborted        (bist_aborted),
    .bist_pass           (bist_pass)
  );

endmodule
