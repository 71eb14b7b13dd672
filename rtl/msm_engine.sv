// Grid engine top: four tiles, the halo station, the sequencer, the register port and BIST.
module msm_engine
  import msm_pkg::*;
(
  // CLOCKS, RESETS AND TEST
  input  logic                   core_clk,
  input  logic                   fab_clk,
  input  logic                   test_clk,
  input  logic                   core_rst_n,
  input  logic                   fab_rst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // GRID STREAMS
  input  logic [63:0]            grid_in_data,
  input  logic                   grid_in_valid,
  input  logic                   grid_in_first,
  input  logic                   grid_in_last,
  output logic                   grid_in_ready,
  output logic [63:0]            grid_out_data,
  output logic                   grid_out_valid,
  output logic                   grid_out_first,
  output logic                   grid_out_last,
  input  logic                   grid_out_ready,

  // AHB-LITE
  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [2:0]             ahb_hburst,
  input  logic [3:0]             ahb_hprot,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,

  // CHIP LINKS
  output logic [63:0]            link_xm_tx_data,
  output logic                   link_xm_tx_valid,
  input  logic                   link_xm_tx_credit,
  input  logic [63:0]            link_xm_rx_data,
  input  logic                   link_xm_rx_valid,
  output logic                   link_xm_rx_credit,
  output logic [63:0]            link_xp_tx_data,
  output logic                   link_xp_tx_valid,
  input  logic                   link_xp_tx_credit,
  input  logic [63:0]            link_xp_rx_data,
  input  logic                   link_xp_rx_valid,
  output logic                   link_xp_rx_credit,
  output logic [63:0]            link_ym_tx_data,
  output logic                   link_ym_tx_valid,
  input  logic                   link_ym_tx_credit,
  input  logic [63:0]            link_ym_rx_data,
  input  logic                   link_ym_rx_valid,
  output logic                   link_ym_rx_credit,
  output logic [63:0]            link_yp_tx_data,
  output logic                   link_yp_tx_valid,
  input  logic                   link_yp_tx_credit,
  input  logic [63:0]            link_yp_rx_data,
  input  logic                   link_yp_rx_valid,
  output logic                   link_yp_rx_credit,
  output logic [63:0]            link_zm_tx_data,
  output logic                   link_zm_tx_valid,
  input  logic                   link_zm_tx_credit,
  input  logic [63:0]            link_zm_rx_data,
  input  logic                   link_zm_rx_valid,
  output logic                   link_zm_rx_credit,
  output logic [63:0]            link_zp_tx_data,
  output logic                   link_zp_tx_valid,
  input  logic                   link_zp_tx_credit,
  input  logic [63:0]            link_zp_rx_data,
  input  logic                   link_zp_rx_valid,
  output logic                   link_zp_rx_credit
);


  // CLOCK ROOTS
  logic clk;
  logic fab_root;

  msm_clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .clk_out   (clk)
  );

  msm_clock_mux u_fab_clock_mux (
    .func_clk  (fab_clk),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .clk_out   (fab_root)
  );

  // RESETS
  logic rst_n;
  logic fab_rst_q;

  always_ff @(posedge clk) begin
    rst_n <= core_rst_n;
  end

  // The tiles' reset pins come from a register behind the spine's that drives only them, and
  // each tile registers its pin once more, so the tiles reset two cycles after the spine. From
  // the spine's own reset tree it reached them 629 ps after their clock, past the 400 ps that the
  // tile allows an input.
  logic tile_rst_n;

  always_ff @(posedge clk) begin
    tile_rst_n <= rst_n;
  end

  always_ff @(posedge fab_root) begin
    fab_rst_q <= fab_rst_n;
  end

  // SCAN
  // Chains of the top are stitched after synthesis. The protocol fields
  // HBURST and HPROT carry nothing this slave uses.
  logic unused;

  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;
  assign unused = ^{scan_in[TOP_SCAN_CHAINS-1:0], ahb_hburst, ahb_hprot};

  // REGISTER PORT
  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_addr;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_rdata;
  logic        reg_valid;
  logic        reg_write;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_error;

  // The slave takes the fab reset from the pin, so an address phase in the
  // first cycle after the reset is seen. HREADYOUT is high in reset, and a
  // registered reset would let that cycle's transfer pass unanswered.
  msm_ahb_slave u_ahb_slave (
    .clk          (fab_root),
    .rst_n        (fab_rst_n),
    .hsel         (ahb_hsel),
    .haddr        (ahb_haddr),
    .htrans       (ahb_htrans),
    .hwrite       (ahb_hwrite),
    .hsize        (ahb_hsize),
    .hready       (ahb_hready),
    .hrdata       (ahb_hrdata),
    .hreadyout    (ahb_hreadyout),
    .hresp        (ahb_hresp),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_done  (access_done),
    .access_error (access_error),
    .access_rdata (access_rdata)
  );

  msm_ahb_cdc u_ahb_cdc (
    .fab_clk      (fab_root),
    .fab_rst_n    (fab_rst_q),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (ahb_hwdata),
    .access_done  (access_done),
    .access_error (access_error),
    .access_rdata (access_rdata),
    .core_clk     (clk),
    .core_rst_n   (rst_n),
    .reg_valid    (reg_valid),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .reg_error    (reg_error)
  );

  // REGISTERS
  logic         run;
  logic [1:0]   levels;
  logic [239:0] coef;
  logic [19:0]  watchdog;
  logic         bist_start;
  logic         solve_start;
  logic         solve_busy;
  logic [15:0]  frames;
  logic [19:0]  solve_cycles;
  logic         streams_idle;
  logic         links_idle;
  logic         in_sync;
  logic         link_error;
  logic [1:0]   link_error_kind;
  logic [2:0]   link_error_link;
  logic         framing_error;
  logic         bist_busy;
  logic         bist_done;
  logic         bist_pass;
  logic [25:0]  bist_fail_map;
  logic [31:0]  bist_first_fail;
  logic [15:0]  bist_cycles;

  msm_regs u_regs (
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error),
    .run             (run),
    .levels          (levels),
    .coef            (coef),
    .watchdog        (watchdog),
    .bist_start      (bist_start),
    .solve_busy      (solve_busy),
    .solve_start     (solve_start),
    .streams_idle    (streams_idle),
    .links_idle      (links_idle),
    .in_sync         (in_sync),
    .frames          (frames),
    .solve_cycles    (solve_cycles),
    .link_error      (link_error),
    .link_error_kind (link_error_kind),
    .link_error_link (link_error_link),
    .framing_error   (framing_error),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_pass       (bist_pass),
    .bist_fail_map   (bist_fail_map),
    .bist_first_fail (bist_first_fail),
    .bist_cycles     (bist_cycles)
  );

  // BIST
  // The station and the sequencer treat BIST as active from the accepted
  // start on, one cycle before the controller reports busy.
  logic         bist_active;
  logic         tile_bist_start;
  logic         staging_bist_start;
  logic [3:0]   tile_bist_done;
  logic [3:0]   tile_bist_fail_any;
  logic [23:0]  tile_bist_fail_map;
  logic [11:0]  tile_bist_fail_bank;
  logic [31:0]  tile_bist_fail_addr;
  logic [23:0]  tile_bist_fail_bit;
  logic         staging_bist_done;
  logic         staging_bist_fail_any;
  logic [1:0]   staging_bist_fail_map;
  logic [0:0]   staging_bist_fail_bank;
  logic [7:0]   staging_bist_fail_addr;
  logic [5:0]   staging_bist_fail_bit;

  assign bist_active = bist_start | bist_busy;

  msm_bist_ctrl u_bist_ctrl (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (bist_start),
    .tile_start        (tile_bist_start),
    .staging_start     (staging_bist_start),
    .tile_done         (tile_bist_done),
    .tile_fail_any     (tile_bist_fail_any),
    .tile_fail_map     (tile_bist_fail_map),
    .tile_fail_bank    (tile_bist_fail_bank),
    .tile_fail_addr    (tile_bist_fail_addr),
    .tile_fail_bit     (tile_bist_fail_bit),
    .staging_done      (staging_bist_done),
    .staging_fail_any  (staging_bist_fail_any),
    .staging_fail_map  (staging_bist_fail_map),
    .staging_fail_bank (staging_bist_fail_bank[0]),
    .staging_fail_addr (staging_bist_fail_addr),
    .staging_fail_bit  (staging_bist_fail_bit),
    .busy              (bist_busy),
    .done              (bist_done),
    .pass              (bist_pass),
    .fail_map          (bist_fail_map),
    .first_fail        (bist_first_fail),
    .cycles            (bist_cycles)
  );

  // SEQUENCER AND PROGRAM
  logic [9:0]  prog_addr;
  prog_entry_t prog_entry;
  logic        frame_start;
  logic        copies_done;
  logic        in_last_beat;
  logic        unload_first;
  logic        unload_last;
  logic        copy_load;
  copy_desc_t  copy_desc;
  logic        copy_unload;
  logic [11:0] load_words_done;
  logic        phase_go;
  logic        copy_abort;
  logic [3:0]  pipe_cmd_valid;
  pass_cmd_t   pipe_cmd;
  logic        solve_active;
  logic        seq_armed;
  logic        input_run;

  // The input waits for the sequencer to have the first phase ready before it takes a frame.
  assign input_run = run & seq_armed;
  logic [3:0]  cmd_valid;
  pass_cmd_t   cmd;
  logic        cmd_abort;
  logic [3:0]  cmd_done_conv;
  logic [3:0]  cmd_done_stream;
  logic        cfg_valid;
  logic [3:0]  cfg_addr;
  logic [15:0] cfg_data;

  // The solve figure starts at the pins. The station reports the last beat
  // only when it leaves the input skid, which can be cycles later.
  assign in_last_beat = grid_in_valid & grid_in_ready & grid_in_last;

  msm_program u_program (
    .addr  (prog_addr),
    .entry (prog_entry)
  );

  msm_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (rst_n),
    .run             (run),
    .levels          (levels),
    .coef            (coef),
    .bist_active     (bist_active),
    .solve_start     (solve_start),
    .armed           (seq_armed),
    .busy            (solve_busy),
    .frames          (frames),
    .solve_cycles    (solve_cycles),
    .prog_addr       (prog_addr),
    .prog_entry      (prog_entry),
    .frame_start     (frame_start),
    .framing_error   (framing_error),
    .link_error      (link_error),
    .copies_done     (copies_done),
    .load_words_done (load_words_done),
    .in_last_beat    (in_last_beat),
    .out_first_beat  (unload_first),
    .unload_last     (unload_last),
    .copy_load       (copy_load),
    .copy_desc       (copy_desc),
    .copy_unload     (copy_unload),
    .phase_go        (phase_go),
    .copy_abort      (copy_abort),
    .pipe_cmd_valid  (pipe_cmd_valid),
    .pipe_cmd        (pipe_cmd),
    .solve_active    (solve_active),
    .cmd_valid       (cmd_valid),
    .cmd             (cmd),
    .cmd_abort       (cmd_abort),
    .cmd_done_conv   (cmd_done_conv),
    .cmd_done_stream (cmd_done_stream),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data)
  );

  // HALO STATION
  logic [3:0]       tile_wr0_valid;
  logic [3:0][10:0] tile_wr0_addr;
  logic [3:0][63:0] tile_wr0_data;
  logic [3:0]       tile_wr1_valid;
  logic [3:0][10:0] tile_wr1_addr;
  logic [3:0][63:0] tile_wr1_data;
  logic [3:0]       tile_rd0_valid;
  logic [3:0][10:0] tile_rd0_addr;
  logic [3:0]       tile_rd1_valid;
  logic [3:0][10:0] tile_rd1_addr;
  logic [3:0][63:0] tile_rd0_data;
  logic [3:0]       tile_rd0_data_valid;
  logic [3:0][63:0] tile_rd1_data;
  logic [3:0]       tile_rd1_data_valid;

  msm_station u_station (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .copy_load              (copy_load),
    .copy_desc              (copy_desc),
    .copy_unload            (copy_unload),
    .phase_go               (phase_go),
    .copies_done            (copies_done),
    .load_words_done        (load_words_done),
    .abort                  (copy_abort),
    .pipe_cmd_valid         (pipe_cmd_valid),
    .pipe_cmd               (pipe_cmd),
    .pipe_done              (cmd_done_stream),
    .watchdog               (watchdog),
    .link_error             (link_error),
    .link_error_kind        (link_error_kind),
    .link_error_link        (link_error_link),
    .links_idle             (links_idle),
    .bist_active            (bist_active),
    .run                    (input_run),
    .solve_active           (solve_active),
    .frame_start            (frame_start),
    .framing_error          (framing_error),
    .in_sync                (in_sync),
    .load_last              (),
    .unload_first           (unload_first),
    .unload_last            (unload_last),
    .streams_idle           (streams_idle),
    .staging_bist_start     (staging_bist_start),
    .staging_bist_done      (staging_bist_done),
    .staging_bist_fail_any  (staging_bist_fail_any),
    .staging_bist_fail_map  (staging_bist_fail_map),
    .staging_bist_fail_bank (staging_bist_fail_bank),
    .staging_bist_fail_addr (staging_bist_fail_addr),
    .staging_bist_fail_bit  (staging_bist_fail_bit),
    .tile_wr0_valid         (tile_wr0_valid),
    .tile_wr0_addr          (tile_wr0_addr),
    .tile_wr0_data          (tile_wr0_data),
    .tile_wr1_valid         (tile_wr1_valid),
    .tile_wr1_addr          (tile_wr1_addr),
    .tile_wr1_data          (tile_wr1_data),
    .tile_rd0_valid         (tile_rd0_valid),
    .tile_rd0_addr          (tile_rd0_addr),
    .tile_rd1_valid         (tile_rd1_valid),
    .tile_rd1_addr          (tile_rd1_addr),
    .tile_rd0_data          (tile_rd0_data),
    .tile_rd0_data_valid    (tile_rd0_data_valid),
    .tile_rd1_data          (tile_rd1_data),
    .tile_rd1_data_valid    (tile_rd1_data_valid),
    .grid_in_data           (grid_in_data),
    .grid_in_valid          (grid_in_valid),
    .grid_in_first          (grid_in_first),
    .grid_in_last           (grid_in_last),
    .grid_in_ready          (grid_in_ready),
    .grid_out_data          (grid_out_data),
    .grid_out_valid         (grid_out_valid),
    .grid_out_first         (grid_out_first),
    .grid_out_last          (grid_out_last),
    .grid_out_ready         (grid_out_ready),
    .link_xm_tx_data        (link_xm_tx_data),
    .link_xm_tx_valid       (link_xm_tx_valid),
    .link_xm_tx_credit      (link_xm_tx_credit),
    .link_xm_rx_data        (link_xm_rx_data),
    .link_xm_rx_valid       (link_xm_rx_valid),
    .link_xm_rx_credit      (link_xm_rx_credit),
    .link_xp_tx_data        (link_xp_tx_data),
    .link_xp_tx_valid       (link_xp_tx_valid),
    .link_xp_tx_credit      (link_xp_tx_credit),
    .link_xp_rx_data        (link_xp_rx_data),
    .link_xp_rx_valid       (link_xp_rx_valid),
    .link_xp_rx_credit      (link_xp_rx_credit),
    .link_ym_tx_data        (link_ym_tx_data),
    .link_ym_tx_valid       (link_ym_tx_valid),
    .link_ym_tx_credit      (link_ym_tx_credit),
    .link_ym_rx_data        (link_ym_rx_data),
    .link_ym_rx_valid       (link_ym_rx_valid),
    .link_ym_rx_credit      (link_ym_rx_credit),
    .link_yp_tx_data        (link_yp_tx_data),
    .link_yp_tx_valid       (link_yp_tx_valid),
    .link_yp_tx_credit      (link_yp_tx_credit),
    .link_yp_rx_data        (link_yp_rx_data),
    .link_yp_rx_valid       (link_yp_rx_valid),
    .link_yp_rx_credit      (link_yp_rx_credit),
    .link_zm_tx_data        (link_zm_tx_data),
    .link_zm_tx_valid       (link_zm_tx_valid),
    .link_zm_tx_credit      (link_zm_tx_credit),
    .link_zm_rx_data        (link_zm_rx_data),
    .link_zm_rx_valid       (link_zm_rx_valid),
    .link_zm_rx_credit      (link_zm_rx_credit),
    .link_zp_tx_data        (link_zp_tx_data),
    .link_zp_tx_valid       (link_zp_tx_valid),
    .link_zp_tx_credit      (link_zp_tx_credit),
    .link_zp_rx_data        (link_zp_rx_data),
    .link_zp_rx_valid       (link_zp_rx_valid),
    .link_zp_rx_credit      (link_zp_rx_credit)
  );

  // TILES
  msm_tile u_tile0 (
    .core_clk         (clk),
    .core_rst_n       (tile_rst_n),
    .cmd_valid        (cmd_valid[0]),
    .cmd_kind         (cmd.kind),
    .cmd_level        (cmd.level),
    .cmd_axis         (cmd.axis),
    .cmd_acc          (cmd.acc),
    .cmd_nxw          (cmd.nxw),
    .cmd_ny           (cmd.ny),
    .cmd_nz           (cmd.nz),
    .cmd_src          (cmd.src),
    .cmd_dst          (cmd.dst),
    .cmd_ghost_lo     (cmd.ghost_lo),
    .cmd_ghost_hi     (cmd.ghost_hi),
    .cmd_ghost_stride (cmd.ghost_stride),
    .cmd_abort        (cmd_abort),
    .cmd_done_conv    (cmd_done_conv[0]),
    .cmd_done_stream  (cmd_done_stream[0]),
    .wr0_valid        (tile_wr0_valid[0]),
    .wr0_addr         (tile_wr0_addr[0]),
    .wr0_data         (tile_wr0_data[0]),
    .wr1_valid        (tile_wr1_valid[0]),
    .wr1_addr         (tile_wr1_addr[0]),
    .wr1_data         (tile_wr1_data[0]),
    .rd0_valid        (tile_rd0_valid[0]),
    .rd0_addr         (tile_rd0_addr[0]),
    .rd0_data         (tile_rd0_data[0]),
    .rd0_data_valid   (tile_rd0_data_valid[0]),
    .rd1_valid        (tile_rd1_valid[0]),
    .rd1_addr         (tile_rd1_addr[0]),
    .rd1_data         (tile_rd1_data[0]),
    .rd1_data_valid   (tile_rd1_data_valid[0]),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .bist_start       (tile_bist_start),
    .bist_done        (tile_bist_done[0]),
    .bist_fail_any    (tile_bist_fail_any[0]),
    .bist_fail_map    (tile_bist_fail_map[0 +: 6]),
    .bist_fail_bank   (tile_bist_fail_bank[0 +: 3]),
    .bist_fail_addr   (tile_bist_fail_addr[0 +: 8]),
    .bist_fail_bit    (tile_bist_fail_bit[0 +: 6]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[TOP_SCAN_CHAINS + 0 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out         (scan_out[TOP_SCAN_CHAINS + 0 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  msm_tile u_tile1 (
    .core_clk         (clk),
    .core_rst_n       (tile_rst_n),
    .cmd_valid        (cmd_valid[1]),
    .cmd_kind         (cmd.kind),
    .cmd_level        (cmd.level),
    .cmd_axis         (cmd.axis),
    .cmd_acc          (cmd.acc),
    .cmd_nxw          (cmd.nxw),
    .cmd_ny           (cmd.ny),
    .cmd_nz           (cmd.nz),
    .cmd_src          (cmd.src),
    .cmd_dst          (cmd.dst),
    .cmd_ghost_lo     (cmd.ghost_lo),
    .cmd_ghost_hi     (cmd.ghost_hi),
    .cmd_ghost_stride (cmd.ghost_stride),
    .cmd_abort        (cmd_abort),
    .cmd_done_conv    (cmd_done_conv[1]),
    .cmd_done_stream  (cmd_done_stream[1]),
    .wr0_valid        (tile_wr0_valid[1]),
    .wr0_addr         (tile_wr0_addr[1]),
    .wr0_data         (tile_wr0_data[1]),
    .wr1_valid        (tile_wr1_valid[1]),
    .wr1_addr         (tile_wr1_addr[1]),
    .wr1_data         (tile_wr1_data[1]),
    .rd0_valid        (tile_rd0_valid[1]),
    .rd0_addr         (tile_rd0_addr[1]),
    .rd0_data         (tile_rd0_data[1]),
    .rd0_data_valid   (tile_rd0_data_valid[1]),
    .rd1_valid        (tile_rd1_valid[1]),
    .rd1_addr         (tile_rd1_addr[1]),
    .rd1_data         (tile_rd1_data[1]),
    .rd1_data_valid   (tile_rd1_data_valid[1]),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .bist_start       (tile_bist_start),
    .bist_done        (tile_bist_done[1]),
    .bist_fail_any    (tile_bist_fail_any[1]),
    .bist_fail_map    (tile_bist_fail_map[6 +: 6]),
    .bist_fail_bank   (tile_bist_fail_bank[3 +: 3]),
    .bist_fail_addr   (tile_bist_fail_addr[8 +: 8]),
    .bist_fail_bit    (tile_bist_fail_bit[6 +: 6]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[TOP_SCAN_CHAINS + 1 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out         (scan_out[TOP_SCAN_CHAINS + 1 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  msm_tile u_tile2 (
    .core_clk         (clk),
    .core_rst_n       (tile_rst_n),
    .cmd_valid        (cmd_valid[2]),
    .cmd_kind         (cmd.kind),
    .cmd_level        (cmd.level),
    .cmd_axis         (cmd.axis),
    .cmd_acc          (cmd.acc),
    .cmd_nxw          (cmd.nxw),
    .cmd_ny           (cmd.ny),
    .cmd_nz           (cmd.nz),
    .cmd_src          (cmd.src),
    .cmd_dst          (cmd.dst),
    .cmd_ghost_lo     (cmd.ghost_lo),
    .cmd_ghost_hi     (cmd.ghost_hi),
    .cmd_ghost_stride (cmd.ghost_stride),
    .cmd_abort        (cmd_abort),
    .cmd_done_conv    (cmd_done_conv[2]),
    .cmd_done_stream  (cmd_done_stream[2]),
    .wr0_valid        (tile_wr0_valid[2]),
    .wr0_addr         (tile_wr0_addr[2]),
    .wr0_data         (tile_wr0_data[2]),
    .wr1_valid        (tile_wr1_valid[2]),
    .wr1_addr         (tile_wr1_addr[2]),
    .wr1_data         (tile_wr1_data[2]),
    .rd0_valid        (tile_rd0_valid[2]),
    .rd0_addr         (tile_rd0_addr[2]),
    .rd0_data         (tile_rd0_data[2]),
    .rd0_data_valid   (tile_rd0_data_valid[2]),
    .rd1_valid        (tile_rd1_valid[2]),
    .rd1_addr         (tile_rd1_addr[2]),
    .rd1_data         (tile_rd1_data[2]),
    .rd1_data_valid   (tile_rd1_data_valid[2]),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .bist_start       (tile_bist_start),
    .bist_done        (tile_bist_done[2]),
    .bist_fail_any    (tile_bist_fail_any[2]),
    .bist_fail_map    (tile_bist_fail_map[12 +: 6]),
    .bist_fail_bank   (tile_bist_fail_bank[6 +: 3]),
    .bist_fail_addr   (tile_bist_fail_addr[16 +: 8]),
    .bist_fail_bit    (tile_bist_fail_bit[12 +: 6]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[TOP_SCAN_CHAINS + 2 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out         (scan_out[TOP_SCAN_CHAINS + 2 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  msm_tile u_tile3 (
    .core_clk         (clk),
    .core_rst_n       (tile_rst_n),
    .cmd_valid        (cmd_valid[3]),
    .cmd_kind         (cmd.kind),
    .cmd_level        (cmd.level),
    .cmd_axis         (cmd.axis),
    .cmd_acc          (cmd.acc),
    .cmd_nxw          (cmd.nxw),
    .cmd_ny           (cmd.ny),
    .cmd_nz           (cmd.nz),
    .cmd_src          (cmd.src),
    .cmd_dst          (cmd.dst),
    .cmd_ghost_lo     (cmd.ghost_lo),
    .cmd_ghost_hi     (cmd.ghost_hi),
    .cmd_ghost_stride (cmd.ghost_stride),
    .cmd_abort        (cmd_abort),
    .cmd_done_conv    (cmd_done_conv[3]),
    .cmd_done_stream  (cmd_done_stream[3]),
    .wr0_valid        (tile_wr0_valid[3]),
    .wr0_addr         (tile_wr0_addr[3]),
    .wr0_data         (tile_wr0_data[3]),
    .wr1_valid        (tile_wr1_valid[3]),
    .wr1_addr         (tile_wr1_addr[3]),
    .wr1_data         (tile_wr1_data[3]),
    .rd0_valid        (tile_rd0_valid[3]),
    .rd0_addr         (tile_rd0_addr[3]),
    .rd0_data         (tile_rd0_data[3]),
    .rd0_data_valid   (tile_rd0_data_valid[3]),
    .rd1_valid        (tile_rd1_valid[3]),
    .rd1_addr         (tile_rd1_addr[3]),
    .rd1_data         (tile_rd1_data[3]),
    .rd1_data_valid   (tile_rd1_data_valid[3]),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .bist_start       (tile_bist_start),
    .bist_done        (tile_bist_done[3]),
    .bist_fail_any    (tile_bist_fail_any[3]),
    .bist_fail_map    (tile_bist_fail_map[18 +: 6]),
    .bist_fail_bank   (tile_bist_fail_bank[9 +: 3]),
    .bist_fail_addr   (tile_bist_fail_addr[24 +: 8]),
    .bist_fail_bit    (tile_bist_fail_bit[18 +: 6]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[TOP_SCAN_CHAINS + 3 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out         (scan_out[TOP_SCAN_CHAINS + 3 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

endmodule
