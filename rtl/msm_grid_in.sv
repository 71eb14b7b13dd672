// Charge stream input with a two-entry skid, frame check and resynchronisation on grid_in_first.
module msm_grid_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic        bist_active,
  input  logic        run,
  input  logic        solve_active,
  input  logic        starting,             // the solve starts this cycle

  // PINS
  input  logic [63:0] grid_in_data,
  input  logic        grid_in_valid,
  input  logic        grid_in_first,
  input  logic        grid_in_last,
  output logic        grid_in_ready,

  // STATION SIDE
  output logic        head_valid,
  output logic [63:0] head_data,
  input  logic        pop,

  // STATUS
  output logic        frame_start,
  output logic        framing_error,
  output logic        in_sync,
  output logic        load_last,
  output logic        idle
);

  localparam logic [10:0] LAST_BEAT = 11'd2047;

  // SKID
  logic [1:0][63:0] entry_data;
  logic [1:0]  entry_first;
  logic [1:0]  entry_last;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        write_index;
  logic        read_index;
  logic        push;
  logic        drop;
  logic        any_pop;
  logic        stored;
  logic        head_first;
  logic        head_last;

  assign push = grid_in_valid && grid_in_ready;
  assign any_pop = pop || drop;
  assign count_next = count + {1'b0, push} - {1'b0, any_pop};
  assign stored = (count != 2'd0);
  assign head_data = entry_data[read_index];
  assign head_first = entry_first[read_index];
  assign head_last = entry_last[read_index];

  always_ff @(posedge clk) begin
    if (push) begin
      entry_data[write_index] <= grid_in_data;
      entry_first[write_index] <= grid_in_first;
      entry_last[write_index] <= grid_in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_index <= 1'b0;
      read_index <= 1'b0;
    end else begin
      count <= count_next;
      if (push) begin
        write_index <= !write_index;
      end
      if (any_pop) begin
        read_index <= !read_index;
      end
    end
  end

  // FRAME CHECK
  // After a framing error the solve takes no more beats, even one that starts a new frame,
  // until the sequencer has dropped solve_active.
  logic [10:0] beat;
  logic        frame_taken;
  logic        loading;
  logic        beat_ok;
  logic        bad_beat;
  logic        stray_beat;
  logic        in_sync_next;
  logic        synced;
  logic        frame_taken_next;

  // The first beat is handed out in the cycle the solve starts, so that it leaves the skid at
  // once and the ready never drops at the start of a frame. A first beat at the head puts the
  // input in sync in that same cycle.
  assign synced = in_sync || (stored && head_first);
  assign loading = synced && (solve_active || starting) && !frame_taken;
  assign beat_ok = (head_first == (beat == 11'd0)) && (head_last == (beat == LAST_BEAT));
  assign bad_beat = stored && loading && !beat_ok;
  assign stray_beat = stored && in_sync && !solve_active && !head_first;
  assign head_valid = stored && loading && beat_ok;

  // Out of sync every beat without grid_in_first is dropped. A beat with it stays at the head,
  // so a misplaced first also starts the next frame.
  assign drop = stored && !in_sync && !head_first;

  always_comb begin
    in_sync_next = in_sync;
    if (abort || bad_beat || stray_beat) begin
      in_sync_next = 1'b0;
    end else if (stored && head_first) begin
      in_sync_next = 1'b1;
    end
  end

  always_comb begin
    frame_taken_next = frame_taken;
    if (!solve_active) begin
      frame_taken_next = 1'b0;
    end else if (bad_beat || (pop && beat == LAST_BEAT)) begin
      frame_taken_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_sync <= 1'b0;
      frame_taken <= 1'b0;
      beat <= 11'd0;
      framing_error <= 1'b0;
      load_last <= 1'b0;
    end else begin
      in_sync <= in_sync_next;
      frame_taken <= frame_taken_next;
      framing_error <= (bad_beat || stray_beat) && !abort;
      load_last <= pop && (beat == LAST_BEAT);
      if (abort || bad_beat || stray_beat) begin
        beat <= 11'd0;
      end else if (pop) begin
        beat <= beat + 11'd1;
      end
    end
  end

  // FRAME START
  logic start_seen;
  logic start_ready;

  assign start_ready = stored && head_first && !solve_active && run && !bist_active && (beat == 11'd0);
  assign frame_start = start_ready && !start_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
    end else begin
      start_seen <= start_ready;
    end
  end

  // READY
  // The units reset a cycle after the pins sample core_rst_n, so ready is held low while the
  // registered reset is low and no beat is taken by logic in reset.
  logic accepting;
  logic ready_q;

  assign accepting = !in_sync_next || (solve_active && !frame_taken_next) || (!solve_active && run);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !bist_active && !abort && accepting && (count_next != 2'd2);
    end
  end

  assign grid_in_ready = ready_q && rst_n;
  assign idle = !stored && (beat == 11'd0);

endmodule
