// Unit testbench for the AHB slave, the clock crossing and the core register file.
`timescale 1ps / 100fs

module msm_ahb_unit_tb;

  import msm_pkg::*;

  // CLOCKS AND RESETS
  logic fab_clk = 1'b0;
  logic core_clk = 1'b0;
  logic fab_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_q;
  logic core_rst_q;

  always #666.5 fab_clk = ~fab_clk;
  always #444.5 core_clk = ~core_clk;

  always_ff @(posedge fab_clk) fab_rst_q <= fab_rst_n;
  always_ff @(posedge core_clk) core_rst_q <= core_rst_n;

  // AHB MASTER SIGNALS
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  // DUT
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

  logic         run;
  logic [1:0]   levels;
  logic [239:0] coef;
  logic [19:0]  watchdog;
  logic         bist_start;
  logic         solve_busy = 1'b0;
  logic         links_idle = 1'b1;
  logic         framing_error = 1'b0;

  msm_ahb_slave u_slave (
    .clk(fab_clk),
    .rst_n(fab_rst_n),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hready(hreadyout),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_done(access_done),
    .access_error(access_error),
    .access_rdata(access_rdata)
  );

  msm_ahb_cdc u_cdc (
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_q),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(hwdata),
    .access_done(access_done),
    .access_error(access_error),
    .access_rdata(access_rdata),
    .core_clk(core_clk),
    .core_rst_n(core_rst_q),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error)
  );

  msm_regs u_regs (
    .clk(core_clk),
    .rst_n(core_rst_q),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .run(run),
    .levels(levels),
    .coef(coef),
    .watchdog(watchdog),
    .bist_start(bist_start),
    .solve_busy(solve_busy),
    .solve_start(1'b0),
    .streams_idle(1'b1),
    .links_idle(links_idle),
    .in_sync(1'b1),
    .frames(16'h1234),
    .solve_cycles(20'h5_6789),
    .link_error(1'b0),
    .link_error_kind(2'd0),
    .link_error_link(3'd0),
    .framing_error(framing_error),
    .bist_busy(1'b0),
    .bist_done(1'b0),
    .bist_pass(1'b0),
    .bist_fail_map(26'h0),
    .bist_first_fail(32'h0),
    .bist_cycles(16'h0)
  );

  // SCOREBOARD
  // Every core register action is logged here, so a repeated command or an
  // acknowledge that completes the wrong access is seen directly.
  int          errors = 0;
  int          checks = 0;
  int          write_count [logic [31:0]];
  int          read_count [logic [9:0]];
  logic [31:0] read_value [logic [9:0]];
  logic [31:0] watchdog_model = 32'h0001_0000;
  int          bist_starts = 0;
  longint      core_cycle = 0;
  longint      reset_cycle = -1;
  longint      act_cycle [logic [31:0]];

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  always @(posedge core_clk) begin
    core_cycle++;
    if (!core_rst_q) begin
      reset_cycle = core_cycle;
      watchdog_model <= 32'h0001_0000;
    end else if (reg_valid) begin
      if (reg_write & (reg_wdata[31:16] == 16'h000A)) begin
        if (write_count.exists(reg_wdata)) begin
          write_count[reg_wdata] = write_count[reg_wdata] + 1;
          fail($sformatf("write data %h acted on twice", reg_wdata));
        end else begin
          write_count[reg_wdata] = 1;
          act_cycle[reg_wdata] = core_cycle;
        end
      end
      if (reg_write) begin
        if ((reg_addr == REG_WATCHDOG[11:2]) & !reg_error) begin
          watchdog_model <= {12'd0, reg_wdata[19:0]};
        end
      end else begin
        read_count[reg_addr] = read_count.exists(reg_addr) ? read_count[reg_addr] + 1 : 1;
        read_value[reg_addr] = reg_rdata;
        if ((reg_addr == REG_WATCHDOG[11:2]) & (reg_rdata != watchdog_model)) begin
          fail($sformatf("core read of WATCHDOG %h, model %h", reg_rdata, watchdog_model));
        end
      end
    end
    if (core_rst_q & bist_start) begin
      bist_starts++;
    end
  end

  // Error responses take two cycles, HREADYOUT low then high, with HRESP high in both.
  logic last_ready = 1'b1;
  logic last_resp = 1'b0;

  always @(negedge fab_clk) begin
    if (fab_rst_q) begin
      if (last_resp & !last_ready & !(hresp & hreadyout)) begin
        fail("error response not followed by its second cycle");
      end
      if (hresp & hreadyout & !(last_resp & !last_ready)) begin
        fail("error response without its first cycle");
      end
    end
    last_ready = hreadyout;
    last_resp = hresp;
  end


  // AHB MASTER
  // One single transfer, started at a fab falling edge. The master gives up,
  // as a reset master would, when the fab reset is asserted, and then reports
  // abandoned.
  logic [31:0] unique_data = 32'h000A_0000;

  task automatic ahb(input logic write, input logic [11:0] addr, input logic [31:0] data,
                     input logic [2:0] size, output logic error, output logic [31:0] rdata,
                     output logic abandoned);
    abandoned = 1'b0;
    error = 1'b0;
    rdata = '0;
    while (!fab_rst_n) begin
      @(negedge fab_clk);
    end
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = addr;
    hwrite = write;
    hsize = size;
    while (!hreadyout & fab_rst_n) begin
      @(negedge fab_clk);
    end
    if (fab_rst_n) begin
      @(negedge fab_clk);
      hwdata = data;
    end
    hsel = 1'b0;
    htrans = 2'b00;
    while (!hreadyout & fab_rst_n) begin
      @(negedge fab_clk);
    end
    if (!fab_rst_n) begin
      abandoned = 1'b1;
    end else begin
      error = hresp;
      rdata = hrdata;
    end
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data, input logic expect_error);
    logic error;
    logic [31:0] rdata;
    logic abandoned;
    ahb(1'b1, addr, data, 3'b010, error, rdata, abandoned);
    checks++;
    if (error != expect_error) begin
      fail($sformatf("write %h to %h: response %0d, expected %0d", data, addr, error, expect_error));
    end
  endtask

  task automatic read_reg(input logic [11:0] addr, input logic [31:0] expected, input logic check_data);
    logic error;
    logic [31:0] rdata;
    logic abandoned;
    ahb(1'b0, addr, 32'd0, 3'b010, error, rdata, abandoned);
    checks++;
    if (error) begin
      fail($sformatf("read of %h: ERROR response", addr));
    end else if (check_data & (rdata != expected)) begin
      fail($sformatf("read of %h: %h, expected %h", addr, rdata, expected));
    end
  endtask

  // An access that may meet a reset: the response must be ERROR or correct,
  // and a write must have been acted on at most once (exactly once if OKAY).
  // A write answered ERROR because of a core reset may have acted before
  // that reset but never after it, since software retries it.
  task automatic checked_access(input logic write, input logic [11:0] addr, output logic error);
    logic [31:0] rdata;
    logic [31:0] data;
    logic abandoned;
    int reads_before;
    data = unique_data;
    unique_data = unique_data + 1;
    reads_before = read_count.exists(addr[11:2]) ? read_count[addr[11:2]] : 0;
    ahb(write, addr, data, 3'b010, error, rdata, abandoned);
    checks++;
    if (write & error & write_count.exists(data) && (act_cycle[data] > reset_cycle) && (reset_cycle >= 0)
        && (core_cycle - reset_cycle < 200)) begin
      fail($sformatf("write %h answered ERROR but acted after the core reset", data));
    end
    if (abandoned) begin
      error = 1'b1;
    end else if (write & !error & !write_count.exists(data)) begin
      fail($sformatf("write %h answered OKAY but never acted on", data));
    end else if (!write & !error) begin
      if (!read_count.exists(addr[11:2]) || (read_count[addr[11:2]] != reads_before + 1)) begin
        fail($sformatf("read of %h answered OKAY without exactly one core read", addr));
      end else if (rdata != read_value[addr[11:2]]) begin
        fail($sformatf("read of %h returned %h, core read %h", addr, rdata, read_value[addr[11:2]]));
      end
    end
  endtask

  // Retry until OKAY, so the crossing is shown to recover.
  task automatic recover(input logic [11:0] addr);
    logic error;
    int tries;
    tries = 0;
    error = 1'b1;
    while (error & (tries < 40)) begin
      checked_access(1'b0, addr, error);
      tries++;
    end
    if (error) begin
      fail($sformatf("no OKAY read of %h after reset", addr));
    end
  endtask

  // Resets change between edges, so the first edge that samples the reset
  // released is also the first edge that can sample an address phase.
  task automatic core_reset_pulse(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic fab_reset_pulse(input int cycles);
    @(negedge fab_clk);
    fab_rst_n = 1'b0;
    repeat (cycles) @(negedge fab_clk);
    fab_rst_n = 1'b1;
  endtask

  // TESTS
  logic        error;
  logic [31:0] rdata;
  logic        abandoned;
  logic        first_error;

  initial begin
    repeat (6) @(negedge fab_clk);
    fab_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (20) @(negedge fab_clk);

    // Reads and writes
    read_reg(REG_ID, ID_VALUE, 1'b1);
    read_reg(REG_LEVELS, 32'd3, 1'b1);
    read_reg(REG_WATCHDOG, 32'h0001_0000, 1'b1);
    read_reg(REG_FRAMES, 32'h1234, 1'b1);
    read_reg(REG_SOLVE_CYCLES, 32'h5_6789, 1'b1);
    write_reg(REG_WATCHDOG, 32'h000A_BCDE, 1'b0);
    read_reg(REG_WATCHDOG, 32'h000A_BCDE, 1'b1);
    write_reg(REG_CTRL, 32'h0000_0001, 1'b0);
    read_reg(REG_CTRL, 32'd1, 1'b1);
    write_reg(REG_LEVELS, 32'd2, 1'b0);
    read_reg(REG_LEVELS, 32'd2, 1'b1);
    for (int i = 0; i < 15; i++) begin
      write_reg(REG_COEF + 12'(4 * i), 32'h0000_7000 + 32'(i), 1'b0);
    end
    for (int i = 0; i < 15; i++) begin
      read_reg(REG_COEF + 12'(4 * i), 32'h0000_7000 + 32'(i), 1'b1);
    end
    if (coef[16*7 +: 16] != 16'h7007) begin
      fail("coefficient 7 not on the control output");
    end

    // Error responses
    write_reg(12'h030, 32'h000B_0001, 1'b1);
    write_reg(12'h07C, 32'h000B_0002, 1'b1);
    write_reg(12'hFFC, 32'h000B_0003, 1'b1);
    ahb(1'b0, 12'h004, 32'd0, 3'b001, error, rdata, abandoned);
    checks++;
    if (!error) begin
      fail("halfword read not refused");
    end
    ahb(1'b1, 12'h005, 32'h000B_0004, 3'b010, error, rdata, abandoned);
    checks++;
    if (!error) begin
      fail("misaligned write not refused");
    end
    ahb(1'b0, 12'h040, 32'd0, 3'b000, error, rdata, abandoned);
    checks++;
    if (!error) begin
      fail("byte read not refused");
    end
    write_reg(REG_LEVELS, 32'd0, 1'b1);
    read_reg(REG_LEVELS, 32'd2, 1'b1);
    solve_busy = 1'b1;
    write_reg(REG_LEVELS, 32'd1, 1'b1);
    write_reg(REG_COEF + 12'd8, 32'h0000_0123, 1'b1);
    write_reg(REG_BIST_CTRL, 32'd1, 1'b1);
    read_reg(REG_STATUS, 32'd1, 1'b0);
    solve_busy = 1'b0;
    read_reg(REG_LEVELS, 32'd2, 1'b1);
    read_reg(REG_COEF + 12'd8, 32'h0000_7002, 1'b1);
    links_idle = 1'b0;
    write_reg(REG_BIST_CTRL, 32'd1, 1'b1);
    links_idle = 1'b1;
    if (bist_starts != 0) begin
      fail("refused BIST start still pulsed");
    end
    write_reg(REG_BIST_CTRL, 32'd1, 1'b0);
    repeat (4) @(negedge fab_clk);
    if (bist_starts != 1) begin
      fail($sformatf("accepted BIST start pulsed %0d times", bist_starts));
    end

    // Sticky error bits
    @(negedge core_clk);
    framing_error = 1'b1;
    @(negedge core_clk);
    framing_error = 1'b0;
    @(negedge fab_clk);
    read_reg(REG_ERRORS, 32'h0000_0004, 1'b1);
    read_reg(REG_STATUS, 32'h0000_0030, 1'b1);
    write_reg(REG_ERRORS, 32'h0000_0004, 1'b0);
    read_reg(REG_ERRORS, 32'h0000_0000, 1'b1);

    // Core reset alone during a write and during a read, one cycle and held,
    // swept over the handshake, then an access in the first cycle after it.
    for (int length = 1; length <= 9; length += 8) begin
      for (int offset = 0; offset < 14; offset++) begin
        for (int kind = 0; kind < 2; kind++) begin
          fork
            checked_access(kind == 0, REG_WATCHDOG, error);
            begin
              repeat (offset) @(negedge core_clk);
              core_reset_pulse(length);
            end
          join
          wait (core_rst_n);
          @(negedge fab_clk);
          checked_access(kind == 1, REG_WATCHDOG, first_error);
          recover(REG_WATCHDOG);
        end
      end
    end

    // An access started while the core is held in reset gets ERROR.
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (20) @(negedge core_clk);
    @(negedge fab_clk);
    checked_access(1'b0, REG_ID, error);
    if (!error) begin
      fail("read during core reset not refused");
    end
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge fab_clk);
    recover(REG_ID);

    // One-cycle fab reset during a core access, swept over the handshake.
    // The master abandons the access and reads another register at once,
    // so an old acknowledge completing the new read would return ID.
    for (int offset = 0; offset < 14; offset++) begin
      for (int kind = 0; kind < 2; kind++) begin
        fork
          checked_access(kind == 0, (kind == 0) ? REG_WATCHDOG : REG_ID, error);
          begin
            repeat (offset) @(negedge fab_clk);
            fab_reset_pulse(1);
          end
        join
        checked_access(1'b0, REG_WATCHDOG, error);
        if (error) begin
          fail("first read after a fab reset refused");
        end
        checked_access(1'b1, REG_WATCHDOG, error);
        if (error) begin
          fail("write after a fab reset refused");
        end
      end
    end

    // Both resets together, then accesses in the first cycle after.
    fork
      core_reset_pulse(3);
      fab_reset_pulse(2);
    join
    @(negedge fab_clk);
    recover(REG_WATCHDOG);
    read_reg(REG_WATCHDOG, 32'h0001_0000, 1'b1);

    repeat (10) @(negedge fab_clk);
    $display("SUMMARY checks %0d errors %0d", checks, errors);
    if (errors == 0) begin
      $display("PASS msm_ahb_unit_tb");
    end else begin
      $display("FAIL msm_ahb_unit_tb");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL msm_ahb_unit_tb timeout");
    $finish;
  end

endmodule
