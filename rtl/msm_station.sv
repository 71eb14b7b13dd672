// Halo station that moves words between tiles, chip links, grid streams and staging banks.
module msm_station
  import msm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // SEQUENCER
  input  logic             copy_load,
  input  copy_desc_t       copy_desc,
  input  logic             phase_go,
  output logic             copies_done,
  input  logic             abort,
  input  logic [3:0]       pipe_cmd_valid,
  input  pass_cmd_t        pipe_cmd,
  input  logic [19:0]      watchdog,
  output logic             link_error,
  output logic [1:0]       link_error_kind,
  output logic [2:0]       link_error_link,
  output logic             links_idle,
  input  logic             bist_active,
  input  logic             run,
  input  logic             solve_active,
  output logic             frame_start,
  output logic             framing_error,
  output logic             in_sync,
  output logic             load_last,
  output logic             unload_first,
  output logic             unload_last,
  output logic             streams_idle,
  input  logic             staging_bist_start,
  output logic             staging_bist_done,
  output logic             staging_bist_fail_any,
  output logic [1:0]       staging_bist_fail_map,
  output logic [0:0]       staging_bist_fail_bank,
  output logic [7:0]       staging_bist_fail_addr,
  output logic [5:0]       staging_bist_fail_bit,

  // TILES
  output logic [3:0]       tile_wr0_valid,
  output logic [3:0][10:0] tile_wr0_addr,
  output logic [3:0][63:0] tile_wr0_data,
  output logic [3:0]       tile_wr1_valid,
  output logic [3:0][10:0] tile_wr1_addr,
  output logic [3:0][63:0] tile_wr1_data,
  output logic [3:0]       tile_rd0_valid,
  output logic [3:0][10:0] tile_rd0_addr,
  output logic [3:0]       tile_rd1_valid,
  output logic [3:0][10:0] tile_rd1_addr,
  input  logic [3:0][63:0] tile_rd0_data,
  input  logic [3:0]       tile_rd0_data_valid,
  input  logic [3:0][63:0] tile_rd1_data,
  input  logic [3:0]       tile_rd1_data_valid,

  // GRID STREAMS
  input  logic [63:0]      grid_in_data,
  input  logic             grid_in_valid,
  input  logic             grid_in_first,
  input  logic             grid_in_last,
  output logic             grid_in_ready,
  output logic [63:0]      grid_out_data,
  output logic             grid_out_valid,
  output logic             grid_out_first,
  output logic             grid_out_last,
  input  logic             grid_out_ready,

  // CHIP LINKS
  output logic [63:0]      link_xm_tx_data,
  output logic             link_xm_tx_valid,
  input  logic             link_xm_tx_credit,
  input  logic [63:0]      link_xm_rx_data,
  input  logic             link_xm_rx_valid,
  output logic             link_xm_rx_credit,
  output logic [63:0]      link_xp_tx_data,
  output logic             link_xp_tx_valid,
  input  logic             link_xp_tx_credit,
  input  logic [63:0]      link_xp_rx_data,
  input  logic             link_xp_rx_valid,
  output logic             link_xp_rx_credit,
  output logic [63:0]      link_ym_tx_data,
  output logic             link_ym_tx_valid,
  input  logic             link_ym_tx_credit,
  input  logic [63:0]      link_ym_rx_data,
  input  logic             link_ym_rx_valid,
  output logic             link_ym_rx_credit,
  output logic [63:0]      link_yp_tx_data,
  output logic             link_yp_tx_valid,
  input  logic             link_yp_tx_credit,
  input  logic [63:0]      link_yp_rx_data,
  input  logic             link_yp_rx_valid,
  output logic             link_yp_rx_credit,
  output logic [63:0]      link_zm_tx_data,
  output logic             link_zm_tx_valid,
  input  logic             link_zm_tx_credit,
  input  logic [63:0]      link_zm_rx_data,
  input  logic             link_zm_rx_valid,
  output logic             link_zm_rx_credit,
  output logic [63:0]      link_zp_tx_data,
  output logic             link_zp_tx_valid,
  input  logic             link_zp_tx_credit,
  input  logic [63:0]      link_zp_rx_data,
  input  logic             link_zp_rx_valid,
  output logic             link_zp_rx_credit
);

  localparam int PORTS = 17;
  localparam int TILE_READ_DELAY = 4;        // request register to station input register

  // PHASE CONTROL
  // Each copy goes to the slot of its first source endpoint. A phase uses every endpoint at most
  // once, so no two copies of a phase meet in one slot, and a read port is fed by at most the four
  // slots of its own kind.
  logic             go_start;
  logic             phase_running;
  logic             phase_clear;
  logic             drained;
  logic [PORTS-1:0] slot_loaded;
  logic [PORTS-1:0] slot_running;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      go_start <= 1'b0;
      phase_running <= 1'b0;
    end else begin
      go_start <= phase_go;
      if (go_start) begin
        phase_running <= 1'b1;
      end else if (phase_clear) begin
        phase_running <= 1'b0;
      end
    end
  end

  assign phase_clear = phase_running && (slot_running == '0) && drained;
  assign copies_done = (slot_loaded == '0);

  // ADDRESS DELTAS
  // Starts wait one cycle (go_start) so that the deltas of the last loaded copy are in place.
  logic        delta_valid;
  logic [4:0]  delta_slot;
  logic [10:0] src_delta1;
  logic [10:0] src_delta2;
  logic [10:0] dst_delta1;
  logic [10:0] dst_delta2;

  msm_copy_prep u_prep (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (abort),
    .load        (copy_load),
    .desc        (copy_desc),
    .slot        (copy_desc.src_id),
    .delta_valid (delta_valid),
    .delta_slot  (delta_slot),
    .src_delta1  (src_delta1),
    .src_delta2  (src_delta2),
    .dst_delta1  (dst_delta1),
    .dst_delta2  (dst_delta2)
  );

  // COPY SLOTS
  // Tile and staging ports take or give a word every cycle. Links give a word once it sits in the
  // skid and take one against a credit, and the grid streams depend on their buffers. Only a tile
  // read can feed a link or the grid output, so only tile slots look at destination readiness.
  logic [PORTS-1:0]       src_ready;
  logic [16:0]            dst_ready;
  logic [PORTS-1:0]       slot_issue;
  logic [PORTS-1:0][4:0]  slot_src;
  logic [PORTS-1:0][4:0]  slot_dst;
  logic [PORTS-1:0][10:0] slot_src_addr;
  logic [PORTS-1:0][10:0] slot_dst_addr;

  for (genvar k = 0; k < PORTS; k++) begin : g_slot
    msm_copy_engine #(
      .SOURCE_ADDRESS (k < 8 || k > 14)
    ) u_copy (
      .clk        (clk),
      .rst_n      (rst_n),
      .clear      (abort || phase_clear),
      .load       (copy_load && copy_desc.src_id == 5'(k)),
      .desc       (copy_desc),
      .delta_load (delta_valid && delta_slot == 5'(k)),
      .src_delta1 (src_delta1),
      .src_delta2 (src_delta2),
      .dst_delta1 (dst_delta1),
      .dst_delta2 (dst_delta2),
      .go         (go_start),
      .src_ready  (src_ready[k]),
      .dst_ready  ((k < 8) ? dst_ready : 17'h1FFFF),
      .loaded     (slot_loaded[k]),
      .running    (slot_running[k]),
      .issue      (slot_issue[k]),
      .src_id     (slot_src[k]),
      .dst_id     (slot_dst[k]),
      .src_addr   (slot_src_addr[k]),
      .dst_addr   (slot_dst_addr[k])
    );
  end

  // PORT REQUESTS
  // A tile read port takes its request from the running slot of the same port kind that points at
  // it. Link, grid and staging ports have their own slot.
  logic [PORTS-1:0]       port_issue;
  logic [PORTS-1:0][10:0] port_src_addr;
  logic [PORTS-1:0][4:0]  port_dst;
  logic [PORTS-1:0][10:0] port_dst_addr;
  logic [PORTS-1:0]       dst_take;
  logic [5:0]             tx_open;

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      port_issue[q] = 1'b0;
      port_src_addr[q] = 11'd0;
      port_dst[q] = 5'd0;
      port_dst_addr[q] = 11'd0;
      for (int k = (q / 4) * 4; k < (q / 4) * 4 + 4; k++) begin
        port_issue[q] = port_issue[q] | (slot_issue[k] && slot_src[k] == 5'(q));
        port_src_addr[q] = port_src_addr[q] | ({11{slot_running[k] && slot_src[k] == 5'(q)}} & slot_src_addr[k]);
        port_dst[q] = port_dst[q] | ({5{slot_running[k] && slot_src[k] == 5'(q)}} & slot_dst[k]);
        port_dst_addr[q] = port_dst_addr[q] | ({11{slot_running[k] && slot_src[k] == 5'(q)}} & slot_dst_addr[k]);
      end
    end
    for (int q = 8; q < PORTS; q++) begin
      port_issue[q] = slot_issue[q];
      port_src_addr[q] = slot_src_addr[q];
      port_dst[q] = slot_dst[q];
      port_dst_addr[q] = slot_dst_addr[q];
    end
  end

  // Link transmit credits and output FIFO space are spent by tile slots only.
  always_comb begin
    for (int d = 0; d < PORTS; d++) begin
      dst_take[d] = 1'b0;
      if (d >= 8 && d <= 14) begin
        for (int k = 0; k < 8; k++) begin
          dst_take[d] = dst_take[d] | (slot_issue[k] && slot_dst[k] == 5'(d));
        end
      end
    end
  end

  always_comb begin
    for (int d = 0; d < 6; d++) begin
      tx_open[d] = 1'b0;
      for (int k = 0; k < 8; k++) begin
        tx_open[d] = tx_open[d] | (slot_running[k] && slot_dst[k] == EP_LINK + 5'(d));
      end
    end
  end

  // TILE READS
  logic [7:0]       read_valid [TILE_READ_DELAY+1];
  logic [7:0][4:0]  read_dst [TILE_READ_DELAY+1];
  logic [7:0][10:0] read_dst_addr [TILE_READ_DELAY+1];
  logic [7:0][10:0] read_src_addr;
  logic [7:0][63:0] read_data;
  logic [7:0][63:0] tile_read_data;
  logic [7:0]       tile_read_data_valid;

  assign tile_read_data = {tile_rd1_data, tile_rd0_data};
  assign tile_read_data_valid = {tile_rd1_data_valid, tile_rd0_data_valid};

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      for (int s = 0; s <= TILE_READ_DELAY; s++) begin
        read_valid[s] <= 8'd0;
      end
    end else begin
      read_valid[0] <= port_issue[7:0];
      for (int s = 1; s <= TILE_READ_DELAY; s++) begin
        read_valid[s] <= read_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    read_src_addr <= port_src_addr[7:0];
    read_dst[0] <= port_dst[7:0];
    read_dst_addr[0] <= port_dst_addr[7:0];
    for (int s = 1; s <= TILE_READ_DELAY; s++) begin
      read_dst[s] <= read_dst[s-1];
      read_dst_addr[s] <= read_dst_addr[s-1];
    end
  end

  // Station input registers load every cycle, and only words with a token behind them are used.
  always_ff @(posedge clk) begin
    read_data <= tile_read_data;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((read_valid[TILE_READ_DELAY-1] & ~tile_read_data_valid) == 8'd0);
    end
  end

  assign tile_rd0_valid = read_valid[0][3:0];
  assign tile_rd1_valid = read_valid[0][7:4];
  assign tile_rd0_addr = read_src_addr[3:0];
  assign tile_rd1_addr = read_src_addr[7:4];

  // STAGING REQUESTS
  // One register set per bank carries either a station write or a read request to the macro.
  logic [16:0]       xbar_src_valid;
  logic [16:0][4:0]  xbar_src_dst;
  logic [16:0][10:0] xbar_src_addr;
  logic [16:0][63:0] xbar_src_data;
  logic [16:0]       xbar_valid;
  logic [16:0][10:0] xbar_addr;
  logic [16:0][63:0] xbar_data;
  logic [1:0]        bank_ce;
  logic [1:0]        bank_we;
  logic [1:0][7:0]   bank_addr;
  logic [1:0][63:0]  bank_wdata;
  logic [1:0][63:0]  bank_rdata;
  logic [1:0]        stage_read_valid [2];
  logic [1:0][4:0]   stage_read_dst [2];
  logic [1:0][10:0]  stage_read_dst_addr [2];
  logic [1:0]        stage_write;
  logic [1:0]        stage_read;

  assign stage_write = xbar_valid[16:15];
  assign stage_read = port_issue[16:15];

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      bank_ce <= 2'd0;
      bank_we <= 2'd0;
      stage_read_valid[0] <= 2'd0;
      stage_read_valid[1] <= 2'd0;
    end else begin
      bank_ce <= stage_write | stage_read;
      bank_we <= stage_write;
      stage_read_valid[0] <= stage_read & ~stage_write;
      stage_read_valid[1] <= stage_read_valid[0];
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_stage_request
    always_ff @(posedge clk) begin
      bank_addr[s] <= stage_write[s] ? xbar_addr[15+s][7:0] : port_src_addr[15+s][7:0];
      bank_wdata[s] <= xbar_data[15+s];
      stage_read_dst[0][s] <= port_dst[15+s];
      stage_read_dst_addr[0][s] <= port_dst_addr[15+s];
      stage_read_dst[1][s] <= stage_read_dst[0][s];
      stage_read_dst_addr[1][s] <= stage_read_dst_addr[0][s];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((stage_write & stage_read) == 2'd0);
    end
  end

  msm_staging u_staging (
    .clk            (clk),
    .rst_n          (rst_n),
    .ce             (bank_ce),
    .we             (bank_we),
    .addr           (bank_addr),
    .wdata          (bank_wdata),
    .rdata          (bank_rdata),
    .bist_start     (staging_bist_start),
    .bist_done      (staging_bist_done),
    .bist_fail_any  (staging_bist_fail_any),
    .bist_fail_map  (staging_bist_fail_map),
    .bist_fail_bank (staging_bist_fail_bank),
    .bist_fail_addr (staging_bist_fail_addr),
    .bist_fail_bit  (staging_bist_fail_bit)
  );

  // CHIP LINKS
  logic [5:0][63:0] link_tx_data;
  logic [5:0]       link_tx_valid;
  logic [5:0]       link_tx_credit;
  logic [5:0][63:0] link_rx_data;
  logic [5:0]       link_rx_valid;
  logic [5:0]       link_rx_credit;
  logic [5:0]       link_head_valid;
  logic [5:0][63:0] link_head_data;
  logic [5:0]       link_tx_ready;
  logic [5:0]       link_unexpected;
  logic [5:0]       link_timeout;
  logic [5:0]       link_idle;
  logic             watchdog_expired;

  assign link_xm_tx_data = link_tx_data[LINK_XM];
  assign link_xp_tx_data = link_tx_data[LINK_XP];
  assign link_ym_tx_data = link_tx_data[LINK_YM];
  assign link_yp_tx_data = link_tx_data[LINK_YP];
  assign link_zm_tx_data = link_tx_data[LINK_ZM];
  assign link_zp_tx_data = link_tx_data[LINK_ZP];
  assign link_xm_tx_valid = link_tx_valid[LINK_XM];
  assign link_xp_tx_valid = link_tx_valid[LINK_XP];
  assign link_ym_tx_valid = link_tx_valid[LINK_YM];
  assign link_yp_tx_valid = link_tx_valid[LINK_YP];
  assign link_zm_tx_valid = link_tx_valid[LINK_ZM];
  assign link_zp_tx_valid = link_tx_valid[LINK_ZP];
  assign link_xm_rx_credit = link_rx_credit[LINK_XM];
  assign link_xp_rx_credit = link_rx_credit[LINK_XP];
  assign link_ym_rx_credit = link_rx_credit[LINK_YM];
  assign link_yp_rx_credit = link_rx_credit[LINK_YP];
  assign link_zm_rx_credit = link_rx_credit[LINK_ZM];
  assign link_zp_rx_credit = link_rx_credit[LINK_ZP];
  assign link_tx_credit = {link_zp_tx_credit, link_zm_tx_credit, link_yp_tx_credit,
                           link_ym_tx_credit, link_xp_tx_credit, link_xm_tx_credit};
  assign link_rx_valid = {link_zp_rx_valid, link_zm_rx_valid, link_yp_rx_valid,
                          link_ym_rx_valid, link_xp_rx_valid, link_xm_rx_valid};
  assign link_rx_data = {link_zp_rx_data, link_zm_rx_data, link_yp_rx_data,
                         link_ym_rx_data, link_xp_rx_data, link_xm_rx_data};

  for (genvar d = 0; d < 6; d++) begin : g_link
    msm_link u_link (
      .clk              (clk),
      .rst_n            (rst_n),
      .abort            (abort),
      .bist_active      (bist_active),
      .rx_arm           (copy_load && copy_desc.src_id == EP_LINK + 5'(d)),
      .rx_n0_last       (copy_desc.n0_m1),
      .rx_n1_last       (copy_desc.n1_m1),
      .rx_n2_last       (copy_desc.n2_m1),
      .rx_reps_last     (copy_desc.reps_m1),
      .go               (go_start),
      .rx_data          (link_rx_data[d]),
      .rx_valid         (link_rx_valid[d]),
      .rx_credit        (link_rx_credit[d]),
      .tx_data          (link_tx_data[d]),
      .tx_valid         (link_tx_valid[d]),
      .tx_credit        (link_tx_credit[d]),
      .head_valid       (link_head_valid[d]),
      .head_data        (link_head_data[d]),
      .pop              (port_issue[8+d]),
      .tx_ready         (link_tx_ready[d]),
      .tx_take          (dst_take[8+d]),
      .tx_word_valid    (xbar_valid[8+d]),
      .tx_word_data     (xbar_data[8+d]),
      .watchdog_expired (watchdog_expired),
      .tx_open          (tx_open[d]),
      .unexpected       (link_unexpected[d]),
      .timeout          (link_timeout[d]),
      .idle             (link_idle[d])
    );
  end

  // WATCHDOG
  logic        phase_has_link;
  logic        watchdog_fired;
  logic [19:0] phase_cycles;
  logic        slot_uses_link;

  always_comb begin
    slot_uses_link = 1'b0;
    for (int k = 0; k < PORTS; k++) begin
      slot_uses_link = slot_uses_link | (slot_loaded[k] &&
        ((k >= 8 && k < 14) || (slot_dst[k] >= EP_LINK && slot_dst[k] < EP_GRID)));
    end
  end

  assign watchdog_expired = phase_running && phase_has_link && !watchdog_fired && (phase_cycles >= watchdog);

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      phase_has_link <= 1'b0;
      watchdog_fired <= 1'b0;
      phase_cycles <= 20'd0;
    end else if (go_start) begin
      phase_has_link <= slot_uses_link;
      watchdog_fired <= 1'b0;
      phase_cycles <= 20'd0;
    end else if (phase_running && phase_has_link && !watchdog_fired) begin
      watchdog_fired <= watchdog_expired;
      phase_cycles <= phase_cycles + 20'd1;
    end
  end

  // LINK ERRORS
  logic [5:0] error_links;
  logic [2:0] error_first;

  assign error_links = (|link_unexpected) ? link_unexpected : link_timeout;

  always_comb begin
    error_first = 3'd0;
    for (int d = 5; d >= 0; d--) begin
      if (error_links[d]) begin
        error_first = 3'(d);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_error <= 1'b0;
      link_error_kind <= 2'd0;
      link_error_link <= 3'd0;
    end else begin
      link_error <= |error_links;
      link_error_kind <= (|link_unexpected) ? 2'd2 : 2'd1;
      link_error_link <= error_first;
    end
  end

  assign links_idle = (&link_idle) && (tx_open == 6'd0);

  // GRID STREAMS
  logic        grid_head_valid;
  logic [63:0] grid_head_data;
  logic        grid_space;
  logic        grid_in_idle;
  logic        grid_out_idle;

  msm_grid_in u_grid_in (
    .clk           (clk),
    .rst_n         (rst_n),
    .abort         (abort),
    .bist_active   (bist_active),
    .run           (run),
    .solve_active  (solve_active),
    .grid_in_data  (grid_in_data),
    .grid_in_valid (grid_in_valid),
    .grid_in_first (grid_in_first),
    .grid_in_last  (grid_in_last),
    .grid_in_ready (grid_in_ready),
    .head_valid    (grid_head_valid),
    .head_data     (grid_head_data),
    .pop           (port_issue[EP_GRID]),
    .frame_start   (frame_start),
    .framing_error (framing_error),
    .in_sync       (in_sync),
    .load_last     (load_last),
    .idle          (grid_in_idle)
  );

  msm_grid_out u_grid_out (
    .clk            (clk),
    .rst_n          (rst_n),
    .abort          (abort),
    .reserve        (dst_take[EP_GRID]),
    .space          (grid_space),
    .write          (xbar_valid[EP_GRID]),
    .write_data     (xbar_data[EP_GRID]),
    .grid_out_data  (grid_out_data),
    .grid_out_valid (grid_out_valid),
    .grid_out_first (grid_out_first),
    .grid_out_last  (grid_out_last),
    .grid_out_ready (grid_out_ready),
    .unload_first   (unload_first),
    .unload_last    (unload_last),
    .idle           (grid_out_idle)
  );

  assign streams_idle = grid_in_idle && grid_out_idle;

  // READINESS
  assign src_ready = {2'b11, grid_head_valid, link_head_valid, 8'hFF};
  assign dst_ready = {2'b11, grid_space, link_tx_ready, 8'hFF};

  // CROSSBAR
  for (genvar p = 0; p < 8; p++) begin : g_xbar_tile
    assign xbar_src_valid[p] = read_valid[TILE_READ_DELAY][p];
    assign xbar_src_dst[p] = read_dst[TILE_READ_DELAY][p];
    assign xbar_src_addr[p] = read_dst_addr[TILE_READ_DELAY][p];
    assign xbar_src_data[p] = read_data[p];
  end

  for (genvar d = 0; d < 6; d++) begin : g_xbar_link
    assign xbar_src_valid[8+d] = port_issue[8+d];
    assign xbar_src_dst[8+d] = port_dst[8+d];
    assign xbar_src_addr[8+d] = port_dst_addr[8+d];
    assign xbar_src_data[8+d] = link_head_data[d];
  end

  assign xbar_src_valid[EP_GRID] = port_issue[EP_GRID];
  assign xbar_src_dst[EP_GRID] = port_dst[EP_GRID];
  assign xbar_src_addr[EP_GRID] = port_dst_addr[EP_GRID];
  assign xbar_src_data[EP_GRID] = grid_head_data;

  for (genvar s = 0; s < 2; s++) begin : g_xbar_stage
    assign xbar_src_valid[15+s] = stage_read_valid[1][s];
    assign xbar_src_dst[15+s] = stage_read_dst[1][s];
    assign xbar_src_addr[15+s] = stage_read_dst_addr[1][s];
    assign xbar_src_data[15+s] = bank_rdata[s];
  end

  msm_crossbar u_crossbar (
    .src_valid (xbar_src_valid),
    .src_dst   (xbar_src_dst),
    .src_addr  (xbar_src_addr),
    .src_data  (xbar_src_data),
    .dst_valid (xbar_valid),
    .dst_addr  (xbar_addr),
    .dst_data  (xbar_data)
  );

  // FILTER PIPES
  logic [3:0]       pipe_valid;
  logic [3:0][63:0] pipe_data;

  for (genvar t = 0; t < 4; t++) begin : g_pipe
    msm_filter_pipe u_pipe (
      .clk       (clk),
      .rst_n     (rst_n),
      .abort     (abort),
      .cmd_valid (pipe_cmd_valid[t]),
      .cmd       (pipe_cmd),
      .in_valid  (tile_rd1_data_valid[t]),
      .in_data   (tile_rd1_data[t]),
      .out_valid (pipe_valid[t]),
      .out_data  (pipe_data[t])
    );
  end

  // TILE WRITES
  // A pipe owns its tile's wr1 port for the whole pass, so its word replaces the crossbar word.
  logic [7:0] copy_write_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      tile_wr0_valid <= 4'd0;
      tile_wr1_valid <= 4'd0;
      copy_write_valid <= 8'd0;
    end else begin
      tile_wr0_valid <= xbar_valid[3:0];
      tile_wr1_valid <= xbar_valid[7:4] | pipe_valid;
      copy_write_valid <= xbar_valid[7:0];
    end
  end

  // The crossbar gives zero when a port has no word, so the write registers load every cycle.
  for (genvar t = 0; t < 4; t++) begin : g_write
    always_ff @(posedge clk) begin
      tile_wr0_addr[t] <= xbar_addr[t];
      tile_wr0_data[t] <= xbar_data[t];
      tile_wr1_addr[t] <= xbar_addr[4+t];
      tile_wr1_data[t] <= pipe_valid[t] ? pipe_data[t] : xbar_data[4+t];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((pipe_valid & xbar_valid[7:4]) == 4'd0);
    end
  end

  // DRAIN
  always_comb begin
    drained = (copy_write_valid == 8'd0) && (link_tx_valid == 6'd0) &&
              (bank_we == 2'd0) && (stage_read_valid[0] == 2'd0) && (stage_read_valid[1] == 2'd0);
    for (int s = 0; s <= TILE_READ_DELAY; s++) begin
      drained = drained && (read_valid[s] == 8'd0);
    end
  end

endmodule
