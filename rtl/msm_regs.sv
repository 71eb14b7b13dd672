// Core-domain register file behind the AHB crossing.
module msm_regs (
  input  logic         clk,
  input  logic         rst_n,               // registered core reset

  // Access from the crossing
  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [9:0]   reg_addr,            // word index
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_error,

  // Control
  output logic         run,
  output logic [1:0]   levels,
  output logic [239:0] coef,                // 15 x 16 bits, index 5*level+tap
  output logic [19:0]  watchdog,
  output logic         bist_start,

  // Sequencer and station status
  input  logic         solve_busy,
  input  logic         solve_start,         // solve starts this cycle
  input  logic         streams_idle,
  input  logic         links_idle,
  input  logic         in_sync,
  input  logic [15:0]  frames,
  input  logic [19:0]  solve_cycles,

  // Error events
  input  logic         link_error,
  input  logic [1:0]   link_error_kind,
  input  logic [2:0]   link_error_link,
  input  logic         framing_error,

  // BIST status
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic         bist_pass,
  input  logic [25:0]  bist_fail_map,
  input  logic [31:0]  bist_first_fail,
  input  logic [15:0]  bist_cycles
);

  import msm_pkg::*;

  localparam logic [11:0] COEF_LAST = REG_COEF + 12'd56;

  // ADDRESS DECODE
  logic [11:0] offset;
  logic        hit_id;
  logic        hit_ctrl;
  logic        hit_status;
  logic        hit_levels;
  logic        hit_watchdog;
  logic        hit_errors;
  logic        hit_frames;
  logic        hit_solve_cycles;
  logic        hit_bist_ctrl;
  logic        hit_bist_fail_map;
  logic        hit_bist_first_fail;
  logic        hit_bist_cycles;
  logic        hit_coef;
  logic        mapped;
  logic [3:0]  coef_index;

  assign offset = {reg_addr, 2'b00};
  assign hit_id = (offset == REG_ID);
  assign hit_ctrl = (offset == REG_CTRL);
  assign hit_status = (offset == REG_STATUS);
  assign hit_levels = (offset == REG_LEVELS);
  assign hit_watchdog = (offset == REG_WATCHDOG);
  assign hit_errors = (offset == REG_ERRORS);
  assign hit_frames = (offset == REG_FRAMES);
  assign hit_solve_cycles = (offset == REG_SOLVE_CYCLES);
  assign hit_bist_ctrl = (offset == REG_BIST_CTRL);
  assign hit_bist_fail_map = (offset == REG_BIST_FAIL_MAP);
  assign hit_bist_first_fail = (offset == REG_BIST_FIRST_FAIL);
  assign hit_bist_cycles = (offset == REG_BIST_CYCLES);
  assign hit_coef = (offset >= REG_COEF) & (offset <= COEF_LAST);
  assign coef_index = reg_addr[3:0] - REG_COEF[5:2];

  assign mapped = hit_id | hit_ctrl | hit_status | hit_levels | hit_watchdog | hit_errors
                | hit_frames | hit_solve_cycles | hit_bist_ctrl | hit_bist_fail_map
                | hit_bist_first_fail | hit_bist_cycles | hit_coef;

  // WRITE CHECKS
  logic write;
  logic busy;
  logic unused;
  logic bist_allowed;
  logic refuse_levels;
  logic refuse_coef;
  logic refuse_bist;

  // A write that meets the solve start is refused like one during the solve,
  // because the start has already taken the level count and coefficients.
  assign write = reg_valid & reg_write;
  assign unused = ^reg_wdata[31:20];
  assign busy = solve_busy | solve_start;
  assign bist_allowed = !busy & streams_idle & links_idle & !bist_busy;
  assign refuse_levels = hit_levels & (busy | (reg_wdata[1:0] == 2'd0));
  assign refuse_coef = hit_coef & busy;
  assign refuse_bist = hit_bist_ctrl & reg_wdata[0] & !bist_allowed;

  assign reg_error = !mapped | (reg_write & (refuse_levels | refuse_coef | refuse_bist));

  // CONTROL REGISTERS
  logic [14:0][15:0] coef_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      levels <= 2'd3;
      watchdog <= 20'h10000;
    end else if (write) begin
      if (hit_ctrl) begin
        run <= reg_wdata[0];
      end
      if (hit_levels & !refuse_levels) begin
        levels <= reg_wdata[1:0];
      end
      if (hit_watchdog) begin
        watchdog <= reg_wdata[19:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 15; i++) begin
        coef_word[i] <= '0;
      end
    end else if (write & hit_coef & !busy) begin
      coef_word[coef_index] <= reg_wdata[15:0];
    end
  end

  always_comb begin
    for (int i = 0; i < 15; i++) begin
      coef[16*i +: 16] = coef_word[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= write & hit_bist_ctrl & reg_wdata[0] & bist_allowed;
    end
  end

  // ERRORS
  // A new event wins over a clear in the same cycle. The link field keeps
  // the link of the first link error since both link bits were last clear.
  logic [2:0] error_bits;
  logic [2:0] error_link;
  logic [2:0] error_set;
  logic [2:0] error_clear;

  assign error_set[0] = link_error & (link_error_kind == 2'd1);
  assign error_set[1] = link_error & (link_error_kind == 2'd2);
  assign error_set[2] = framing_error;
  assign error_clear = (write & hit_errors) ? reg_wdata[2:0] : 3'b000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_bits <= '0;
      error_link <= '0;
    end else begin
      error_bits <= (error_bits & ~error_clear) | error_set;
      if (link_error & (error_bits[1:0] == 2'b00)) begin
        error_link <= link_error_link;
      end
    end
  end

  // READ DATA
  logic [31:0] status_word;

  assign status_word = {26'd0, in_sync, (error_bits != 3'b000), bist_pass, bist_done, bist_busy, solve_busy};

  always_comb begin
    reg_rdata = '0;
    case (1'b1)
      hit_id: reg_rdata = ID_VALUE;
      hit_ctrl: reg_rdata[0] = run;
      hit_status: reg_rdata = status_word;
      hit_levels: reg_rdata[1:0] = levels;
      hit_watchdog: reg_rdata[19:0] = watchdog;
      hit_errors: reg_rdata[10:0] = {error_link, 5'd0, error_bits};
      hit_frames: reg_rdata[15:0] = frames;
      hit_solve_cycles: reg_rdata[19:0] = solve_cycles;
      hit_bist_fail_map: reg_rdata[25:0] = bist_fail_map;
      hit_bist_first_fail: reg_rdata = bist_first_fail;
      hit_bist_cycles: reg_rdata[15:0] = bist_cycles;
      hit_coef: reg_rdata[15:0] = coef_word[coef_index];
      default: reg_rdata = '0;
    endcase
  end

endmodule
