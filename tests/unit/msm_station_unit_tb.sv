// Unit testbench of the halo station with tile, link and stream models around it.
module msm_station_unit_tb;
  import msm_pkg::*;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT SIGNALS
  logic             copy_load = 1'b0;
  copy_desc_t       copy_desc = '0;
  logic             copy_unload = 1'b0;
  logic             phase_go = 1'b0;
  logic             copies_done;
  logic [11:0]      load_words_done;
  logic             abort = 1'b0;
  logic [3:0]       pipe_cmd_valid = 4'd0;
  pass_cmd_t        pipe_cmd = '0;
  logic [3:0]       pipe_done = 4'd0;
  logic [19:0]      watchdog = 20'h10000;
  logic             link_error;
  logic [1:0]       link_error_kind;
  logic [2:0]       link_error_link;
  logic             links_idle;
  logic             bist_active = 1'b0;
  logic             run = 1'b0;
  logic             solve_active = 1'b0;
  logic             frame_start;
  logic             framing_error;
  logic             in_sync;
  logic             load_last;
  logic             unload_first;
  logic             unload_last;
  logic             streams_idle;
  logic             staging_bist_start = 1'b0;
  logic             staging_bist_done;
  logic             staging_bist_fail_any;
  logic [1:0]       staging_bist_fail_map;
  logic [0:0]       staging_bist_fail_bank;
  logic [7:0]       staging_bist_fail_addr;
  logic [5:0]       staging_bist_fail_bit;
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
  logic [63:0]      grid_in_data = 64'd0;
  logic             grid_in_valid = 1'b0;
  logic             grid_in_first = 1'b0;
  logic             grid_in_last = 1'b0;
  logic             grid_in_ready;
  logic [63:0]      grid_out_data;
  logic             grid_out_valid;
  logic             grid_out_first;
  logic             grid_out_last;
  logic             grid_out_ready = 1'b0;
  logic [5:0][63:0] tx_data;
  logic [5:0]       tx_valid;
  logic [5:0]       tx_credit;
  logic [5:0][63:0] rx_data;
  logic [5:0]       rx_valid;
  logic [5:0]       rx_credit;

  msm_station dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .copy_load              (copy_load),
    .copy_desc              (copy_desc),
    .copy_unload            (copy_unload),
    .phase_go               (phase_go),
    .copies_done            (copies_done),
    .load_words_done        (load_words_done),
    .abort                  (abort),
    .pipe_cmd_valid         (pipe_cmd_valid),
    .pipe_cmd               (pipe_cmd),
    .pipe_done              (pipe_done),
    .watchdog               (watchdog),
    .link_error             (link_error),
    .link_error_kind        (link_error_kind),
    .link_error_link        (link_error_link),
    .links_idle             (links_idle),
    .bist_active            (bist_active),
    .run                    (run),
    .solve_active           (solve_active),
    .frame_start            (frame_start),
    .framing_error          (framing_error),
    .in_sync                (in_sync),
    .load_last              (load_last),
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
    .link_xm_tx_data        (tx_data[0]),
    .link_xm_tx_valid       (tx_valid[0]),
    .link_xm_tx_credit      (tx_credit[0]),
    .link_xm_rx_data        (rx_data[0]),
    .link_xm_rx_valid       (rx_valid[0]),
    .link_xm_rx_credit      (rx_credit[0]),
    .link_xp_tx_data        (tx_data[1]),
    .link_xp_tx_valid       (tx_valid[1]),
    .link_xp_tx_credit      (tx_credit[1]),
    .link_xp_rx_data        (rx_data[1]),
    .link_xp_rx_valid       (rx_valid[1]),
    .link_xp_rx_credit      (rx_credit[1]),
    .link_ym_tx_data        (tx_data[2]),
    .link_ym_tx_valid       (tx_valid[2]),
    .link_ym_tx_credit      (tx_credit[2]),
    .link_ym_rx_data        (rx_data[2]),
    .link_ym_rx_valid       (rx_valid[2]),
    .link_ym_rx_credit      (rx_credit[2]),
    .link_yp_tx_data        (tx_data[3]),
    .link_yp_tx_valid       (tx_valid[3]),
    .link_yp_tx_credit      (tx_credit[3]),
    .link_yp_rx_data        (rx_data[3]),
    .link_yp_rx_valid       (rx_valid[3]),
    .link_yp_rx_credit      (rx_credit[3]),
    .link_zm_tx_data        (tx_data[4]),
    .link_zm_tx_valid       (tx_valid[4]),
    .link_zm_tx_credit      (tx_credit[4]),
    .link_zm_rx_data        (rx_data[4]),
    .link_zm_rx_valid       (rx_valid[4]),
    .link_zm_rx_credit      (rx_credit[4]),
    .link_zp_tx_data        (tx_data[5]),
    .link_zp_tx_valid       (tx_valid[5]),
    .link_zp_tx_credit      (tx_credit[5]),
    .link_zp_rx_data        (rx_data[5]),
    .link_zp_rx_valid       (rx_valid[5]),
    .link_zp_rx_credit      (rx_credit[5])
  );

  // CHECK HELPERS
  function automatic void fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endfunction

  function automatic int word_index(input logic [10:0] addr);
    return int'(addr[10:8]) * 256 + int'(addr[7:0]);
  endfunction

  // TILE MODELS
  // Pin register at edge e, macro at e+1, read output register at e+2, as on the tile.
  logic [63:0] mem [4][1536];
  logic [63:0] exp_mem [4][1536];
  logic [63:0] snap_mem [4][1536];
  logic [63:0] exp_stage [2][256];
  logic [63:0] snap_stage [2][256];
  int          last_read_edge;
  int          write_gap [$];

  logic [3:0]       wr0_pin_valid = '0;
  logic [3:0]       wr1_pin_valid = '0;
  logic [3:0][10:0] wr0_pin_addr;
  logic [3:0][10:0] wr1_pin_addr;
  logic [3:0][63:0] wr0_pin_data;
  logic [3:0][63:0] wr1_pin_data;
  logic [3:0]       rd0_pin_valid = '0;
  logic [3:0]       rd1_pin_valid = '0;
  logic [3:0][10:0] rd0_pin_addr;
  logic [3:0][10:0] rd1_pin_addr;
  logic [3:0]       rd0_macro_valid = '0;
  logic [3:0]       rd1_macro_valid = '0;
  logic [3:0][63:0] rd0_macro_data;
  logic [3:0][63:0] rd1_macro_data;
  logic [3:0]       rd0_out_valid = '0;
  logic [3:0]       rd1_out_valid = '0;
  logic [3:0][63:0] rd0_out_data;
  logic [3:0][63:0] rd1_out_data;
  bit               record_latency = 1'b0;

  // Stream mode replaces rd1 reads by words pushed from the bench (a tile's restrict or prolong pass),
  // and capture mode collects wr1 words from the filter pipe instead of writing them.
  // Ring buffers stand in for queues here, because arrays of queues are not reliable in Verilator.
  localparam int RING = 4096;
  logic [63:0] stream_word [4][RING];
  int          stream_gap [4][RING];
  int          stream_head [4];
  int          stream_tail [4];
  int          stream_wait [4];
  logic [63:0] captured [4][RING];
  int          captured_count [4];
  bit          capture_wr1 [4];

  initial begin
    for (int t = 0; t < 4; t++) begin
      stream_head[t] = 0;
      stream_tail[t] = 0;
      stream_wait[t] = 0;
      captured_count[t] = 0;
      capture_wr1[t] = 1'b0;
    end
  end

  always @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      wr0_pin_valid[t] <= tile_wr0_valid[t];
      wr0_pin_addr[t] <= tile_wr0_addr[t];
      wr0_pin_data[t] <= tile_wr0_data[t];
      wr1_pin_valid[t] <= tile_wr1_valid[t];
      wr1_pin_addr[t] <= tile_wr1_addr[t];
      wr1_pin_data[t] <= tile_wr1_data[t];
      rd0_pin_valid[t] <= tile_rd0_valid[t];
      rd0_pin_addr[t] <= tile_rd0_addr[t];
      rd1_pin_valid[t] <= tile_rd1_valid[t];
      rd1_pin_addr[t] <= tile_rd1_addr[t];

      if (wr0_pin_valid[t]) begin
        if (wr0_pin_addr[t][10:8] > 3'd5) fail($sformatf("tile %0d wr0 outside the banks", t));
        else mem[t][word_index(wr0_pin_addr[t])] <= wr0_pin_data[t];
        if (record_latency) write_gap.push_back(cycle - last_read_edge);
      end
      if (wr1_pin_valid[t]) begin
        if (capture_wr1[t]) begin
          captured[t][captured_count[t] % RING] = wr1_pin_data[t];
          captured_count[t] = captured_count[t] + 1;
        end
        else if (wr1_pin_addr[t][10:8] > 3'd5) fail($sformatf("tile %0d wr1 outside the banks", t));
        else mem[t][word_index(wr1_pin_addr[t])] <= wr1_pin_data[t];
      end
      if (wr0_pin_valid[t] && wr1_pin_valid[t] && !capture_wr1[t] && wr0_pin_addr[t][10:8] == wr1_pin_addr[t][10:8]) begin
        fail($sformatf("tile %0d gets two writes into one bank", t));
      end

      rd0_macro_valid[t] <= rd0_pin_valid[t];
      rd0_macro_data[t] <= mem[t][word_index(rd0_pin_addr[t]) % 1536];
      rd1_macro_valid[t] <= rd1_pin_valid[t];
      rd1_macro_data[t] <= mem[t][word_index(rd1_pin_addr[t]) % 1536];
      if (rd0_pin_valid[t] || rd1_pin_valid[t]) last_read_edge = cycle;
      rd0_out_valid[t] <= rd0_macro_valid[t];
      rd0_out_data[t] <= rd0_macro_data[t];

      if (stream_head[t] != stream_tail[t]) begin
        if (stream_wait[t] < stream_gap[t][stream_head[t] % RING]) begin
          stream_wait[t] = stream_wait[t] + 1;
          rd1_out_valid[t] <= 1'b0;
        end else begin
          rd1_out_valid[t] <= 1'b1;
          rd1_out_data[t] <= stream_word[t][stream_head[t] % RING];
          stream_head[t] = stream_head[t] + 1;
          stream_wait[t] = 0;
        end
      end else begin
        rd1_out_valid[t] <= rd1_macro_valid[t];
        rd1_out_data[t] <= rd1_macro_data[t];
      end
    end
  end

  assign tile_rd0_data = rd0_out_data;
  assign tile_rd0_data_valid = rd0_out_valid;
  assign tile_rd1_data = rd1_out_data;
  assign tile_rd1_data_valid = rd1_out_valid;

  // LINK LOOPBACK
  // Each tx link feeds the rx side of the opposite link (xm to xp and so on), with its own random
  // delay range for words and for credits. Order is kept on every channel.
  int          data_ready [6][RING];
  logic [63:0] data_word [6][RING];
  int          data_head [6];
  int          data_tail [6];
  int          credit_ready [6][RING];
  int          credit_head [6];
  int          credit_tail [6];
  int          data_last [6];
  int          credit_last [6];
  int          data_delay_min [6];
  int          data_delay_max [6];
  int          credit_delay_min [6];
  int          credit_delay_max [6];
  logic [63:0] inject_word [6];
  bit          inject_pending [6];
  logic [5:0]  rx_valid_q = '0;
  logic [5:0][63:0] rx_data_q;
  logic [5:0]  tx_credit_q = '0;

  initial begin
    for (int d = 0; d < 6; d++) begin
      data_head[d] = 0;
      data_tail[d] = 0;
      credit_head[d] = 0;
      credit_tail[d] = 0;
      inject_pending[d] = 1'b0;
      data_last[d] = 0;
      credit_last[d] = 0;
      data_delay_min[d] = 1 + d;
      data_delay_max[d] = 4 + 3 * d;
      credit_delay_min[d] = 1 + (5 - d);
      credit_delay_max[d] = 3 + 2 * (5 - d);
    end
  end

  function automatic int after(input int earliest, input int lo, input int hi);
    int at;
    at = cycle + lo + ($urandom % (hi - lo + 1));
    if (at <= earliest) at = earliest + 1;
    return at;
  endfunction

  always @(posedge clk) begin
    logic [5:0]       next_valid;
    logic [5:0][63:0] next_data;
    logic [5:0]       next_credit;
    next_valid = '0;
    next_data = rx_data_q;
    next_credit = '0;
    if (!rst_n) begin
      for (int d = 0; d < 6; d++) begin
        data_head[d] = data_tail[d];
        credit_head[d] = credit_tail[d];
      end
    end else begin
      for (int d = 0; d < 6; d++) begin
        if (tx_valid[d]) begin
          data_last[d] = after(data_last[d], data_delay_min[d], data_delay_max[d]);
          data_ready[d][data_tail[d] % RING] = data_last[d];
          data_word[d][data_tail[d] % RING] = tx_data[d];
          data_tail[d] = data_tail[d] + 1;
        end
        if (rx_credit[d]) begin
          credit_last[d] = after(credit_last[d], credit_delay_min[d], credit_delay_max[d]);
          credit_ready[d][credit_tail[d] % RING] = credit_last[d];
          credit_tail[d] = credit_tail[d] + 1;
        end
      end
      for (int d = 0; d < 6; d++) begin
        if (data_head[d] != data_tail[d] && data_ready[d][data_head[d] % RING] <= cycle) begin
          next_valid[d ^ 1] = 1'b1;
          next_data[d ^ 1] = data_word[d][data_head[d] % RING];
          data_head[d] = data_head[d] + 1;
        end else if (inject_pending[d ^ 1]) begin
          next_valid[d ^ 1] = 1'b1;
          next_data[d ^ 1] = inject_word[d ^ 1];
          inject_pending[d ^ 1] = 1'b0;
        end
        if (credit_head[d ^ 1] != credit_tail[d ^ 1] && credit_ready[d ^ 1][credit_head[d ^ 1] % RING] <= cycle) begin
          next_credit[d] = 1'b1;
          credit_head[d ^ 1] = credit_head[d ^ 1] + 1;
        end
      end
    end
    rx_valid_q <= next_valid;
    rx_data_q <= next_data;
    tx_credit_q <= next_credit;
  end

  assign rx_valid = rx_valid_q;
  assign rx_data = rx_data_q;
  assign tx_credit = tx_credit_q;

  // ERROR MONITOR
  int error_count = 0;
  int error_kind_seen = 0;
  int error_link_seen = 0;
  int framing_count = 0;
  int load_last_count = 0;
  int frame_start_count = 0;

  always @(posedge clk) begin
    if (rst_n && link_error) begin
      error_count <= error_count + 1;
      error_kind_seen <= int'(link_error_kind);
      error_link_seen <= int'(link_error_link);
    end
    if (rst_n && framing_error) framing_count <= framing_count + 1;
    if (rst_n && load_last) load_last_count <= load_last_count + 1;
    if (rst_n && frame_start) frame_start_count <= frame_start_count + 1;
  end

  // DESCRIPTORS
  function automatic copy_desc_t make_copy(input int dst, input int src, input int reps, input int src_step,
                                           input int dst_step, input int n0, input int n1, input int n2,
                                           input int src_base, input int src_s0, input int src_s1, input int src_s2,
                                           input int dst_base, input int dst_s0, input int dst_s1, input int dst_s2);
    copy_desc_t d;
    d.dst_id = 5'(dst);
    d.src_id = 5'(src);
    d.reps_m1 = 2'(reps - 1);
    d.src_step = 2'(src_step);
    d.dst_step = 2'(dst_step);
    d.n0_m1 = 8'(n0 - 1);
    d.n1_m1 = 8'(n1 - 1);
    d.n2_m1 = 8'(n2 - 1);
    d.src_base = 11'(src_base);
    d.src_s0 = 11'(src_s0);
    d.src_s1 = 11'(src_s1);
    d.src_s2 = 11'(src_s2);
    d.dst_base = 11'(dst_base);
    d.dst_s0 = 11'(dst_s0);
    d.dst_s1 = 11'(dst_s1);
    d.dst_s2 = 11'(dst_s2);
    return d;
  endfunction

  function automatic int step_endpoint(input int id, input logic [1:0] step);
    if (id >= 8) return id;
    return (id & 4) | ((id + int'(step)) & 3);
  endfunction

  // Endpoint and address of every word of a copy, in issue order.
  int walk_src [$];
  int walk_src_addr [$];
  int walk_dst [$];
  int walk_dst_addr [$];

  task automatic walk(input copy_desc_t d);
    int s;
    int t;
    walk_src.delete();
    walk_src_addr.delete();
    walk_dst.delete();
    walk_dst_addr.delete();
    s = int'(d.src_id);
    t = int'(d.dst_id);
    for (int r = 0; r <= int'(d.reps_m1); r++) begin
      for (int i2 = 0; i2 <= int'(d.n2_m1); i2++) begin
        for (int i1 = 0; i1 <= int'(d.n1_m1); i1++) begin
          for (int i0 = 0; i0 <= int'(d.n0_m1); i0++) begin
            walk_src.push_back(s);
            walk_src_addr.push_back((int'(d.src_base) + i0 * int'(d.src_s0) + i1 * int'(d.src_s1) + i2 * int'(d.src_s2)) & 2047);
            walk_dst.push_back(t);
            walk_dst_addr.push_back((int'(d.dst_base) + i0 * int'(d.dst_s0) + i1 * int'(d.dst_s1) + i2 * int'(d.dst_s2)) & 2047);
          end
        end
      end
      s = step_endpoint(s, d.src_step);
      t = step_endpoint(t, d.dst_step);
    end
  endtask

  function automatic logic [63:0] source_value(input int ep, input int addr);
    if (ep < 8) return snap_mem[ep % 4][word_index(11'(addr))];
    return snap_stage[ep - 15][addr & 255];
  endfunction

  function automatic void expect_write(input int ep, input int addr, input logic [63:0] value);
    if (ep < 8) exp_mem[ep % 4][word_index(11'(addr))] = value;
    else exp_stage[ep - 15][addr & 255] = value;
  endfunction

  task automatic snapshot();
    for (int t = 0; t < 4; t++) begin
      for (int i = 0; i < 1536; i++) begin
        snap_mem[t][i] = exp_mem[t][i];
      end
    end
    for (int s = 0; s < 2; s++) begin
      for (int i = 0; i < 256; i++) begin
        snap_stage[s][i] = exp_stage[s][i];
      end
    end
  endtask

  task automatic expect_copy(input copy_desc_t d);
    walk(d);
    for (int i = 0; i < walk_src.size(); i++) begin
      expect_write(walk_dst[i], walk_dst_addr[i], source_value(walk_src[i], walk_src_addr[i]));
    end
  endtask

  task automatic expect_link_pair(input copy_desc_t sender, input copy_desc_t receiver);
    logic [63:0] words [$];
    walk(sender);
    for (int i = 0; i < walk_src.size(); i++) begin
      words.push_back(source_value(walk_src[i], walk_src_addr[i]));
    end
    walk(receiver);
    if (words.size() != walk_dst.size()) fail("link pair sizes differ");
    for (int i = 0; i < walk_dst.size() && i < words.size(); i++) begin
      expect_write(walk_dst[i], walk_dst_addr[i], words[i]);
    end
  endtask

  task automatic check_tiles(input string what);
    int bad;
    bad = 0;
    for (int t = 0; t < 4; t++) begin
      for (int i = 0; i < 1536; i++) begin
        if (mem[t][i] !== exp_mem[t][i]) begin
          if (bad < 5) $display("  tile %0d word %0d: got %h expected %h", t, i, mem[t][i], exp_mem[t][i]);
          bad++;
        end
      end
    end
    if (bad != 0) fail($sformatf("%s: %0d tile words differ", what, bad));
    else $display("PASS %s", what);
  endtask

  // SEQUENCER ACTIONS
  // Bench inputs change just after a rising edge.
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  task automatic load(input copy_desc_t d);
    copy_load = 1'b1;
    copy_desc = d;
    tick();
    copy_load = 1'b0;
  endtask

  task automatic run_phase(input string what, input int limit);
    int waited;
    phase_go = 1'b1;
    tick();
    phase_go = 1'b0;
    if (copies_done) fail($sformatf("%s: copies_done high right after phase_go", what));
    waited = 0;
    while (!copies_done && waited < limit) begin
      tick();
      waited++;
    end
    if (!copies_done) fail($sformatf("%s: phase did not finish in %0d cycles", what, limit));
    else $display("  %s: phase took %0d cycles", what, waited);
    repeat (3) tick();
  endtask

  task automatic reset_station();
    rst_n = 1'b0;
    repeat (4) tick();
    rst_n = 1'b1;
    tick();
  endtask

  task automatic pulse_abort();
    abort = 1'b1;
    tick();
    abort = 1'b0;
    tick();
  endtask

  // GRID STREAM DRIVER
  logic [63:0] beat_word [$];
  bit          beat_first [$];
  bit          beat_last [$];
  int          beats_taken = 0;
  logic [63:0] taken_word [$];

  always @(posedge clk) begin
    if (grid_in_valid && grid_in_ready) begin
      taken_word.push_back(grid_in_data);
      beats_taken <= beats_taken + 1;
      void'(beat_word.pop_front());
      void'(beat_first.pop_front());
      void'(beat_last.pop_front());
    end
  end

  always @(posedge clk) begin
    #1;
    grid_in_valid = (beat_word.size() != 0) && (($urandom % 8) != 0);
    if (beat_word.size() != 0) begin
      grid_in_data = beat_word[0];
      grid_in_first = beat_first[0];
      grid_in_last = beat_last[0];
    end
  end

  task automatic queue_frame(input int beats, input int first_at, input int last_at, input int tag);
    for (int b = 0; b < beats; b++) begin
      beat_word.push_back({16'(tag), 16'(b), 32'($urandom)});
      beat_first.push_back(b == first_at);
      beat_last.push_back(b == last_at);
    end
  endtask

  // GRID OUTPUT CONSUMER
  logic [63:0] out_word [$];
  bit          out_first [$];
  bit          out_last [$];
  int          unload_first_count = 0;
  int          unload_last_count = 0;
  bit          out_random_ready = 1'b1;

  always @(posedge clk) begin
    if (grid_out_valid && grid_out_ready) begin
      out_word.push_back(grid_out_data);
      out_first.push_back(grid_out_first);
      out_last.push_back(grid_out_last);
    end
    if (unload_first) unload_first_count <= unload_first_count + 1;
    if (unload_last) unload_last_count <= unload_last_count + 1;
    grid_out_ready <= out_random_ready ? (($urandom % 4) != 0) : 1'b1;
  end

  // FILTER REFERENCE
  function automatic logic [31:0] sat32(input longint value);
    if (value > 64'sd2147483647) return 32'h7FFF_FFFF;
    if (value < -64'sd2147483648) return 32'h8000_0000;
    return 32'(value);
  endfunction

  function automatic longint point(input logic [31:0] value);
    return longint'(signed'(value));
  endfunction

  function automatic logic [31:0] restrict_point(input longint f_m3, input longint f_m1, input longint f_0,
                                                 input longint f_p1, input longint f_p3);
    longint sum;
    sum = -f_m3 + 9 * f_m1 + 16 * f_0 + 9 * f_p1 - f_p3;
    return sat32((sum + 16) >>> 5);
  endfunction

  function automatic logic [31:0] prolong_point(input longint c_m1, input longint c_0, input longint c_p1,
                                                input longint c_p2);
    longint sum;
    sum = -c_m1 + 9 * c_0 + 9 * c_p1 - c_p2;
    return sat32((sum + 8) >>> 4);
  endfunction

  function automatic logic [31:0] random_point(input int style);
    if (style == 0) return 32'($urandom);
    if (style == 1) return 32'(signed'(32'($urandom % 2001)) - 1000);
    return (($urandom % 2) != 0) ? 32'h7FFF_FFF0 + 32'($urandom % 16) : 32'h8000_0000 + 32'($urandom % 16);
  endfunction

  task automatic pipe_test(input int tile, input int kind, input int axis, input int nxw, input int ny, input int nz,
                           input int style);
    longint      lo [int];
    longint      hi [int];
    pass_cmd_t   cmd;
    int          lines;
    int          n;
    int          words_in;
    logic [63:0] line_in [$];
    logic [63:0] expected [$];
    int          waited;
    int          bad;
    string       name;

    cmd = '0;
    cmd.kind = 2'(kind);
    cmd.axis = 2'(axis);
    cmd.nxw = 4'(nxw);
    cmd.ny = 5'(ny);
    cmd.nz = 3'(nz);
    lines = (axis == 0) ? ny * nz : ((axis == 1) ? nxw * nz : nxw * ny);
    n = (axis == 1) ? ny : nz;
    if (axis == 0) words_in = (kind == 1) ? nxw + 4 : nxw + 2;
    else words_in = (kind == 1) ? n + 6 : n + 3;
    name = $sformatf("pipe %s %s nxw=%0d ny=%0d nz=%0d style %0d", (kind == 1) ? "restrict" : "prolong",
                     (axis == 0) ? "x" : ((axis == 1) ? "y" : "z"), nxw, ny, nz, style);

    captured_count[tile] = 0;
    capture_wr1[tile] = 1'b1;
    pipe_cmd = cmd;
    pipe_cmd_valid = 4'(1 << tile);
    tick();
    pipe_cmd_valid = 4'd0;

    for (int l = 0; l < lines; l++) begin
      lo.delete();
      hi.delete();
      line_in.delete();
      for (int w = 0; w < words_in; w++) begin
        line_in.push_back({random_point(style), random_point(style)});
      end
      if (axis == 0) begin
        // Points of the row, x = -4 or -2 at word 0.
        int offset;
        offset = (kind == 1) ? 4 : 2;
        for (int w = 0; w < words_in; w++) begin
          lo[2 * w - offset] = point(line_in[w][31:0]);
          lo[2 * w - offset + 1] = point(line_in[w][63:32]);
        end
        if (kind == 1) begin
          for (int m = 0; m < nxw / 2; m++) begin
            logic [31:0] even;
            logic [31:0] odd;
            even = restrict_point(lo[4 * m - 3], lo[4 * m - 1], lo[4 * m], lo[4 * m + 1], lo[4 * m + 3]);
            odd = restrict_point(lo[4 * m - 1], lo[4 * m + 1], lo[4 * m + 2], lo[4 * m + 3], lo[4 * m + 5]);
            expected.push_back({odd, even});
          end
        end else begin
          for (int j = 0; j < 2 * nxw; j++) begin
            expected.push_back({prolong_point(lo[j - 1], lo[j], lo[j + 1], lo[j + 2]), 32'(lo[j])});
          end
        end
      end else begin
        int offset;
        offset = (kind == 1) ? 3 : 1;
        for (int w = 0; w < words_in; w++) begin
          lo[w - offset] = point(line_in[w][31:0]);
          hi[w - offset] = point(line_in[w][63:32]);
        end
        if (kind == 1) begin
          for (int j = 0; j < n / 2; j++) begin
            expected.push_back({restrict_point(hi[2 * j - 3], hi[2 * j - 1], hi[2 * j], hi[2 * j + 1], hi[2 * j + 3]),
                                restrict_point(lo[2 * j - 3], lo[2 * j - 1], lo[2 * j], lo[2 * j + 1], lo[2 * j + 3])});
          end
        end else begin
          for (int j = 0; j < n; j++) begin
            expected.push_back({32'(hi[j]), 32'(lo[j])});
            expected.push_back({prolong_point(hi[j - 1], hi[j], hi[j + 1], hi[j + 2]),
                                prolong_point(lo[j - 1], lo[j], lo[j + 1], lo[j + 2])});
          end
        end
      end
      // Words stream at full rate with random gaps, except that two prolongation words that both
      // complete outputs are at least two cycles apart, as the tile paces them.
      for (int w = 0; w < words_in; w++) begin
        int  first_output;
        bit  paced;
        first_output = (axis == 0) ? 2 : 3;
        paced = (kind == 2) && (w > first_output);
        stream_word[tile][stream_tail[tile] % RING] = line_in[w];
        stream_gap[tile][stream_tail[tile] % RING] = (paced ? 1 : 0) + ((($urandom % 4) == 0) ? int'($urandom % 3) : 0);
        stream_tail[tile] = stream_tail[tile] + 1;
      end
    end

    waited = 0;
    while ((captured_count[tile] < expected.size() || stream_head[tile] != stream_tail[tile]) && waited < 20000) begin
      tick();
      waited++;
    end
    repeat (10) tick();
    pipe_done = 4'(1 << tile);
    tick();
    pipe_done = 4'd0;
    bad = 0;
    if (captured_count[tile] != expected.size()) begin
      fail($sformatf("%s: %0d words out, %0d expected", name, captured_count[tile], expected.size()));
    end
    for (int i = 0; i < expected.size() && i < captured_count[tile]; i++) begin
      if (captured[tile][i] !== expected[i]) begin
        if (bad < 4) $display("  word %0d: got %h expected %h", i, captured[tile][i], expected[i]);
        bad++;
      end
    end
    if (bad != 0) fail($sformatf("%s: %0d words differ", name, bad));
    else if (captured_count[tile] == expected.size()) $display("PASS %s (%0d words)", name, expected.size());
    capture_wr1[tile] = 1'b0;
  endtask

  // TESTS
  task automatic fill_tiles();
    for (int t = 0; t < 4; t++) begin
      for (int i = 0; i < 1536; i++) begin
        mem[t][i] = {8'(t), 24'(i), 32'($urandom)};
        exp_mem[t][i] = mem[t][i];
      end
    end
  endtask

  task automatic test_latency();
    copy_desc_t d;
    d = make_copy(1, 4, 1, 0, 0, 1, 1, 1, 12'h123, 0, 0, 0, 12'h245, 0, 0, 0);
    snapshot();
    expect_copy(d);
    write_gap.delete();
    record_latency = 1'b1;
    load(d);
    run_phase("latency", 100);
    record_latency = 1'b0;
    if (write_gap.size() != 1) fail("latency: expected one recorded write");
    else if (write_gap[0] != 5) fail($sformatf("latency: macro read to macro write is %0d edges, not 5", write_gap[0]));
    else $display("PASS halo path: macro read at edge 0, neighbour macro write at edge 5");
    check_tiles("single word tile 0 rd1 to tile 1 wr0");
  endtask

  task automatic test_tile_copies();
    copy_desc_t d [$];
    // Halo shifts with reps and tile steps, three loops and strides that wrap the 2048-word space.
    d.push_back(make_copy(1, 4, 3, 1, 1, 4, 3, 2, 12'h010, 2, 16, 100, 12'h400, 1, 4, 12));
    d.push_back(make_copy(4, 1, 3, 1, 1, 5, 2, 3, 12'h120, 3, 40, 7, 12'h520, 1, 5, 10));
    d.push_back(make_copy(15, 0, 1, 0, 0, 16, 4, 2, 12'h200, 1, 32, 2047, 12'h000, 1, 16, 64));
    d.push_back(make_copy(16, 7, 1, 0, 0, 200, 1, 1, 12'h100, 1, 0, 0, 12'h010, 1, 0, 0));
    snapshot();
    foreach (d[i]) begin
      expect_copy(d[i]);
      load(d[i]);
    end
    run_phase("tile copies", 4000);
    check_tiles("tile and staging copies with reps, steps and three loops");

    // Back from staging, one bank to a wr0 and one to a wr1 port.
    d.delete();
    d.push_back(make_copy(0, 15, 1, 0, 0, 128, 1, 1, 12'h000, 1, 0, 0, 12'h100, 1, 0, 0));
    d.push_back(make_copy(7, 16, 1, 0, 0, 200, 1, 1, 12'h010, 1, 0, 0, 12'h300, 1, 0, 0));
    d.push_back(make_copy(3, 6, 1, 0, 0, 7, 1, 1, 12'h000, 1, 0, 0, 12'h520, 1, 0, 0));
    snapshot();
    foreach (d[i]) begin
      expect_copy(d[i]);
      load(d[i]);
    end
    run_phase("staging readback", 4000);
    check_tiles("staging readback");
  endtask

  task automatic test_links();
    copy_desc_t tx [6];
    copy_desc_t rx [6];
    int         errors_before;
    // Every link both ways at once, twelve copies in one phase.
    tx[0] = make_copy(8, 0, 1, 0, 0, 64, 1, 1, 12'h000, 1, 0, 0, 0, 0, 0, 0);
    rx[1] = make_copy(5, 9, 1, 0, 0, 64, 1, 1, 0, 0, 0, 0, 12'h300, 1, 0, 0);
    tx[1] = make_copy(9, 5, 1, 0, 0, 32, 2, 1, 12'h100, 2, 1, 0, 0, 0, 0, 0);
    rx[0] = make_copy(2, 8, 1, 0, 0, 64, 1, 1, 0, 0, 0, 0, 12'h200, 3, 0, 0);
    tx[2] = make_copy(10, 2, 1, 0, 0, 100, 1, 1, 12'h000, 1, 0, 0, 0, 0, 0, 0);
    rx[3] = make_copy(7, 11, 1, 0, 0, 50, 2, 1, 0, 0, 0, 0, 12'h400, 1, 64, 0);
    tx[3] = make_copy(11, 7, 1, 0, 0, 10, 10, 1, 12'h100, 1, 16, 0, 0, 0, 0, 0);
    rx[2] = make_copy(0, 10, 1, 0, 0, 100, 1, 1, 0, 0, 0, 0, 12'h500, 1, 0, 0);
    tx[5] = make_copy(13, 4, 1, 0, 0, 16, 16, 1, 12'h200, 1, 16, 0, 0, 0, 0, 0);
    rx[4] = make_copy(1, 12, 1, 0, 0, 128, 2, 1, 0, 0, 0, 0, 12'h000, 1, 128, 0);
    tx[4] = make_copy(12, 1, 1, 0, 0, 40, 1, 1, 12'h400, 1, 0, 0, 0, 0, 0, 0);
    rx[5] = make_copy(6, 13, 1, 0, 0, 40, 1, 1, 0, 0, 0, 0, 12'h100, 1, 0, 0);
    errors_before = error_count;
    snapshot();
    for (int d = 0; d < 6; d++) begin
      expect_link_pair(tx[d], rx[d ^ 1]);
    end
    for (int d = 0; d < 6; d++) begin
      load(tx[d]);
      load(rx[d ^ 1]);
    end
    run_phase("links", 6000);
    check_tiles("all six links looped back with random delays, 12 copies in a phase");
    if (error_count != errors_before) fail("links: unexpected link error");
    if (!links_idle) fail("links: links_idle low after the phase");
  endtask

  task automatic test_link_errors();
    copy_desc_t d;
    int seen;
    // A word on ym with no receive copy open.
    seen = error_count;
    inject_word[2] = 64'hDEAD;
    inject_pending[2] = 1'b1;
    repeat (10) tick();
    if (error_count != seen + 1 || error_kind_seen != 2 || error_link_seen != 2) begin
      fail($sformatf("unexpected word: errors %0d kind %0d link %0d", error_count - seen, error_kind_seen, error_link_seen));
    end else begin
      $display("PASS unexpected word on ym reported as kind 2, link 2");
    end

    // A receive copy on xp whose sender never sends times out.
    seen = error_count;
    watchdog = 20'd300;
    d = make_copy(4, 9, 1, 0, 0, 10, 1, 1, 0, 0, 0, 0, 12'h000, 1, 0, 0);
    load(d);
    phase_go = 1'b1;
    tick();
    phase_go = 1'b0;
    repeat (320) tick();
    if (error_count != seen + 1 || error_kind_seen != 1 || error_link_seen != 1) begin
      fail($sformatf("watchdog: errors %0d kind %0d link %0d", error_count - seen, error_kind_seen, error_link_seen));
    end else begin
      $display("PASS watchdog timeout on xp reported as kind 1, link 1");
    end
    pulse_abort();
    if (!copies_done) fail("watchdog: copies_done low after abort");
    watchdog = 20'h10000;
    // The looped-back credits now sit in xm's count, so the links start over from reset.
    reset_station();
  endtask

  task automatic wait_for(input string what, ref logic signal_value, input int limit);
    int waited;
    waited = 0;
    while (!signal_value && waited < limit) begin
      tick();
      waited++;
    end
    if (!signal_value) fail($sformatf("%s did not come in %0d cycles", what, limit));
  endtask

  int starts_used = 0;

  task automatic load_frame(input string what, input int tag);
    copy_desc_t  d;
    int          waited;
    logic [63:0] frame [$];
    // Charges go to B0 and B1 of each tile, tile 0 first.
    d = make_copy(0, 14, 4, 0, 1, 256, 2, 1, 0, 0, 0, 0, 12'h000, 1, 256, 0);
    waited = 0;
    while (frame_start_count == starts_used && waited < 5000) begin
      tick();
      waited++;
    end
    if (frame_start_count == starts_used + 1) begin
      starts_used = frame_start_count;
    end else begin
      fail($sformatf("%s: no frame_start", what));
      return;
    end
    solve_active = 1'b1;
    tick();
    load(d);
    // A whole-frame load runs in the background, so copies_done stays high and the bench waits for
    // the load count instead.
    phase_go = 1'b1;
    tick();
    phase_go = 1'b0;
    waited = 0;
    while (load_words_done != 12'd2048 && waited < 20000) begin
      if (!copies_done) fail($sformatf("%s: copies_done low during a background load", what));
      tick();
      waited++;
    end
    if (load_words_done != 12'd2048) fail($sformatf("%s: %0d words loaded", what, load_words_done));
    else $display("  %s: background load took %0d cycles", what, waited);
    repeat (3) tick();
    frame.delete();
    foreach (taken_word[i]) begin
      if (int'(taken_word[i][63:48]) == tag) frame.push_back(taken_word[i]);
    end
    walk(d);
    for (int i = 0; i < walk_dst.size(); i++) begin
      if (i < frame.size()) expect_write(walk_dst[i], walk_dst_addr[i], frame[i]);
    end
    if (frame.size() != 2048) fail($sformatf("%s: %0d beats taken", what, frame.size()));
    check_tiles(what);
    solve_active = 1'b0;
    tick();
  endtask

  task automatic test_grid_in();
    int errors_before;
    int starts_before;
    // Beats after reset without grid_in_first are dropped until a first comes.
    run = 1'b1;
    beat_word.delete();
    beat_first.delete();
    beat_last.delete();
    queue_frame(37, -1, 20, 1);
    queue_frame(2048, 0, 2047, 2);
    load_frame("load after discarding 37 beats", 2);
    if (load_last_count != 1) fail("load_last count");

    // A last in the wrong place aborts the frame, and the input waits for the next first.
    errors_before = framing_count;
    queue_frame(2048, 0, 100, 3);
    queue_frame(2048, 0, 2047, 4);
    while (frame_start_count == starts_used) tick();
    starts_used = frame_start_count;
    solve_active = 1'b1;
    load(make_copy(0, 14, 4, 0, 1, 256, 2, 1, 0, 0, 0, 0, 12'h000, 1, 256, 0));
    phase_go = 1'b1;
    tick();
    phase_go = 1'b0;
    wait (framing_error);
    tick();
    if (in_sync) fail("misplaced last: in_sync still high");
    pulse_abort();
    solve_active = 1'b0;
    // The tile words written before the error are not checked again.
    for (int t = 0; t < 4; t++) begin
      for (int i = 0; i < 1536; i++) begin
        exp_mem[t][i] = mem[t][i];
      end
    end
    tick();
    load_frame("load after a misplaced last", 4);
    if (framing_count != errors_before + 1) fail($sformatf("misplaced last: %0d framing errors", framing_count - errors_before));
    else $display("PASS misplaced last gives one framing error and the next frame loads");

    // A first in the middle of a frame is an error, and that beat starts the next frame.
    errors_before = framing_count;
    starts_before = frame_start_count;
    queue_frame(500, 0, -1, 5);
    queue_frame(2048, 0, 2047, 6);
    while (frame_start_count == starts_used) tick();
    starts_used = frame_start_count;
    solve_active = 1'b1;
    load(make_copy(0, 14, 4, 0, 1, 256, 2, 1, 0, 0, 0, 0, 12'h000, 1, 256, 0));
    phase_go = 1'b1;
    tick();
    phase_go = 1'b0;
    wait (framing_error);
    tick();
    pulse_abort();
    solve_active = 1'b0;
    for (int t = 0; t < 4; t++) begin
      for (int i = 0; i < 1536; i++) begin
        exp_mem[t][i] = mem[t][i];
      end
    end
    tick();
    load_frame("load starting at a misplaced first", 6);
    if (framing_count != errors_before + 1) fail("misplaced first: framing error count");
    else $display("PASS misplaced first gives one framing error and starts the next frame");
    if (!streams_idle) fail("grid in: streams_idle low after the loads");
    run = 1'b0;
  endtask

  // Expected tile words of a frame loaded by the given grid input copies, in order.
  task automatic expect_frame_words(input string what, input int tag, input copy_desc_t copies [$]);
    logic [63:0] frame [$];
    int          next;
    frame.delete();
    foreach (taken_word[i]) begin
      if (int'(taken_word[i][63:48]) == tag) frame.push_back(taken_word[i]);
    end
    if (frame.size() != 2048) fail($sformatf("%s: %0d beats taken", what, frame.size()));
    next = 0;
    foreach (copies[c]) begin
      walk(copies[c]);
      for (int i = 0; i < walk_dst.size(); i++) begin
        if (next < frame.size()) expect_write(walk_dst[i], walk_dst_addr[i], frame[next]);
        next++;
      end
    end
  endtask

  task automatic wait_frame_start(input string what);
    int waited;
    waited = 0;
    while (frame_start_count == starts_used && waited < 5000) begin
      tick();
      waited++;
    end
    if (frame_start_count != starts_used + 1) fail($sformatf("%s: no frame_start", what));
    starts_used = frame_start_count;
  endtask

  // Grid input copies shorter than a frame are ordinary copies of their phases, and the load
  // count runs over all copies of the frame.
  task automatic test_split_load();
    copy_desc_t copies [$];
    int         start;
    run = 1'b1;
    queue_frame(2048, 0, 2047, 11);
    copies.push_back(make_copy(0, 14, 1, 0, 0, 256, 1, 1, 0, 0, 0, 0, 12'h000, 1, 0, 0));
    copies.push_back(make_copy(0, 14, 1, 0, 0, 256, 1, 1, 0, 0, 0, 0, 12'h100, 1, 0, 0));
    copies.push_back(make_copy(1, 14, 3, 0, 1, 256, 2, 1, 0, 0, 0, 0, 12'h000, 1, 256, 0));
    wait_frame_start("split load");
    solve_active = 1'b1;
    tick();
    foreach (copies[c]) begin
      start = cycle;
      load(copies[c]);
      run_phase($sformatf("split load copy %0d", c), 20000);
      if (cycle - start < 256) fail($sformatf("split load copy %0d ended its phase early", c));
    end
    if (load_words_done != 12'd2048) fail($sformatf("split load: load count %0d", load_words_done));
    expect_frame_words("split load", 11, copies);
    check_tiles("a frame loaded by three ordinary grid input copies");
    solve_active = 1'b0;
    tick();
    if (load_words_done != 12'd0) fail("split load: load count not cleared after the solve");
    run = 1'b0;
  endtask

  // A copy of the next phase runs beside the background load, which keeps its slot across the
  // phases and never holds copies_done low.
  task automatic test_background_overlap();
    copy_desc_t copies [$];
    copy_desc_t side;
    int         waited;
    run = 1'b1;
    queue_frame(2048, 0, 2047, 12);
    copies.push_back(make_copy(0, 14, 4, 0, 1, 256, 2, 1, 0, 0, 0, 0, 12'h000, 1, 256, 0));
    side = make_copy(6, 3, 1, 0, 0, 200, 1, 1, 12'h300, 1, 0, 0, 12'h400, 1, 0, 0);
    wait_frame_start("background overlap");
    solve_active = 1'b1;
    tick();
    load(copies[0]);
    phase_go = 1'b1;
    tick();
    phase_go = 1'b0;
    repeat (20) tick();
    snapshot();
    expect_copy(side);
    load(side);
    run_phase("copy beside the background load", 2000);
    if (load_words_done >= 12'd2048) fail("background overlap: the load ended before the side copy");
    waited = 0;
    while (load_words_done != 12'd2048 && waited < 20000) begin
      if (!copies_done) fail("background overlap: copies_done low with only the load running");
      tick();
      waited++;
    end
    repeat (3) tick();
    expect_frame_words("background overlap", 12, copies);
    check_tiles("a tile copy beside the background load");
    solve_active = 1'b0;
    tick();
    run = 1'b0;
  endtask

  // A loaded copy that is taken back never starts, and its link gives no credit.
  task automatic test_copy_unload();
    copy_desc_t d [2];
    int         activity;
    d[0] = make_copy(1, 4, 1, 0, 0, 64, 1, 1, 12'h010, 1, 0, 0, 12'h400, 1, 0, 0);
    d[1] = make_copy(5, 9, 1, 0, 0, 64, 1, 1, 0, 0, 0, 0, 12'h200, 1, 0, 0);
    load(d[0]);
    load(d[1]);
    if (copies_done) fail("unload: copies_done high with two copies loaded");
    copy_unload = 1'b1;
    tick();
    copy_unload = 1'b0;
    if (!copies_done) fail("unload: copies_done low after the unload");
    phase_go = 1'b1;
    tick();
    phase_go = 1'b0;
    activity = 0;
    repeat (40) begin
      tick();
      if (tile_rd1_valid != 4'd0 || tile_wr0_valid != 4'd0 || rx_credit != 6'd0) activity++;
    end
    if (activity != 0 || !links_idle) fail($sformatf("unload: %0d cycles of activity after phase_go", activity));
    else $display("PASS copies taken back before phase_go never start");
    check_tiles("no write after an unload");
  endtask

  // A WATCHDOG lowered below the count of a running phase fires at once.
  task automatic test_watchdog_lowered();
    copy_desc_t d;
    int seen;
    seen = error_count;
    d = make_copy(4, 9, 1, 0, 0, 10, 1, 1, 0, 0, 0, 0, 12'h000, 1, 0, 0);
    load(d);
    phase_go = 1'b1;
    tick();
    phase_go = 1'b0;
    repeat (100) tick();
    if (error_count != seen) fail("watchdog: error before WATCHDOG was lowered");
    watchdog = 20'd40;
    repeat (4) tick();
    if (error_count != seen + 1 || error_kind_seen != 1) begin
      fail($sformatf("watchdog lowered to 40 after 100 cycles: %0d errors, kind %0d", error_count - seen, error_kind_seen));
    end else begin
      $display("PASS watchdog lowered below the phase count fires at once");
    end
    pulse_abort();
    watchdog = 20'h10000;
    reset_station();
  endtask

  task automatic test_grid_out();
    copy_desc_t d;
    int bad;
    int waited;
    d = make_copy(14, 0, 4, 1, 0, 256, 2, 1, 12'h400, 1, 256, 0, 0, 0, 0, 0);
    snapshot();
    walk(d);
    out_word.delete();
    out_first.delete();
    out_last.delete();
    load(d);
    run_phase("unload", 20000);
    waited = 0;
    while (out_word.size() < 2048 && waited < 2000) begin
      tick();
      waited++;
    end
    bad = 0;
    if (out_word.size() != 2048) fail($sformatf("unload: %0d beats", out_word.size()));
    for (int i = 0; i < out_word.size() && i < 2048; i++) begin
      if (out_word[i] !== source_value(walk_src[i], walk_src_addr[i]) || out_first[i] != (i == 0) || out_last[i] != (i == 2047)) begin
        if (bad < 4) $display("  beat %0d: %h first %0d last %0d", i, out_word[i], out_first[i], out_last[i]);
        bad++;
      end
    end
    if (unload_first_count != 1 || unload_last_count != 1) fail("unload first/last pulse counts");
    if (bad != 0) fail($sformatf("unload: %0d beats wrong", bad));
    else $display("PASS unload of 2048 beats with first and last, random ready");
    repeat (5) tick();
    if (!streams_idle) fail("unload: streams_idle low at the end");
  endtask

  task automatic test_unload_full_rate();
    copy_desc_t d;
    int start;
    int waited;
    d = make_copy(14, 3, 1, 0, 0, 256, 2, 1, 12'h000, 1, 256, 0, 0, 0, 0, 0);
    out_random_ready = 1'b0;
    out_word.delete();
    repeat (3) tick();
    start = cycle;
    load(d);
    run_phase("unload at full rate", 2000);
    waited = 0;
    while (out_word.size() < 512 && waited < 100) begin
      tick();
      waited++;
    end
    if (out_word.size() != 512 || cycle - start > 512 + 20) fail($sformatf("unload at full rate: %0d beats in %0d cycles", out_word.size(), cycle - start));
    else $display("PASS 512 beats unloaded in %0d cycles with ready held high", cycle - start);
    out_random_ready = 1'b1;
    // The partial frame leaves the beat counter mid-frame, so a reset puts the output back to beat 0.
    reset_station();
  endtask

  task automatic test_two_faces_one_tile();
    copy_desc_t d [4];
    int errors_before;
    // Both y faces deliver into tile 0 at once, one through wr0 and one through wr1.
    for (int i = 0; i < 6; i++) begin
      data_delay_min[i] = 1;
      data_delay_max[i] = 1;
    end
    d[0] = make_copy(10, 1, 1, 0, 0, 200, 1, 1, 12'h000, 1, 0, 0, 0, 0, 0, 0);
    d[1] = make_copy(4, 11, 1, 0, 0, 200, 1, 1, 0, 0, 0, 0, 12'h100, 1, 0, 0);
    d[2] = make_copy(11, 6, 1, 0, 0, 200, 1, 1, 12'h200, 1, 0, 0, 0, 0, 0, 0);
    d[3] = make_copy(0, 10, 1, 0, 0, 200, 1, 1, 0, 0, 0, 0, 12'h300, 1, 0, 0);
    errors_before = error_count;
    snapshot();
    expect_link_pair(d[0], d[1]);
    expect_link_pair(d[2], d[3]);
    foreach (d[i]) load(d[i]);
    run_phase("two faces into one tile", 2000);
    check_tiles("ym and yp both writing tile 0 at full rate");
    if (error_count != errors_before) fail("two faces: link error");
    for (int i = 0; i < 6; i++) begin
      data_delay_min[i] = 1 + i;
      data_delay_max[i] = 4 + 3 * i;
    end
  endtask

  task automatic test_bist_quiet();
    copy_desc_t d [2];
    int credits;
    int ready_seen;
    // While BIST runs the input takes no beat and no link gives a credit.
    bist_active = 1'b1;
    run = 1'b1;
    queue_frame(4, 0, -1, 9);
    d[0] = make_copy(8, 0, 1, 0, 0, 50, 1, 1, 12'h000, 1, 0, 0, 0, 0, 0, 0);
    d[1] = make_copy(5, 9, 1, 0, 0, 50, 1, 1, 0, 0, 0, 0, 12'h200, 1, 0, 0);
    snapshot();
    expect_link_pair(d[0], d[1]);
    load(d[0]);
    load(d[1]);
    phase_go = 1'b1;
    tick();
    phase_go = 1'b0;
    credits = 0;
    ready_seen = 0;
    repeat (100) begin
      tick();
      if (rx_credit != 6'd0) credits++;
      if (grid_in_ready) ready_seen++;
    end
    if (credits != 0 || ready_seen != 0) fail($sformatf("bist: %0d credits and %0d ready cycles", credits, ready_seen));
    else $display("PASS no credit and no grid_in_ready while BIST runs");
    bist_active = 1'b0;
    while (!copies_done) tick();
    check_tiles("link copy held by BIST completes afterwards");
    run = 1'b0;
    beat_word.delete();
    beat_first.delete();
    beat_last.delete();
    reset_station();
  endtask

  task automatic test_reset_mid_exchange();
    copy_desc_t tx;
    copy_desc_t rx;
    int busy;
    // A core reset in the middle of an exchange clears credits, drops words and leaves the links quiet.
    tx = make_copy(12, 1, 1, 0, 0, 256, 1, 1, 12'h000, 1, 0, 0, 0, 0, 0, 0);
    rx = make_copy(6, 13, 1, 0, 0, 256, 1, 1, 0, 0, 0, 0, 12'h100, 1, 0, 0);
    load(tx);
    load(rx);
    phase_go = 1'b1;
    tick();
    phase_go = 1'b0;
    repeat (60) tick();
    rst_n = 1'b0;
    busy = 0;
    repeat (6) begin
      tick();
      if (tx_valid != 6'd0 || rx_credit != 6'd0 || grid_in_ready) busy++;
    end
    rst_n = 1'b1;
    repeat (40) begin
      tick();
      if (tx_valid != 6'd0 || rx_credit != 6'd0) busy++;
    end
    if (busy != 0 || !copies_done || !links_idle) fail("reset mid exchange: station not quiet");
    else $display("PASS core reset in the middle of an exchange leaves the links quiet");
    for (int t = 0; t < 4; t++) begin
      for (int i = 0; i < 1536; i++) begin
        exp_mem[t][i] = mem[t][i];
      end
    end
  endtask

  task automatic staging_bist(input string what, input bit expect_fail, input int bank, input int addr, input int bit_index);
    int waited;
    staging_bist_start = 1'b1;
    tick();
    staging_bist_start = 1'b0;
    waited = 1;
    while (!staging_bist_done && waited < 6000) begin
      tick();
      waited++;
    end
    if (!staging_bist_done) begin
      fail($sformatf("%s: no done", what));
    end else if (staging_bist_fail_any != expect_fail) begin
      fail($sformatf("%s: fail_any %0d", what, staging_bist_fail_any));
    end else if (expect_fail && (staging_bist_fail_map != 2'(1 << bank) || int'(staging_bist_fail_bank) != bank ||
                                 int'(staging_bist_fail_addr) != addr || int'(staging_bist_fail_bit) != bit_index)) begin
      fail($sformatf("%s: map %b bank %0d addr %0d bit %0d", what, staging_bist_fail_map, staging_bist_fail_bank,
                     staging_bist_fail_addr, staging_bist_fail_bit));
    end else begin
      $display("PASS %s in %0d cycles", what, waited);
    end
  endtask

  task automatic test_staging_bist();
    staging_bist("staging BIST on good banks", 1'b0, 0, 0, 0);
    dut.u_staging.g_bank[1].u_bank.u_ram.stuck_addr = 8'd77;
    dut.u_staging.g_bank[1].u_bank.u_ram.stuck_bit = 6'd13;
    dut.u_staging.g_bank[1].u_bank.u_ram.stuck_value = 1'b1;
    dut.u_staging.g_bank[1].u_bank.u_ram.stuck_enable = 1'b1;
    staging_bist("staging BIST finds a stuck-at-1 cell in bank 1", 1'b1, 1, 77, 13);
    dut.u_staging.g_bank[1].u_bank.u_ram.stuck_enable = 1'b0;
  endtask

  task automatic test_pipes();
    // Restriction and prolongation along x, y and z, several lengths and value ranges.
    pipe_test(0, 1, 0, 2, 3, 2, 0);
    pipe_test(1, 1, 0, 4, 4, 1, 1);
    pipe_test(2, 1, 0, 8, 2, 2, 2);
    pipe_test(3, 1, 1, 2, 16, 2, 0);
    pipe_test(0, 1, 1, 3, 8, 1, 1);
    pipe_test(1, 1, 2, 4, 2, 4, 0);
    pipe_test(2, 1, 2, 2, 3, 2, 2);
    pipe_test(3, 1, 1, 1, 4, 1, 1);
    pipe_test(0, 2, 0, 1, 2, 1, 0);
    pipe_test(1, 2, 0, 2, 4, 2, 1);
    pipe_test(2, 2, 0, 4, 3, 1, 2);
    pipe_test(3, 2, 1, 4, 8, 2, 0);
    pipe_test(0, 2, 1, 2, 1, 1, 1);
    pipe_test(1, 2, 2, 8, 4, 2, 0);
    pipe_test(2, 2, 2, 2, 2, 4, 2);
    pipe_test(3, 2, 1, 1, 16, 1, 1);
  endtask

  task automatic test_abort();
    copy_desc_t d;
    int writes;
    d = make_copy(1, 4, 1, 0, 0, 256, 4, 1, 12'h000, 1, 256, 0, 12'h000, 1, 256, 0);
    load(d);
    phase_go = 1'b1;
    tick();
    phase_go = 1'b0;
    repeat (50) tick();
    pulse_abort();
    writes = 0;
    repeat (20) begin
      tick();
      if (tile_wr0_valid != 4'd0 || tile_rd1_valid != 4'd0) writes++;
    end
    if (!copies_done || writes != 0) fail("abort: copies still running");
    else $display("PASS abort stops a copy in flight");
    for (int t = 0; t < 4; t++) begin
      for (int i = 0; i < 1536; i++) begin
        exp_mem[t][i] = mem[t][i];
      end
    end
  endtask

  initial begin
    fill_tiles();
    for (int s = 0; s < 2; s++) begin
      for (int i = 0; i < 256; i++) begin
        exp_stage[s][i] = 64'd0;
      end
    end
    reset_station();
    if (!copies_done || !links_idle || !streams_idle) fail("idle flags after reset");
    test_latency();
    test_tile_copies();
    test_links();
    test_link_errors();
    test_watchdog_lowered();
    test_copy_unload();
    test_grid_in();
    test_split_load();
    test_background_overlap();
    test_grid_out();
    test_pipes();
    test_abort();
    test_unload_full_rate();
    test_two_faces_one_tile();
    test_bist_quiet();
    test_reset_mid_exchange();
    test_staging_bist();
    test_tile_copies();
    test_links();
    if (errors == 0) $display("UNIT STATION PASS");
    else $display("UNIT STATION FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #20000000;
    $display("UNIT STATION FAIL (time limit)");
    $finish;
  end

endmodule
