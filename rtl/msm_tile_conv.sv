// Convolution pass controller that hands lines to the lanes and schedules their bank accesses.
module msm_tile_conv (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic             abort,

  // COMMAND
  input  logic [1:0]       axis,
  input  logic             accumulate,
  input  logic [3:0]       nxw,
  input  logic [4:0]       ny,
  input  logic [2:0]       nz,
  input  logic [10:0]      src,
  input  logic [10:0]      dst,
  input  logic [10:0]      ghost_lo,
  input  logic [10:0]      ghost_hi,
  input  logic [1:0]       ghost_stride,
  input  logic [4:0][15:0] coef_set,

  // BANK ACCESS
  // Channel A carries operand reads. Channel B carries old values, or operand
  // reads of a second lane when the pass does not accumulate.
  output logic             read_a_valid,
  output logic [10:0]      read_a_addr,
  input  logic [63:0]      read_a_data,     // two cycles after read_a_valid
  output logic             read_b_valid,
  output logic [10:0]      read_b_addr,
  input  logic [63:0]      read_b_data,
  output logic             write_valid,
  output logic [10:0]      write_addr,
  output logic [63:0]      write_data,

  output logic             done
);

  localparam int LANES = msm_pkg::LANES;

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    RUN
  } state_e;

  state_e state;

  // PASS GEOMETRY
  // Derived from the command fields in the cycle the command arrives.
  logic             axis_x;
  logic             accumulate_q;
  logic [10:0]      stride;
  logic [4:0][15:0] coef_q;
  logic [7:0]       plane;                  // words per plane, ny * nxw
  logic [7:0]       inner_last;
  logic [10:0]      inner_step;
  logic [1:0]       ghost_words;
  logic [1:0]       ghost_stride_q;
  logic             split;                  // each line is handed out in two pieces
  logic [4:0]       first_out;
  logic [4:0]       second_out;
  logic [1:0]       first_high;
  logic [1:0]       second_low;
  logic [4:0]       first_mid;
  logic [4:0]       second_mid;
  logic [10:0]      second_low_offset;
  logic [10:0]      second_mid_offset;
  logic [10:0]      second_dst_offset;

  logic [7:0]       cmd_plane;
  logic [7:0]       cmd_lines;
  logic [4:0]       cmd_words;
  logic [1:0]       cmd_ghost;
  logic             cmd_split;
  logic [4:0]       cmd_first;
  logic [4:0]       cmd_second;

  always_comb begin
    cmd_plane = 8'(ny * nxw);
    cmd_ghost = (axis == msm_pkg::AXIS_X) ? 2'd1 : 2'd2;
    case (axis)
      msm_pkg::AXIS_X: begin
        cmd_lines = 8'(ny * nz);
        cmd_words = {1'b0, nxw};
      end
      msm_pkg::AXIS_Y: begin
        cmd_lines = 8'(nxw * nz);
        cmd_words = ny;
      end
      default: begin
        cmd_lines = cmd_plane;
        cmd_words = {2'b00, nz};
      end
    endcase
    // Few long lines are cut in two so that every lane gets work.
    cmd_split = (cmd_lines < 8'(2 * LANES)) && (cmd_words >= 5'd2);
    cmd_first = cmd_split ? (cmd_words + 5'd1) >> 1 : cmd_words;
    cmd_second = cmd_words - cmd_first;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      axis_x <= (axis == msm_pkg::AXIS_X);
      accumulate_q <= accumulate;
      coef_q <= coef_set;
      ghost_stride_q <= ghost_stride;
      plane <= cmd_plane;
      ghost_words <= cmd_ghost;
      split <= cmd_split;
      first_out <= cmd_first;
      second_out <= cmd_second;
      case (axis)
        msm_pkg::AXIS_X: begin
          stride <= 11'd1;
          inner_last <= cmd_lines - 8'd1;
          inner_step <= {7'd0, nxw};
        end
        msm_pkg::AXIS_Y: begin
          stride <= {7'd0, nxw};
          inner_last <= {4'd0, nxw} - 8'd1;
          inner_step <= 11'd1;
        end
        default: begin
          stride <= {3'd0, cmd_plane};
          inner_last <= cmd_lines - 8'd1;
          inner_step <= 11'd1;
        end
      endcase
    end
  end

  // PIECE BOUNDARIES
  // Ghost counts come with the command. The interior offsets of the second
  // piece need a multiply and follow one cycle later, before that piece is offered.
  always_ff @(posedge clk) begin
    if (start) begin
      if (!cmd_split) begin
        first_high <= cmd_ghost;
        first_mid <= cmd_words;
      end else if (cmd_second < {3'd0, cmd_ghost}) begin
        first_high <= cmd_ghost - cmd_second[1:0];
        first_mid <= cmd_words;
      end else begin
        first_high <= 2'd0;
        first_mid <= cmd_first + {3'd0, cmd_ghost};
      end
      if (cmd_first < {3'd0, cmd_ghost}) begin
        second_low <= cmd_ghost - cmd_first[1:0];
        second_mid <= cmd_words;
        second_low_offset <= {9'd0, cmd_first[1:0]};
      end else begin
        second_low <= 2'd0;
        second_mid <= cmd_second + {3'd0, cmd_ghost};
        second_low_offset <= 11'd0;
      end
    end
    if (state == SETUP) begin
      if (first_out < {3'd0, ghost_words})
        second_mid_offset <= 11'd0;
      else
        second_mid_offset <= 11'(stride * {6'd0, first_out - {3'd0, ghost_words}});
      second_dst_offset <= 11'(stride * first_out);
    end
  end

  // LINE DISPENSER
  logic        walk_step;
  logic [10:0] src_line;
  logic [10:0] dst_line;
  logic [10:0] low_line;                    // outermost low ghost word of the line
  logic [10:0] high_line;
  logic [7:0]  lines_left;
  logic        second_piece;
  logic        offer_valid;
  logic [10:0] offer_low;
  logic [1:0]  offer_low_count;
  logic [10:0] offer_mid;
  logic [4:0]  offer_mid_count;
  logic [10:0] offer_high;
  logic [1:0]  offer_high_count;
  logic [10:0] offer_dst;
  logic [4:0]  offer_out_count;
  logic [LANES-1:0] lane_ready;
  logic [LANES-1:0] lane_empty;
  logic [LANES-1:0] lane_take;
  logic        take;
  logic        refill;

  msm_line_walk u_src_walk (
    .clk        (clk),
    .load       (start),
    .base       (src),
    .inner_last (inner_last),
    .inner_step (inner_step),
    .outer_step ({3'd0, plane}),
    .step       (walk_step),
    .line_base  (src_line)
  );

  msm_line_walk u_dst_walk (
    .clk        (clk),
    .load       (start),
    .base       (dst),
    .inner_last (inner_last),
    .inner_step (inner_step),
    .outer_step ({3'd0, plane}),
    .step       (walk_step),
    .line_base  (dst_line)
  );

  // An empty lane gets the offer before a lane that already holds a record.
  always_comb begin
    lane_take = '0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (lane_ready[i]) begin
        lane_take = '0;
        lane_take[i] = offer_valid;
      end
    end
    for (int i = LANES - 1; i >= 0; i--) begin
      if (lane_empty[i]) begin
        lane_take = '0;
        lane_take[i] = offer_valid;
      end
    end
  end

  assign take = |lane_take;
  assign refill = (state != IDLE) && (!offer_valid || take) && (lines_left != 8'd0);
  assign walk_step = refill && (!split || second_piece);

  always_ff @(posedge clk) begin
    if (start) begin
      low_line <= ghost_lo + {9'd0, ghost_stride} - {9'd0, cmd_ghost};
      high_line <= ghost_hi;
    end else if (walk_step) begin
      low_line <= low_line + {9'd0, ghost_stride_q};
      high_line <= high_line + {9'd0, ghost_stride_q};
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      offer_high <= high_line;
      if (second_piece) begin
        offer_low <= low_line + second_low_offset;
        offer_low_count <= second_low;
        offer_mid <= src_line + second_mid_offset;
        offer_mid_count <= second_mid;
        offer_high_count <= ghost_words;
        offer_dst <= dst_line + second_dst_offset;
        offer_out_count <= second_out;
      end else begin
        offer_low <= low_line;
        offer_low_count <= ghost_words;
        offer_mid <= src_line;
        offer_mid_count <= first_mid;
        offer_high_count <= first_high;
        offer_dst <= dst_line;
        offer_out_count <= first_out;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort || state == IDLE) begin
      offer_valid <= 1'b0;
      second_piece <= 1'b0;
    end else begin
      if (refill)
        offer_valid <= 1'b1;
      else if (take)
        offer_valid <= 1'b0;
      if (refill && split)
        second_piece <= !second_piece;
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      lines_left <= cmd_lines;
    else if (walk_step)
      lines_left <= lines_left - 8'd1;
  end

  // LANES
  logic                   lane_clear;
  logic [LANES-1:0]       lane_read_req;
  logic [LANES-1:0]       lane_read_urgent;
  logic [LANES-1:0][10:0] lane_read_addr;
  logic [LANES-1:0]       lane_read_grant;
  logic [LANES-1:0]       lane_load;
  logic [LANES-1:0][63:0] lane_load_data;
  logic [LANES-1:0]       lane_old_req;
  logic [LANES-1:0][10:0] lane_old_addr;
  logic [LANES-1:0]       lane_old_grant;
  logic [LANES-1:0]       lane_old_load;
  logic [LANES-1:0]       lane_write_req;
  logic [LANES-1:0][10:0] lane_write_addr;
  logic [LANES-1:0][63:0] lane_write_data;
  logic [LANES-1:0]       lane_write_grant;

  assign lane_clear = start || abort;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    msm_lane u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .clear           (lane_clear),
      .axis_x          (axis_x),
      .accumulate      (accumulate_q),
      .stride          (stride),
      .coef            (coef_q),
      .line_valid      (lane_take[i]),
      .line_ready      (lane_ready[i]),
      .line_empty      (lane_empty[i]),
      .line_low        (offer_low),
      .line_low_count  (offer_low_count),
      .line_mid        (offer_mid),
      .line_mid_count  (offer_mid_count),
      .line_high       (offer_high),
      .line_high_count (offer_high_count),
      .line_dst        (offer_dst),
      .line_out_count  (offer_out_count),
      .read_req        (lane_read_req[i]),
      .read_urgent     (lane_read_urgent[i]),
      .read_addr       (lane_read_addr[i]),
      .read_grant      (lane_read_grant[i]),
      .load_valid      (lane_load[i]),
      .load_data       (lane_load_data[i]),
      .old_req         (lane_old_req[i]),
      .old_addr        (lane_old_addr[i]),
      .old_grant       (lane_old_grant[i]),
      .old_valid       (lane_old_load[i]),
      .old_data        (read_b_data),
      .write_req       (lane_write_req[i]),
      .write_addr      (lane_write_addr[i]),
      .write_data      (lane_write_data[i]),
      .write_grant     (lane_write_grant[i])
    );
  end

  // BANK ARBITRATION
  // Picks are registered before they reach the lanes and the access registers.
  // A write is picked two cycles before it goes to its bank, reads one cycle
  // before, so reads are steered away from a bank the write already holds.
  // A lane with a grant on its way is not picked again until its state moves.
  // Writes are picked first, so a lane never waits more than LANES-1 cycles to
  // hand over its result. Channel A serves lanes that wait for their window
  // first. Channel B serves old values, else operand reads from the top lane
  // down, and yields when it meets channel A in a lane or a bank.
  logic             running;
  logic [LANES-1:0] write_open;
  logic             write_any;
  logic [2:0]       write_lane;
  logic [LANES-1:0] read_open;
  logic [LANES-1:0] old_open;
  logic [LANES-1:0] a_pick;
  logic [LANES-1:0] b_read_pick;
  logic [LANES-1:0] b_old_pick;
  logic             a_any;
  logic             b_old_any;
  logic             b_read_any;
  logic             b_clash;
  logic             b_any;
  logic [2:0]       a_lane;
  logic [2:0]       b_lane;
  logic [LANES-1:0][2:0] read_bank;
  logic [LANES-1:0][2:0] old_bank;
  logic [10:0]      write_lane_addr;

  logic             write_sel_valid;
  logic [2:0]       write_sel_lane;
  logic [2:0]       write_sel_bank;
  logic             write_sel_final;
  logic             write_go_valid;
  logic [2:0]       write_go_lane;
  logic             write_go_final;
  logic             a_sel_valid;
  logic [2:0]       a_sel_lane;
  logic             b_sel_valid;
  logic [2:0]       b_sel_lane;
  logic             b_sel_old;
  logic [9:0]       words_left;

  assign running = (state == RUN);
  assign write_lane_addr = lane_write_addr[write_lane];

  for (genvar i = 0; i < LANES; i++) begin : g_bank
    assign read_bank[i] = lane_read_addr[i][10:8];
    assign old_bank[i] = lane_old_addr[i][10:8];
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      write_open[i] = lane_write_req[i] && !(write_sel_valid && write_sel_lane == 3'(i));
      read_open[i] = lane_read_req[i]
                   && !(a_sel_valid && a_sel_lane == 3'(i))
                   && !(b_sel_valid && !b_sel_old && b_sel_lane == 3'(i))
                   && !(write_sel_valid && read_bank[i] == write_sel_bank);
      old_open[i] = lane_old_req[i]
                  && !(b_sel_valid && b_sel_old && b_sel_lane == 3'(i))
                  && !(write_sel_valid && old_bank[i] == write_sel_bank);
    end

    write_lane = 3'd0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (write_open[i])
        write_lane = 3'(i);
    end
    write_any = |write_open;

    a_pick = '0;
    a_lane = 3'd0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (read_open[i]) begin
        a_pick = '0;
        a_pick[i] = 1'b1;
        a_lane = 3'(i);
      end
    end
    for (int i = LANES - 1; i >= 0; i--) begin
      if (read_open[i] && lane_read_urgent[i]) begin
        a_pick = '0;
        a_pick[i] = 1'b1;
        a_lane = 3'(i);
      end
    end
    a_any = |read_open;

    b_read_pick = '0;
    b_old_pick = '0;
    b_lane = 3'd0;
    for (int i = 0; i < LANES; i++) begin
      if (read_open[i]) begin
        b_read_pick = '0;
        b_read_pick[i] = 1'b1;
        b_lane = 3'(i);
      end
    end
    for (int i = LANES - 1; i >= 0; i--) begin
      if (old_open[i]) begin
        b_old_pick = '0;
        b_old_pick[i] = 1'b1;
        b_lane = 3'(i);
      end
    end
    b_old_any = |old_open;
    b_read_any = |read_open;

    b_clash = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        if (b_old_any) begin
          if (a_pick[i] && b_old_pick[j] && read_bank[i] == old_bank[j])
            b_clash = 1'b1;
        end else begin
          if (a_pick[i] && b_read_pick[j] && (i == j || read_bank[i] == read_bank[j]))
            b_clash = 1'b1;
        end
      end
    end
    b_any = (b_old_any || b_read_any) && !b_clash;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      write_sel_valid <= 1'b0;
      write_go_valid <= 1'b0;
      a_sel_valid <= 1'b0;
      b_sel_valid <= 1'b0;
    end else begin
      write_sel_valid <= running && write_any;
      write_go_valid <= write_sel_valid;
      a_sel_valid <= running && a_any;
      b_sel_valid <= running && b_any;
    end
  end

  always_ff @(posedge clk) begin
    write_sel_lane <= write_lane;
    write_sel_bank <= write_lane_addr[10:8];
    write_sel_final <= (words_left == 10'd1);
    write_go_lane <= write_sel_lane;
    write_go_final <= write_sel_final;
    a_sel_lane <= a_lane;
    b_sel_lane <= b_lane;
    b_sel_old <= b_old_any;
  end

  always_ff @(posedge clk) begin
    if (start)
      words_left <= 10'(cmd_plane * nz);
    else if (running && write_any)
      words_left <= words_left - 10'd1;
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_write_grant[i] = write_sel_valid && (write_sel_lane == 3'(i));
      lane_read_grant[i] = (a_sel_valid && a_sel_lane == 3'(i))
                         || (b_sel_valid && !b_sel_old && b_sel_lane == 3'(i));
      lane_old_grant[i] = b_sel_valid && b_sel_old && (b_sel_lane == 3'(i));
    end
  end

  // ACCESS REGISTERS
  logic       write_final;
  logic       a_valid_1;
  logic       a_valid_2;
  logic [2:0] a_lane_0;
  logic [2:0] a_lane_1;
  logic [2:0] a_lane_2;
  logic       b_valid_1;
  logic       b_valid_2;
  logic       b_old_0;
  logic       b_old_1;
  logic       b_old_2;
  logic [2:0] b_lane_0;
  logic [2:0] b_lane_1;
  logic [2:0] b_lane_2;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      read_a_valid <= 1'b0;
      a_valid_1 <= 1'b0;
      a_valid_2 <= 1'b0;
      read_b_valid <= 1'b0;
      b_valid_1 <= 1'b0;
      b_valid_2 <= 1'b0;
      write_valid <= 1'b0;
      write_final <= 1'b0;
    end else begin
      read_a_valid <= a_sel_valid;
      a_valid_1 <= read_a_valid;
      a_valid_2 <= a_valid_1;
      read_b_valid <= b_sel_valid;
      b_valid_1 <= read_b_valid;
      b_valid_2 <= b_valid_1;
      write_valid <= write_go_valid;
      write_final <= write_go_valid && write_go_final;
    end
  end

  always_ff @(posedge clk) begin
    read_a_addr <= lane_read_addr[a_sel_lane];
    a_lane_0 <= a_sel_lane;
    a_lane_1 <= a_lane_0;
    a_lane_2 <= a_lane_1;
    read_b_addr <= b_sel_old ? lane_old_addr[b_sel_lane] : lane_read_addr[b_sel_lane];
    b_lane_0 <= b_sel_lane;
    b_lane_1 <= b_lane_0;
    b_lane_2 <= b_lane_1;
    b_old_0 <= b_sel_old;
    b_old_1 <= b_old_0;
    b_old_2 <= b_old_1;
    write_addr <= lane_write_addr[write_go_lane];
    write_data <= lane_write_data[write_go_lane];
  end

  // Each lane receives at most one operand word per cycle, from either channel.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_load[i] = (a_valid_2 && a_lane_2 == 3'(i)) || (b_valid_2 && !b_old_2 && b_lane_2 == 3'(i));
      lane_load_data[i] = (a_valid_2 && a_lane_2 == 3'(i)) ? read_a_data : read_b_data;
      lane_old_load[i] = b_valid_2 && b_old_2 && (b_lane_2 == 3'(i));
    end
  end

  // PASS STATE
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      state <= IDLE;
      done <= 1'b0;
    end else begin
      done <= write_valid && write_final;
      case (state)
        IDLE: begin
          if (start)
            state <= SETUP;
        end
        SETUP: state <= RUN;
        default: begin
          if (write_valid && write_final)
            state <= IDLE;
        end
      endcase
    end
  end

endmodule
