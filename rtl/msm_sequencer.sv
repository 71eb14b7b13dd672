// Solve sequencer that walks the program ROM phase by phase.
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
  output logic                armed,          // first phase loaded for the current level count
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
  input  logic [11:0]         load_words_done,
  input  logic                in_last_beat,   // last charge beat taken at the pins
  input  logic                out_first_beat, // first potential beat valid at the pins
  input  logic                unload_last,
  output logic                copy_load,
  output copy_desc_t          copy_desc,
  output logic                copy_unload,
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

  // The ROM is walked one entry a cycle. Copies are loaded into the station and passes sent to
  // the tiles as they are read, and the END_PHASE entry starts the copies. While a solve is not
  // running, the copies of the first phase are loaded ahead, so that the solve can start them in
  // the cycle its first beat arrives.
  typedef enum logic [2:0] {
    S_CLEAR = 3'd0,                         // after reset or abort, before the preload
    S_PRELOAD = 3'd1,                       // loading the first phase's copies
    S_READY = 3'd2,                         // first phase loaded, waiting for a frame
    S_WALK = 3'd3,                          // reading a phase
    S_RUN = 3'd4,                           // phase running, next entry waiting
    S_FINAL = 3'd5                          // waiting for the last phase to end
  } state_e;

  state_e     state;
  logic [1:0] level_count;
  logic       failed;
  logic       start_pending;
  logic       solving;
  logic       unloaded;                     // last potential beat taken
  logic       draining;                     // solve over, potential beats still waiting

  // The engine stays busy until the consumer has taken the last potential beat, so register
  // writes, BIST and the next solve wait for the output FIFO to drain.
  assign busy = solving || draining;

  // SOLVE START
  // The station announces a waiting frame once. If BIST is starting or running at that moment,
  // or the first phase is still being loaded, the start is kept until both are done, because the
  // head beat stays in the input until the load takes it.
  assign solve_start = (state == S_READY) && (levels == level_count) && (frame_start || start_pending) &&
                       run && !bist_active && !draining;
  assign failed = solving && (link_error || framing_error);

  // The input takes a frame's first beat only once the first phase is loaded, so that the load
  // copy drains the input skid from that beat on and ready never drops inside the frame.
  assign armed = (state == S_READY) && (levels == level_count) && !draining;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
    end else begin
      start_pending <= (start_pending || (!solving && frame_start)) && !solve_start;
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
      cfg_valid <= cfg_busy && !failed;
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
  // The entry register loads the ROM word at prog_addr every cycle, and prog_addr runs one entry
  // ahead of it. When an entry has to wait, prog_addr steps back to it, so that the entry comes
  // round again every other cycle rather than being held in a register with an enable.
  prog_entry_t entry;
  pass_desc_t  entry_pass;
  phase_end_t  entry_end_fields;
  logic        entry_valid;
  logic        entry_live;
  logic        entry_copy;
  logic        entry_pass_live;
  logic        entry_end;
  logic        entry_conv;
  logic        entry_acc;
  logic        consume;
  logic        jump;                       // back to the first entry

  assign entry_pass = pass_desc_t'(entry.payload[$bits(pass_desc_t)-1:0]);
  assign entry_end_fields = phase_end_t'(entry.payload[$bits(phase_end_t)-1:0]);
  assign entry_live = entry_valid && (entry.min_levels <= level_count);
  assign entry_copy = entry_live && (entry.kind == ENTRY_COPY);
  assign entry_pass_live = entry_live && (entry.kind == ENTRY_PASS);
  assign entry_end = entry_live && ((entry.kind == ENTRY_END_PHASE) || (entry.kind == ENTRY_END_PROGRAM));
  assign entry_conv = (entry_pass.cmd.kind == PASS_CONV);

  always_comb begin
    case (entry_pass.acc_mode)
      2'd1: entry_acc = 1'b1;
      2'd2: entry_acc = (level_count >= 2'd2);
      2'd3: entry_acc = (level_count == 2'd3);
      default: entry_acc = 1'b0;
    endcase
  end

  assign copy_desc = copy_desc_t'(entry.payload);

  always_ff @(posedge clk) begin
    entry <= prog_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      prog_addr <= '0;
    end else if (jump) begin
      entry_valid <= 1'b0;
      prog_addr <= '0;
    end else if (consume || !entry_valid) begin
      entry_valid <= 1'b1;
      prog_addr <= prog_addr + 10'd1;
    end else begin
      entry_valid <= 1'b0;
      prog_addr <= prog_addr - 10'd1;
    end
  end

  // PHASE END
  // A phase ends once its copies and passes are done and the background load has written the
  // words the next phase needs. Once its copies are done and the load is far enough, the copies
  // of the next phase may already be loaded, since they start only with the next phase_go.
  logic [11:0] load_words;
  logic        load_ok;
  logic        copies_over;
  logic [3:0]  conv_pending;
  logic [3:0]  stream_pending;
  logic        phase_done;
  logic        first_phase;

  assign load_ok = (load_words_done >= load_words);
  assign phase_done = ((state == S_RUN) || (state == S_FINAL)) && (copies_over || copies_done) && load_ok &&
                      (conv_pending == 4'd0) && (stream_pending == 4'd0);

  // STEPPING
  logic walking;
  logic early;
  logic load_now;
  logic issue_now;
  logic end_now;

  assign walking = (state == S_WALK) || ((state == S_RUN) && phase_done);
  assign early = (state == S_RUN) && !phase_done && (copies_over || copies_done) && load_ok;
  assign load_now = entry_copy && (((state == S_PRELOAD) || walking) ? !first_phase : early);
  assign issue_now = walking && entry_pass_live && !(entry_conv && cfg_busy);
  assign end_now = walking && entry_end;

  always_comb begin
    consume = 1'b0;
    if (state == S_PRELOAD || walking) begin
      consume = entry_valid && !(entry_pass_live && entry_conv && cfg_busy && state != S_PRELOAD);
    end else if (state == S_RUN) begin
      consume = (entry_valid && !entry_live) || load_now;
    end
  end

  assign copy_load = load_now && !failed;
  assign copy_unload = (state == S_READY) && (levels != level_count);
  assign phase_go = ((state == S_READY) && solve_start) || (end_now && !first_phase && !failed);

  assign jump = failed || (state == S_CLEAR) || ((state == S_PRELOAD) && entry_end) || copy_unload ||
                ((state == S_FINAL) && phase_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_CLEAR;
      level_count <= 2'd3;
      solving <= 1'b0;
      first_phase <= 1'b0;
      copies_over <= 1'b0;
      load_words <= '0;
    end else if (failed) begin
      state <= S_CLEAR;
      solving <= 1'b0;
    end else begin
      case (state)
        S_CLEAR: begin
          state <= S_PRELOAD;
          level_count <= levels;
          first_phase <= 1'b0;
        end

        S_PRELOAD: begin
          if (entry_end) begin
            state <= S_READY;
          end
        end

        S_READY: begin
          if (copy_unload) begin
            state <= S_CLEAR;
          end else if (solve_start) begin
            state <= S_WALK;
            solving <= 1'b1;
            first_phase <= 1'b1;
            copies_over <= 1'b0;
            load_words <= '0;
          end
        end

        S_FINAL: begin
          if (phase_done) begin
            state <= S_CLEAR;
            solving <= 1'b0;
          end
        end

        default: begin
          if (state == S_RUN && copies_done) begin
            copies_over <= 1'b1;
          end
          if (end_now) begin
            state <= state_e'((entry.kind == ENTRY_END_PROGRAM) ? S_FINAL : S_RUN);
            first_phase <= 1'b0;
            copies_over <= 1'b0;
            load_words <= entry_end_fields.load_words;
          end else if (walking) begin
            state <= S_WALK;
          end
        end
      endcase
    end
  end

  assign solve_active = solving;

  // UNLOAD DRAIN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unloaded <= 1'b0;
      draining <= 1'b0;
    end else begin
      if (solve_start) begin
        unloaded <= 1'b0;
      end else if (unload_last) begin
        unloaded <= 1'b1;
      end
      if (unload_last) begin
        draining <= 1'b0;
      end else if ((state == S_FINAL) && phase_done && !failed && !unloaded) begin
        draining <= 1'b1;
      end
    end
  end

  // STATION AND TILE COMMANDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= '0;
      pipe_cmd_valid <= '0;
      copy_abort <= 1'b0;
      cmd_abort <= 1'b0;
    end else begin
      cmd_valid <= (issue_now && !failed) ? entry_pass.tile_mask : 4'd0;
      pipe_cmd_valid <= (issue_now && !failed && !entry_conv) ? entry_pass.tile_mask : 4'd0;
      copy_abort <= failed;
      cmd_abort <= failed;
    end
  end

  pass_cmd_t issue_cmd;

  always_comb begin
    issue_cmd = entry_pass.cmd;
    issue_cmd.acc = entry_acc;
  end

  // The command register holds the complement, because the library flops have an inverted
  // output only and the command goes straight to the tile pins.
  pass_cmd_t cmd_n;

  always_ff @(posedge clk) begin
    cmd_n <= pass_cmd_t'(~issue_cmd);
  end

  assign cmd = pass_cmd_t'(~cmd_n);
  assign pipe_cmd = cmd;

  // A tile runs at most one pass of each kind, so one pending bit per tile and kind is enough.
  always_ff @(posedge clk) begin
    if (!rst_n || failed || !solving) begin
      conv_pending <= '0;
      stream_pending <= '0;
    end else begin
      conv_pending <= (conv_pending & ~cmd_done_conv) | ((issue_now && entry_conv) ? entry_pass.tile_mask : 4'd0);
      stream_pending <= (stream_pending & ~cmd_done_stream) |
                        ((issue_now && !entry_conv) ? entry_pass.tile_mask : 4'd0);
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

  // The frame count follows the consumer's ready a cycle late, which keeps the input budget of
  // grid_out_ready off the counter's carry chain.
  logic unload_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unload_last_q <= 1'b0;
      frames <= '0;
    end else begin
      unload_last_q <= unload_last;
      if (unload_last_q) begin
        frames <= frames + 16'd1;
      end
    end
  end

endmodule
