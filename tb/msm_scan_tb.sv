// Scan shift testbench of a placed netlist: applies a pattern to every chain and records the chain outputs.
module msm_scan_tb #(
  parameter bit ENGINE = 1'b0,              // msm_engine with its tiles, else msm_tile alone
  parameter int CHAINS = 10,
  parameter int CYCLES = 1000
);
  timeunit 1ns;
  timeprecision 1ps;

  logic              shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];

  always #5.0 shift_clk = ~shift_clk;

  // DESIGN
  // Shift holds scan_en high, and at the top test_mode selects the test clock on both roots.
  // Functional inputs are held low.
  if (ENGINE) begin : g_engine
    msm_engine dut (
      .core_clk          (1'b0),
      .fab_clk           (1'b0),
      .test_clk          (shift_clk),
      .core_rst_n        (1'b1),
      .fab_rst_n         (1'b1),
      .test_mode         (1'b1),
      .scan_en           (1'b1),
      .scan_in           (scan_in),
      .scan_out          (scan_out),
      .grid_in_data      ('0),
      .grid_in_valid     (1'b0),
      .grid_in_first     (1'b0),
      .grid_in_last      (1'b0),
      .grid_in_ready     (),
      .grid_out_data     (),
      .grid_out_valid    (),
      .grid_out_first    (),
      .grid_out_last     (),
      .grid_out_ready    (1'b0),
      .ahb_hsel          (1'b0),
      .ahb_haddr         ('0),
      .ahb_htrans        ('0),
      .ahb_hwrite        (1'b0),
      .ahb_hsize         ('0),
      .ahb_hburst        ('0),
      .ahb_hprot         ('0),
      .ahb_hwdata        ('0),
      .ahb_hready        (1'b1),
      .ahb_hrdata        (),
      .ahb_hreadyout     (),
      .ahb_hresp         (),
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
  end else begin : g_tile
    msm_tile dut (
      .core_clk         (shift_clk),
      .core_rst_n       (1'b1),
      .cmd_valid        (1'b0),
      .cmd_kind         ('0),
      .cmd_level        ('0),
      .cmd_axis         ('0),
      .cmd_acc          (1'b0),
      .cmd_nxw          ('0),
      .cmd_ny           ('0),
      .cmd_nz           ('0),
      .cmd_src          ('0),
      .cmd_dst          ('0),
      .cmd_ghost_lo     ('0),
      .cmd_ghost_hi     ('0),
      .cmd_ghost_stride ('0),
      .cmd_abort        (1'b0),
      .cmd_done_conv    (),
      .cmd_done_stream  (),
      .wr0_valid        (1'b0),
      .wr0_addr         ('0),
      .wr0_data         ('0),
      .wr1_valid        (1'b0),
      .wr1_addr         ('0),
      .wr1_data         ('0),
      .rd0_valid        (1'b0),
      .rd0_addr         ('0),
      .rd0_data         (),
      .rd0_data_valid   (),
      .rd1_valid        (1'b0),
      .rd1_addr         ('0),
      .rd1_data         (),
      .rd1_data_valid   (),
      .cfg_valid        (1'b0),
      .cfg_addr         ('0),
      .cfg_data         ('0),
      .bist_start       (1'b0),
      .bist_done        (),
      .bist_fail_any    (),
      .bist_fail_map    (),
      .bist_fail_bank   (),
      .bist_fail_addr   (),
      .bist_fail_bit    (),
      .scan_en          (1'b1),
      .scan_in          (scan_in),
      .scan_out         (scan_out)
    );
  end

  // SHIFT
  // Chain inputs change at the falling edge, and outputs are recorded just before each rising edge.
  string pattern_file;
  string response_file;
  int    response;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("response=%s", response_file)) begin
      $display("FAIL pattern or response file not given");
      $finish;
    end
    $readmemb(pattern_file, pattern);
    response = $fopen(response_file, "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge shift_clk);
      scan_in = pattern[cycle];
      #4.9;
      $fdisplay(response, "%b", scan_out);
    end
    $fclose(response);
    $display("shifted %0d cycles", CYCLES);
    $finish;
  end

endmodule
