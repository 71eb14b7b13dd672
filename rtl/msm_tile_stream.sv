// Restriction and prolongation stream controller: lines out on read port 1, results back on write port 1.
module msm_tile_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        abort,

  // COMMAND
  input  logic [1:0]  kind,
  input  logic [1:0]  axis,
  input  logic [3:0]  nxw,
  input  logic [4:0]  ny,
  input  logic [2:0]  nz,
  input  logic [10:0] src,
  input  logic [10:0] dst,
  input  logic [10:0] ghost_lo,
  input  logic [10:0] ghost_hi,
  input  logic [1:0]  ghost_stride,

  // READ SIDE
  output logic        read_valid,
  output logic [10:0] read_addr,
  input  logic        read_blocked,     // a result write holds the bank this cycle

  // WRITE SIDE
  input  logic        write_valid,      // a result word goes to its bank this cycle
  output logic [10:0] write_addr,

  output logic        active,
  output logic        done
);

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    RUN
  } state_e;

  state_e state;

  // PASS GEOMETRY
  // Fields that need no product are taken in the start cycle, the rest in the
  // setup cycle after it.
  logic        restrict_q;
  logic [1:0]  axis_q;
  logic [3:0]  nxw_q;
  logic [4:0]  ny_q;
  logic [2:0]  nz_q;
  logic [1:0]  ghost_stride_q;
  logic [4:0]  in_last;
  logic [5:0]  out_last;
  logic [1:0]  low_last;
  logic [1:0]  high_last;
  logic [3:0]  in_inner_step;
  logic [5:0]  out_inner_step;
  logic [10:0] stride;
  logic [7:0]  lines_total;
  logic [7:0]  inner_last;
  logic [7:0]  plane;
  logic [8:0]  out_outer_step;

  logic        cmd_restrict;
  logic        cmd_x;
  logic [4:0]  cmd_words;
  logic [5:0]  cmd_out_words;
  logic [1:0]  cmd_low_last;
  logic [7:0]  setup_plane;
  logic [7:0]  setup_lines;

  always_comb begin
    cmd_restrict = (kind == msm_pkg::PASS_RESTRICT);
    cmd_x = (axis == msm_pkg::AXIS_X);
    case (axis)
      msm_pkg::AXIS_X: cmd_words = {1'b0, nxw};
      msm_pkg::AXIS_Y: cmd_words = ny;
      default: cmd_words = {2'b00, nz};
    endcase
    cmd_out_words = cmd_restrict ? {2'b00, cmd_words[4:1]} : {cmd_words, 1'b0};
    if (cmd_restrict)
      cmd_low_last = cmd_x ? 2'd1 : 2'd2;
    else
      cmd_low_last = 2'd0;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      restrict_q <= cmd_restrict;
      axis_q <= axis;
      nxw_q <= nxw;
      ny_q <= ny;
      nz_q <= nz;
      ghost_stride_q <= ghost_stride;
      in_last <= cmd_words - 5'd1;
      out_last <= cmd_out_words - 6'd1;
      low_last <= cmd_low_last;
      if (cmd_restrict)
        high_last <= cmd_x ? 2'd1 : 2'd2;
      else
        high_last <= cmd_x ? 2'd0 : 2'd1;
      in_inner_step <= cmd_x ? nxw : 4'd1;
      out_inner_step <= cmd_x ? cmd_out_words : 6'd1;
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
    if (state == SETUP) begin
      plane <= setup_plane;
      lines_total <= setup_lines;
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
      out_outer_step <= restrict_q ? {2'd0, setup_plane[7:1]} : {setup_plane, 1'b0};
    end
  end

  // LINE WALKERS
  // The output walker is stepped once at the start of the run, so that it names
  // the start of the line after the one being written.
  logic        in_step;
  logic        out_step;
  logic [10:0] src_line;
  logic [10:0] dst_line;
  logic [10:0] low_line;
  logic [10:0] high_line;

  msm_line_walk u_src_walk (
    .clk        (clk),
    .load       (start),
    .base       (src),
    .inner_last (inner_last),
    .inner_step ({7'd0, in_inner_step}),
    .outer_step ({3'd0, plane}),
    .step       (in_step),
    .line_base  (src_line)
  );

  msm_line_walk u_dst_walk (
    .clk        (clk),
    .load       (start),
    .base       (dst),
    .inner_last (inner_last),
    .inner_step ({5'd0, out_inner_step}),
    .outer_step ({2'd0, out_outer_step}),
    .step       (out_step),
    .line_base  (dst_line)
  );

  // The low ghost walk starts at the outermost word of line 0.
  always_ff @(posedge clk) begin
    if (start) begin
      low_line <= ghost_lo + {9'd0, ghost_stride} - {9'd0, cmd_low_last} - 11'd1;
      high_line <= ghost_hi;
    end else if (in_step) begin
      low_line <= low_line + {9'd0, ghost_stride_q};
      high_line <= high_line + {9'd0, ghost_stride_q};
    end
  end

  // READ SEQUENCE
  // A prolongation word gives two result words, so its reads go out every other cycle.
  logic       running;
  logic       prime;                        // first cycle of the run
  logic [1:0] read_seg;
  logic [4:0] read_left;                    // words left in the segment, minus one
  logic       accept;
  logic       line_read_end;
  logic       line_start;
  logic       line_open;
  logic [7:0] lines_started;

  assign running = (state == RUN);
  assign accept = read_valid && !read_blocked;
  assign line_read_end = accept && (read_seg == 2'd2) && (read_left == 5'd0);
  assign line_start = running && !line_open && (lines_started != lines_total);
  assign in_step = line_read_end;

  always_ff @(posedge clk) begin
    if (!rst_n || abort || !running) begin
      line_open <= 1'b0;
      read_valid <= 1'b0;
    end else if (line_start) begin
      line_open <= 1'b1;
      read_valid <= 1'b1;
    end else if (line_read_end) begin
      line_open <= 1'b0;
      read_valid <= 1'b0;
    end else if (accept) begin
      read_valid <= restrict_q;
    end else if (line_open) begin
      read_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      lines_started <= 8'd0;
    else if (line_start)
      lines_started <= lines_started + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (line_start) begin
      read_addr <= low_line;
      read_seg <= 2'd0;
      read_left <= {3'd0, low_last};
    end else if (accept) begin
      if (read_left == 5'd0) begin
        read_seg <= read_seg + 2'd1;
        read_left <= (read_seg == 2'd0) ? in_last : {3'd0, high_last};
        read_addr <= (read_seg == 2'd0) ? src_line : high_line;
      end else begin
        read_left <= read_left - 5'd1;
        read_addr <= read_addr + ((read_seg == 2'd1) ? stride : 11'd1);
      end
    end
  end

  // WRITE SEQUENCE
  logic [5:0] write_left;                   // words left in the line, minus one
  logic [7:0] lines_left;                   // lines left to write, minus one
  logic       write_take;
  logic       line_write_end;

  assign write_take = running && write_valid;
  assign line_write_end = write_take && (write_left == 6'd0);
  assign out_step = prime || line_write_end;

  always_ff @(posedge clk) begin
    if (start) begin
      write_addr <= dst;
      write_left <= cmd_out_words - 6'd1;
    end else if (write_take) begin
      if (line_write_end) begin
        write_left <= out_last;
        write_addr <= dst_line;
      end else begin
        write_left <= write_left - 6'd1;
        write_addr <= write_addr + stride;
      end
    end
    if (state == SETUP)
      lines_left <= setup_lines - 8'd1;
    else if (line_write_end)
      lines_left <= lines_left - 8'd1;
  end

  // PASS STATE
  // The pass is done in the cycle after its last word is written into its bank.
  logic last_write;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      state <= IDLE;
      prime <= 1'b0;
      last_write <= 1'b0;
      done <= 1'b0;
    end else begin
      last_write <= line_write_end && (lines_left == 8'd0);
      done <= last_write;
      prime <= (state == SETUP);
      case (state)
        IDLE: begin
          if (start)
            state <= SETUP;
        end
        SETUP: state <= RUN;
        default: begin
          if (last_write)
            state <= IDLE;
        end
      endcase
    end
  end

  assign active = (state != IDLE);

endmodule
