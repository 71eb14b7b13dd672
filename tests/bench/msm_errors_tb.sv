// Engine bench of the ERRORS register's two link error kinds, read at the engine's ports.
//
// Timeout: no neighbour gives a credit or sends a word, so phase 1, the first phase that the
// watchdog counts (Interface, section Chip links), reaches WATCHDOG and the solve aborts. With
// no word arriving on any link no unexpected word can occur, so ERRORS must read TIMEOUT alone.
// LINK must read 0: every copy of the phase is still open, and the x exchange of phase 1
// (specification, section Phases and bank maps) has a copy on link xm, the lowest link.
// Clearing bits 2:0 leaves LINK as it was. Unexpected word: one word then arrives on link yp
// with no receive copy open, and ERRORS must read UNEXPECTED alone, with LINK 3.
module msm_errors_tb;
  import msm_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [1:0]  HTRANS_IDLE = 2'b00;
  localparam logic [1:0]  HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0]  HSIZE_WORD = 3'b010;
  localparam int          STATUS_BUSY = 0;
  localparam int          STATUS_ERROR = 4;
  localparam logic [31:0] WATCHDOG_CYCLES = 32'd300;
  localparam real         DRIVE_SKEW = 0.1;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic test_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  real  core_period = 0.8889;
  real  fab_period = 1.3333;
  int   failures = 0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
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

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // PORTS
  logic [SCAN_CHAINS-1:0] scan_out;
  logic [63:0] grid_in_data = '0;
  logic        grid_in_valid = 1'b0;
  logic        grid_in_first = 1'b0;
  logic        grid_in_last = 1'b0;
  logic        grid_in_ready;
  logic [63:0] grid_out_data;
  logic        grid_out_valid;
  logic        grid_out_first;
  logic        grid_out_last;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = HTRANS_IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [63:0] tx_data [LINKS];
  logic        tx_valid [LINKS];
  logic        rx_valid [LINKS];
  logic        rx_credit [LINKS];

  initial begin
    for (int link = 0; link < LINKS; link++) begin
      rx_valid[link] = 1'b0;
    end
  end

  // Every link's neighbour is silent: no credit and no word, but for the one word of the last trial.
  msm_engine dut (
    .core_clk         (core_clk),
    .fab_clk          (fab_clk),
    .test_clk         (test_clk),
    .core_rst_n       (core_rst_n),
    .fab_rst_n        (fab_rst_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          ('0),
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
    .grid_out_ready   (1'b1),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (HSIZE_WORD),
    .ahb_hburst       (3'b000),
    .ahb_hprot        (4'b0011),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .link_xm_tx_data  (tx_data[LINK_XM]),
    .link_xm_tx_valid (tx_valid[LINK_XM]),
    .link_xm_tx_credit(1'b0),
    .link_xm_rx_data  (64'h0),
    .link_xm_rx_valid (rx_valid[LINK_XM]),
    .link_xm_rx_credit(rx_credit[LINK_XM]),
    .link_xp_tx_data  (tx_data[LINK_XP]),
    .link_xp_tx_valid (tx_valid[LINK_XP]),
    .link_xp_tx_credit(1'b0),
    .link_xp_rx_data  (64'h0),
    .link_xp_rx_valid (rx_valid[LINK_XP]),
    .link_xp_rx_credit(rx_credit[LINK_XP]),
    .link_ym_tx_data  (tx_data[LINK_YM]),
    .link_ym_tx_valid (tx_valid[LINK_YM]),
    .link_ym_tx_credit(1'b0),
    .link_ym_rx_data  (64'h0),
    .link_ym_rx_valid (rx_valid[LINK_YM]),
    .link_ym_rx_credit(rx_credit[LINK_YM]),
    .link_yp_tx_data  (tx_data[LINK_YP]),
    .link_yp_tx_valid (tx_valid[LINK_YP]),
    .link_yp_tx_credit(1'b0),
    .link_yp_rx_data  (64'h0),
    .link_yp_rx_valid (rx_valid[LINK_YP]),
    .link_yp_rx_credit(rx_credit[LINK_YP]),
    .link_zm_tx_data  (tx_data[LINK_ZM]),
    .link_zm_tx_valid (tx_valid[LINK_ZM]),
    .link_zm_tx_credit(1'b0),
    .link_zm_rx_data  (64'h0),
    .link_zm_rx_valid (rx_valid[LINK_ZM]),
    .link_zm_rx_credit(rx_credit[LINK_ZM]),
    .link_zp_tx_data  (tx_data[LINK_ZP]),
    .link_zp_tx_valid (tx_valid[LINK_ZP]),
    .link_zp_tx_credit(1'b0),
    .link_zp_rx_data  (64'h0),
    .link_zp_rx_valid (rx_valid[LINK_ZP]),
    .link_zp_rx_credit(rx_credit[LINK_ZP])
  );

  // REPORTING
  task automatic fail(input string message);
    failures = failures + 1;
    $display("%0.1f ns cycle %0d FAIL %s", $realtime, cycle, message);
  endtask

  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d failures", failures);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    #100000;
    fail("watchdog: run did not finish within 100 us");
    $display("BENCH FAIL");
    $finish;
  end

  // Inputs change a little after the rising edge.
  task automatic core_edge();
    @(posedge core_clk);
    #(DRIVE_SKEW);
  endtask

  task automatic fab_edge();
    @(posedge fab_clk);
    #(DRIVE_SKEW);
  endtask

  // AHB MASTER
  // One single-word access: the address phase, then the data phase until HREADYOUT. The
  // engine's outputs are taken at the falling edge before the rising edge that they act at.
  task automatic fab_cycle(output logic ready, output logic resp, output logic [31:0] rdata);
    @(negedge fab_clk);
    ready = ahb_hreadyout;
    resp = ahb_hresp;
    rdata = ahb_hrdata;
    fab_edge();
  endtask

  task automatic ahb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic okay);
    int waits;
    logic ready;
    logic resp;
    logic [31:0] data;
    rdata = '0;
    okay = 1'b0;
    fab_edge();
    ahb_hsel = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_haddr = address;
    ahb_hwrite = write;
    waits = 0;
    forever begin
      fab_cycle(ready, resp, data);
      if (ready) begin
        break;
      end
      waits = waits + 1;
      if (waits > 4000) begin
        fail($sformatf("AHB address phase at 0x%03h never accepted", address));
        return;
      end
    end
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwdata = write ? wdata : 32'h0;
    waits = 0;
    forever begin
      fab_cycle(ready, resp, data);
      if (ready) begin
        break;
      end
      waits = waits + 1;
      if (waits > 4000) begin
        fail($sformatf("AHB access at 0x%03h got no response", address));
        return;
      end
    end
    rdata = data;
    okay = !resp;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
    logic okay;
    ahb_access(1'b1, address, wdata, unused, okay);
    if (!okay) begin
      fail($sformatf("write 0x%08h to 0x%03h: no OKAY", wdata, address));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] rdata);
    logic okay;
    ahb_access(1'b0, address, 32'h0, rdata, okay);
    if (!okay) begin
      fail($sformatf("read of 0x%03h: no OKAY", address));
    end
  endtask

  task automatic expect_errors(input string when, input logic [10:0] value);
    logic [31:0] errors;
    reg_read(REG_ERRORS, errors);
    $display("ERRORS 0x%08h %s", errors, when);
    if (errors != {21'd0, value}) begin
      fail($sformatf("ERRORS 0x%08h %s, expected 0x%08h", errors, when, {21'd0, value}));
    end
  endtask

  // INPUT STREAM
  // Beats of a frame at full rate until stream_stop, from beat 0 with grid_in_first.
  logic stream_stop = 1'b0;
  int   beats_taken = 0;

  task automatic stream_frame();
    int beat;
    logic taken;
    beat = 0;
    while (beat < FRAME_BEATS && !stream_stop) begin
      grid_in_valid = 1'b1;
      grid_in_first = (beat == 0);
      grid_in_last = (beat == FRAME_BEATS - 1);
      grid_in_data = 64'(beat);
      @(negedge core_clk);
      taken = grid_in_ready;
      core_edge();
      if (taken) begin
        beat = beat + 1;
        beats_taken = beat;
      end
    end
    grid_in_valid = 1'b0;
    grid_in_first = 1'b0;
    grid_in_last = 1'b0;
  endtask

  // TRIALS
  task automatic trial_timeout();
    logic [31:0] errors;
    logic [31:0] status;
    longint start;
    reg_write(REG_LEVELS, 32'd3);
    reg_write(REG_WATCHDOG, WATCHDOG_CYCLES);
    reg_write(REG_CTRL, 32'd1);
    fork
      stream_frame();
    join_none
    start = cycle;
    forever begin
      reg_read(REG_ERRORS, errors);
      if (errors[2:0] != 3'b000) begin
        break;
      end
      if (cycle - start > 20000) begin
        fail($sformatf("no link error within 20,000 cycles of RUN (ERRORS 0x%08h, %0d beats taken)", errors,
                       beats_taken));
        break;
      end
      repeat (10) core_edge();
    end
    stream_stop = 1'b1;
    $display("first ERRORS 0x%08h with an error bit, %0d beats taken, cycle %0d", errors, beats_taken, cycle);
    if (errors != 32'h0000_0001) begin
      fail($sformatf("ERRORS 0x%08h after a timeout with silent neighbours, expected 0x00000001", errors));
    end
    if (beats_taken < 256) begin
      fail($sformatf("a link error with %0d beats taken, before phase 1 can start", beats_taken));
    end
    repeat (200) core_edge();
    reg_read(REG_STATUS, status);
    if (!status[STATUS_ERROR] || status[STATUS_BUSY]) begin
      fail($sformatf("STATUS 0x%08h after the timeout, expected ERROR set and BUSY clear", status));
    end
    expect_errors("200 cycles after the timeout", 11'h001);
    reg_write(REG_ERRORS, 32'h7);
    expect_errors("after clearing bits 2:0", 11'h000);
  endtask

  task automatic trial_unexpected();
    core_edge();
    rx_valid[LINK_YP] = 1'b1;
    core_edge();
    rx_valid[LINK_YP] = 1'b0;
    repeat (20) core_edge();
    expect_errors("after one word on link yp with no copy open", {3'(LINK_YP), 5'd0, 3'b010});
  endtask

  initial begin
    logic [31:0] id;
    $display("run errors");
    repeat (16) core_edge();
    fab_edge();
    fab_rst_n = 1'b1;
    core_edge();
    core_rst_n = 1'b1;
    repeat (16) core_edge();
    reg_read(REG_ID, id);
    if (id != ID_VALUE) begin
      fail($sformatf("ID reads 0x%08h", id));
    end
    expect_errors("after reset", 11'h000);
    trial_timeout();
    trial_unexpected();
    repeat (20) core_edge();
    finish_run();
  end

endmodule
