// Halo station that moves words between tiles, chip links, grid streams and staging banks.
module msm_station
  import msm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // SEQUENCER
  input  logic             copy_load,
  input  copy_desc_t       copy_desc,
  input  logic             copy_unload,
  input  logic             phase_go,
  output logic             copies_done,
  output logic [11:0]      load_words_done,
  input  logic             abort,
  input  logic [3:0]       pipe_cmd_valid,
  input  pass_cmd_t        pipe_cmd,
  input  logic [3:0]       pipe_done,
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

  // Tiles that the reps of a copy visit, starting at first and moving by step after each rep.
  function automatic logic visits(input logic [1:0] first, input logic [1:0] step, input logic [1:0] reps_last,
                                  input logic [1:0] tile);
    logic       hit;
    logic [1:0] current;
    hit = 1'b0;
    current = first;
    for (int r = 0; r < 4; r++) begin
      if (2'(r) <= reps_last && current == tile) begin
        hit = 1'b1;
      end
      current = current + step;
    end
    return hit;
  endfunction

  // A count n - 1 of the form 2^k - 1 adds k to the log of the word count.
  function automatic logic [3:0] count_log(input logic [7:0] count_last);
    return 4'($countones(count_last));
  endfunction

  function automatic logic count_power(input logic [7:0] count_last);
    return ((count_last & (count_last + 8'd1)) == 8'd0);
  endfunction

  // BACKGROUND LOAD
  // A grid input copy that moves a whole frame runs in the background: it takes no part in
  // copies_done and keeps its slot and ports across phases until its last word. A shorter grid
  // input copy is an ordinary copy of its phase.
  logic       whole_frame;
  logic [3:0] log_n0;
  logic [3:0] log_n1;
  logic [3:0] log_n2;
  logic       power_n0;
  logic       power_n1;
  logic       power_n2;
  logic       power_reps;

  always_comb begin
    log_n0 = count_log(copy_desc.n0_m1);
    power_n0 = count_power(copy_desc.n0_m1);
    log_n1 = count_log(copy_desc.n1_m1);
    power_n1 = count_power(copy_desc.n1_m1);
    log_n2 = count_log(copy_desc.n2_m1);
    power_n2 = count_power(copy_desc.n2_m1);
    power_reps = (copy_desc.reps_m1 != 2'd2);
    whole_frame = power_n0 && power_n1 && power_n2 && power_reps &&
                  (5'(log_n0) + 5'(log_n1) + 5'(log_n2) + 5'($countones(copy_desc.reps_m1)) == 5'd11);
  end

  // COPY SLOTS
  // Each copy goes to the slot of its first source endpoint. A phase uses every endpoint at most
  // once, so no two copies of a phase meet in one slot, and a tile read port is fed by at most the
  // four slots of its own kind.
  logic [PORTS-1:0]       slot_loaded;
  logic [PORTS-1:0]       slot_running;
  logic [PORTS-1:0]       slot_foreground;
  logic [PORTS-1:0]       slot_issue;
  logic [PORTS-1:0]       src_ready;
  logic [6:0]             dst_ready;
  logic [PORTS-1:0][1:0]  slot_src_tile;
  logic [PORTS-1:0][4:0]  slot_dst;
  logic [PORTS-1:0][16:0] slot_route;
  logic [PORTS-1:0][2:0]  slot_flags;
  logic [PORTS-1:0][7:0]  slot_n0_last;
  logic [PORTS-1:0][7:0]  slot_n1_last;
  logic [PORTS-1:0][7:0]  slot_n2_last;

  // A link receive slot writes wr0 (m side) or wr1 (p side) of some tile, the grid input wr0, and
  // a staging read either tile port, so their slots keep only the destination bits that vary.
  function automatic logic [9:0] slot_destinations(input int k);
    logic [9:0] mask_fixed;
    if (k < 8) begin
      mask_fixed = {5'h1F, 5'h00};
    end else if (k < 14) begin
      mask_fixed = {5'h03, (k % 2 == 1) ? 5'h04 : 5'h00};
    end else if (k == 14) begin
      mask_fixed = {5'h03, 5'h00};
    end else begin
      mask_fixed = {5'h07, 5'h00};
    end
    return mask_fixed;
  endfunction

  for (genvar k = 0; k < PORTS; k++) begin : g_slot
    localparam logic [9:0] DESTINATIONS = slot_destinations(k);
    localparam bit GRID_INPUT = (k == 14);

    msm_copy_engine #(
      .TILE_SOURCE       (k < 8),
      .CHECK_DESTINATION (k < 8),
      .DST_MASK          (DESTINATIONS[9:5]),
      .DST_FIXED         (DESTINATIONS[4:0]),
      .ISSUE_AT_GO       (k == 14)
    ) u_copy (
      .clk        (clk),
      .rst_n      (rst_n),
      .clear      (abort),
      .unload     (copy_unload),
      .load       (copy_load && copy_desc.src_id == 5'(k)),
      .desc       (copy_desc),
      .background (GRID_INPUT && whole_frame),
      .go         (phase_go),
      .src_ready  (src_ready[k]),
      .dst_ready  (dst_ready),
      .loaded     (slot_loaded[k]),
      .running    (slot_running[k]),
      .foreground (slot_foreground[k]),
      .issue      (slot_issue[k]),
      .src_tile   (slot_src_tile[k]),
      .dst_id     (slot_dst[k]),
      .wrap0      (slot_flags[k][0]),
      .wrap1      (slot_flags[k][1]),
      .rep_end    (slot_flags[k][2]),
      .n0_last    (slot_n0_last[k]),
      .n1_last    (slot_n1_last[k]),
      .n2_last    (slot_n2_last[k]),
      .route      (slot_route[k])
    );
  end

  // PORT REQUESTS
  // A tile read port takes its request from the slot of its kind whose current rep reads it.
  // A word carries the step that its address walkers take after it, in two bits: 0 to the next
  // word of the row, 1 to the next row, 2 to the next plane, 3 back to the base for the next rep.
  function automatic logic [1:0] step_code(input logic [2:0] flags);
    return {flags[0] && flags[1], flags[0] && (!flags[1] || flags[2])};
  endfunction

  function automatic logic [2:0] step_flags(input logic [1:0] code);
    return {code == 2'd3, code[1], code != 2'd0};
  endfunction

  logic [PORTS-1:0]      port_issue;
  logic [PORTS-1:0][4:0] port_dst;
  logic [PORTS-1:0][1:0] port_step;
  logic [14:8]           dst_take;
  logic [5:0]            tx_open;

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      port_issue[q] = 1'b0;
      port_dst[q] = 5'd0;
      port_step[q] = 2'd0;
      for (int k = (q / 4) * 4; k < (q / 4) * 4 + 4; k++) begin
        if (slot_src_tile[k] == 2'(q % 4)) begin
          port_issue[q] = port_issue[q] | slot_issue[k];
          port_dst[q] = port_dst[q] | ({5{slot_issue[k]}} & slot_dst[k]);
          port_step[q] = port_step[q] | ({2{slot_issue[k]}} & step_code(slot_flags[k]));
        end
      end
    end
    for (int q = 8; q < PORTS; q++) begin
      port_issue[q] = slot_issue[q];
      port_dst[q] = slot_dst[q];
      port_step[q] = step_code(slot_flags[q]);
    end
  end

  // Link transmit credits and output FIFO space are spent by tile slots only.
  always_comb begin
    for (int d = 8; d <= 14; d++) begin
      dst_take[d] = 1'b0;
      for (int k = 0; k < 8; k++) begin
        dst_take[d] = dst_take[d] | (slot_issue[k] && slot_dst[k] == 5'(d));
      end
    end
    for (int d = 0; d < 6; d++) begin
      tx_open[d] = 1'b0;
      for (int k = 0; k < 8; k++) begin
        tx_open[d] = tx_open[d] | (slot_running[k] && slot_dst[k] == EP_LINK + 5'(d));
      end
    end
  end

  // TILE READS
  // The read address register of a port is its address walker, which moves on after each request.
  // A read carries its destination as a three-bit code among the eight that its port can feed.
  function automatic logic [4:0] route_dst(input int port, input logic [2:0] code);
    logic [4:0] dst;
    logic [1:0] tile;
    tile = 2'(port % 4);
    case (code)
      3'd0: dst = (port < 4) ? EP_TILE_PORT1 + 5'(tile) : EP_TILE_PORT0 + 5'(tile);
      3'd1: dst = (port < 4) ? EP_TILE_PORT1 + 5'(tile - 2'd1) : EP_TILE_PORT0 + 5'(tile + 2'd1);
      3'd2: dst = (port < 4) ? EP_LINK + 5'(LINK_XM) : EP_LINK + 5'(LINK_XP);
      3'd3: dst = (port < 4) ? EP_LINK + 5'(LINK_YM) : EP_LINK + 5'(LINK_YP);
      3'd4: dst = (port < 4) ? EP_LINK + 5'(LINK_ZM) : EP_LINK + 5'(LINK_ZP);
      3'd5: dst = EP_GRID;
      3'd6: dst = EP_STAGING;
      default: dst = EP_STAGING + 5'd1;
    endcase
    return dst;
  endfunction

  function automatic logic [2:0] route_code(input int port, input logic [4:0] dst);
    logic [2:0] code;
    code = 3'd0;
    for (int c = 1; c < 8; c++) begin
      if (dst == route_dst(port, 3'(c))) begin
        code = 3'(c);
      end
    end
    return code;
  endfunction

  logic [TILE_READ_DELAY:0][7:0]      read_valid;
  logic [TILE_READ_DELAY-1:0][7:0][2:0] read_route;
  logic [TILE_READ_DELAY:0][7:0][1:0] read_step;
  logic [7:0][16:0] read_select;
  logic [7:0][10:0] read_addr;
  logic [7:0][63:0] read_data;
  logic [7:0][63:0] tile_read_data;
  logic [7:0]       tile_read_data_valid;

  assign tile_read_data = {tile_rd1_data, tile_rd0_data};
  assign tile_read_data_valid = {tile_rd1_data_valid, tile_rd0_data_valid};

  // The route code is decoded into a one-hot crossbar select a cycle before the word arrives.
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      for (int s = 0; s <= TILE_READ_DELAY; s++) begin
        read_valid[s] <= 8'd0;
      end
      read_select <= '0;
    end else begin
      read_valid[0] <= port_issue[7:0];
      for (int s = 1; s <= TILE_READ_DELAY; s++) begin
        read_valid[s] <= read_valid[s-1];
      end
      for (int q = 0; q < 8; q++) begin
        read_select[q] <= {17{read_valid[TILE_READ_DELAY-1][q]}} &
                          (17'd1 << route_dst(q, read_route[TILE_READ_DELAY-1][q]));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 8; q++) begin
      read_route[0][q] <= route_code(q, port_dst[q]);
    end
    read_step[0] <= port_step[7:0];
    for (int s = 1; s < TILE_READ_DELAY; s++) begin
      read_route[s] <= read_route[s-1];
    end
    for (int s = 1; s <= TILE_READ_DELAY; s++) begin
      read_step[s] <= read_step[s-1];
    end
  end

  for (genvar q = 0; q < 8; q++) begin : g_read_walk
    logic [2:0] walk_flags;

    assign walk_flags = step_flags(read_step[0][q]);

    msm_addr_gen u_walk (
      .clk     (clk),
      .load    (copy_load && copy_desc.src_id < EP_LINK && copy_desc.src_id[2] == q[2] &&
                visits(copy_desc.src_id[1:0], copy_desc.src_step, copy_desc.reps_m1, q[1:0])),
      .base    (copy_desc.src_base),
      .stride0 (copy_desc.src_s0),
      .stride1 (copy_desc.src_s1),
      .stride2 (copy_desc.src_s2),
      .advance (read_valid[0][q]),
      .wrap0   (walk_flags[0]),
      .wrap1   (walk_flags[1]),
      .rep_end (walk_flags[2]),
      .addr    (read_addr[q])
    );
  end

  // Station input registers load every cycle, and only words with a token behind them are used.
  always_ff @(posedge clk) begin
    read_data <= tile_read_data;
  end

  // ASSERTION ENABLE
  // The checks wait for the first reset, because the flops hold their power-up
  // contents until then. The flag takes its start value from the declaration, so
  // that no power-up state can turn the checks on early.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert ((read_valid[TILE_READ_DELAY-1] & ~tile_read_data_valid) == 8'd0);
    end
  end

  assign tile_rd0_valid = read_valid[0][3:0];
  assign tile_rd1_valid = read_valid[0][7:4];
  assign tile_rd0_addr = read_addr[3:0];
  assign tile_rd1_addr = read_addr[7:4];

  // STAGING REQUESTS
  // One register set per bank carries either a station write or a read request to the macro, and
  // one walker per bank gives the address of either, since a phase never reads and writes a bank.
  logic [16:0]       xbar_src_valid;
  logic [16:0][16:0] xbar_src_route;
  logic [16:0][1:0]  xbar_src_step;
  logic [16:0][63:0] xbar_src_data;
  logic [16:0]       xbar_valid;
  logic [16:0][1:0]  xbar_step;
  logic [16:0][63:0] xbar_data;
  logic [1:0]        bank_ce;
  logic [1:0]        bank_we;
  logic [1:0][1:0]   bank_step;
  logic [1:0][7:0]   bank_addr;
  logic [1:0][63:0]  bank_wdata;
  logic [1:0][63:0]  bank_rdata;
  logic [1:0][1:0]   stage_read_valid;
  logic [1:0][4:0]   stage_read_dst;
  logic [1:0][16:0]  stage_read_select;
  logic [1:0][1:0][1:0] stage_read_step;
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
      stage_read_select <= '0;
    end else begin
      bank_ce <= stage_write | stage_read;
      bank_we <= stage_write;
      stage_read_valid[0] <= stage_read & ~stage_write;
      stage_read_valid[1] <= stage_read_valid[0];
      for (int s = 0; s < 2; s++) begin
        stage_read_select[s] <= {17{stage_read_valid[0][s]}} & (17'd1 << stage_read_dst[s]);
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_stage_request
    logic       stage_source;
    logic [2:0] walk_flags;

    assign stage_source = (copy_desc.src_id == EP_STAGING + 5'(s));
    assign walk_flags = step_flags(bank_step[s]);

    always_ff @(posedge clk) begin
      bank_step[s] <= stage_write[s] ? xbar_step[15+s] : port_step[15+s];
      bank_wdata[s] <= xbar_data[15+s];
      stage_read_dst[s] <= port_dst[15+s];
      stage_read_step[0][s] <= port_step[15+s];
      stage_read_step[1][s] <= stage_read_step[0][s];
    end

    msm_addr_gen #(.WIDTH(8)) u_walk (
      .clk     (clk),
      .load    (copy_load && (stage_source || copy_desc.dst_id == EP_STAGING + 5'(s))),
      .base    (stage_source ? copy_desc.src_base[7:0] : copy_desc.dst_base[7:0]),
      .stride0 (stage_source ? copy_desc.src_s0[7:0] : copy_desc.dst_s0[7:0]),
      .stride1 (stage_source ? copy_desc.src_s1[7:0] : copy_desc.dst_s1[7:0]),
      .stride2 (stage_source ? copy_desc.src_s2[7:0] : copy_desc.dst_s2[7:0]),
      .advance (bank_ce[s]),
      .wrap0   (walk_flags[0]),
      .wrap1   (walk_flags[1]),
      .rep_end (walk_flags[2]),
      .addr    (bank_addr[s])
    );
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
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
      .rx_unload        (copy_unload),
      .rx_n0_last       (copy_desc.n0_m1),
      .rx_n1_last       (copy_desc.n1_m1),
      .rx_n2_last       (copy_desc.n2_m1),
      .rx_reps_last     (copy_desc.reps_m1),
      .slot_n0_last     (slot_n0_last[8+d]),
      .slot_n1_last     (slot_n1_last[8+d]),
      .slot_n2_last     (slot_n2_last[8+d]),
      .go               (phase_go),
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

  // PHASE AND WATCHDOG
  // A phase runs from phase_go until its copies are done. The watchdog counts the cycles of a
  // phase that moves link words and fires once the count reaches WATCHDOG, also when WATCHDOG is
  // lowered below the count in the middle of the phase.
  logic        drained;
  logic        phase_running;
  logic        phase_has_link;
  logic        watchdog_fired;
  logic [19:0] phase_cycles;
  logic        slot_uses_link;

  // The last word of a copy reaches its tile macro one edge after it leaves the write register,
  // so the station stays busy for one more cycle.
  logic drained_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained_q <= 1'b1;
    end else begin
      drained_q <= drained;
    end
  end

  assign copies_done = (slot_foreground == '0) && drained && drained_q;

  always_comb begin
    slot_uses_link = 1'b0;
    for (int k = 0; k < PORTS; k++) begin
      slot_uses_link = slot_uses_link | (slot_foreground[k] &&
        ((k >= 8 && k < 14) || (slot_dst[k] >= EP_LINK && slot_dst[k] < EP_GRID)));
    end
  end

  assign watchdog_expired = phase_running && phase_has_link && !watchdog_fired && (phase_cycles >= watchdog);

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      phase_running <= 1'b0;
      phase_has_link <= 1'b0;
      watchdog_fired <= 1'b0;
      phase_cycles <= 20'd0;
    end else if (phase_go) begin
      phase_running <= 1'b1;
      phase_has_link <= slot_uses_link;
      watchdog_fired <= 1'b0;
      phase_cycles <= 20'd0;
    end else begin
      if (copies_done) begin
        phase_running <= 1'b0;
      end
      if (phase_running && phase_has_link && !watchdog_fired) begin
        watchdog_fired <= watchdog_expired;
        phase_cycles <= phase_cycles + 20'd1;
      end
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
    .starting      (phase_go && !solve_active),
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
  assign dst_ready = {grid_space, link_tx_ready};

  // CROSSBAR
  for (genvar p = 0; p < 8; p++) begin : g_xbar_tile
    assign xbar_src_valid[p] = read_valid[TILE_READ_DELAY][p];
    assign xbar_src_route[p] = read_select[p];
    assign xbar_src_step[p] = read_step[TILE_READ_DELAY][p];
    assign xbar_src_data[p] = read_data[p];
  end

  for (genvar d = 0; d < 6; d++) begin : g_xbar_link
    assign xbar_src_valid[8+d] = port_issue[8+d];
    assign xbar_src_route[8+d] = slot_route[8+d];
    assign xbar_src_step[8+d] = port_step[8+d];
    assign xbar_src_data[8+d] = link_head_data[d];
  end

  assign xbar_src_valid[EP_GRID] = port_issue[EP_GRID];
  assign xbar_src_route[EP_GRID] = slot_route[EP_GRID];
  assign xbar_src_step[EP_GRID] = port_step[EP_GRID];
  assign xbar_src_data[EP_GRID] = grid_head_data;

  for (genvar s = 0; s < 2; s++) begin : g_xbar_stage
    assign xbar_src_valid[15+s] = stage_read_valid[1][s];
    assign xbar_src_route[15+s] = stage_read_select[s];
    assign xbar_src_step[15+s] = stage_read_step[1][s];
    assign xbar_src_data[15+s] = bank_rdata[s];
  end

  msm_crossbar u_crossbar (
    .src_valid (xbar_src_valid),
    .src_route (xbar_src_route),
    .src_step  (xbar_src_step),
    .src_data  (xbar_src_data),
    .dst_valid (xbar_valid),
    .dst_step  (xbar_step),
    .dst_data  (xbar_data)
  );

  // Only the link receive slots lend their counts, only the link and grid input slots their
  // routes, and a word for a link or the grid output needs no address step.
  logic unused;

  assign unused = ^{slot_n0_last[7:0], slot_n0_last[16:14], slot_n1_last[7:0], slot_n1_last[16:14],
                    slot_n2_last[7:0], slot_n2_last[16:14], slot_route[7:0], slot_route[16:15],
                    xbar_step[14:8]};

  // FILTER PIPES
  // A pipe takes its tile's rd1 words from the station input register.
  logic [3:0]       pipe_valid;
  logic [3:0][63:0] pipe_data;
  logic [3:0]       stream_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_valid <= 4'd0;
    end else begin
      stream_valid <= tile_rd1_data_valid;
    end
  end

  for (genvar t = 0; t < 4; t++) begin : g_pipe
    msm_filter_pipe u_pipe (
      .clk       (clk),
      .rst_n     (rst_n),
      .abort     (abort),
      .cmd_valid (pipe_cmd_valid[t]),
      .cmd       (pipe_cmd),
      .done      (pipe_done[t]),
      .in_valid  (stream_valid[t]),
      .in_data   (read_data[4+t]),
      .out_valid (pipe_valid[t]),
      .out_data  (pipe_data[t])
    );
  end

  // TILE WRITES
  // A pipe owns its tile's wr1 port for the whole pass, so its word replaces the crossbar word.
  // The write address register of a port is its address walker, which moves on after each copy
  // word and ignores pipe words.
  logic [7:0]       copy_write_valid;
  logic [7:0][1:0]  write_step;
  logic [7:0][10:0] write_addr;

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
  // The library flops have an inverted output only, so the data registers hold the complement
  // and drive the tile pins straight from that output.
  logic [3:0][63:0] wr0_data_n;
  logic [3:0][63:0] wr1_data_n;

  always_ff @(posedge clk) begin
    write_step <= xbar_step[7:0];
    for (int t = 0; t < 4; t++) begin
      wr0_data_n[t] <= ~xbar_data[t];
      wr1_data_n[t] <= ~(pipe_valid[t] ? pipe_data[t] : xbar_data[4+t]);
    end
  end

  assign tile_wr0_data = ~wr0_data_n;
  assign tile_wr1_data = ~wr1_data_n;

  for (genvar p = 0; p < 8; p++) begin : g_write_walk
    logic [2:0] walk_flags;

    assign walk_flags = step_flags(write_step[p]);

    msm_addr_gen u_walk (
      .clk     (clk),
      .load    (copy_load && copy_desc.dst_id < EP_LINK && copy_desc.dst_id[2] == p[2] &&
                visits(copy_desc.dst_id[1:0], copy_desc.dst_step, copy_desc.reps_m1, p[1:0])),
      .base    (copy_desc.dst_base),
      .stride0 (copy_desc.dst_s0),
      .stride1 (copy_desc.dst_s1),
      .stride2 (copy_desc.dst_s2),
      .advance (copy_write_valid[p]),
      .wrap0   (walk_flags[0]),
      .wrap1   (walk_flags[1]),
      .rep_end (walk_flags[2]),
      .addr    (write_addr[p])
    );
  end

  assign tile_wr0_addr = write_addr[3:0];
  assign tile_wr1_addr = write_addr[7:4];

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert ((pipe_valid & xbar_valid[7:4]) == 4'd0);
    end
  end

  // LOAD PROGRESS
  // Grid input words are counted as they enter a tile write register.
  logic [3:0] background_write;
  logic       grid_write;
  logic       background_slot;

  assign background_slot = slot_loaded[EP_GRID] && !slot_foreground[EP_GRID];

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      grid_write <= 1'b0;
      background_write <= 4'd0;
    end else begin
      grid_write <= port_issue[EP_GRID];
      for (int t = 0; t < 4; t++) begin
        background_write[t] <= port_issue[EP_GRID] && background_slot && slot_dst[EP_GRID] == 5'(t);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !solve_active) begin
      load_words_done <= 12'd0;
    end else if (grid_write) begin
      load_words_done <= load_words_done + 12'd1;
    end
  end

  // DRAIN
  // Background words in the wr0 registers do not hold up the end of a phase.
  always_comb begin
    drained = ((copy_write_valid & {4'hF, ~background_write}) == 8'd0) && (link_tx_valid == 6'd0) &&
              (bank_we == 2'd0) && (stage_read_valid[0] == 2'd0) && (stage_read_valid[1] == 2'd0);
    for (int s = 0; s <= TILE_READ_DELAY; s++) begin
      drained = drained && (read_valid[s] == 8'd0);
    end
  end

endmodule
