// Memory BIST testbench of the grid engine with one stuck cell, driven over AHB as software would.
module msm_bist_fault_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import msm_pkg::*;

  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_BIST_CTRL = 12'h020;
  localparam logic [11:0] REG_BIST_FAIL_MAP = 12'h024;
  localparam logic [11:0] REG_BIST_FIRST_FAIL = 12'h028;
  localparam logic [11:0] REG_BIST_CYCLES = 12'h02C;
  localparam int STATUS_BIST_BUSY = 1;
  localparam int STATUS_BIST_DONE = 2;
  localparam int STATUS_BIST_PASS = 3;
  localparam int POLL_LIMIT = 2000;

  // CLOCKS
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;

  always #0.4445 core_clk = ~core_clk;
  always #0.6667 fab_clk = ~fab_clk;

  // ENGINE
  logic        core_rst_n = 1'b0;
  logic        fab_rst_n = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  msm_engine dut (
    .core_clk          (core_clk),
    .fab_clk           (fab_clk),
    .test_clk          (1'b0),
    .core_rst_n        (core_rst_n),
    .fab_rst_n         (fab_rst_n),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           ('0),
    .scan_out          (),
    .grid_in_data      ('0),
    .grid_in_valid     (1'b0),
    .grid_in_first     (1'b0),
    .grid_in_last      (1'b0),
    .grid_in_ready     (),
    .grid_out_data     (),
    .grid_out_valid    (),
    .grid_out_first    (),
    .grid_out_last     (),
    .grid_out_ready    (1'b1),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (3'b010),
    .ahb_hburst        (3'b000),
    .ahb_hprot         (4'b0011),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .link_xm_tx_data   (),
    .link_xm_tx_valid  (),
    .link_xm_tx_credit (1'b0),
    .link_xm_rx_data   ('0),
    .link_xm_rx_valid  (1'b0),
    .link_xm_rx_credit (),
    .link_xp_tx_data   (),
    .link_xp_tx_valid  (),
    .link_xp_tx_credit (1'b0),
    .link_xp_rx_data   ('0),
    .link_xp_rx_valid  (1'b0),
    .link_xp_rx_credit (),
    .link_ym_tx_data   (),
    .link_ym_tx_valid  (),
    .link_ym_tx_credit (1'b0),
    .link_ym_rx_data   ('0),
    .link_ym_rx_valid  (1'b0),
    .link_ym_rx_credit (),
    .link_yp_tx_data   (),
    .link_yp_tx_valid  (),
    .link_yp_tx_credit (1'b0),
    .link_yp_rx_data   ('0),
    .link_yp_rx_valid  (1'b0),
    .link_yp_rx_credit (),
    .link_zm_tx_data   (),
    .link_zm_tx_valid  (),
    .link_zm_tx_credit (1'b0),
    .link_zm_rx_data   ('0),
    .link_zm_rx_valid  (1'b0),
    .link_zm_rx_credit (),
    .link_zp_tx_data   (),
    .link_zp_tx_valid  (),
    .link_zp_tx_credit (1'b0),
    .link_zp_rx_data   ('0),
    .link_zp_rx_valid  (1'b0),
    .link_zp_rx_credit ()
  );

  // AHB MASTER
  // Inputs change a little after the rising edge, and a response is read in the cycle before
  // the edge that completes it.
  localparam real DRIVE_SKEW = 0.1;

  int failures = 0;

  task automatic fail(input string message);
    failures = failures + 1;
    $display("FAIL %s", message);
  endtask

  task automatic fab_edge();
    @(posedge fab_clk);
    #(DRIVE_SKEW);
  endtask

  task automatic ahb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    logic ready;
    fab_edge();
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ready = 1'b0;
    while (!ready) begin
      ready = ahb_hreadyout;
      fab_edge();
    end
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    ready = 1'b0;
    while (!ready) begin
      ready = ahb_hreadyout;
      error = ahb_hresp;
      rdata = ahb_hrdata;
      fab_edge();
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] rdata);
    logic error;
    ahb_access(1'b0, address, 32'h0, rdata, error);
    if (error) begin
      fail($sformatf("read of 0x%03h answered ERROR", address));
    end
  endtask

  // BIST RUN
  int          expect_macro;
  int          expect_addr;
  int          expect_bit;
  logic [31:0] status;
  logic [31:0] fail_map;
  logic [31:0] first_fail;
  logic [31:0] cycles;
  logic [31:0] wanted_map;
  logic [31:0] wanted_first;
  logic        error;
  int          polls;

  initial begin
    // A negative macro number expects a clean run.
    if (!$value$plusargs("expect_macro=%d", expect_macro)) begin
      expect_macro = -1;
    end
    if (!$value$plusargs("expect_addr=%d", expect_addr)) begin
      expect_addr = 0;
    end
    if (!$value$plusargs("expect_bit=%d", expect_bit)) begin
      expect_bit = 0;
    end

    // Reset
    repeat (8) fab_edge();
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    repeat (8) fab_edge();

    // Start, then poll STATUS until the run is done
    ahb_access(1'b1, REG_BIST_CTRL, 32'h1, status, error);
    if (error) begin
      fail("BIST start answered ERROR");
    end
    polls = 0;
    status = '0;
    while (!status[STATUS_BIST_DONE] && polls < POLL_LIMIT) begin
      reg_read(REG_STATUS, status);
      polls = polls + 1;
    end
    if (!status[STATUS_BIST_DONE]) begin
      fail($sformatf("BIST not done after %0d STATUS reads", POLL_LIMIT));
    end
    reg_read(REG_BIST_FAIL_MAP, fail_map);
    reg_read(REG_BIST_FIRST_FAIL, first_fail);
    reg_read(REG_BIST_CYCLES, cycles);
    $display("STATUS 0x%08h BIST_FAIL_MAP 0x%08h BIST_FIRST_FAIL 0x%08h BIST_CYCLES %0d",
             status, fail_map, first_fail, cycles[15:0]);

    // Compare
    if (expect_macro < 0) begin
      wanted_map = '0;
      wanted_first = '0;
    end else begin
      wanted_map = 32'(1) << expect_macro;
      wanted_first = {1'b1, 10'd0, 5'(expect_macro), 8'(expect_addr), 2'd0, 6'(expect_bit)};
    end
    if (status[STATUS_BIST_BUSY] || status[STATUS_BIST_PASS] != (expect_macro < 0)) begin
      fail($sformatf("STATUS 0x%08h", status));
    end
    if (fail_map != wanted_map) begin
      fail($sformatf("BIST_FAIL_MAP 0x%08h, expected 0x%08h", fail_map, wanted_map));
    end
    if (first_fail[31] != wanted_first[31] || first_fail[20:16] != wanted_first[20:16] ||
        first_fail[15:8] != wanted_first[15:8] || first_fail[5:0] != wanted_first[5:0]) begin
      fail($sformatf("BIST_FIRST_FAIL valid %0d macro %0d address %0d bit %0d, expected valid %0d macro %0d address %0d bit %0d",
                     first_fail[31], first_fail[20:16], first_fail[15:8], first_fail[5:0],
                     wanted_first[31], wanted_first[20:16], wanted_first[15:8], wanted_first[5:0]));
    end

    if (failures == 0) begin
      $display("BIST FAULT PASS");
    end else begin
      $display("BIST FAULT FAIL");
    end
    $finish;
  end

endmodule
