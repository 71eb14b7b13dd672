// Self-checking top-level testbench of the grid engine with its six links looped back.
module msm_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import msm_pkg::*;

  localparam int WORDS = FRAME_BEATS;
  localparam int COEFS = 15;
  localparam int AHB_OKAY = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_ABORT = 2;
  localparam int AHB_TIMEOUT = 3;
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_WORD = 3'b010;
  localparam logic [2:0] HSIZE_HALF = 3'b001;
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_BIST_BUSY = 1;
  localparam int STATUS_BIST_DONE = 2;
  localparam int STATUS_BIST_PASS = 3;
  localparam int STATUS_ERROR = 4;
  localparam int STATUS_IN_SYNC = 5;
  localparam logic [31:0] WATCHDOG_RESET = 32'h0001_0000;
  localparam int BIST_MIN_CYCLES = 2 * 10 * 256;
  localparam int BIST_MAX_CYCLES = 6000;
  localparam real DRIVE_SKEW = 0.1;
  localparam int SOLVE_LANE_CYCLES = 40000;  // solve cycles times lanes, at most
  localparam int FINE_Z_POINTS = 1024;       // output points of a tile's fine z pass
  localparam int FINE_Z_CYCLES = (115 * 5 * FINE_Z_POINTS) / (100 * LANES) + 40;
  localparam int TAIL_OVERHEAD = 60;         // two phase ends, the pass command and the first unload word
  localparam int FAULT_LEAD = 4000;          // BIST start to the stuck cell, past a quick march's end
  localparam int HALO_WORDS [3] = '{1536, 3648, 3984};   // tile-to-tile copy words of the program at 1, 2 and 3 levels
  localparam int FRAME_SLOTS = 16;           // frames a run may expect

  // CLOCKS AND RESETS
  logic core_clk;
  logic fab_clk;
  logic test_clk;
  logic core_rst_n;
  logic fab_rst_n;
  logic test_mode;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
  real  core_period;
  real  fab_period;

  // STREAMS
  logic [63:0] grid_in_data;
  logic        grid_in_valid;
  logic        grid_in_first;
  logic        grid_in_last;
  logic        grid_in_ready;
  logic [63:0] grid_out_data;
  logic        grid_out_valid;
  logic        grid_out_first;
  logic        grid_out_last;
  logic        grid_out_ready;

  // AHB
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  // LINKS
  logic [63:0] tx_data [LINKS];
  logic        tx_valid [LINKS];
  logic        tx_credit [LINKS];
  logic [63:0] rx_data [LINKS];
  logic        rx_valid [LINKS];
  logic        rx_credit [LINKS];
  logic [7:0]  word_latency [LINKS];
  logic [7:0]  credit_latency [LINKS];
  logic [3:0]  link_jitter [LINKS];
  logic [1:0]  credit_mode [LINKS];
  logic [15:0] hold_cycles [LINKS];
  logic        inject_word [LINKS];         // by receiving link
  int          words_sent [LINKS];
  int          credits_given [LINKS];
  int          credits_held [LINKS];
  int          overruns [LINKS];
  logic        link_check;

  // DUT
  msm_engine dut (
    .core_clk         (core_clk),
    .fab_clk          (fab_clk),
    .test_clk         (test_clk),
    .core_rst_n       (core_rst_n),
    .fab_rst_n        (fab_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .grid_in_data     (grid_in_data),
    .grid_in_valid    (grid_in_valid),
    .grid_in_first    (grid_in_first),
    .grid_in_last     (grid_in_last),
    .grid_in_ready    (grid_in_ready),
    .grid_out_data    (grid_out_data),
    .grid_out_valid   (grid_out_valid),
    .grid_out_first   (grid_out_first),
    .grid_out_last    (grid_out_last),
    .grid_out_ready   (grid_out_ready),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hburst       (ahb_hburst),
    .ahb_hprot        (ahb_hprot),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .link_xm_tx_data  (tx_data[LINK_XM]),
    .link_xm_tx_valid (tx_valid[LINK_XM]),
    .link_xm_tx_credit(tx_credit[LINK_XM]),
    .link_xm_rx_data  (rx_data[LINK_XM]),
    .link_xm_rx_valid (rx_valid[LINK_XM]),
    .link_xm_rx_credit(rx_credit[LINK_XM]),
    .link_xp_tx_data  (tx_data[LINK_XP]),
    .link_xp_tx_valid (tx_valid[LINK_XP]),
    .link_xp_tx_credit(tx_credit[LINK_XP]),
    .link_xp_rx_data  (rx_data[LINK_XP]),
    .link_xp_rx_valid (rx_valid[LINK_XP]),
    .link_xp_rx_credit(rx_credit[LINK_XP]),
    .link_ym_tx_data  (tx_data[LINK_YM]),
    .link_ym_tx_valid (tx_valid[LINK_YM]),
    .link_ym_tx_credit(tx_credit[LINK_YM]),
    .link_ym_rx_data  (rx_data[LINK_YM]),
    .link_ym_rx_valid (rx_valid[LINK_YM]),
    .link_ym_rx_credit(rx_credit[LINK_YM]),
    .link_yp_tx_data  (tx_data[LINK_YP]),
    .link_yp_tx_valid (tx_valid[LINK_YP]),
    .link_yp_tx_credit(tx_credit[LINK_YP]),
    .link_yp_rx_data  (rx_data[LINK_YP]),
    .link_yp_rx_valid (rx_valid[LINK_YP]),
    .link_yp_rx_credit(rx_credit[LINK_YP]),
    .link_zm_tx_data  (tx_data[LINK_ZM]),
    .link_zm_tx_valid (tx_valid[LINK_ZM]),
    .link_zm_tx_credit(tx_credit[LINK_ZM]),
    .link_zm_rx_data  (rx_data[LINK_ZM]),
    .link_zm_rx_valid (rx_valid[LINK_ZM]),
    .link_zm_rx_credit(rx_credit[LINK_ZM]),
    .link_zp_tx_data  (tx_data[LINK_ZP]),
    .link_zp_tx_valid (tx_valid[LINK_ZP]),
    .link_zp_tx_credit(tx_credit[LINK_ZP]),
    .link_zp_rx_data  (rx_data[LINK_ZP]),
    .link_zp_rx_valid (rx_valid[LINK_ZP]),
    .link_zp_rx_credit(rx_credit[LINK_ZP])
  );

  // A single slave, so HREADY is its own HREADYOUT.
  assign ahb_hready = ahb_hreadyout;

  // LOOPBACK
  // Each link sends to the opposite face of the same axis (xp to xm and xm to xp), which closes the periodic grid.
  for (genvar source = 0; source < LINKS; source++) begin : loopback
    msm_tb_link u_link (
      .clk           (core_clk),
      .rst_n         (core_rst_n),
      .check_credit  (link_check),
      .word_latency  (word_latency[source]),
      .credit_latency(credit_latency[source]),
      .jitter        (link_jitter[source]),
      .credit_mode   (credit_mode[source]),
      .hold_cycles   (hold_cycles[source]),
      .inject        (inject_word[source ^ 1]),
      .tx_data       (tx_data[source]),
      .tx_valid      (tx_valid[source]),
      .tx_credit     (tx_credit[source]),
      .rx_data       (rx_data[source ^ 1]),
      .rx_valid      (rx_valid[source ^ 1]),
      .rx_credit     (rx_credit[source ^ 1]),
      .words_sent    (words_sent[source]),
      .credits_given (credits_given[source]),
      .credits_held  (credits_held[source]),
      .overruns      (overruns[source])
    );
  end

  // TEST VECTORS
  logic [63:0] charges_a [WORDS];
  logic [63:0] charges_b [WORDS];
  logic [63:0] potentials_a [WORDS];
  logic [63:0] potentials_b [WORDS];
  logic [31:0] config_a [16];
  logic [31:0] config_b [16];
  string       case_root;
  string       case_name [2];

  // BENCH STATE
  string  test_name;
  int     seed;
  int     failures;
  longint cycle;
  longint core_reset_low;
  longint core_reset_prior;                // edges before this one that sampled core_rst_n low in a row
  longint core_reset_after;                // edges since the last one that sampled core_rst_n low
  logic   ready_at_reset;                  // ports active at the first edge that sampled a reset
  logic   valid_at_reset;
  logic   link_at_reset;
  logic   reset_acted;
  int     halo_expected;                   // tile-to-tile words of the frames expected, for the bank-pin probes
  logic   halo_open;                       // a reset cut solves short, so the count is unknown
  event   ahb_address_taken;
  logic   address_in_core_reset;           // the last address phase was taken with core_rst_n low

  int     expect_slot [FRAME_SLOTS];
  int     expect_shift [FRAME_SLOTS];
  int     send_shift;                      // move of the case, as a beat (word, row, plane)
  int     expect_count;
  int     out_frame;
  int     out_beat;
  int     out_mismatches;
  int     out_unexpected;
  logic   out_hold_pending;
  logic [63:0] out_hold_data;
  logic   out_hold_first;
  logic   out_hold_last;
  longint out_first_valid [FRAME_SLOTS];
  longint last_link_word;
  longint out_last_taken [FRAME_SLOTS];
  logic   out_random_ready;
  logic   out_stall;
  int     out_hold_beat;                   // the consumer takes beats of a frame up to this one only

  logic   drive_pause;
  int     beats_taken;
  longint in_first_taken;
  longint in_last_taken;
  int     ready_drops;
  int     ready_drop_beat;
  longint ready_drop_cycle;

  logic   s_fab_rst_n;
  logic   s_in_valid;
  logic   s_in_ready;
  logic   s_tx_valid [LINKS];
  logic   s_hreadyout;
  logic   s_hresp;
  logic [31:0] s_hrdata;

  longint watch_from;
  longint watch_ready_high;
  longint watch_credit;

  // CLOCK GENERATION
  initial begin
    core_clk = 1'b0;
    fab_clk = 1'b0;
    test_clk = 1'b0;
    core_period = 0.8889;
    fab_period = 1.3333;
    if ($value$plusargs("period_ns=%f", core_period)) begin
      $display("core clock period %0.4f ns", core_period);
    end
    fork
      forever begin
        #(core_period / 2.0);
        core_clk = ~core_clk;
      end
      forever begin
        #(fab_period / 2.0);
        fab_clk = ~fab_clk;
      end
    join_none
  end

  // Inputs change a little after the rising edge, so the design never sees them at the edge that drives them.
  task automatic core_edge();
    @(posedge core_clk);
    #(DRIVE_SKEW);
  endtask

  task automatic fab_edge();
    @(posedge fab_clk);
    #(DRIVE_SKEW);
  endtask

  // SAMPLING
  // A process waiting on an edge resumes after that edge's updates, so tasks act on values taken at the falling edge.
  // A cycle's number is that of the rising edge that opens it.
  always @(negedge core_clk) begin
    cycle = cycle + 1;
    core_reset_prior = core_reset_low;
    if (core_rst_n) begin
      core_reset_low = 0;
      core_reset_after = core_reset_after + 1;
    end else begin
      core_reset_low = core_reset_low + 1;
      core_reset_after = 0;
    end

    // Outputs mean nothing before the first reset has acted, and a netlist
    // starts from any fill, so nothing is sampled before then.
    if (core_reset_low >= 4) begin
      reset_acted = 1'b1;
    end
    if (reset_acted) begin
      s_in_valid = grid_in_valid;
      s_in_ready = grid_in_ready;
      for (int link = 0; link < LINKS; link++) begin
        s_tx_valid[link] = tx_valid[link];
        if (tx_valid[link] && core_rst_n) begin
          last_link_word = cycle;
        end
      end
      check_reset_state();
      watch_bist_window();
      check_output();
    end
  end

  always @(negedge fab_clk) begin
    s_fab_rst_n = fab_rst_n;
    s_hreadyout = ahb_hreadyout;
    s_hresp = ahb_hresp;
    s_hrdata = ahb_hrdata;
  end

  // INITIAL VALUES
  initial begin
    cycle = 0;
    core_reset_low = 0;
    core_reset_prior = 0;
    core_reset_after = 1000;
    ready_at_reset = 1'b0;
    valid_at_reset = 1'b0;
    link_at_reset = 1'b0;
    reset_acted = 1'b0;
    halo_expected = 0;
    halo_open = 1'b0;
    address_in_core_reset = 1'b0;
    s_fab_rst_n = 1'b0;
    s_in_valid = 1'b0;
    s_in_ready = 1'b0;
    s_hreadyout = 1'b1;
    s_hresp = 1'b0;
    s_hrdata = '0;
    for (int link = 0; link < LINKS; link++) begin
      s_tx_valid[link] = 1'b0;
    end
    failures = 0;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    grid_in_data = '0;
    grid_in_valid = 1'b0;
    grid_in_first = 1'b0;
    grid_in_last = 1'b0;
    grid_out_ready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = HSIZE_WORD;
    ahb_hburst = 3'b000;
    ahb_hprot = 4'b0011;
    ahb_hwdata = '0;
    link_check = 1'b1;
    for (int link = 0; link < LINKS; link++) begin
      word_latency[link] = 8'd1;
      credit_latency[link] = 8'd1;
      link_jitter[link] = 4'd0;
      credit_mode[link] = 2'd0;
      hold_cycles[link] = 16'd0;
      inject_word[link] = 1'b0;
    end
    expect_count = 0;
    out_frame = 0;
    out_beat = 0;
    out_mismatches = 0;
    out_unexpected = 0;
    out_hold_pending = 1'b0;
    out_hold_data = '0;
    out_hold_first = 1'b0;
    out_hold_last = 1'b0;
    out_random_ready = 1'b0;
    out_stall = 1'b0;
    out_hold_beat = -1;
    for (int frame = 0; frame < FRAME_SLOTS; frame++) begin
      expect_slot[frame] = 0;
      expect_shift[frame] = 0;
      out_first_valid[frame] = -1;
      out_last_taken[frame] = -1;
    end
    drive_pause = 1'b0;
    send_shift = 0;
    beats_taken = 0;
    in_first_taken = -1;
    in_last_taken = -1;
    ready_drops = 0;
    ready_drop_beat = -1;
    ready_drop_cycle = -1;
    watch_from = -1;
    watch_ready_high = -1;
    watch_credit = -1;
    last_link_word = 0;
  end

  // REPORTING
  function automatic string response_name(input int response);
    case (response)
      AHB_OKAY: return "OKAY";
      AHB_ERROR: return "ERROR";
      AHB_ABORT: return "abandoned";
      default: return "no response";
    endcase
  endfunction

  task automatic fail(input string message);
    failures = failures + 1;
    $display("%0.1f ns cycle %0d FAIL %s", $realtime, cycle, message);
  endtask

  task automatic finish_run();
    int link;
    for (link = 0; link < LINKS; link++) begin
      if (overruns[link] != 0) begin
        fail($sformatf("link %0d sent %0d words beyond the credits it was given", link, overruns[link]));
      end
    end
    if (out_unexpected != 0) begin
      fail($sformatf("%0d potential beats arrived with no frame expected", out_unexpected));
    end
    if (out_mismatches != 0) begin
      fail($sformatf("%0d potential beats differ from the model", out_mismatches));
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d failures", failures);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // WATCHDOG
  initial begin
    #200000;
    fail("watchdog: run did not finish within 200 us");
    $display("BENCH FAIL");
    $finish;
  end

  // RESET BEHAVIOUR
  // The core reset is registered once inside. For a reset sampled low at edges 1 to n the
  // handshake outputs must be low at edges 2 to n + 1, and ready at edge n + 2 too, while edge 1
  // may still show old values.
  task automatic check_reset_state();
    if (core_reset_low == 1) begin
      ready_at_reset = grid_in_ready;
      valid_at_reset = grid_out_valid;
      link_at_reset = 1'b0;
      for (int link = 0; link < LINKS; link++) begin
        link_at_reset = link_at_reset || tx_valid[link] || rx_credit[link];
      end
    end
    if (core_reset_after == 2 && grid_in_ready) begin
      fail("grid_in_ready high at edge n + 2 of a core reset sampled low at edges 1 to n");
    end
    if (core_reset_prior > 0) begin
      if (grid_in_ready) begin
        fail($sformatf("grid_in_ready high at edge %0d of a core reset", core_reset_prior + 1));
      end
      if (grid_out_valid) begin
        fail($sformatf("grid_out_valid high at edge %0d of a core reset", core_reset_prior + 1));
      end
      for (int link = 0; link < LINKS; link++) begin
        if (rx_credit[link]) begin
          fail($sformatf("link %0d rx_credit at edge %0d of a core reset", link, core_reset_prior + 1));
        end
        if (tx_valid[link]) begin
          fail($sformatf("link %0d tx_valid at edge %0d of a core reset", link, core_reset_prior + 1));
        end
      end
    end
  endtask

  // BIST WINDOW WATCH
  task automatic watch_bist_window();
    if (watch_from >= 0 && cycle >= watch_from) begin
      if (grid_in_ready && watch_ready_high < 0) begin
        watch_ready_high = cycle;
      end
      for (int link = 0; link < LINKS; link++) begin
        if (rx_credit[link] && watch_credit < 0) begin
          watch_credit = cycle;
        end
      end
    end
  endtask

  // CASE LOADING
  function automatic logic [63:0] charge_word(input int slot, input int beat);
    return (slot == 0) ? charges_a[beat] : charges_b[beat];
  endfunction

  function automatic logic [63:0] potential_word(input int slot, input int beat);
    return (slot == 0) ? potentials_a[beat] : potentials_b[beat];
  endfunction

  // The looped-back grid is periodic, so charges moved by whole words, rows and planes give
  // potentials moved the same way at one level. Returns the beat of the case that lands on
  // the given beat after the move.
  function automatic int moved_beat(input int beat, input int shift);
    int x;
    int y;
    int z;
    x = (beat % 8 - shift % 8 + 8) % 8;
    y = ((beat / 8) % 16 - (shift / 8) % 16 + 16) % 16;
    z = (beat / 128 - shift / 128 + 16) % 16;
    return x + 8 * y + 128 * z;
  endfunction

  // The potentials move with the charges when the move keeps the coarsest grid on itself, so a
  // frame may move by whole points of its coarsest level along y and z and whole words along x.
  function automatic int frame_shift(input int frame, input int levels);
    int step;
    int word_step;
    step = 1 << (levels - 1);
    word_step = (step > 2) ? step / 2 : 1;
    return word_step * (frame % (8 / word_step)) + 8 * step * ((3 * frame) % (16 / step)) +
           128 * step * ((5 * frame) % (16 / step));
  endfunction

  function automatic logic [31:0] config_word(input int slot, input int index);
    return (slot == 0) ? config_a[index] : config_b[index];
  endfunction

  function automatic logic [31:0] coef_value(input int slot, input int tap);
    logic [31:0] word;
    word = config_word(slot, tap + 1);
    return {16'h0, word[15:0]};
  endfunction

  task automatic load_case(input int slot, input string name);
    string base;
    logic [63:0] sentinel;
    int index;
    logic ok;
    base = {case_root, "/", name};
    sentinel = 64'hA5A5_5A5A_0F0F_F0F0;
    for (index = 0; index < WORDS; index++) begin
      if (slot == 0) begin
        charges_a[index] = sentinel;
        potentials_a[index] = sentinel;
      end else begin
        charges_b[index] = sentinel;
        potentials_b[index] = sentinel;
      end
    end
    for (index = 0; index < 16; index++) begin
      if (slot == 0) begin
        config_a[index] = 32'hFFFF_FFFF;
      end else begin
        config_b[index] = 32'hFFFF_FFFF;
      end
    end
    if (slot == 0) begin
      $readmemh({base, "/charges.hex"}, charges_a);
      $readmemh({base, "/potentials.hex"}, potentials_a);
      $readmemh({base, "/config.hex"}, config_a);
    end else begin
      $readmemh({base, "/charges.hex"}, charges_b);
      $readmemh({base, "/potentials.hex"}, potentials_b);
      $readmemh({base, "/config.hex"}, config_b);
    end
    ok = 1'b1;
    if (charge_word(slot, WORDS - 1) == sentinel || potential_word(slot, WORDS - 1) == sentinel) begin
      ok = 1'b0;
    end
    if (config_word(slot, 0) < 1 || config_word(slot, 0) > 3 || config_word(slot, COEFS) == 32'hFFFF_FFFF) begin
      ok = 1'b0;
    end
    if (!ok) begin
      fail($sformatf("test case %s is missing or incomplete", base));
      finish_run();
      return;
    end
    case_name[slot] = name;
    $display("case %0d: %s, levels %0d", slot, name, config_word(slot, 0));
  endtask

  // AHB MASTER
  // Called just after fab_edge(). A fab reset abandons the transfer as a real master would.
  task automatic ahb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output int response);
    int waits;
    logic error_seen;
    rdata = '0;
    response = AHB_TIMEOUT;
    ahb_hsel <= 1'b1;
    ahb_htrans <= HTRANS_NONSEQ;
    ahb_haddr <= address;
    ahb_hwrite <= write;
    ahb_hsize <= size;

    // address phase
    waits = 0;
    forever begin
      fab_edge();
      if (!s_fab_rst_n) begin
        response = AHB_ABORT;
        return;
      end
      if (s_hreadyout) begin
        break;
      end
      waits = waits + 1;
      if (waits > 4000) begin
        fail($sformatf("AHB address phase at 0x%03h never accepted", address));
        return;
      end
    end
    ->ahb_address_taken;
    address_in_core_reset = !core_rst_n;
    ahb_hsel <= 1'b0;
    ahb_htrans <= HTRANS_IDLE;
    ahb_hwdata <= write ? wdata : 32'h0;

    // data phase
    waits = 0;
    error_seen = 1'b0;
    forever begin
      fab_edge();
      if (!s_fab_rst_n) begin
        response = AHB_ABORT;
        return;
      end
      if (s_hreadyout) begin
        rdata = s_hrdata;
        if (s_hresp) begin
          response = AHB_ERROR;
          if (!error_seen) begin
            fail($sformatf("AHB ERROR at 0x%03h without its first cycle", address));
          end
        end else begin
          response = AHB_OKAY;
          if (error_seen) begin
            fail($sformatf("AHB ERROR at 0x%03h ended with OKAY", address));
          end
        end
        return;
      end
      if (s_hresp) begin
        error_seen = 1'b1;
      end else if (error_seen) begin
        fail($sformatf("AHB ERROR at 0x%03h dropped HRESP before its second cycle", address));
      end
      waits = waits + 1;
      if (waits > 4000) begin
        fail($sformatf("AHB %s at 0x%03h got no response", write ? "write" : "read", address));
        return;
      end
    end
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] wdata, output int response);
    logic [31:0] unused;
    fab_edge();
    ahb_access(1'b1, address, wdata, HSIZE_WORD, unused, response);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] rdata, output int response);
    fab_edge();
    ahb_access(1'b0, address, 32'h0, HSIZE_WORD, rdata, response);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] wdata);
    int response;
    ahb_write(address, wdata, response);
    if (response != AHB_OKAY) begin
      fail($sformatf("write 0x%08h to 0x%03h: response %s, expected OKAY", wdata, address, response_name(response)));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] rdata);
    int response;
    ahb_read(address, rdata, response);
    if (response != AHB_OKAY) begin
      fail($sformatf("read of 0x%03h: response %s, expected OKAY", address, response_name(response)));
    end
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] rdata;
    reg_read(address, rdata);
    if ((rdata & mask) != (value & mask)) begin
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", address, rdata, value, mask));
    end
  endtask

  task automatic write_expect_error(input logic [11:0] address, input logic [31:0] wdata);
    int response;
    ahb_write(address, wdata, response);
    if (response != AHB_ERROR) begin
      fail($sformatf("write 0x%08h to 0x%03h: response %s, expected ERROR", wdata, address, response_name(response)));
    end
  endtask

  // After a core reset the first accesses may end with ERROR until the fab side has seen the reset.
  task automatic ahb_settle();
    logic [31:0] rdata;
    int response;
    for (int attempt = 0; attempt < 8; attempt++) begin
      ahb_read(REG_ID, rdata, response);
      if (response == AHB_OKAY) begin
        if (rdata != ID_VALUE) begin
          fail($sformatf("ID reads 0x%08h", rdata));
        end
        return;
      end
    end
    fail("register port still answers ERROR after a core reset");
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(REG_STATUS, status);
  endtask

  // PROGRAMMING
  task automatic program_case(input int slot);
    logic [31:0] rdata;
    reg_write(REG_LEVELS, config_word(slot, 0));
    for (int tap = 0; tap < COEFS; tap++) begin
      reg_write(REG_COEF + 12'(4 * tap), coef_value(slot, tap));
    end
    reg_expect(REG_LEVELS, 32'h3, config_word(slot, 0));
    for (int tap = 0; tap < COEFS; tap++) begin
      reg_expect(REG_COEF + 12'(4 * tap), 32'hFFFF, coef_value(slot, tap));
    end
  endtask

  task automatic set_run(input logic run);
    reg_write(REG_CTRL, {31'h0, run});
  endtask

  function automatic logic same_config();
    for (int index = 0; index <= COEFS; index++) begin
      if (config_a[index] != config_b[index]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // RESETS
  task automatic power_up();
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    repeat (16) core_edge();
    fab_edge();
    fab_rst_n <= 1'b1;
    core_edge();
    core_rst_n <= 1'b1;
    repeat (16) core_edge();
  endtask

  task automatic core_reset(input int length);
    halo_open = 1'b1;
    core_edge();
    core_rst_n <= 1'b0;
    repeat (length) core_edge();
    core_rst_n <= 1'b1;
  endtask

  // INPUT STREAM
  // Beats are offered at full rate from beat 0 (first) up to stop_after, with last on last_beat.
  task automatic send_frame(input int slot, input int last_beat, input int stop_after, input logic check_ready);
    beats_taken = 0;
    core_edge();
    offer_frame(slot, last_beat, stop_after, check_ready);
  endtask

  // As send_frame, with beat 0 driven at once, so that the edge after the caller's is the first to see it.
  task automatic offer_frame(input int slot, input int last_beat, input int stop_after, input logic check_ready);
    int beat;
    logic started;
    beat = 0;
    started = 1'b0;
    beats_taken = 0;
    in_first_taken = -1;
    in_last_taken = -1;
    ready_drops = 0;
    ready_drop_beat = -1;
    ready_drop_cycle = -1;
    forever begin
      if (drive_pause) begin
        grid_in_valid <= 1'b0;
      end else begin
        grid_in_valid <= 1'b1;
        grid_in_data <= charge_word(slot, moved_beat(beat, send_shift));
        grid_in_first <= (beat == 0);
        grid_in_last <= (beat == last_beat);
      end
      core_edge();
      if (s_in_valid && s_in_ready) begin
        if (beat == 0) begin
          in_first_taken = cycle;
          started = 1'b1;
        end
        if (beat == last_beat) begin
          in_last_taken = cycle;
        end
        beat = beat + 1;
        beats_taken = beats_taken + 1;
        if (beat > stop_after) begin
          break;
        end
      end else if (started && check_ready && !s_in_ready) begin
        ready_drops = ready_drops + 1;
        if (ready_drop_beat < 0) begin
          ready_drop_beat = beat;
          ready_drop_cycle = cycle;
        end
      end
    end
    grid_in_valid <= 1'b0;
    grid_in_first <= 1'b0;
    grid_in_last <= 1'b0;
    if (check_ready && ready_drops != 0) begin
      fail($sformatf("grid_in_ready low for %0d cycles during a full-rate load, first in cycle %0d before beat %0d (beat 0 taken in cycle %0d)",
                     ready_drops, ready_drop_cycle, ready_drop_beat, in_first_taken));
    end
  endtask

  // OUTPUT STREAM
  always begin
    core_edge();
    if (out_stall) begin
      grid_out_ready = 1'b0;
    end else if (out_hold_beat >= 0 && out_beat > out_hold_beat) begin
      grid_out_ready = 1'b0;
    end else if (out_random_ready) begin
      grid_out_ready = ($urandom % 8) != 0;
    end else begin
      grid_out_ready = 1'b1;
    end
  end

  task automatic check_output();
    if (out_hold_pending && core_rst_n) begin
      if (!grid_out_valid || grid_out_data != out_hold_data || grid_out_first != out_hold_first || grid_out_last != out_hold_last) begin
        fail("grid_out beat changed while waiting for ready");
      end
    end
    out_hold_pending = grid_out_valid && !grid_out_ready && core_rst_n;
    out_hold_data = grid_out_data;
    out_hold_first = grid_out_first;
    out_hold_last = grid_out_last;

    if (grid_out_valid && out_beat == 0 && out_frame < expect_count && out_first_valid[out_frame] < 0) begin
      out_first_valid[out_frame] = cycle;
      check_tail(cycle - last_link_word);
    end

    if (grid_out_valid && grid_out_ready) begin
      if (out_frame >= expect_count) begin
        if (out_unexpected < 4) begin
          $display("%0.1f ns cycle %0d unexpected potential beat 0x%016h", $realtime, cycle, grid_out_data);
        end
        out_unexpected = out_unexpected + 1;
      end else begin
        if (grid_out_data != potential_word(expect_slot[out_frame], moved_beat(out_beat, expect_shift[out_frame]))) begin
          if (out_mismatches < 8) begin
            $display("%0.1f ns cycle %0d potential mismatch frame %0d (%s) beat %0d: got 0x%016h expected 0x%016h",
                     $realtime, cycle, out_frame, case_name[expect_slot[out_frame]], out_beat, grid_out_data,
                     potential_word(expect_slot[out_frame], moved_beat(out_beat, expect_shift[out_frame])));
          end
          out_mismatches = out_mismatches + 1;
        end
        if (grid_out_first != (out_beat == 0)) begin
          fail($sformatf("grid_out_first is %0d on beat %0d", grid_out_first, out_beat));
        end
        if (grid_out_last != (out_beat == WORDS - 1)) begin
          fail($sformatf("grid_out_last is %0d on beat %0d", grid_out_last, out_beat));
        end
        if (out_beat == WORDS - 1) begin
          out_last_taken[out_frame] = cycle;
          out_frame = out_frame + 1;
          out_beat = 0;
        end else begin
          out_beat = out_beat + 1;
        end
      end
    end
  endtask

  // The fine z pass is the last pass of every solve and follows the last link exchange, so the
  // time from the last link word to the first potential beat bounds that pass. The receiving
  // end of the exchange lags the last word sent by the link delay.
  task automatic check_tail(input longint tail);
    int delay;
    delay = 0;
    for (int link = 0; link < LINKS; link++) begin
      if (int'(word_latency[link]) + int'(link_jitter[link]) > delay) begin
        delay = int'(word_latency[link]) + int'(link_jitter[link]);
      end
    end
    if (tail > longint'(FINE_Z_CYCLES + TAIL_OVERHEAD + delay)) begin
      fail($sformatf("%0d cycles from the last link word to the first potential beat, more than the fine z pass allows (%0d + %0d + %0d)",
                     tail, FINE_Z_CYCLES, TAIL_OVERHEAD, delay));
    end
  endtask

  task automatic expect_frame(input int slot);
    halo_expected = halo_expected + HALO_WORDS[config_word(slot, 0) - 1];
    expect_slot[expect_count] = slot;
    expect_shift[expect_count] = send_shift;
    expect_count = expect_count + 1;
  endtask

  // A core reset ends the solve of the frame expected next, or cuts its unload short.
  task automatic cut_frame();
    if (out_frame < expect_count) begin
      $display("cycle %0d: frame %0d cut by the reset after %0d potential beats", cycle, out_frame, out_beat);
      out_frame = out_frame + 1;
      out_beat = 0;
    end
  endtask

  task automatic wait_frames(input int count, input int limit);
    int waited;
    waited = 0;
    while (out_frame < count) begin
      core_edge();
      waited = waited + 1;
      if (waited > limit) begin
        fail($sformatf("potentials of frame %0d not complete after %0d cycles (beat %0d)", out_frame, limit, out_beat));
        finish_run();
      end
    end
  endtask

  task automatic wait_idle(input int limit);
    logic [31:0] status;
    longint start;
    start = cycle;
    forever begin
      read_status(status);
      if (!status[STATUS_BUSY]) begin
        return;
      end
      if (cycle - start > limit) begin
        fail("STATUS.BUSY still set");
        return;
      end
    end
  endtask

  task automatic wait_error(input int bit_index, input int limit, output logic [31:0] errors);
    longint start;
    start = cycle;
    forever begin
      reg_read(REG_ERRORS, errors);
      if (errors[bit_index]) begin
        return;
      end
      if (cycle - start > limit) begin
        fail($sformatf("ERRORS bit %0d not set within %0d cycles (ERRORS 0x%08h)", bit_index, limit, errors));
        return;
      end
      repeat (20) core_edge();
    end
  endtask

  task automatic check_clean_status();
    logic [31:0] status;
    reg_expect(REG_ERRORS, 32'h707, 32'h0);
    read_status(status);
    if (status[STATUS_BUSY] || status[STATUS_ERROR] || !status[STATUS_IN_SYNC]) begin
      fail($sformatf("STATUS 0x%08h after a clean frame", status));
    end
  endtask

  function automatic int link_words_total();
    int total;
    total = 0;
    for (int link = 0; link < LINKS; link++) begin
      total = total + words_sent[link];
    end
    return total;
  endfunction

  function automatic logic any_tx_valid();
    for (int link = 0; link < LINKS; link++) begin
      if (s_tx_valid[link]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic check_solve_register(input longint measured);
    logic [31:0] rdata;
    reg_read(REG_SOLVE_CYCLES, rdata);
    $display("SOLVE_CYCLES register %0d, measured at the pins %0d", rdata, measured);
    if (longint'(rdata) > measured + 2 || longint'(rdata) + 2 < measured) begin
      fail($sformatf("SOLVE_CYCLES %0d differs from the %0d cycles seen at the pins", rdata, measured));
    end
  endtask

  // BIST
  // Polls STATUS until the run that was started at the given cycle is done.
  task automatic wait_bist(input longint issued, output logic [31:0] status);
    logic busy_seen;
    busy_seen = 1'b0;
    forever begin
      read_status(status);
      if (status[STATUS_BIST_BUSY]) begin
        busy_seen = 1'b1;
      end
      if (status[STATUS_BIST_DONE] && !status[STATUS_BIST_BUSY]) begin
        break;
      end
      if (cycle - issued > 4 * BIST_MAX_CYCLES) begin
        fail("BIST did not finish");
        break;
      end
      repeat (64) core_edge();
    end
    if (!busy_seen) begin
      fail("STATUS.BIST_BUSY never seen during BIST");
    end
  endtask

  task automatic check_bist_cycles(input longint issued, output int bist_cycles);
    logic [31:0] rdata;
    reg_read(REG_BIST_CYCLES, rdata);
    bist_cycles = int'(rdata);
    $display("BIST done: BIST_CYCLES %0d, %0d cycles from the AHB start to the STATUS read showing done",
             bist_cycles, cycle - issued);
    if (bist_cycles < BIST_MIN_CYCLES || bist_cycles > BIST_MAX_CYCLES) begin
      fail($sformatf("BIST_CYCLES %0d outside %0d..%0d", bist_cycles, BIST_MIN_CYCLES, BIST_MAX_CYCLES));
    end
    if (longint'(bist_cycles) > cycle - issued) begin
      fail("BIST_CYCLES exceeds the time the run took");
    end
  endtask

  // Starts BIST over AHB and waits for done; returns the BIST_CYCLES reading.
  task automatic run_bist(output int bist_cycles);
    logic [31:0] status;
    logic [31:0] rdata;
    longint issued;
    longint answered;
    int response;
    issued = cycle;
    ahb_write(REG_BIST_CTRL, 32'h1, response);
    answered = cycle;
    if (response != AHB_OKAY) begin
      fail($sformatf("BIST start while idle: response %s, expected OKAY", response_name(response)));
      bist_cycles = 0;
      return;
    end
    watch_ready_high = -1;
    watch_credit = -1;
    watch_from = answered + 2;
    wait_bist(issued, status);
    watch_from = -1;
    if (!status[STATUS_BIST_PASS]) begin
      fail($sformatf("BIST failed (STATUS 0x%08h)", status));
    end
    reg_expect(REG_BIST_FAIL_MAP, 32'h03FF_FFFF, 32'h0);
    reg_read(REG_BIST_FIRST_FAIL, rdata);
    if (rdata[31]) begin
      fail($sformatf("BIST_FIRST_FAIL 0x%08h on a good memory", rdata));
    end
    check_bist_cycles(issued, bist_cycles);
    if (watch_ready_high >= 0 && watch_ready_high < issued + longint'(bist_cycles) - 4) begin
      fail($sformatf("grid_in_ready high during BIST at cycle %0d", watch_ready_high));
    end
    if (watch_credit >= 0 && watch_credit < issued + longint'(bist_cycles) - 4) begin
      fail($sformatf("rx_credit during BIST at cycle %0d", watch_credit));
    end
  endtask

  // The bench's macro model turns one cell of every macro stuck at the rising
  // edge given by +fault_cycle, and the run starts BIST FAULT_LEAD cycles before
  // it. The cell then fails in the checkerboard background's down elements, so
  // an engine that ended its march early leaves its macros out of the map. The
  // engines run in lockstep, so every macro fails in the same cycle and the
  // first failure reported is macro 0.
  task automatic run_bist_fault();
    logic [31:0] status;
    logic [31:0] rdata;
    logic [31:0] expected;
    longint issued;
    int fault_cycle;
    int fault_addr;
    int fault_bit;
    int fault_value;
    int response;
    int bist_cycles;
    if (!$value$plusargs("fault_cycle=%d", fault_cycle) || !$value$plusargs("fault_addr=%d", fault_addr) ||
        !$value$plusargs("fault_bit=%d", fault_bit) || !$value$plusargs("fault_value=%d", fault_value)) begin
      fail("no stuck cell given (+fault_cycle, +fault_addr, +fault_bit, +fault_value), so BIST fail capture is untested");
      return;
    end
    if (cycle > longint'(fault_cycle - FAULT_LEAD)) begin
      fail($sformatf("cycle %0d is already past the BIST start for the stuck cell at cycle %0d", cycle, fault_cycle));
      return;
    end
    while (cycle < longint'(fault_cycle - FAULT_LEAD)) begin
      core_edge();
    end
    $display("stuck-at-%0d cell at address %0d, bit %0d of every macro from cycle %0d", fault_value, fault_addr,
             fault_bit, fault_cycle);
    issued = cycle;
    ahb_write(REG_BIST_CTRL, 32'h1, response);
    if (response != AHB_OKAY) begin
      fail($sformatf("BIST start before the stuck cell: response %s, expected OKAY", response_name(response)));
      return;
    end
    wait_bist(issued, status);
    if (status[STATUS_BIST_PASS]) begin
      fail($sformatf("BIST passed with a stuck cell (STATUS 0x%08h)", status));
    end
    reg_expect(REG_BIST_FAIL_MAP, 32'hFFFF_FFFF, 32'h03FF_FFFF);
    expected = 32'h8000_0000 | (32'(fault_addr) << 8) | 32'(fault_bit);
    reg_read(REG_BIST_FIRST_FAIL, rdata);
    $display("BIST_FIRST_FAIL 0x%08h after the run with the stuck cell", rdata);
    if (rdata != expected) begin
      fail($sformatf("BIST_FIRST_FAIL 0x%08h, expected 0x%08h (macro 0, address %0d, bit %0d)", rdata, expected,
                     fault_addr, fault_bit));
    end
    check_bist_cycles(issued, bist_cycles);
  endtask

  // RUN: WORKLOAD
  // Two solves at level 3, back to back when the two cases share coefficients.
  task automatic test_workload();
    longint first_taken;
    longint last_taken;
    longint solve_first;
    longint solve_second;
    longint frame_cycles;
    load_case(0, "levels3_random");
    load_case(1, "levels3_second");
    power_up();
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
    program_case(0);
    set_run(1'b1);

    expect_frame(0);
    expect_frame(1);
    send_frame(0, WORDS - 1, WORDS - 1, 1'b1);
    first_taken = in_first_taken;
    last_taken = in_last_taken;
    if (!same_config()) begin
      wait_frames(1, 60000);
      wait_idle(1000);
      program_case(1);
    end
    send_frame(1, WORDS - 1, WORDS - 1, 1'b1);
    wait_frames(2, 60000);

    solve_first = out_first_valid[0] - last_taken;
    solve_second = out_first_valid[1] - in_last_taken;
    frame_cycles = out_last_taken[0] - first_taken + 1;
    $display("solve cycles %0d (%s), %0d (%s)", solve_first, case_name[0], solve_second, case_name[1]);
    $display("FIGURE solve_cycles %0d", solve_first);
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE frame_cycles %0d", frame_cycles);
    $display("frame time %0.1f ns from the first charge to the last potential", real'(frame_cycles) * core_period);
    check_solve_register(solve_second);
    if (solve_first * LANES > SOLVE_LANE_CYCLES || solve_second * LANES > SOLVE_LANE_CYCLES) begin
      fail($sformatf("solve cycles %0d and %0d at %0d lanes exceed %0d lane-cycles", solve_first, solve_second, LANES, SOLVE_LANE_CYCLES));
    end
    if (same_config() && in_first_taken <= out_last_taken[0]) begin
      fail($sformatf("beat 0 of the second frame taken in cycle %0d, before the first frame's last potential in cycle %0d",
                     in_first_taken, out_last_taken[0]));
    end
    reg_expect(REG_FRAMES, 32'hFFFF, 32'd2);
    check_clean_status();
  endtask

  // RUN: LEVELS
  task automatic test_levels();
    load_case(0, "levels2_random");
    load_case(1, "levels1_random");
    power_up();
    write_expect_error(REG_LEVELS, 32'h0);
    reg_expect(REG_LEVELS, 32'h3, 32'h3);

    program_case(0);
    set_run(1'b1);
    expect_frame(0);
    send_frame(0, WORDS - 1, WORDS - 1, 1'b0);
    wait_frames(1, 60000);
    $display("solve cycles %0d (%s)", out_first_valid[0] - in_last_taken, case_name[0]);
    check_solve_register(out_first_valid[0] - in_last_taken);
    wait_idle(1000);

    program_case(1);
    expect_frame(1);
    send_frame(1, WORDS - 1, WORDS - 1, 1'b0);
    wait_frames(2, 60000);
    $display("solve cycles %0d (%s)", out_first_valid[1] - in_last_taken, case_name[1]);
    check_solve_register(out_first_valid[1] - in_last_taken);
    reg_expect(REG_FRAMES, 32'hFFFF, 32'd2);
    check_clean_status();
  endtask

  // RUN: BIST
  task automatic test_bist();
    int bist_cycles;
    int response;
    logic [31:0] rdata;
    power_up();

    // register map after reset
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
    reg_expect(REG_CTRL, 32'h1, 32'h0);
    reg_expect(REG_LEVELS, 32'h3, 32'h3);
    reg_expect(REG_WATCHDOG, 32'h000F_FFFF, WATCHDOG_RESET);
    reg_expect(REG_ERRORS, 32'h707, 32'h0);
    reg_expect(REG_FRAMES, 32'hFFFF, 32'h0);
    reg_expect(REG_STATUS, 32'h3F, 32'h0);
    write_expect_error(12'h030, 32'h0);
    write_expect_error(REG_COEF + 12'(4 * COEFS), 32'h0);
    ahb_read(12'hFFC, rdata, response);
    if (response != AHB_ERROR) begin
      fail($sformatf("read of unmapped 0xFFC: response %s, expected ERROR", response_name(response)));
    end
    fab_edge();
    ahb_access(1'b1, REG_WATCHDOG, 32'h1234, HSIZE_HALF, rdata, response);
    if (response != AHB_ERROR) begin
      fail($sformatf("halfword write: response %s, expected ERROR", response_name(response)));
    end
    reg_expect(REG_WATCHDOG, 32'h000F_FFFF, WATCHDOG_RESET);
    reg_write(REG_WATCHDOG, 32'h000A_5A5A);
    reg_expect(REG_WATCHDOG, 32'h000F_FFFF, 32'h000A_5A5A);
    reg_write(REG_COEF + 12'(4 * 7), 32'h0000_8001);
    reg_expect(REG_COEF + 12'(4 * 7), 32'hFFFF, 32'h8001);
    write_expect_error(REG_LEVELS, 32'h0);
    reg_write(REG_LEVELS, 32'h2);
    reg_expect(REG_LEVELS, 32'h3, 32'h2);

    // March test with the input open, so a ready during BIST would show
    set_run(1'b1);
    run_bist(bist_cycles);
    $display("FIGURE bist_cycles %0d", bist_cycles);

    // a second start clears done and runs again
    ahb_write(REG_BIST_CTRL, 32'h1, response);
    if (response != AHB_OKAY) begin
      fail($sformatf("second BIST start: response %s", response_name(response)));
    end
    reg_read(REG_STATUS, rdata);
    if (rdata[STATUS_BIST_DONE] || !rdata[STATUS_BIST_BUSY]) begin
      fail($sformatf("STATUS 0x%08h just after a second BIST start", rdata));
    end
    repeat (BIST_MAX_CYCLES) core_edge();
    reg_read(REG_STATUS, rdata);
    if (!rdata[STATUS_BIST_DONE] || !rdata[STATUS_BIST_PASS] || rdata[STATUS_BIST_BUSY]) begin
      fail($sformatf("STATUS 0x%08h after the second BIST", rdata));
    end
    reg_expect(REG_ERRORS, 32'h707, 32'h0);

    // words that no receive copy waits for, while idle
    for (int link = 0; link < LINKS; link++) begin
      unexpected_word_trial(link, (link + 1) % LINKS);
    end

    // fail capture
    run_bist_fault();
  endtask

  // Two links each get a word nobody sent. Both are dropped, ERRORS names the first,
  // and with no solve running nothing is aborted. Clearing bits 0 and 1 leaves
  // LINK as it was, and the next link error replaces it.
  task automatic unexpected_word_trial(input int first, input int second);
    logic [31:0] errors;
    logic [31:0] status;
    for (int word = 0; word < 2; word++) begin
      core_edge();
      inject_word[(word == 0) ? first : second] = 1'b1;
      core_edge();
      inject_word[(word == 0) ? first : second] = 1'b0;
      repeat (8) core_edge();
    end
    reg_read(REG_ERRORS, errors);
    if (errors[2:0] != 3'b010 || errors[10:8] != 3'(first)) begin
      fail($sformatf("ERRORS 0x%08h after unexpected words on links %0d and %0d, expected 0x%03h", errors, first, second,
                     (first << 8) | 2));
    end
    read_status(status);
    if (!status[STATUS_ERROR] || status[STATUS_BUSY]) begin
      fail($sformatf("STATUS 0x%08h after unexpected words while idle", status));
    end
    reg_write(REG_ERRORS, 32'h7);
    reg_expect(REG_ERRORS, 32'h707, 32'(first) << 8);
  endtask

  // RUN: RESET DURING AN EXCHANGE
  task automatic test_reset_exchange();
    logic [31:0] errors;
    logic [31:0] status;
    longint start;
    int words_before;
    int words_per_solve;
    int xp_before;
    load_case(0, "levels3_random");
    load_case(1, "levels3_second");
    link_check = 1'b0;
    for (int link = 0; link < LINKS; link++) begin
      word_latency[link] = 8'd24;
      credit_latency[link] = 8'd24;
    end
    power_up();
    program_case(0);
    set_run(1'b1);

    // core reset with words in flight on the links
    send_frame(0, WORDS - 1, WORDS - 1, 1'b0);
    words_before = link_words_total();
    start = cycle;
    while (!(link_words_total() - words_before >= 64 && any_tx_valid())) begin
      core_edge();
      if (cycle - start > 40000) begin
        fail("no link exchange seen after the load");
        finish_run();
      end
    end
    $display("core reset pulse at cycle %0d, %0d link words into the solve", cycle, link_words_total() - words_before);
    core_reset(3);
    repeat (200) core_edge();
    ahb_settle();
    wait_error(1, 2000, errors);
    $display("ERRORS after the reset pulse 0x%08h (first link %0d)", errors, errors[10:8]);
    read_status(status);
    if (!status[STATUS_ERROR] || status[STATUS_BUSY]) begin
      fail($sformatf("STATUS 0x%08h after an unexpected link word, expected ERROR set and BUSY clear", status));
    end
    reg_write(REG_ERRORS, 32'hFFFF_FFFF);
    reg_expect(REG_ERRORS, 32'h7, 32'h0);

    // whole-machine reset, then a neighbour that never grants credits
    core_reset(100);
    repeat (20) core_edge();
    ahb_settle();
    reg_expect(REG_ERRORS, 32'h707, 32'h0);
    reg_expect(REG_CTRL, 32'h1, 32'h0);
    credit_mode[LINK_XP] = 2'd1;
    xp_before = words_sent[LINK_XP];
    program_case(1);
    reg_write(REG_WATCHDOG, 32'd5000);
    set_run(1'b1);
    send_frame(1, WORDS - 1, WORDS - 1, 1'b0);
    wait_error(0, 40000, errors);
    $display("ERRORS after withheld credits 0x%08h (first link %0d)", errors, errors[10:8]);
    if (words_sent[LINK_XP] != xp_before) begin
      fail($sformatf("link xp sent %0d words with no credit", words_sent[LINK_XP] - xp_before));
    end
    wait_idle(2000);
    read_status(status);
    if (!status[STATUS_ERROR] || status[STATUS_IN_SYNC]) begin
      fail($sformatf("STATUS 0x%08h after a link timeout, expected ERROR set and IN_SYNC clear", status));
    end
    repeat (4) core_edge();
    if (!s_in_ready) begin
      fail("grid_in_ready low after an abort with RUN set");
    end
    reg_write(REG_ERRORS, 32'hFFFF_FFFF);
    reg_expect(REG_ERRORS, 32'h7, 32'h0);

    // whole-machine reset, then a clean frame
    core_reset(100);
    credit_mode[LINK_XP] = 2'd0;
    repeat (20) core_edge();
    ahb_settle();
    program_case(0);
    set_run(1'b1);
    expect_frame(0);
    words_before = link_words_total();
    send_frame(0, WORDS - 1, WORDS - 1, 1'b0);
    wait_frames(1, 60000);
    words_per_solve = link_words_total() - words_before;
    reg_expect(REG_FRAMES, 32'hFFFF, 32'd1);
    check_clean_status();

    // An unexpected word after the last exchange aborts the fine z pass. With no
    // word or credit left in flight nothing stale remains, so the next frame
    // follows without a reset and must load over banks that the stopped pass used.
    words_before = link_words_total();
    send_frame(0, WORDS - 1, WORDS - 1, 1'b0);
    start = cycle;
    while (link_words_total() - words_before < words_per_solve) begin
      core_edge();
      if (cycle - start > 40000) begin
        fail($sformatf("the solve sent %0d of its %0d link words", link_words_total() - words_before, words_per_solve));
        finish_run();
      end
    end
    repeat (int'(word_latency[LINK_ZM]) + 40) core_edge();
    read_status(status);
    if (!status[STATUS_BUSY]) begin
      fail($sformatf("STATUS 0x%08h after the last exchange, expected BUSY", status));
    end
    core_edge();
    inject_word[LINK_ZP] = 1'b1;
    core_edge();
    inject_word[LINK_ZP] = 1'b0;
    wait_error(1, 200, errors);
    if (errors[2:0] != 3'b010 || errors[10:8] != 3'(LINK_ZP)) begin
      fail($sformatf("ERRORS 0x%08h after an unexpected word on link %0d during the fine z pass", errors, LINK_ZP));
    end
    wait_idle(200);
    read_status(status);
    if (!status[STATUS_ERROR] || status[STATUS_IN_SYNC]) begin
      fail($sformatf("STATUS 0x%08h after the abort, expected ERROR set and IN_SYNC clear", status));
    end
    reg_write(REG_ERRORS, 32'h7);
    expect_frame(0);
    send_frame(0, WORDS - 1, WORDS - 1, 1'b0);
    wait_frames(2, 60000);
    reg_expect(REG_FRAMES, 32'hFFFF, 32'd2);

    // the cleared bits leave LINK at the link of the last error
    reg_expect(REG_ERRORS, 32'h707, 32'(LINK_ZP) << 8);
    read_status(status);
    if (status[STATUS_BUSY] || status[STATUS_ERROR] || !status[STATUS_IN_SYNC]) begin
      fail($sformatf("STATUS 0x%08h after the frame that followed the abort", status));
    end
  endtask

  // RUN: RESETS OF ONE DOMAIN AROUND AHB ACCESSES
  function automatic string access_name(input int kind);
    case (kind)
      0: return "a CTRL write";
      1: return "a BIST start";
      2: return "a WATCHDOG read";
      3: return "a WATCHDOG write";
      4: return "an ID read";
      default: return "a BIST start";
    endcase
  endfunction

  // Kinds: 0 write CTRL.RUN, 1 write BIST_CTRL.START, 2 read WATCHDOG.
  task automatic core_reset_trial(input int kind, input int offset, input int length, input logic follow_write);
    int response;
    int follow_response;
    logic [31:0] rdata;
    logic [31:0] follow_data;
    logic [31:0] status;
    logic reset_done;
    logic [11:0] address;
    logic [31:0] wdata;
    string label;
    label = $sformatf("core reset of %0d cycles, %0d cycles into %s", length, offset, access_name(kind));
    if (kind == 2) begin
      reg_write(REG_WATCHDOG, 32'h0003_0303);
    end
    address = (kind == 0) ? REG_CTRL : (kind == 1 ? REG_BIST_CTRL : REG_WATCHDOG);
    wdata = 32'h1;
    reset_done = 1'b0;
    follow_response = AHB_TIMEOUT;
    follow_data = '0;
    fork
      begin
        fab_edge();
        ahb_access(kind != 2, address, wdata, HSIZE_WORD, rdata, response);
        wait (reset_done);
        fab_edge();
        if (follow_write) begin
          ahb_access(1'b1, REG_WATCHDOG, 32'h0004_4444, HSIZE_WORD, follow_data, follow_response);
        end else begin
          ahb_access(1'b0, REG_ID, 32'h0, HSIZE_WORD, follow_data, follow_response);
        end
      end
      begin
        @(ahb_address_taken);
        repeat (offset) core_edge();
        core_rst_n <= 1'b0;
        repeat (length) core_edge();
        core_rst_n <= 1'b1;
        reset_done = 1'b1;
      end
    join

    if (response != AHB_OKAY && response != AHB_ERROR) begin
      fail($sformatf("%s: response %s", label, response_name(response)));
    end
    if (kind == 2 && response == AHB_OKAY && rdata != 32'h0003_0303) begin
      fail($sformatf("%s: read returned 0x%08h, expected 0x00030303 or ERROR", label, rdata));
    end
    if (follow_response != AHB_OKAY && follow_response != AHB_ERROR) begin
      fail($sformatf("%s: access after the reset got response %s", label, response_name(follow_response)));
    end
    if (!follow_write && follow_response == AHB_OKAY && follow_data != ID_VALUE) begin
      fail($sformatf("%s: ID read after the reset returned 0x%08h", label, follow_data));
    end

    repeat (60) core_edge();
    ahb_settle();
    reg_read(REG_CTRL, rdata);
    if (rdata[0]) begin
      fail($sformatf("%s: CTRL.RUN set after the reset, so the write acted after it (response %s)", label, response_name(response)));
    end
    read_status(status);
    if (status[STATUS_BIST_BUSY] || status[STATUS_BIST_DONE]) begin
      fail($sformatf("%s: STATUS 0x%08h shows a BIST started after the reset (response %s)", label, status, response_name(response)));
    end
    if (follow_write) begin
      reg_read(REG_WATCHDOG, rdata);
      if (follow_response == AHB_OKAY && rdata[19:0] != 20'h44444) begin
        fail($sformatf("%s: write after the reset answered OKAY but WATCHDOG reads 0x%08h", label, rdata));
      end
      if (follow_response == AHB_ERROR && rdata[19:0] != WATCHDOG_RESET[19:0]) begin
        fail($sformatf("%s: write after the reset answered ERROR but WATCHDOG reads 0x%08h", label, rdata));
      end
    end
  endtask

  // Kinds: 0 write WATCHDOG, 1 read ID, 2 write BIST_CTRL.START.
  task automatic fab_reset_trial(input int kind, input int offset, input int length);
    int response;
    int follow_response;
    logic [31:0] rdata;
    logic [31:0] follow_data;
    logic [31:0] final_value;
    logic [31:0] status;
    longint start;
    logic done_seen;
    logic restarted;
    string label;
    label = $sformatf("fab reset of %0d cycles, %0d cycles into %s", length, offset, access_name(kind + 3));
    reg_write(REG_WATCHDOG, 32'h0005_5555);
    follow_response = AHB_TIMEOUT;
    follow_data = '0;
    fork
      begin
        fab_edge();
        if (kind == 0) begin
          ahb_access(1'b1, REG_WATCHDOG, 32'h0006_6666, HSIZE_WORD, rdata, response);
        end else if (kind == 1) begin
          ahb_access(1'b0, REG_ID, 32'h0, HSIZE_WORD, rdata, response);
        end else begin
          ahb_access(1'b1, REG_BIST_CTRL, 32'h1, HSIZE_WORD, rdata, response);
        end
      end
      begin
        @(ahb_address_taken);
        repeat (offset) fab_edge();
        fab_rst_n <= 1'b0;
        ahb_hsel <= 1'b0;
        ahb_htrans <= HTRANS_IDLE;
        repeat (length) fab_edge();
        // first cycle out of reset carries an address phase
        fab_rst_n <= 1'b1;
        ahb_access(1'b0, REG_WATCHDOG, 32'h0, HSIZE_WORD, follow_data, follow_response);
      end
    join

    if (response == AHB_TIMEOUT) begin
      fail($sformatf("%s: the abandoned access hung", label));
    end
    if (kind == 1 && response == AHB_OKAY && rdata != ID_VALUE) begin
      fail($sformatf("%s: ID read returned 0x%08h", label, rdata));
    end
    if (follow_response != AHB_OKAY && follow_response != AHB_ERROR) begin
      fail($sformatf("%s: read in the first cycle after the reset got response %s", label, response_name(follow_response)));
    end
    reg_read(REG_WATCHDOG, final_value);
    if (final_value[19:0] != 20'h55555 && final_value[19:0] != 20'h66666) begin
      fail($sformatf("%s: WATCHDOG reads 0x%08h", label, final_value));
    end
    if (kind != 0 && final_value[19:0] != 20'h55555) begin
      fail($sformatf("%s: WATCHDOG changed to 0x%08h", label, final_value));
    end
    if (follow_response == AHB_OKAY && follow_data[19:0] != final_value[19:0]) begin
      fail($sformatf("%s: read in the first cycle after the reset answered OKAY with 0x%08h, WATCHDOG holds 0x%08h", label, follow_data, final_value));
    end

    // a start taken before the reset runs exactly once
    if (kind == 2) begin
      start = cycle;
      done_seen = 1'b0;
      restarted = 1'b0;
      forever begin
        read_status(status);
        if (done_seen && status[STATUS_BIST_BUSY]) begin
          restarted = 1'b1;
        end
        if (status[STATUS_BIST_DONE] && !status[STATUS_BIST_BUSY]) begin
          done_seen = 1'b1;
        end
        if (!done_seen && !status[STATUS_BIST_BUSY] && cycle - start > 200) begin
          $display("%s: the start was dropped", label);
          break;
        end
        if (done_seen && cycle - start > BIST_MAX_CYCLES + 600) begin
          break;
        end
        if (cycle - start > 3 * BIST_MAX_CYCLES) begin
          fail($sformatf("%s: BIST never finished", label));
          break;
        end
        repeat (32) core_edge();
      end
      if (restarted) begin
        fail($sformatf("%s: BIST ran twice", label));
      end
      if (done_seen) begin
        reg_read(REG_BIST_CYCLES, rdata);
        $display("%s: the start was taken once, BIST_CYCLES %0d", label, rdata);
        if (!status[STATUS_BIST_PASS]) begin
          fail($sformatf("%s: BIST failed", label));
        end
        if (rdata > BIST_MAX_CYCLES) begin
          fail($sformatf("%s: BIST_CYCLES %0d", label, rdata));
        end
      end
    end
  endtask

  // WATCHDOG writes follow each other through a core reset of the given length. Every
  // write whose address phase is taken while core_rst_n is low must end with ERROR, and
  // only a write answered OKAY may be left in the register. A reset longer than the
  // round trip of the reset-seen handshake checks that the level stays up until the
  // release, so that no write slips in as the core leaves reset.
  task automatic core_reset_hold_trial(input int length);
    int response;
    int writes;
    logic [31:0] rdata;
    logic [31:0] wdata;
    logic [31:0] kept;
    logic reset_done;
    string label;
    label = $sformatf("writes through a core reset of %0d cycles", length);
    writes = 0;
    kept = WATCHDOG_RESET;
    reset_done = 1'b0;
    fork
      begin
        core_edge();
        core_rst_n <= 1'b0;
        repeat (length) core_edge();
        core_rst_n <= 1'b1;
        reset_done = 1'b1;
      end
      begin
        fab_edge();
        while (!reset_done) begin
          wdata = 32'h000B_0000 | 32'(length << 8) | 32'(writes);
          ahb_access(1'b1, REG_WATCHDOG, wdata, HSIZE_WORD, rdata, response);
          writes = writes + 1;
          if (address_in_core_reset && response != AHB_ERROR) begin
            fail($sformatf("%s: write %0d, started in the reset, got response %s", label, writes, response_name(response)));
          end
          if (response == AHB_OKAY) begin
            kept = wdata;
          end
        end
      end
    join

    repeat (60) core_edge();
    ahb_settle();
    reg_read(REG_WATCHDOG, rdata);
    if (rdata[19:0] != kept[19:0]) begin
      fail($sformatf("%s: WATCHDOG reads 0x%08h, expected 0x%08h", label, rdata, kept));
    end
  endtask

  task automatic test_ahb_resets();
    power_up();
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
    for (int length = 1; length <= 12; length = length + 11) begin
      for (int kind = 0; kind < 3; kind++) begin
        for (int offset = 1; offset <= 7; offset = offset + 2) begin
          core_reset_trial(kind, offset, length, offset[1]);
        end
      end
    end
    for (int length = 1; length <= 3; length = length + 2) begin
      for (int kind = 0; kind < 2; kind++) begin
        for (int offset = 1; offset <= 5; offset++) begin
          fab_reset_trial(kind, offset, length);
        end
      end
    end
    fab_reset_trial(2, 4, 1);

    // releases on successive cycles
    for (int length = 20; length < 48; length++) begin
      core_reset_hold_trial(length);
    end
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
  endtask

  // RUN: LINK STRESS
  // Two frames, each with link delays drawn from its own seed (+seed and the next one).
  task automatic test_link_stress();
    load_case(0, "levels3_random");
    out_random_ready = 1'b1;
    power_up();
    program_case(0);
    set_run(1'b1);
    for (int draw = 0; draw < 2; draw++) begin
      void'($urandom(seed + draw));
      for (int link = 0; link < LINKS; link++) begin
        word_latency[link] = 8'($urandom_range(40, 0));
        credit_latency[link] = 8'($urandom_range(40, 0));
        link_jitter[link] = 4'($urandom_range(7, 0));
        $display("seed %0d, link %0d to %0d: word latency %0d, credit latency %0d, jitter %0d", seed + draw, link,
                 link ^ 1, word_latency[link], credit_latency[link], link_jitter[link]);
      end
      expect_frame(0);
      send_frame(0, WORDS - 1, WORDS - 1, 1'b0);
      wait_frames(draw + 1, 80000);
      $display("solve cycles %0d with link delays", out_first_valid[draw] - in_last_taken);
      reg_expect(REG_FRAMES, 32'hFFFF, 32'(draw + 1));
      check_clean_status();
    end
  endtask

  // RUN: BIST DURING A SOLVE
  task automatic test_bist_during_solve();
    logic [31:0] status;
    longint bist_issued;
    int bist_cycles;
    load_case(0, "levels3_random");
    load_case(1, "levels3_second");
    power_up();
    program_case(0);
    set_run(1'b1);
    expect_frame(0);
    fork
      send_frame(0, WORDS - 1, WORDS - 1, 1'b0);
      begin
        wait (beats_taken >= 600);
        write_expect_error(REG_BIST_CTRL, 32'h1);
      end
    join
    repeat (300) core_edge();
    write_expect_error(REG_BIST_CTRL, 32'h1);
    read_status(status);
    if (status[STATUS_BIST_BUSY] || status[STATUS_BIST_DONE] || !status[STATUS_BUSY]) begin
      fail($sformatf("STATUS 0x%08h after a refused BIST start during a solve", status));
    end
    wait_frames(1, 60000);
    wait_idle(1000);

    // frame offered while BIST runs
    if (!same_config()) begin
      program_case(1);
    end
    expect_frame(1);
    bist_issued = cycle;
    fork
      run_bist(bist_cycles);
      begin
        wait (watch_from >= 0);
        send_frame(1, WORDS - 1, WORDS - 1, 1'b0);
      end
    join
    if (in_first_taken < bist_issued + longint'(bist_cycles)) begin
      fail($sformatf("a charge beat was taken at cycle %0d during BIST (started after cycle %0d, %0d cycles)",
                     in_first_taken, bist_issued, bist_cycles));
    end
    wait_frames(2, 60000);
    reg_expect(REG_FRAMES, 32'hFFFF, 32'd2);
    check_clean_status();
  endtask

  // RUN: FRAMING
  task automatic test_framing();
    logic [31:0] errors;
    logic [31:0] status;
    load_case(0, "levels3_random");
    load_case(1, "levels3_second");
    power_up();

    // first frame after power-up
    program_case(0);
    set_run(1'b1);
    expect_frame(0);
    send_frame(0, WORDS - 1, WORDS - 1, 1'b0);
    wait_frames(1, 60000);
    wait_idle(1000);

    // core reset in the middle of a load
    program_case(1);
    fork
      send_frame(1, WORDS - 1, WORDS - 1, 1'b0);
      begin
        wait (beats_taken >= 1000);
        drive_pause = 1'b1;
        core_reset(4);
        repeat (20) core_edge();
        ahb_settle();
        read_status(status);
        if (status[STATUS_IN_SYNC] || status[STATUS_BUSY]) begin
          fail($sformatf("STATUS 0x%08h after a core reset during the load", status));
        end
        reg_expect(REG_FRAMES, 32'hFFFF, 32'h0);
        program_case(1);
        set_run(1'b1);
        drive_pause = 1'b0;
      end
    join
    expect_frame(1);
    send_frame(1, WORDS - 1, WORDS - 1, 1'b0);
    wait_frames(2, 60000);
    reg_expect(REG_FRAMES, 32'hFFFF, 32'd1);
    check_clean_status();

    // misplaced last
    send_frame(1, 1000, 1000, 1'b0);
    wait_error(2, 2000, errors);
    wait_idle(2000);
    read_status(status);
    if (!status[STATUS_ERROR] || status[STATUS_IN_SYNC]) begin
      fail($sformatf("STATUS 0x%08h after a framing error", status));
    end
    if (!errors[2]) begin
      fail($sformatf("ERRORS 0x%08h after a misplaced last", errors));
    end

    // An abort leaves exchange words in flight on the looped-back links, so the
    // machine is reset as a whole before the next frame, as software must do.
    core_reset(4);
    repeat (20) core_edge();
    ahb_settle();
    reg_expect(REG_ERRORS, 32'h7, 32'h0);
    program_case(1);
    set_run(1'b1);
    expect_frame(1);
    send_frame(1, WORDS - 1, WORDS - 1, 1'b0);
    wait_frames(3, 60000);
    reg_expect(REG_FRAMES, 32'hFFFF, 32'd1);
    check_clean_status();
  endtask

  // RUN: BUSY UNTIL THE LAST POTENTIAL BEAT
  // The watchdog is set above the longest exchange phase (about 270 cycles) and below the fine z
  // pass and the held unloads, which have no link copy and so must never time out.
  task automatic test_busy_unload();
    int held [5];
    logic [31:0] status;
    held = '{1, 2, 7, 8, 10};
    load_case(0, "levels3_random");
    load_case(1, "levels3_second");
    power_up();
    program_case(0);
    reg_write(REG_WATCHDOG, 32'd1000);
    set_run(1'b1);

    // writes during the load and the solve
    expect_frame(0);
    out_hold_beat = WORDS - 1 - held[0];
    beats_taken = 0;
    fork
      send_frame(0, WORDS - 1, WORDS - 1, 1'b0);
      begin
        wait (beats_taken >= 300);
        write_expect_error(REG_COEF + 12'(4 * 3), coef_value(0, 3) ^ 32'hFFFF);
        write_expect_error(REG_LEVELS, (config_word(0, 0) == 1) ? 32'h2 : 32'h1);
      end
    join
    repeat (200) core_edge();
    read_status(status);
    if (!status[STATUS_BUSY]) begin
      fail($sformatf("STATUS 0x%08h during a solve, expected BUSY", status));
    end
    write_expect_error(REG_COEF + 12'(4 * 7), coef_value(0, 7) ^ 32'hFFFF);
    write_expect_error(REG_COEF + 12'(4 * 14), coef_value(0, 14) ^ 32'h0101);
    write_expect_error(REG_LEVELS, (config_word(0, 0) == 3) ? 32'h2 : 32'h3);
    reg_expect(REG_COEF + 12'(4 * 3), 32'hFFFF, coef_value(0, 3));
    reg_expect(REG_COEF + 12'(4 * 7), 32'hFFFF, coef_value(0, 7));
    reg_expect(REG_COEF + 12'(4 * 14), 32'hFFFF, coef_value(0, 14));
    reg_expect(REG_LEVELS, 32'h3, config_word(0, 0));

    // first beats held for three watchdog periods
    wait (out_first_valid[0] >= 0);
    out_stall = 1'b1;
    repeat (2000) core_edge();
    read_status(status);
    if (!status[STATUS_BUSY] || status[STATUS_ERROR]) begin
      fail($sformatf("STATUS 0x%08h while the unload is held, expected BUSY and no error", status));
    end
    repeat (1000) core_edge();
    out_stall = 1'b0;

    // last beats held
    for (int frame = 0; frame < 5; frame++) begin
      held_unload(frame, held[frame], (frame < 4) ? held[frame + 1] : 0);
    end
    wait_frames(6, 60000);
    reg_expect(REG_FRAMES, 32'hFFFF, 32'd6);
    check_clean_status();
  endtask

  // A write that must be refused while the engine is busy. One that is taken is put back, so
  // that the later frames still match the model.
  task automatic refused_write(input string label, input logic [11:0] address, input logic [31:0] mask,
                               input logic [31:0] wdata, input logic [31:0] kept);
    int response;
    logic [31:0] rdata;
    ahb_write(address, wdata, response);
    reg_read(address, rdata);
    if (response != AHB_ERROR || (rdata & mask) != (kept & mask)) begin
      fail($sformatf("%s: write 0x%08h to 0x%03h got %s and the register reads 0x%08h, expected ERROR and 0x%08h",
                     label, wdata, address, response_name(response), rdata, kept));
      reg_write(address, kept);
    end
  endtask

  // The consumer has taken every beat of the frame but the last few. Until it takes them the
  // engine must stay busy, refuse LEVELS, COEF and BIST starts and leave the next frame waiting.
  task automatic held_unload(input int frame, input int held_beats, input int next_held);
    logic [31:0] status;
    logic [31:0] coef_changed;
    longint start;
    int next;
    int tap;
    string label;
    label = $sformatf("%0d potential beats of frame %0d held back", held_beats, frame);
    start = cycle;
    while (out_frame != frame || out_beat <= out_hold_beat) begin
      core_edge();
      if (cycle - start > 60000) begin
        fail($sformatf("%s: the unload never reached beat %0d", label, out_hold_beat));
        finish_run();
      end
    end
    repeat (30) core_edge();
    read_status(status);
    if (!status[STATUS_BUSY] || status[STATUS_ERROR]) begin
      fail($sformatf("%s: STATUS 0x%08h, expected BUSY set and no error", label, status));
    end
    reg_expect(REG_FRAMES, 32'hFFFF, 32'(frame));
    tap = (4 * frame + 2) % COEFS;
    coef_changed = coef_value(0, tap) ^ 32'h0000_0F0F;
    refused_write(label, REG_LEVELS, 32'h3, 32'h2, config_word(0, 0));
    refused_write(label, REG_COEF + 12'(4 * tap), 32'hFFFF, coef_changed, coef_value(0, tap));
    refused_write(label, REG_BIST_CTRL, 32'h0, 32'h1, 32'h0);
    read_status(status);
    if (status[STATUS_BIST_BUSY] || status[STATUS_BIST_DONE]) begin
      fail($sformatf("%s: STATUS 0x%08h after a BIST start", label, status));
    end

    // next frame offered with RUN set
    next = frame + 1;
    send_shift = frame_shift(next, 3);
    expect_frame(next % 2);
    beats_taken = 0;
    fork
      send_frame(next % 2, WORDS - 1, WORDS - 1, 1'b0);
      begin
        repeat (300) core_edge();
        if (beats_taken > 2) begin
          fail($sformatf("%s: %0d charge beats of the next frame taken with RUN set, so its solve started", label,
                         beats_taken));
        end
        read_status(status);
        if (!status[STATUS_BUSY]) begin
          fail($sformatf("%s: STATUS 0x%08h with the next frame offered, expected BUSY", label, status));
        end

        // release with RUN clear, so that the engine is left idle
        set_run(1'b0);
        out_hold_beat = -1;
        wait_frames(frame + 1, 1000);
        read_status(status);
        if (status[STATUS_BUSY]) begin
          fail($sformatf("%s: STATUS 0x%08h after the last beat was taken, expected BUSY clear", label, status));
        end
        reg_expect(REG_FRAMES, 32'hFFFF, 32'(frame + 1));
        reg_write(REG_LEVELS, 32'h2);
        reg_expect(REG_LEVELS, 32'h3, 32'h2);
        reg_write(REG_COEF + 12'(4 * tap), coef_changed);
        reg_expect(REG_COEF + 12'(4 * tap), 32'hFFFF, coef_changed);
        reg_write(REG_LEVELS, config_word(0, 0));
        reg_write(REG_COEF + 12'(4 * tap), coef_value(0, tap));
        reg_expect(REG_LEVELS, 32'h3, config_word(0, 0));
        reg_expect(REG_COEF + 12'(4 * tap), 32'hFFFF, coef_value(0, tap));
        out_hold_beat = (next_held > 0) ? WORDS - 1 - next_held : -1;
        set_run(1'b1);
      end
    join
  endtask

  // RUN: LATE NEIGHBOUR
  // RUN is set late and one direction's credits are held for 2 us, so the exchange only waits.
  task automatic test_late_neighbour();
    logic [31:0] status;
    int held_cycles;
    load_case(0, "levels3_random");
    held_cycles = int'(2000.0 / core_period);
    credit_mode[LINK_XP] = 2'd2;
    hold_cycles[LINK_XP] = 16'(held_cycles);
    power_up();
    program_case(0);
    expect_frame(0);
    fork
      send_frame(0, WORDS - 1, WORDS - 1, 1'b0);
      begin
        repeat (400) core_edge();
        // the two-entry input skid may hold beats before RUN
        if (beats_taken > 2) begin
          fail($sformatf("%0d charge beats taken with CTRL.RUN clear", beats_taken));
        end
        read_status(status);
        if (status[STATUS_BUSY]) begin
          fail($sformatf("STATUS 0x%08h: solve started with CTRL.RUN clear", status));
        end
        set_run(1'b1);
      end
    join
    wait_frames(1, 80000);
    $display("solve cycles %0d with xp credits held for %0d cycles", out_first_valid[0] - in_last_taken, held_cycles);
    if (credits_held[LINK_XP] == 0) begin
      fail("no xp credit was held, so the late neighbour was not exercised");
    end
    reg_expect(REG_FRAMES, 32'hFFFF, 32'd1);
    check_clean_status();

    // Once in step with the frames, the input takes no beat at all while RUN is clear.
    wait_idle(1000);
    set_run(1'b0);
    credit_mode[LINK_XP] = 2'd0;
    expect_frame(0);
    fork
      send_frame(0, WORDS - 1, WORDS - 1, 1'b0);
      begin
        repeat (400) core_edge();
        if (beats_taken != 0) begin
          fail($sformatf("%0d charge beats taken with CTRL.RUN clear after a frame", beats_taken));
        end
        set_run(1'b1);
      end
    join
    wait_frames(2, 80000);
    reg_expect(REG_FRAMES, 32'hFFFF, 32'd2);
    check_clean_status();
  endtask

  // RUN: PASS ALIGNMENT
  // A tile's lanes keep a ten-cycle period that runs on between passes, and a pass may
  // start at any point of it. The frames here differ in the gap before them and in the
  // word latency of each link axis, which moves the passes that follow the load or an
  // exchange to other points of the period. Each frame also moves the case through the
  // grid, so every lane and tile works on other data.
  task automatic test_alignment();
    int latency_step [3];
    latency_step = '{1, 3, 7};
    load_case(0, "levels1_random");
    power_up();
    program_case(0);
    set_run(1'b1);
    for (int frame = 0; frame < 10; frame++) begin
      for (int link = 0; link < LINKS; link++) begin
        word_latency[link] = 8'(1 + (frame * latency_step[link / 2]) % 10);
      end
      send_shift = (frame % 8) + 8 * ((3 * frame) % 16) + 128 * ((5 * frame) % 16);
      expect_frame(0);
      send_frame(0, WORDS - 1, WORDS - 1, 1'b1);
      wait_frames(frame + 1, 60000);
      repeat (frame) core_edge();
    end
    send_shift = 0;
    reg_expect(REG_FRAMES, 32'hFFFF, 32'd10);
    check_clean_status();
  endtask

  // RUN: RESETS AT THE PORTS
  // check_reset_state judges the handshake outputs at every edge of each reset here. The links
  // carry words and credits in one cycle, so all that was sent before a reset arrives inside it.
  task automatic settle_after_reset();
    logic [31:0] errors;
    repeat (20) core_edge();
    ahb_settle();
    reg_read(REG_ERRORS, errors);
    if ((errors & 32'h707) != 32'h0) begin
      fail($sformatf("ERRORS 0x%08h after a core reset, expected 0", errors));
    end
    reg_expect(REG_CTRL, 32'h1, 32'h0);
    reg_expect(REG_FRAMES, 32'hFFFF, 32'h0);
  endtask

  task automatic program_and_run(input int slot);
    reg_write(REG_ERRORS, 32'h7);
    program_case(slot);
    set_run(1'b1);
  endtask

  // Waits for a frame after a bring-up and checks FRAMES and STATUS. A frame that never comes is
  // reported, and the machine is reset so that the run goes on.
  task automatic wait_solved(input int count, input int limit, input int slot);
    int waited;
    waited = 0;
    while (out_frame < count) begin
      core_edge();
      waited = waited + 1;
      if (waited > limit) begin
        fail($sformatf("potentials of frame %0d not complete after %0d cycles (beat %0d)", out_frame, limit, out_beat));
        core_reset(16);
        cut_frame();
        settle_after_reset();
        program_and_run(slot);
        return;
      end
    end
    reg_expect(REG_FRAMES, 32'hFFFF, 32'd1);
    check_clean_status();
  endtask

  // A one-cycle reset cuts a load right after the producer's last beat, and the edge that samples
  // core_rst_n high again is the first to see beat 0 of the next frame. The beat must be taken
  // only after the reset, kept as beat 0 and solved once RUN is set again.
  task automatic reset_before_first(input int stop_after, input int frame);
    logic [31:0] status;
    send_shift = frame_shift(frame, 1);
    send_frame(0, WORDS - 1, stop_after, 1'b0);
    halo_open = 1'b1;
    core_rst_n <= 1'b0;
    core_edge();
    core_rst_n <= 1'b1;
    send_shift = frame_shift(frame + 1, 1);
    expect_frame(0);
    fork
      offer_frame(0, WORDS - 1, WORDS - 1, 1'b0);
      begin
        core_edge();
        if (!ready_at_reset) begin
          fail("grid_in_ready low at the edge that sampled the one-cycle reset, so the reset missed the load");
        end
        if (s_in_ready) begin
          fail("grid_in_ready high at the second edge of a one-cycle core reset, with beat 0 of the next frame offered");
        end
        settle_after_reset();
        read_status(status);
        if (!status[STATUS_IN_SYNC] || status[STATUS_BUSY] || beats_taken > 2) begin
          fail($sformatf("STATUS 0x%08h and %0d beats taken after beat 0 was offered through the reset, %s", status,
                         beats_taken, "with RUN clear, expected IN_SYNC set (beat 0 kept), BUSY clear and at most two beats"));
        end
        program_and_run(0);
      end
    join
    wait_solved(expect_count, 40000, 0);
  endtask

  // Kinds: 0 load, 1 link exchange after the load, 2 unload, 3 unload with the consumer holding
  // ready low. The moment is a charge beat, a link word after the load or a potential beat.
  task automatic port_reset_trial(input int kind, input int moment, input int length, input int frame);
    string label;
    string place;
    longint start;
    int words_before;
    place = (kind == 0) ? "charge beat" : ((kind == 1) ? "link word" : "potential beat");
    label = $sformatf("core reset of %0d cycles at %s %0d", length, place, moment);
    $display("cycle %0d: %s", cycle, label);
    send_shift = frame_shift(frame, 1);
    beats_taken = 0;
    // The producer carries on with a cut load, whose later beats the input drops.
    if (kind == 0) begin
      fork
        send_frame(0, WORDS - 1, WORDS - 1, 1'b0);
        begin
          wait (beats_taken >= moment);
          core_reset(length);
        end
      join
      if (!ready_at_reset) begin
        fail($sformatf("%s: grid_in_ready low as the reset began, so it missed the load", label));
      end
    end else begin
      if (kind >= 2) begin
        expect_frame(0);
      end
      send_frame(0, WORDS - 1, WORDS - 1, 1'b0);
      start = cycle;
      words_before = link_words_total();
      while ((kind == 1) ? (link_words_total() - words_before < moment) :
             (out_frame != expect_count - 1 || out_beat < moment)) begin
        core_edge();
        if (cycle - start > 40000) begin
          fail($sformatf("%s: the moment never came", label));
          finish_run();
        end
      end
      if (kind == 3) begin
        out_stall = 1'b1;
        repeat (12) core_edge();
      end
      core_reset(length);
      out_stall = 1'b0;
      if (kind == 1 && !link_at_reset) begin
        fail($sformatf("%s: no tx_valid or rx_credit as the reset began, so it missed the exchange", label));
      end
      if (kind >= 2) begin
        if (!valid_at_reset) begin
          fail($sformatf("%s: grid_out_valid low as the reset began, so it missed the unload", label));
        end
        cut_frame();
      end
    end

    // bring-up and the next frame
    settle_after_reset();
    program_and_run(0);
    send_shift = frame_shift(frame + 1, 1);
    expect_frame(0);
    send_frame(0, WORDS - 1, WORDS - 1, 1'b0);
    wait_solved(expect_count, 40000, 0);
  endtask

  // A link word that arrives at edges 1 to n + 1 of a reset sampled low at edges 1 to n is
  // dropped without an error. At edge n + 2 it is an unexpected word, and with no solve running
  // nothing is aborted.
  task automatic reset_word_window(input int length, input int link, input int late);
    logic [31:0] errors;
    halo_open = 1'b1;
    core_edge();
    core_rst_n <= 1'b0;
    repeat (length) core_edge();
    core_rst_n <= 1'b1;
    repeat (late) core_edge();
    inject_word[link] = 1'b1;
    core_edge();
    inject_word[link] = 1'b0;
    repeat (20) core_edge();
    ahb_settle();
    reg_read(REG_ERRORS, errors);
    if ((late == 0 && errors[10:0] != 11'h0) || (late > 0 && errors[10:0] != {3'(link), 8'h02})) begin
      fail($sformatf("ERRORS 0x%08h after a word on link %0d at edge %0d of a core reset of %0d cycles", errors, link,
                     length + 1 + late, length));
    end
  endtask

  task automatic test_reset_ports();
    load_case(0, "levels1_random");
    power_up();
    program_case(0);
    set_run(1'b1);
    reset_before_first(700, 0);
    port_reset_trial(0, 300, 2, 2);
    port_reset_trial(0, 1800, 5, 4);
    port_reset_trial(1, 1, 3, 6);
    port_reset_trial(1, 400, 1, 8);
    port_reset_trial(2, 40, 4, 10);
    port_reset_trial(3, 1500, 2, 12);
    reset_word_window(1, LINK_YP, 0);
    reset_word_window(4, LINK_ZM, 0);
    reset_word_window(2, LINK_XP, 1);
  endtask

  // RUN SELECTION
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cases=%s", case_root)) begin
      case_root = "tests/cases";
    end
    void'($urandom(seed));
    $display("run %s, seed %0d", test_name, seed);
    #1;
    case (test_name)
      "workload": test_workload();
      "levels": test_levels();
      "bist": test_bist();
      "reset_exchange": test_reset_exchange();
      "ahb_resets": test_ahb_resets();
      "link_stress": test_link_stress();
      "bist_during_solve": test_bist_during_solve();
      "framing": test_framing();
      "busy_unload": test_busy_unload();
      "late_neighbour": test_late_neighbour();
      "alignment": test_alignment();
      "reset_ports": test_reset_ports();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    repeat (20) core_edge();
    finish_run();
  end

endmodule
