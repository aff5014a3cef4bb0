// Asabra-TSS shared sizes, opcodes and codes
package tss_pkg;

  // size lever: 16..48 after trial synthesis
  parameter int TILE_ENTRIES = 48;
  parameter int MAX_OPEN     = TILE_ENTRIES - 2;
  parameter int ENTRY_W      = $clog2(TILE_ENTRIES);

  parameter int FAIL_ENTRIES = 8;
  parameter int PF_DEPTH     = 512;
  parameter int PF_AHEAD     = 4;

  parameter int TILE_W = 13;
  parameter int ADDR_W = 40;
  parameter int DATA_W = 256;
  parameter int STRB_W = DATA_W / 8;
  parameter int CREDIT_W = 8;

  // command opcodes, cmd_data[63:60]
  typedef enum logic [3:0] {
    OP_OPEN     = 4'h1,
    OP_CLOSE    = 4'h2,
    OP_RELEASE  = 4'h3,
    OP_CONFIG   = 4'h4,
    OP_PREFETCH = 4'h5,
    OP_CLEAR    = 4'h6
  } opcode_e;

  // configuration registers, cmd_data[59:56]
  typedef enum logic [3:0] {
    REG_PIX_BASE = 4'h0,
    REG_SCR_BASE = 4'h1,
    REG_PITCH    = 4'h2,
    REG_REC_SIZE = 4'h3
  } config_reg_e;

  parameter logic [ADDR_W-1:0] PIX_BASE_RESET = 40'h00_0000_0000;
  parameter logic [ADDR_W-1:0] SCR_BASE_RESET = 40'h00_4000_0000;
  parameter logic [ADDR_W-1:0] PITCH_RESET    = 40'h00_0010_0000;
  parameter logic [3:0]        REC_SIZE_RESET = 4'hA;

  // record size codes
  typedef enum logic [1:0] {
    SIZE_1KB = 2'd0,
    SIZE_2KB = 2'd1,
    SIZE_4KB = 2'd2
  } size_e;

  // response status, cmd_rsp_status
  typedef enum logic [1:0] {
    RSP_OK         = 2'd0,
    RSP_REFUSED    = 2'd1,
    RSP_DATA_ERROR = 2'd2
  } rsp_status_e;

  // error sources, cmd_err_source
  typedef enum logic [2:0] {
    ERR_NONE       = 3'd0,
    ERR_WRITE      = 3'd1,
    ERR_READ       = 3'd2,
    ERR_CONFIG     = 3'd3,
    ERR_OPEN_LIMIT = 3'd4,
    ERR_PROTOCOL   = 3'd5
  } err_source_e;

  // tile-buffer request ops
  parameter logic TB_OP_SPILL = 1'b0;
  parameter logic TB_OP_DROP  = 1'b1;

  // AXI constants
  parameter logic [3:0] AXI_WRITE_ID = 4'd0;
  parameter logic [3:0] AXI_READ_ID  = 4'd1;
  parameter logic [2:0] AXI_SIZE_32B = 3'd5;
  parameter logic [1:0] AXI_BURST_INCR = 2'd1;
  parameter logic [3:0] AXI_CACHE = 4'b0011;
  parameter logic [2:0] AXI_PROT  = 3'd0;
  parameter logic [1:0] AXI_OKAY  = 2'd0;

  // BIST pass/fail bit map
  parameter int BIST_MACROS = 10;

  // hazard entry states
  typedef enum logic [2:0] {
    ST_FREE          = 3'd0,
    ST_OPEN          = 3'd1,
    ST_CLOSED        = 3'd2,
    ST_SPILLING      = 3'd3,
    ST_FILL_DEMAND   = 3'd4,
    ST_FILL_PREFETCH = 3'd5
  } entry_state_e;

  // tile row offset ty * PITCH[31:15], in 32 KB units
  parameter int ROW_W = 24;

endpackage
