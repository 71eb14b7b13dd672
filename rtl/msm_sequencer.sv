// Solve sequencer that steps the program ROM phase by phase.
module msm_sequencer
  import msm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,        // registered core reset

  // Registers
  input  logic                run,
  input  logic [1:0]          levels,
  input  logic [239:0]        coef,         // 15 x 16 bits, index 5*level+tap
  input  logic                bist_active,  // BIST starting or running
  output logic                solve_start,
  output logic                busy,
  output logic [15:0]         frames,
  output logic [19:0]         solve_cycles,

  // Program ROM
  output logic [9:0]          prog_addr,
  input  prog_entry_t         prog_entry,

  // Station
  input  logic                frame_start,
  input  logic                framing_error,
  input  logic                link_error,
  input  logic                copies_done,
  input  logic                in_last_beat,   // last charge beat taken at the pins
  input  logic                out_first_beat, // first potential beat valid at the pins
  input  logic                unload_last,
  output logic                copy_load,
  output copy_desc_t          copy_desc,
  output logic                phase_go,
  output logic                copy_abort,
  output logic [3:0]          pipe_cmd_valid,
  output pass_cmd_t           pipe_cmd,
  output logic                solve_active,

  // Tiles
  output logic [3:0]          cmd_valid,
  output pass_cmd_t           cmd,
  output logic                cmd_abort,
  input  logic [3:0]          cmd_done_conv,
  input  logic [3:0]          cmd_done_stream,
  output logic                cfg_valid,
  output logic [3:0]          cfg_addr,
  output logic [15:0]         cfg_data
);

  localparam int PASS_SLOTS = 8;            // pass entries per phase
  localparam int COPY_SLOTS = 12;           // copy entries per phase
  localparam int SETTLE_CYCLES = 2;         // after issue, before the phase can end

  // The next phase is scanned while the current one runs. Its copies are
  // loaded into the station only once the current phase has ended, because
  // the station takes new copies only then.
  typedef enum logic [2:0] {
    S_IDLE = 3'd0,
    S_SCAN = 3'd1,                          // reading the next phase from the ROM
    S_LOAD = 3'd2,                          // loading its copies into the station
    S_ISSUE = 3'd3,                         // phase go and pass issue
    S_FINAL = 3'd4                          // waiting for the last phase to end
  } state_e;

  typedef struct packed {
    logic [3:0] tile_mask;
    pass_cmd_t  cmd;
  } slot_t;

  state_e     state;
  logic [1:0] level_count;
  logic       failed;

  // SOLVE START
  // The station announces a waiting frame once. If BIST is starting or
  // running at that moment, the start is kept until BIST has finished,
  // because the head beat stays in the input until the load takes it.
  logic start_pending;

  assign solve_start = (state == S_IDLE) & (frame_start | start_pending) & run & !bist_active;
  assign failed = (state != S_IDLE) & (link_error | framing_error);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
    end else begin
      start_pending <= (start_pending | ((state == S_IDLE) & frame_start)) & !solve_start;
    end
  end

  // COEFFICIENT LOAD
  logic       cfg_busy;
  logic [3:0] cfg_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_busy <= 1'b0;
      cfg_index <= '0;
      cfg_valid <= 1'b0;
      cfg_addr <= '0;
      cfg_data <= '0;
    end else begin
      cfg_valid <= cfg_busy & !failed;
      cfg_addr <= cfg_index;
      cfg_data <= coef[16*cfg_index +: 16];
      if (solve_start) begin
        cfg_busy <= 1'b1;
        cfg_index <= '0;
      end else if (failed) begin
        cfg_busy <= 1'b0;
      end else if (cfg_busy) begin
        cfg_index <= cfg_index + 4'd1;
        if (cfg_index == 4'd14) begin
          cfg_busy <= 1'b0;
        end
      end
    end
  end

  // ROM ENTRY
  // The ROM output is registered every cycle, so the entry register always
  // holds the word at the address of the cycle before. It also serves as
  // the copy descriptor while copies are loaded.
  prog_entry_t entry;
  pass_desc_t  entry_pass;
  logic        entry_valid;
  logic [9:0]  entry_addr;
  logic        entry_live;
  logic        entry_copy;
  logic        entry_pass_live;
  logic        entry_end;
  logic        entry_acc;

  always_ff @(posedge clk) begin
    entry <= prog_entry;
    entry_addr <= prog_addr;
  end

  assign entry_pass = pass_desc_t'(entry.payload[$bits(pass_desc_t)-1:0]);
  assign entry_live = entry_valid & (entry.min_levels <= level_count);
  assign entry_copy = entry_live & (entry.kind == ENTRY_COPY);
  assign entry_pass_live = entry_live & (entry.kind == ENTRY_PASS);
  assign entry_end = entry_live & ((entry.kind == ENTRY_END_PHASE) | (entry.kind == ENTRY_END_PROGRAM));

  always_comb begin
    case (entry_pass.acc_mode)
      2'd1: entry_acc = 1'b1;
      2'd2: entry_acc = (level_count >= 2'd2);
      2'd3: entry_acc = (level_count == 2'd3);
      default: entry_acc = 1'b0;
    endcase
  end

  assign copy_desc = copy_desc_t'(entry.payload);

  // SCANNED PHASE
  // Copies are kept as ROM addresses and read again when they are loaded.
  logic [9:0] copy_addr [COPY_SLOTS];
  logic [3:0] copy_count;
  logic [3:0] load_index;
  slot_t      slot [PASS_SLOTS];
  slot_t      entry_slot;
  logic [3:0] slot_count;
  logic [3:0] issue_index;
  logic       phase_conv;
  logic       phase_last;
  logic [9:0] next_addr;
  logic       scan;

  assign scan = (state == S_SCAN) & !failed;

  always_comb begin
    entry_slot.tile_mask = entry_pass.tile_mask;
    entry_slot.cmd = entry_pass.cmd;
    entry_slot.cmd.acc = entry_acc;
  end

  always_ff @(posedge clk) begin
    if (scan & entry_copy & (copy_count < 4'(COPY_SLOTS))) begin
      copy_addr[copy_count] <= entry_addr;
    end
    if (scan & entry_pass_live & (slot_count < 4'(PASS_SLOTS))) begin
      slot[slot_count[2:0]] <= entry_slot;
    end
    if (scan & entry_end) begin
      next_addr <= entry_addr + 10'd1;
      phase_last <= (entry.kind == ENTRY_END_PROGRAM);
    end
  end

  // CURRENT PHASE
  // A tile runs at most one pass of each kind, so one pending bit per tile
  // and kind is enough.
  logic       phase_active;
  logic [1:0] settle;
  logic [3:0] conv_pending;
  logic [3:0] stream_pending;
  logic       phase_done;
  logic       phase_clear;

  assign phase_done = phase_active & (settle == 2'(SETTLE_CYCLES)) & copies_done
                    & (conv_pending == 4'd0) & (stream_pending == 4'd0);
  assign phase_clear = !phase_active | phase_done;

  // STEPPING
  logic       loading;
  logic       load_more;
  logic       issue_now;
  logic       issue_pass;
  logic       issue_end;
  slot_t      issue_slot;

  assign loading = (state == S_LOAD) & phase_clear & !failed;
  assign load_more = loading & (load_index < copy_count);
  assign issue_slot = slot[issue_index[2:0]];

  // Only a convolution needs the coefficients, so the load phases at the
  // start of a solve do not wait for the coefficient load.
  assign issue_now = (state == S_ISSUE) & !(cfg_busy & phase_conv) & !failed;
  assign issue_pass = issue_now & (issue_index < slot_count);
  assign issue_end = issue_now & (issue_index + 4'd1 >= slot_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      level_count <= 2'd3;
      entry_valid <= 1'b0;
      prog_addr <= '0;
      copy_count <= '0;
      load_index <= '0;
      slot_count <= '0;
      issue_index <= '0;
      phase_conv <= 1'b0;
    end else if (failed) begin
      state <= S_IDLE;
      entry_valid <= 1'b0;
      prog_addr <= '0;
    end else begin
      case (state)
        S_SCAN: begin
          if (entry_copy & (copy_count < 4'(COPY_SLOTS))) begin
            copy_count <= copy_count + 4'd1;
          end
          if (entry_pass_live & (slot_count < 4'(PASS_SLOTS))) begin
            slot_count <= slot_count + 4'd1;
            if (entry_pass.cmd.kind == PASS_CONV) begin
              phase_conv <= 1'b1;
            end
          end
          if (entry_end) begin
            state <= S_LOAD;
            entry_valid <= 1'b0;
            load_index <= '0;
            prog_addr <= (copy_count != 4'd0) ? copy_addr[0] : entry_addr + 10'd1;
          end else begin
            entry_valid <= 1'b1;
            prog_addr <= prog_addr + 10'd1;
          end
        end

        // The address runs one copy ahead of the entry register, so a copy
        // is loaded every cycle once the current phase has ended.
        S_LOAD: begin
          if (load_more) begin
            load_index <= load_index + 4'd1;
          end
          if (load_more & (load_index + 4'd1 < copy_count)) begin
            prog_addr <= copy_addr[load_index + 4'd1];
          end else if (loading) begin
            state <= S_ISSUE;
            issue_index <= '0;
            prog_addr <= next_addr;
          end
        end

        S_ISSUE: begin
          if (issue_now) begin
            issue_index <= issue_index + 4'd1;
          end
          if (issue_end) begin
            copy_count <= '0;
            slot_count <= '0;
            phase_conv <= 1'b0;
            if (phase_last) begin
              state <= S_FINAL;
            end else begin
              state <= S_SCAN;
              entry_valid <= 1'b1;
              prog_addr <= prog_addr + 10'd1;
            end
          end
        end

        S_FINAL: begin
          if (phase_done) begin
            state <= S_IDLE;
            prog_addr <= '0;
          end
        end

        default: begin
          prog_addr <= '0;
          if (solve_start) begin
            state <= S_SCAN;
            level_count <= levels;
            entry_valid <= 1'b1;
            prog_addr <= 10'd1;
            copy_count <= '0;
            slot_count <= '0;
            phase_conv <= 1'b0;
          end
        end
      endcase
    end
  end

  assign busy = (state != S_IDLE);
  assign solve_active = busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_active <= 1'b0;
      settle <= '0;
    end else if (failed | (state == S_IDLE)) begin
      phase_active <= 1'b0;
    end else if (issue_end) begin
      phase_active <= 1'b1;
      settle <= '0;
    end else if (phase_done) begin
      phase_active <= 1'b0;
    end else if (settle != 2'(SETTLE_CYCLES)) begin
      settle <= settle + 2'd1;
    end
  end

  // STATION AND TILE COMMANDS
  // Each slot goes out in its own cycle, so a conv and a stream pass for one
  // tile never meet on its command port. Copies start with the first slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_load <= 1'b0;
      phase_go <= 1'b0;
      cmd_valid <= '0;
      pipe_cmd_valid <= '0;
      copy_abort <= 1'b0;
      cmd_abort <= 1'b0;
    end else begin
      copy_load <= load_more;
      phase_go <= issue_now & (issue_index == 4'd0);
      cmd_valid <= issue_pass ? issue_slot.tile_mask : 4'd0;
      pipe_cmd_valid <= (issue_pass & (issue_slot.cmd.kind != PASS_CONV)) ? issue_slot.tile_mask : 4'd0;
      copy_abort <= failed;
      cmd_abort <= failed;
    end
  end

  always_ff @(posedge clk) begin
    cmd <= issue_slot.cmd;
  end

  assign pipe_cmd = cmd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      conv_pending <= '0;
      stream_pending <= '0;
    end else if (failed | (state == S_IDLE)) begin
      conv_pending <= '0;
      stream_pending <= '0;
    end else begin
      conv_pending <= (conv_pending & ~cmd_done_conv)
                    | ((issue_pass & (issue_slot.cmd.kind == PASS_CONV)) ? issue_slot.tile_mask : 4'd0);
      stream_pending <= (stream_pending & ~cmd_done_stream)
                      | ((issue_pass & (issue_slot.cmd.kind != PASS_CONV)) ? issue_slot.tile_mask : 4'd0);
    end
  end

  // SOLVE FIGURES
  // Both pin events are registered first, which delays start and stop alike.
  logic        in_last_q;
  logic        out_first_q;
  logic        counting;
  logic [19:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_last_q <= 1'b0;
      out_first_q <= 1'b0;
    end else begin
      in_last_q <= in_last_beat;
      out_first_q <= out_first_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counting <= 1'b0;
      count <= '0;
      solve_cycles <= '0;
    end else if (failed) begin
      counting <= 1'b0;
    end else if (in_last_q) begin
      counting <= 1'b1;
      count <= '0;
    end else if (counting) begin
      count <= count + 20'd1;
      if (out_first_q) begin
        counting <= 1'b0;
        solve_cycles <= count + 20'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames <= '0;
    end else if (unload_last) begin
      frames <= frames + 16'd1;
    end
  end

endmodule
