// Grid engine tile: six banks, the convolution lanes, the stream controller and the bank BIST.
module msm_tile (
  input  logic                                 core_clk,
  input  logic                                 core_rst_n,

  // PASS COMMAND
  input  logic                                 cmd_valid,
  input  logic [1:0]                           cmd_kind,
  input  logic [1:0]                           cmd_level,
  input  logic [1:0]                           cmd_axis,
  input  logic                                 cmd_acc,
  input  logic [3:0]                           cmd_nxw,
  input  logic [4:0]                           cmd_ny,
  input  logic [2:0]                           cmd_nz,
  input  logic [10:0]                          cmd_src,
  input  logic [10:0]                          cmd_dst,
  input  logic [10:0]                          cmd_ghost_lo,
  input  logic [10:0]                          cmd_ghost_hi,
  input  logic [1:0]                           cmd_ghost_stride,
  input  logic                                 cmd_abort,
  output logic                                 cmd_done_conv,
  output logic                                 cmd_done_stream,

  // STATION PORTS
  input  logic                                 wr0_valid,
  input  logic [10:0]                          wr0_addr,
  input  logic [63:0]                          wr0_data,
  input  logic                                 wr1_valid,
  input  logic [10:0]                          wr1_addr,
  input  logic [63:0]                          wr1_data,
  input  logic                                 rd0_valid,
  input  logic [10:0]                          rd0_addr,
  output logic [63:0]                          rd0_data,
  output logic                                 rd0_data_valid,
  input  logic                                 rd1_valid,
  input  logic [10:0]                          rd1_addr,
  output logic [63:0]                          rd1_data,
  output logic                                 rd1_data_valid,

  // COEFFICIENTS
  input  logic                                 cfg_valid,
  input  logic [3:0]                           cfg_addr,
  input  logic [15:0]                          cfg_data,

  // BIST
  input  logic                                 bist_start,
  output logic                                 bist_done,
  output logic                                 bist_fail_any,
  output logic [5:0]                           bist_fail_map,
  output logic [2:0]                           bist_fail_bank,
  output logic [7:0]                           bist_fail_addr,
  output logic [5:0]                           bist_fail_bit,

  // SCAN
  input  logic                                 scan_en,
  input  logic [msm_pkg::TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [msm_pkg::TILE_SCAN_CHAINS-1:0] scan_out
);

  logic clk;

  assign clk = core_clk;

  // Chains are stitched after synthesis.
  assign scan_out = '0;

  // RESET
  logic rst_n;

  always_ff @(posedge clk) begin
    rst_n <= core_rst_n;
  end

  // INPUT REGISTERS
  // Station ports load the bank registers directly. Port 1 writes are also held
  // here for one cycle, for the stream.
  logic        cmd_valid_q;
  logic        cmd_abort_q;
  logic [1:0]  cmd_kind_q;
  logic [1:0]  cmd_level_q;
  logic [1:0]  cmd_axis_q;
  logic        cmd_acc_q;
  logic [3:0]  cmd_nxw_q;
  logic [4:0]  cmd_ny_q;
  logic [2:0]  cmd_nz_q;
  logic [10:0] cmd_src_q;
  logic [10:0] cmd_dst_q;
  logic [10:0] cmd_ghost_lo_q;
  logic [10:0] cmd_ghost_hi_q;
  logic [1:0]  cmd_ghost_stride_q;
  logic        wr1_valid_q;
  logic [63:0] wr1_data_q;
  logic        cfg_valid_q;
  logic [3:0]  cfg_addr_q;
  logic [15:0] cfg_data_q;
  logic        bist_start_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid_q <= 1'b0;
      cmd_abort_q <= 1'b0;
      wr1_valid_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      cmd_valid_q <= cmd_valid;
      cmd_abort_q <= cmd_abort;
      wr1_valid_q <= wr1_valid;
      cfg_valid_q <= cfg_valid;
      bist_start_q <= bist_start;
    end
  end

  always_ff @(posedge clk) begin
    cmd_kind_q <= cmd_kind;
    cmd_level_q <= cmd_level;
    cmd_axis_q <= cmd_axis;
    cmd_acc_q <= cmd_acc;
    cmd_nxw_q <= cmd_nxw;
    cmd_ny_q <= cmd_ny;
    cmd_nz_q <= cmd_nz;
    cmd_src_q <= cmd_src;
    cmd_dst_q <= cmd_dst;
    cmd_ghost_lo_q <= cmd_ghost_lo;
    cmd_ghost_hi_q <= cmd_ghost_hi;
    cmd_ghost_stride_q <= cmd_ghost_stride;
    wr1_data_q <= wr1_data;
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
  end

  // COEFFICIENTS
  logic [14:0][15:0] coef;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef <= '0;
    end else if (cfg_valid_q && cfg_addr_q != 4'd15) begin
      coef[cfg_addr_q] <= cfg_data_q;
    end
  end

  // PASS START
  logic conv_start;
  logic stream_start;

  assign conv_start = cmd_valid_q && (cmd_kind_q == msm_pkg::PASS_CONV);
  assign stream_start = cmd_valid_q && (cmd_kind_q != msm_pkg::PASS_CONV);

  // CONVOLUTION
  logic        conv_read_a_valid;
  logic [10:0] conv_read_a_addr;
  logic [63:0] conv_read_a_data;
  logic        conv_read_b_valid;
  logic [10:0] conv_read_b_addr;
  logic [63:0] conv_read_b_data;
  logic        conv_write_valid;
  logic [10:0] conv_write_addr;
  logic [63:0] conv_write_data;

  msm_tile_conv u_conv (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (conv_start),
    .abort        (cmd_abort_q),
    .axis         (cmd_axis_q),
    .accumulate   (cmd_acc_q),
    .level        (cmd_level_q),
    .nxw          (cmd_nxw_q),
    .ny           (cmd_ny_q),
    .nz           (cmd_nz_q),
    .src          (cmd_src_q),
    .dst          (cmd_dst_q),
    .ghost_lo     (cmd_ghost_lo_q),
    .ghost_hi     (cmd_ghost_hi_q),
    .ghost_stride (cmd_ghost_stride_q),
    .coef         (coef),
    .read_a_valid (conv_read_a_valid),
    .read_a_addr  (conv_read_a_addr),
    .read_a_data  (conv_read_a_data),
    .read_b_valid (conv_read_b_valid),
    .read_b_addr  (conv_read_b_addr),
    .read_b_data  (conv_read_b_data),
    .write_valid  (conv_write_valid),
    .write_addr   (conv_write_addr),
    .write_data   (conv_write_data),
    .done         (cmd_done_conv)
  );

  // RESTRICTION AND PROLONGATION STREAM
  // Result words on port 1 reach their bank one cycle late, from the held port
  // registers, so that the stream steers its reads around them from registers.
  logic        stream_read_valid;
  logic [10:0] stream_read_addr;
  logic        stream_read_blocked;
  logic [10:0] stream_write_addr;
  logic        stream_active;

  msm_tile_stream u_stream (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (stream_start),
    .abort        (cmd_abort_q),
    .kind         (cmd_kind_q),
    .axis         (cmd_axis_q),
    .nxw          (cmd_nxw_q),
    .ny           (cmd_ny_q),
    .nz           (cmd_nz_q),
    .src          (cmd_src_q),
    .dst          (cmd_dst_q),
    .ghost_lo     (cmd_ghost_lo_q),
    .ghost_hi     (cmd_ghost_hi_q),
    .ghost_stride (cmd_ghost_stride_q),
    .read_valid   (stream_read_valid),
    .read_addr    (stream_read_addr),
    .read_blocked (stream_read_blocked),
    .write_valid  (wr1_valid_q),
    .write_addr   (stream_write_addr),
    .active       (stream_active),
    .done         (cmd_done_stream)
  );

  // BANKS
  logic              bist_enable;
  logic              bist_active;
  logic              bist_ce;
  logic              bist_we;
  logic [7:0]        bist_addr;
  logic [63:0]       bist_wdata;
  logic [5:0][63:0]  bank_rdata;

  msm_tile_access u_access (
    .clk                 (clk),
    .rst_n               (rst_n),
    .wr0_valid           (wr0_valid),
    .wr0_addr            (wr0_addr),
    .wr0_data            (wr0_data),
    .wr1_valid           (wr1_valid),
    .wr1_addr            (wr1_addr),
    .wr1_data            (wr1_data),
    .rd0_valid           (rd0_valid),
    .rd0_addr            (rd0_addr),
    .rd1_valid           (rd1_valid),
    .rd1_addr            (rd1_addr),
    .rd0_data            (rd0_data),
    .rd0_data_valid      (rd0_data_valid),
    .rd1_data            (rd1_data),
    .rd1_data_valid      (rd1_data_valid),
    .stream_active       (stream_active),
    .stream_write_valid  (wr1_valid_q),
    .stream_write_addr   (stream_write_addr),
    .stream_write_data   (wr1_data_q),
    .stream_read_valid   (stream_read_valid),
    .stream_read_addr    (stream_read_addr),
    .stream_read_blocked (stream_read_blocked),
    .conv_read_a_valid   (conv_read_a_valid),
    .conv_read_a_addr    (conv_read_a_addr),
    .conv_read_b_valid   (conv_read_b_valid),
    .conv_read_b_addr    (conv_read_b_addr),
    .conv_write_valid    (conv_write_valid),
    .conv_write_addr     (conv_write_addr),
    .conv_write_data     (conv_write_data),
    .conv_read_a_data    (conv_read_a_data),
    .conv_read_b_data    (conv_read_b_data),
    .bist_engine_enable  (bist_enable),
    .bist_engine_active  (bist_active),
    .bist_ce             (bist_ce),
    .bist_we             (bist_we),
    .bist_addr           (bist_addr),
    .bist_wdata          (bist_wdata),
    .bank_rdata          (bank_rdata)
  );

  // BIST
  msm_bist_engine #(
    .NBANKS (msm_pkg::BANKS)
  ) u_bist (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (bist_start_q),
    .engine_enable (bist_enable),
    .bist_active   (bist_active),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .rdata         (bank_rdata),
    .done          (bist_done),
    .fail_any      (bist_fail_any),
    .fail_map      (bist_fail_map),
    .fail_bank     (bist_fail_bank),
    .fail_addr     (bist_fail_addr),
    .fail_bit      (bist_fail_bit)
  );

endmodule
