// Shared parameters, program entry formats and register offsets of the grid engine.
package msm_pkg;

  // SIZE
  localparam int LANES = 3;                 // lanes per tile, 3 to 6
  localparam int TILES = 4;
  localparam int BANKS = 6;                 // banks per tile
  localparam int LINKS = 6;                 // xm xp ym yp zm zp
  localparam int FRAME_BEATS = 2048;

  // SCAN
  localparam int TILE_SCAN_CHAINS = 10;
  localparam int TOP_SCAN_CHAINS = 16;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + TILES * TILE_SCAN_CHAINS;

  // LINK INDEX
  localparam int LINK_XM = 0;
  localparam int LINK_XP = 1;
  localparam int LINK_YM = 2;
  localparam int LINK_YP = 3;
  localparam int LINK_ZM = 4;
  localparam int LINK_ZP = 5;

  // STATION ENDPOINTS
  // Sources: tile rd0 0-3, tile rd1 4-7, link rx 8-13, grid in 14, staging read 15-16.
  // Destinations: tile wr0 0-3, tile wr1 4-7, link tx 8-13, grid out 14, staging write 15-16.
  localparam logic [4:0] EP_TILE_PORT0 = 5'd0;
  localparam logic [4:0] EP_TILE_PORT1 = 5'd4;
  localparam logic [4:0] EP_LINK = 5'd8;
  localparam logic [4:0] EP_GRID = 5'd14;
  localparam logic [4:0] EP_STAGING = 5'd15;

  // PASS KINDS AND AXES
  localparam logic [1:0] PASS_CONV = 2'd0;
  localparam logic [1:0] PASS_RESTRICT = 2'd1;
  localparam logic [1:0] PASS_PROLONG = 2'd2;
  localparam logic [1:0] AXIS_X = 2'd0;
  localparam logic [1:0] AXIS_Y = 2'd1;
  localparam logic [1:0] AXIS_Z = 2'd2;

  // PROGRAM ENTRIES
  typedef enum logic [1:0] {
    ENTRY_COPY = 2'd0,
    ENTRY_PASS = 2'd1,
    ENTRY_END_PHASE = 2'd2,
    ENTRY_END_PROGRAM = 2'd3
  } entry_kind_e;

  // Tile steps: 2'b00 none, 2'b01 next tile, 2'b11 previous tile.
  typedef struct packed {
    logic [4:0]  dst_id;
    logic [4:0]  src_id;
    logic [1:0]  reps_m1;
    logic [1:0]  src_step;
    logic [1:0]  dst_step;
    logic [7:0]  n0_m1;
    logic [7:0]  n1_m1;
    logic [7:0]  n2_m1;
    logic [10:0] src_base;
    logic [10:0] src_s0;
    logic [10:0] src_s1;
    logic [10:0] src_s2;
    logic [10:0] dst_base;
    logic [10:0] dst_s0;
    logic [10:0] dst_s1;
    logic [10:0] dst_s2;
  } copy_desc_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [1:0]  level;                     // 0..2 for levels 1..3
    logic [1:0]  axis;
    logic        acc;
    logic [3:0]  nxw;                       // 1..8 words per row
    logic [4:0]  ny;                        // 1..16 rows per plane
    logic [2:0]  nz;                        // 1..4 planes
    logic [10:0] src;
    logic [10:0] dst;
    logic [10:0] ghost_lo;
    logic [10:0] ghost_hi;
    logic [1:0]  ghost_stride;              // 1..3
  } pass_cmd_t;

  typedef struct packed {
    logic [3:0]  tile_mask;
    logic [1:0]  acc_mode;                  // 0 never, 1 always, 2 if levels >= 2, 3 if levels >= 3
    pass_cmd_t   cmd;
  } pass_desc_t;

  // End of a phase, in the low payload bits. The next phase starts only once the background
  // load has written load_words words of the frame (0 = no wait).
  typedef struct packed {
    logic [11:0] load_words;
  } phase_end_t;

  localparam int PAYLOAD_BITS = $bits(copy_desc_t);

  typedef struct packed {
    entry_kind_e            kind;
    logic [1:0]             min_levels;     // skipped when the solve has fewer levels
    logic [PAYLOAD_BITS-1:0] payload;       // copy_desc_t, or pass_desc_t in the low bits
  } prog_entry_t;

  localparam int PROG_ADDR_BITS = 10;

  // REGISTER OFFSETS
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_LEVELS = 12'h00C;
  localparam logic [11:0] REG_WATCHDOG = 12'h010;
  localparam logic [11:0] REG_ERRORS = 12'h014;
  localparam logic [11:0] REG_FRAMES = 12'h018;
  localparam logic [11:0] REG_SOLVE_CYCLES = 12'h01C;
  localparam logic [11:0] REG_BIST_CTRL = 12'h020;
  localparam logic [11:0] REG_BIST_FAIL_MAP = 12'h024;
  localparam logic [11:0] REG_BIST_FIRST_FAIL = 12'h028;
  localparam logic [11:0] REG_BIST_CYCLES = 12'h02C;
  localparam logic [11:0] REG_COEF = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h4D53_4D01;

endpackage
