// Four-state reset testbench of the grid engine.
module msm_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import msm_pkg::*;

  localparam int HOLD_CYCLES = 6;            // of the slower clock
  localparam int RUN_CYCLES = 400;           // core cycles checked after each release
  localparam logic [31:0] ID_VALUE = 32'h4D53_4D01;

  // CLOCKS
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic test_clk = 1'b0;

  always #0.4445 core_clk = ~core_clk;
  always #0.6667 fab_clk = ~fab_clk;
  always #5.0 test_clk = ~test_clk;

  // ENGINE PORTS
  // Every input starts unknown.
  logic                   core_rst_n;
  logic                   fab_rst_n;
  logic                   test_mode;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic [63:0]            grid_in_data;
  logic                   grid_in_valid;
  logic                   grid_in_first;
  logic                   grid_in_last;
  logic                   grid_in_ready;
  logic [63:0]            grid_out_data;
  logic                   grid_out_valid;
  logic                   grid_out_first;
  logic                   grid_out_last;
  logic                   grid_out_ready;
  logic                   ahb_hsel;
  logic [11:0]            ahb_haddr;
  logic [1:0]             ahb_htrans;
  logic                   ahb_hwrite;
  logic [2:0]             ahb_hsize;
  logic [2:0]             ahb_hburst;
  logic [3:0]             ahb_hprot;
  logic [31:0]            ahb_hwdata;
  logic                   ahb_hready;
  logic [31:0]            ahb_hrdata;
  logic                   ahb_hreadyout;
  logic                   ahb_hresp;
  logic [5:0][63:0]       tx_data;
  logic [5:0]             tx_valid;
  logic [5:0]             tx_credit;
  logic [5:0][63:0]       rx_data;
  logic [5:0]             rx_valid;
  logic [5:0]             rx_credit;

  msm_engine dut (
    .core_clk          (core_clk),
    .fab_clk           (fab_clk),
    .test_clk          (test_clk),
    .core_rst_n        (core_rst_n),
    .fab_rst_n         (fab_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .grid_in_data      (grid_in_data),
    .grid_in_valid     (grid_in_valid),
    .grid_in_first     (grid_in_first),
    .grid_in_last      (grid_in_last),
    .grid_in_ready     (grid_in_ready),
    .grid_out_data     (grid_out_data),
    .grid_out_valid    (grid_out_valid),
    .grid_out_first    (grid_out_first),
    .grid_out_last     (grid_out_last),
    .grid_out_ready    (grid_out_ready),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hburst        (ahb_hburst),
    .ahb_hprot         (ahb_hprot),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .link_xm_tx_data   (tx_data[0]),
    .link_xm_tx_valid  (tx_valid[0]),
    .link_xm_tx_credit (tx_credit[0]),
    .link_xm_rx_data   (rx_data[0]),
    .link_xm_rx_valid  (rx_valid[0]),
    .link_xm_rx_credit (rx_credit[0]),
    .link_xp_tx_data   (tx_data[1]),
    .link_xp_tx_valid  (tx_valid[1]),
    .link_xp_tx_credit (tx_credit[1]),
    .link_xp_rx_data   (rx_data[1]),
    .link_xp_rx_valid  (rx_valid[1]),
    .link_xp_rx_credit (rx_credit[1]),
    .link_ym_tx_data   (tx_data[2]),
    .link_ym_tx_valid  (tx_valid[2]),
    .link_ym_tx_credit (tx_credit[2]),
    .link_ym_rx_data   (rx_data[2]),
    .link_ym_rx_valid  (rx_valid[2]),
    .link_ym_rx_credit (rx_credit[2]),
    .link_yp_tx_data   (tx_data[3]),
    .link_yp_tx_valid  (tx_valid[3]),
    .link_yp_tx_credit (tx_credit[3]),
    .link_yp_rx_data   (rx_data[3]),
    .link_yp_rx_valid  (rx_valid[3]),
    .link_yp_rx_credit (rx_credit[3]),
    .link_zm_tx_data   (tx_data[4]),
    .link_zm_tx_valid  (tx_valid[4]),
    .link_zm_tx_credit (tx_credit[4]),
    .link_zm_rx_data   (rx_data[4]),
    .link_zm_rx_valid  (rx_valid[4]),
    .link_zm_rx_credit (rx_credit[4]),
    .link_zp_tx_data   (tx_data[5]),
    .link_zp_tx_valid  (tx_valid[5]),
    .link_zp_tx_credit (tx_credit[5]),
    .link_zp_rx_data   (rx_data[5]),
    .link_zp_rx_valid  (rx_valid[5]),
    .link_zp_rx_credit (rx_credit[5])
  );

  // A single slave drives the bus ready.
  assign ahb_hready = ahb_hreadyout;

  // CONTROL OUTPUTS
  int  failures = 0;
  bit  checking = 1'b0;

  task automatic expect_known(input string name, input logic [23:0] value);
    if ($isunknown(value)) begin
      failures = failures + 1;
      if (failures <= 5) begin
        $display("FAIL %0.3f ns: %s is unknown", $realtime, name);
      end
    end
  endtask

  // Ports are sampled at the falling edge of the core clock, half a cycle after they change.
  always @(negedge core_clk) begin
    if (checking) begin
      expect_known("grid_in_ready", grid_in_ready);
      expect_known("grid_out_valid", grid_out_valid);
      expect_known("grid_out_first", grid_out_first);
      expect_known("grid_out_last", grid_out_last);
      expect_known("ahb_hreadyout", ahb_hreadyout);
      expect_known("ahb_hresp", ahb_hresp);
      expect_known("link tx_valid", tx_valid);
      expect_known("link rx_credit", rx_credit);
      expect_known("tile cmd_done_conv", dut.cmd_done_conv);
      expect_known("tile cmd_done_stream", dut.cmd_done_stream);
      expect_known("tile bist_done", dut.tile_bist_done);
      expect_known("tile bist_fail_any", dut.tile_bist_fail_any);
      expect_known("tile bist_fail_map", dut.tile_bist_fail_map);
      expect_known("tile rd0_data_valid", dut.tile_rd0_data_valid);
      expect_known("tile rd1_data_valid", dut.tile_rd1_data_valid);
    end
  end

  // STIMULUS
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic fab_cycles(input int count);
    repeat (count) @(posedge fab_clk);
  endtask

  task automatic idle_inputs();
    test_mode <= 1'b0;
    scan_en <= 1'b0;
    scan_in <= '0;
    grid_in_data <= '0;
    grid_in_valid <= 1'b0;
    grid_in_first <= 1'b0;
    grid_in_last <= 1'b0;
    grid_out_ready <= 1'b1;
    ahb_hsel <= 1'b0;
    ahb_haddr <= '0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hsize <= 3'b010;
    ahb_hburst <= '0;
    ahb_hprot <= '0;
    ahb_hwdata <= '0;
    tx_credit <= '0;
    rx_data <= '0;
    rx_valid <= '0;
  endtask

  // Read ID, repeating the access while the register port answers ERROR after a core reset.
  task automatic read_id();
    logic ready;
    logic error;
    logic [31:0] data;
    for (int attempt = 0; attempt < 40; attempt++) begin
      @(posedge fab_clk);
      ahb_hsel <= 1'b1;
      ahb_htrans <= 2'b10;
      ahb_haddr <= 12'h000;
      ahb_hwrite <= 1'b0;
      ready = 1'b0;
      while (!ready) begin
        @(negedge fab_clk);
        ready = (ahb_hreadyout === 1'b1);
        @(posedge fab_clk);
      end
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
      ready = 1'b0;
      for (int wait_state = 0; wait_state < 200 && !ready; wait_state++) begin
        @(negedge fab_clk);
        ready = (ahb_hreadyout === 1'b1);
        error = ahb_hresp;
        data = ahb_hrdata;
        @(posedge fab_clk);
      end
      if (!ready) begin
        failures = failures + 1;
        $display("FAIL %0.3f ns: ID read has no response", $realtime);
        return;
      end
      if (error === 1'b0) begin
        if (data !== ID_VALUE) begin
          failures = failures + 1;
          $display("FAIL %0.3f ns: ID reads %h", $realtime, data);
        end
        return;
      end
    end
    failures = failures + 1;
    $display("FAIL %0.3f ns: ID read answers ERROR 40 times", $realtime);
  endtask

  // RESET SEQUENCES
  string sequence_name;

  initial begin
    if (!$value$plusargs("sequence=%s", sequence_name)) begin
      sequence_name = "both";
    end
    $display("reset sequence %s", sequence_name);

    // Power-up with unknown inputs, then defined inputs under reset.
    core_cycles(4);
    idle_inputs();
    core_rst_n <= 1'b0;
    fab_rst_n <= 1'b0;
    fab_cycles(HOLD_CYCLES);
    checking = 1'b1;

    if (sequence_name == "both") begin
      @(posedge core_clk);
      core_rst_n <= 1'b1;
      @(posedge fab_clk);
      fab_rst_n <= 1'b1;
      read_id();
      core_cycles(RUN_CYCLES);

      // Core reset alone, fabric running
      @(posedge core_clk);
      core_rst_n <= 1'b0;
      core_cycles(HOLD_CYCLES);
      core_rst_n <= 1'b1;
      read_id();
      core_cycles(RUN_CYCLES);

      // Fabric reset alone, core running
      @(posedge fab_clk);
      fab_rst_n <= 1'b0;
      fab_cycles(HOLD_CYCLES);
      fab_rst_n <= 1'b1;
      read_id();
      core_cycles(RUN_CYCLES);
    end else if (sequence_name == "core") begin
      @(posedge core_clk);
      core_rst_n <= 1'b1;
      core_cycles(RUN_CYCLES);
    end else if (sequence_name == "fab") begin
      @(posedge fab_clk);
      fab_rst_n <= 1'b1;
      core_cycles(RUN_CYCLES);
    end else begin
      failures = failures + 1;
      $display("FAIL unknown sequence %s", sequence_name);
    end

    if (failures == 0) begin
      $display("RESET SIM PASS %s", sequence_name);
    end else begin
      $display("RESET SIM FAIL %s, %0d unknown samples", sequence_name, failures);
    end
    $finish;
  end

endmodule
