// Convolution pass controller that hands lines to the lanes and schedules their bank accesses.
module msm_tile_conv (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic              abort,

  // COMMAND
  input  logic [1:0]        axis,
  input  logic              accumulate,
  input  logic [1:0]        level,
  input  logic [3:0]        nxw,
  input  logic [4:0]        ny,
  input  logic [2:0]        nz,
  input  logic [10:0]       src,
  input  logic [10:0]       dst,
  input  logic [10:0]       ghost_lo,
  input  logic [10:0]       ghost_hi,
  input  logic [1:0]        ghost_stride,
  input  logic [14:0][15:0] coef,

  // BANK ACCESS
  // Channel A carries operand reads, channel B old values and operand reads.
  output logic              read_a_valid,
  output logic [10:0]       read_a_addr,
  input  logic [63:0]       read_a_data,    // two cycles after read_a_valid
  output logic              read_b_valid,
  output logic [10:0]       read_b_addr,
  input  logic [63:0]       read_b_data,
  output logic              write_valid,
  output logic [10:0]       write_addr,
  output logic [63:0]       write_data,

  output logic              done
);

  localparam int LANES = msm_pkg::LANES;
  // Lanes two slots apart spread their result writes over the period, which
  // keeps them from shutting a shared bank to the fill reads of the next lane.
  // Six lanes would share write slots that way, so they run one slot apart.
  localparam int STAGGER = (LANES <= 5) ? 2 : 1;

  // PASS SETTINGS
  // Fields that need no product are taken in the start cycle, the rest in the
  // setup cycle after it.
  logic        running;
  logic        setup;
  logic        axis_x;
  logic [1:0]  axis_q;
  logic        accumulate_q;
  logic [1:0]  level_q;
  logic [3:0]  nxw_q;
  logic [4:0]  ny_q;
  logic [2:0]  nz_q;
  logic [10:0] stride;
  logic [4:0]  line_last;
  logic [7:0]  plane;
  logic [7:0]  setup_plane;
  logic [7:0]  setup_lines;
  logic [7:0]  inner_last;
  logic [10:0] inner_step;
  logic [1:0]  ghost_stride_q;
  logic [10:0] dst_offset;

  always_ff @(posedge clk) begin
    if (start) begin
      axis_x <= (axis == msm_pkg::AXIS_X);
      axis_q <= axis;
      accumulate_q <= accumulate;
      level_q <= level;
      nxw_q <= nxw;
      ny_q <= ny;
      nz_q <= nz;
      ghost_stride_q <= ghost_stride;
      dst_offset <= dst - src;
      case (axis)
        msm_pkg::AXIS_X: begin
          line_last <= {1'b0, nxw} - 5'd1;
          inner_step <= {7'd0, nxw};
        end
        msm_pkg::AXIS_Y: begin
          line_last <= ny - 5'd1;
          inner_step <= 11'd1;
        end
        default: begin
          line_last <= {2'd0, nz} - 5'd1;
          inner_step <= 11'd1;
        end
      endcase
    end
  end

  always_comb begin
    setup_plane = 8'(ny_q * nxw_q);
    case (axis_q)
      msm_pkg::AXIS_X: setup_lines = 8'(ny_q * nz_q);
      msm_pkg::AXIS_Y: setup_lines = 8'(nxw_q * nz_q);
      default: setup_lines = setup_plane;
    endcase
  end

  always_ff @(posedge clk) begin
    if (setup) begin
      plane <= setup_plane;
      case (axis_q)
        msm_pkg::AXIS_X: begin
          stride <= 11'd1;
          inner_last <= setup_lines - 8'd1;
        end
        msm_pkg::AXIS_Y: begin
          stride <= {7'd0, nxw_q};
          inner_last <= {4'd0, nxw_q} - 8'd1;
        end
        default: begin
          stride <= {3'd0, setup_plane};
          inner_last <= setup_lines - 8'd1;
        end
      endcase
    end
  end

  // LINE DISPENSER
  // The walker and the ghost registers hold the record of the next line, which
  // the first ready lane takes.
  logic [10:0]      src_line;
  logic [10:0]      low_line;
  logic [10:0]      high_line;
  logic [10:0]      dst_line;
  logic [7:0]       lines_left;
  logic             offer;
  logic [LANES-1:0] lane_ready;
  logic [LANES-1:0] lane_take;

  msm_line_walk u_src_walk (
    .clk        (clk),
    .load       (start),
    .base       (src),
    .inner_last (inner_last),
    .inner_step (inner_step),
    .outer_step ({3'd0, plane}),
    .step       (|lane_take),
    .line_base  (src_line)
  );

  assign dst_line = src_line + dst_offset;
  assign offer = running && !setup && (lines_left != 8'd0);

  always_comb begin
    lane_take = '0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (lane_ready[i]) begin
        lane_take = '0;
        lane_take[i] = offer;
      end
    end
  end

  // The low ghost walk starts at the outermost word of line 0.
  always_ff @(posedge clk) begin
    if (start) begin
      low_line <= ghost_lo + {9'd0, ghost_stride} - ((axis == msm_pkg::AXIS_X) ? 11'd1 : 11'd2);
      high_line <= ghost_hi;
    end else if (|lane_take) begin
      low_line <= low_line + {9'd0, ghost_stride_q};
      high_line <= high_line + {9'd0, ghost_stride_q};
    end
    if (setup)
      lines_left <= setup_lines;
    else if (|lane_take)
      lines_left <= lines_left - 8'd1;
  end

  // SLOTS AND COEFFICIENTS
  // The coefficient of each slot's tap is encoded here and passed down the lanes
  // with the slot. Lane 0 follows the phase counter by STAGGER + 1 cycles, and
  // every further lane by STAGGER more.
  logic [3:0]      phase;
  logic [3:0]      phase_q;
  logic [1:0]      fresh;
  logic [2:0]      phase_tap;
  logic [15:0]     tap_coef;
  logic [7:0][2:0] tap_digits;

  // At a pass start the phase is set so that lane 0 begins a period just as its
  // first word can arrive.
  always_ff @(posedge clk) begin
    if (!rst_n)
      phase <= 4'd0;
    else if (start)
      phase <= 4'((STAGGER + 5) % 10);
    else if (phase == 4'd9)
      phase <= 4'd0;
    else
      phase <= phase + 4'd1;
  end

  // A lane's multiplier works on the slot before the one its phase has reached.
  always_comb begin
    phase_tap = (phase == 4'd0) ? 3'd4 : 3'((phase - 4'd1) >> 1);
    tap_coef = coef[4'(5 * level_q) + 4'(phase_tap)];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      fresh <= 2'b00;
    else
      fresh <= {fresh[0], start};
  end

  always_ff @(posedge clk) begin
    phase_q <= phase;
    for (int j = 0; j < 8; j++) begin
      tap_digits[j] <= booth_digit(tap_coef[2*j+1], tap_coef[2*j], (j == 0) ? 1'b0 : tap_coef[(j == 0) ? 0 : 2*j-1]);
    end
  end

  function automatic logic [2:0] booth_digit(input logic high, input logic mid, input logic low);
    logic one;
    logic two;
    one = mid ^ low;
    two = (high && !mid && !low) || (!high && mid && low);
    return {high, two, one};
  endfunction

  // LANES
  logic                   lane_clear;
  logic [LANES:0][3:0]    chain_slot;
  logic [LANES:0]         chain_fresh;
  logic [LANES:0][7:0][2:0] chain_digits;
  logic [LANES-1:0]       read_req;
  logic [LANES-1:0]       read_urgent;
  logic [LANES-1:0][10:0] read_addr;
  logic [LANES-1:0]       read_grant;
  logic [LANES-1:0]       load_a;
  logic [LANES-1:0]       load_b;
  logic [LANES-1:0]       old_req;
  logic [LANES-1:0][10:0] old_addr;
  logic [LANES-1:0]       old_grant;
  logic [LANES-1:0]       old_load;
  logic [LANES-1:0]       write_soon;
  logic [LANES-1:0][2:0]  write_bank;
  logic [LANES-1:0]       lane_write;
  logic [LANES-1:0][10:0] lane_write_addr;
  logic [LANES-1:0][63:0] lane_write_data;

  // Lanes are cleared a cycle after a start or an abort, before the first line is offered.
  always_ff @(posedge clk) begin
    lane_clear <= start || abort;
  end

  assign chain_slot[0] = phase_q;
  assign chain_fresh[0] = fresh[1];
  assign chain_digits[0] = tap_digits;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    msm_lane #(
      .STAGGER (STAGGER)
    ) u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .clear       (lane_clear),
      .axis_x      (axis_x),
      .accumulate  (accumulate_q),
      .stride      (stride),
      .line_last   (line_last),
      .slot_prev   (chain_slot[i]),
      .fresh_prev  (chain_fresh[i]),
      .digits_prev (chain_digits[i]),
      .slot        (chain_slot[i+1]),
      .fresh       (chain_fresh[i+1]),
      .digits      (chain_digits[i+1]),
      .line_ready  (lane_ready[i]),
      .line_take   (lane_take[i]),
      .line_low    (low_line),
      .line_mid    (src_line),
      .line_high   (high_line),
      .line_dst    (dst_line),
      .read_req    (read_req[i]),
      .read_urgent (read_urgent[i]),
      .read_addr   (read_addr[i]),
      .read_grant  (read_grant[i]),
      .load_a      (load_a[i]),
      .load_b      (load_b[i]),
      .bus_a       (read_a_data),
      .bus_b       (read_b_data),
      .old_req     (old_req[i]),
      .old_addr    (old_addr[i]),
      .old_grant   (old_grant[i]),
      .old_load    (old_load[i]),
      .write_soon  (write_soon[i]),
      .write_bank  (write_bank[i]),
      .write_valid (lane_write[i]),
      .write_addr  (lane_write_addr[i]),
      .write_data  (lane_write_data[i])
    );
  end

  // READ ARBITRATION
  // A lane's result goes to its bank at a fixed slot, so reads keep off the bank
  // of a result due next cycle. A lane granted in one cycle moves its pointer in
  // the next and is not picked then. Channel A serves starved lanes first, then
  // the lowest lane. Channel B takes an old value if one is wanted, else an
  // operand read of the highest lane, in another lane and bank than channel A.
  // Picks are one-hot.
  logic [LANES-1:0]            read_open;
  logic [LANES-1:0]            old_open;
  logic [LANES-1:0]            read_granted;
  logic [LANES-1:0]            old_granted;
  logic [LANES-1:0][2:0]       read_bank;
  logic [LANES-1:0][2:0]       old_bank;
  logic [LANES-1:0]            read_clash [LANES];    // lanes a and b read one bank
  logic [LANES-1:0]            old_clash [LANES];
  logic [LANES-1:0]            a_first;
  logic [LANES-1:0]            a_pick;
  logic [LANES-1:0]            b_read;
  logic [LANES-1:0]            b_old;
  logic [LANES:0][LANES-1:0]   old_given;
  logic [LANES:0][LANES-1:0]   read_given;
  logic                        a_any;
  logic                        b_is_old;
  logic                        b_any;
  logic [2:0]                  a_lane;
  logic [2:0]                  b_lane;
  logic [10:0]                 a_addr;
  logic [10:0]                 b_addr;

  for (genvar i = 0; i < LANES; i++) begin : g_bank
    assign read_bank[i] = read_addr[i][10:8];
    assign old_bank[i] = old_addr[i][10:8];
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      read_open[i] = read_req[i] && !read_granted[i];
      old_open[i] = old_req[i] && !old_granted[i];
      for (int j = 0; j < LANES; j++) begin
        if (write_soon[j] && write_bank[j] == read_bank[i])
          read_open[i] = 1'b0;
        if (write_soon[j] && write_bank[j] == old_bank[i])
          old_open[i] = 1'b0;
        read_clash[i][j] = (read_bank[i] == read_bank[j]);
        old_clash[i][j] = (read_bank[i] == old_bank[j]);
      end
    end

    a_first = '0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (read_open[i] && read_urgent[i])
        a_first = LANES'(1) << i;
    end
    a_pick = a_first;
    if (a_first == '0) begin
      for (int i = LANES - 1; i >= 0; i--) begin
        if (read_open[i])
          a_pick = LANES'(1) << i;
      end
    end
    a_any = |read_open;

    // Channel B's choice for every possible pick of channel A, the last entry
    // for no pick, so that A's pick only selects among them.
    for (int i = 0; i <= LANES; i++) begin
      old_given[i] = '0;
      read_given[i] = '0;
      for (int j = LANES - 1; j >= 0; j--) begin
        if (old_open[j] && (i == LANES || !old_clash[(i == LANES) ? 0 : i][j]))
          old_given[i] = LANES'(1) << j;
      end
      for (int j = 0; j < LANES; j++) begin
        if (read_open[j] && (i == LANES || (i != j && !read_clash[(i == LANES) ? 0 : i][j])))
          read_given[i] = LANES'(1) << j;
      end
      if (old_given[i] != '0)
        read_given[i] = '0;
    end
    b_old = a_any ? '0 : old_given[LANES];
    b_read = a_any ? '0 : read_given[LANES];
    for (int i = 0; i < LANES; i++) begin
      b_old = b_old | (old_given[i] & {LANES{a_pick[i]}});
      b_read = b_read | (read_given[i] & {LANES{a_pick[i]}});
    end
    b_is_old = |b_old;
    b_any = b_is_old || (|b_read);

    a_lane = 3'd0;
    b_lane = 3'd0;
    a_addr = '0;
    b_addr = '0;
    for (int i = 0; i < LANES; i++) begin
      a_lane = a_lane | (3'(i) & {3{a_pick[i]}});
      b_lane = b_lane | (3'(i) & {3{b_old[i] || b_read[i]}});
      a_addr = a_addr | (read_addr[i] & {11{a_pick[i]}});
      b_addr = b_addr | (old_addr[i] & {11{b_old[i]}}) | (read_addr[i] & {11{b_read[i]}});
      read_grant[i] = a_pick[i] || b_read[i];
      old_grant[i] = b_old[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      read_granted <= '0;
      old_granted <= '0;
    end else begin
      read_granted <= read_grant;
      old_granted <= old_grant;
    end
  end

  // READ CHANNELS
  // Words come back two cycles after the channel registers, into the lane named then.
  logic       a_valid_1;
  logic       a_valid_2;
  logic [2:0] a_lane_0;
  logic [2:0] a_lane_1;
  logic [2:0] a_lane_2;
  logic       b_valid_1;
  logic       b_valid_2;
  logic [2:0] b_lane_0;
  logic [2:0] b_lane_1;
  logic [2:0] b_lane_2;
  logic [2:0] b_old_q;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      read_a_valid <= 1'b0;
      a_valid_1 <= 1'b0;
      a_valid_2 <= 1'b0;
      read_b_valid <= 1'b0;
      b_valid_1 <= 1'b0;
      b_valid_2 <= 1'b0;
    end else begin
      read_a_valid <= running && a_any;
      a_valid_1 <= read_a_valid;
      a_valid_2 <= a_valid_1;
      read_b_valid <= running && b_any;
      b_valid_1 <= read_b_valid;
      b_valid_2 <= b_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    read_a_addr <= a_addr;
    a_lane_0 <= a_lane;
    a_lane_1 <= a_lane_0;
    a_lane_2 <= a_lane_1;
    read_b_addr <= b_addr;
    b_lane_0 <= b_lane;
    b_lane_1 <= b_lane_0;
    b_lane_2 <= b_lane_1;
    b_old_q <= {b_old_q[1:0], b_is_old};
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      load_a[i] = a_valid_2 && (a_lane_2 == 3'(i));
      load_b[i] = b_valid_2 && !b_old_q[2] && (b_lane_2 == 3'(i));
      old_load[i] = b_valid_2 && b_old_q[2] && (b_lane_2 == 3'(i));
    end
  end

  // RESULT WRITES
  // Lanes run at different slots, so at most one of them writes in a cycle.
  // The lanes are cleared a cycle after an abort, so their writes are held off
  // by the pass state.
  always_comb begin
    write_valid = running && (|lane_write);
    write_addr = '0;
    write_data = '0;
    for (int i = 0; i < LANES; i++) begin
      write_addr = write_addr | (lane_write_addr[i] & {11{lane_write[i]}});
      write_data = write_data | (lane_write_data[i] & {64{lane_write[i]}});
    end
  end

  // PASS STATE
  // The pass is done in the cycle after its last word is written into its bank.
  logic [9:0] words_left;
  logic       count_words;
  logic       final_soon;
  logic       final_write;

  // Writes are counted a cycle ahead, from the lanes' notice of a result.
  always_ff @(posedge clk) begin
    setup <= start;
    count_words <= setup;
    if (count_words)
      words_left <= 10'(plane * nz_q);
    else if (running && (|write_soon))
      words_left <= words_left - 10'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      running <= 1'b0;
      final_soon <= 1'b0;
      final_write <= 1'b0;
      done <= 1'b0;
    end else begin
      final_soon <= running && (|write_soon) && (words_left == 10'd1);
      final_write <= final_soon;
      done <= final_write;
      if (start)
        running <= 1'b1;
      else if (final_soon)
        running <= 1'b0;
    end
  end

endmodule
