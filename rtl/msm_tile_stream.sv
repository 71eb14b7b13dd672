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
  input  logic        write_valid,
  output logic [10:0] write_addr,

  output logic        active,
  output logic        done
);

  typedef enum logic [1:0] {
    IDLE,
    SETUP_DIMS,
    SETUP_LINES,
    RUN
  } state_e;

  state_e state;
  logic   prime;

  // COMMAND REGISTERS
  logic        restrict_q;
  logic [1:0]  axis_q;
  logic [3:0]  nxw_q;
  logic [4:0]  ny_q;
  logic [2:0]  nz_q;
  logic [10:0] src_q;
  logic [10:0] dst_q;
  logic [10:0] ghost_lo_q;
  logic [10:0] ghost_hi_q;
  logic [1:0]  ghost_stride_q;

  always_ff @(posedge clk) begin
    if (start) begin
      restrict_q <= (kind == msm_pkg::PASS_RESTRICT);
      axis_q <= axis;
      nxw_q <= nxw;
      ny_q <= ny;
      nz_q <= nz;
      src_q <= src;
      dst_q <= dst;
      ghost_lo_q <= ghost_lo;
      ghost_hi_q <= ghost_hi;
      ghost_stride_q <= ghost_stride;
    end
  end

  // PASS GEOMETRY
  logic        axis_x;
  logic [7:0]  plane;
  logic [4:0]  in_words;
  logic [5:0]  out_words;
  logic [7:0]  lines_count;
  logic [4:0]  in_last;
  logic [5:0]  out_last;
  logic [1:0]  low_last;
  logic [1:0]  high_last;
  logic [10:0] stride;
  logic [7:0]  lines_total;
  logic [7:0]  inner_last;
  logic [10:0] in_inner_step;
  logic [10:0] out_inner_step;
  logic [10:0] out_outer_step;

  assign axis_x = (axis_q == msm_pkg::AXIS_X);

  always_comb begin
    case (axis_q)
      msm_pkg::AXIS_X: begin
        in_words = {1'b0, nxw_q};
        lines_count = 8'(ny_q * nz_q);
      end
      msm_pkg::AXIS_Y: begin
        in_words = ny_q;
        lines_count = 8'(nxw_q * nz_q);
      end
      default: begin
        in_words = {2'b00, nz_q};
        lines_count = plane;
      end
    endcase
    out_words = restrict_q ? {2'b00, in_words[4:1]} : {in_words, 1'b0};
  end

  always_ff @(posedge clk) begin
    if (state == SETUP_DIMS)
      plane <= 8'(ny_q * nxw_q);
    if (state == SETUP_LINES) begin
      in_last <= in_words - 5'd1;
      out_last <= out_words - 6'd1;
      lines_total <= lines_count;
      if (restrict_q) begin
        low_last <= axis_x ? 2'd1 : 2'd2;
        high_last <= axis_x ? 2'd1 : 2'd2;
      end else begin
        low_last <= 2'd0;
        high_last <= axis_x ? 2'd0 : 2'd1;
      end
      case (axis_q)
        msm_pkg::AXIS_X: begin
          stride <= 11'd1;
          inner_last <= lines_count - 8'd1;
          in_inner_step <= {7'd0, nxw_q};
          out_inner_step <= {5'd0, out_words};
        end
        msm_pkg::AXIS_Y: begin
          stride <= {7'd0, nxw_q};
          inner_last <= {4'd0, nxw_q} - 8'd1;
          in_inner_step <= 11'd1;
          out_inner_step <= 11'd1;
        end
        default: begin
          stride <= {3'd0, plane};
          inner_last <= lines_count - 8'd1;
          in_inner_step <= 11'd1;
          out_inner_step <= 11'd1;
        end
      endcase
      out_outer_step <= restrict_q ? {4'd0, plane[7:1]} : {2'd0, plane, 1'b0};
    end
  end

  // LINE WALKERS
  logic        walk_load;
  logic        in_step;
  logic        out_step;
  logic [10:0] src_line;
  logic [10:0] dst_line;
  logic [10:0] low_line;
  logic [10:0] high_line;

  assign walk_load = (state == SETUP_LINES);

  msm_line_walk u_src_walk (
    .clk        (clk),
    .load       (walk_load),
    .base       (src_q),
    .inner_last (inner_last),
    .inner_step (in_inner_step),
    .outer_step ({3'd0, plane}),
    .step       (in_step),
    .line_base  (src_line)
  );

  // The output walker runs one line ahead of the write pointer.
  msm_line_walk u_dst_walk (
    .clk        (clk),
    .load       (walk_load),
    .base       (dst_q),
    .inner_last (inner_last),
    .inner_step (out_inner_step),
    .outer_step (out_outer_step),
    .step       (out_step),
    .line_base  (dst_line)
  );

  // READ SEQUENCE
  logic [1:0] read_seg;
  logic [4:0] read_count;
  logic [4:0] seg_last;
  logic       accept;
  logic       line_read_end;
  logic       line_start;
  logic       line_open;
  logic [7:0] lines_started;
  logic [7:0] lines_written;
  logic       running;

  assign running = (state == RUN);
  assign accept = read_valid && !read_blocked;

  always_comb begin
    case (read_seg)
      2'd0: seg_last = {3'd0, low_last};
      2'd1: seg_last = in_last;
      default: seg_last = {3'd0, high_last};
    endcase
  end

  assign line_read_end = accept && (read_seg == 2'd2) && (read_count == seg_last);
  assign line_start = running && !prime && !line_open && (lines_started != lines_total);
  assign in_step = line_read_end;

  // A prolongation word gives two result words, so its reads go out every other cycle.
  always_ff @(posedge clk) begin
    if (!rst_n || abort || state != RUN) begin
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
    if (state == SETUP_LINES) begin
      lines_started <= 8'd0;
    end else if (line_start) begin
      lines_started <= lines_started + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (line_start) begin
      read_addr <= low_line;
      read_seg <= 2'd0;
      read_count <= 5'd0;
    end else if (accept) begin
      if (read_count == seg_last) begin
        read_count <= 5'd0;
        read_seg <= read_seg + 2'd1;
        read_addr <= (read_seg == 2'd0) ? src_line : high_line;
      end else begin
        read_count <= read_count + 5'd1;
        read_addr <= read_addr + ((read_seg == 2'd1) ? stride : 11'd1);
      end
    end
  end

  // The low ghost walk starts at the outermost word of line 0.
  always_ff @(posedge clk) begin
    if (prime) begin
      low_line <= ghost_lo_q + {9'd0, ghost_stride_q} - {9'd0, low_last} - 11'd1;
      high_line <= ghost_hi_q;
    end else if (in_step) begin
      low_line <= low_line + {9'd0, ghost_stride_q};
      high_line <= high_line + {9'd0, ghost_stride_q};
    end
  end

  // WRITE SEQUENCE
  logic [5:0] write_count;
  logic       write_take;
  logic       line_write_end;

  assign write_take = running && write_valid;
  assign line_write_end = write_take && (write_count == out_last);
  assign out_step = prime || line_write_end;

  always_ff @(posedge clk) begin
    if (state == SETUP_LINES) begin
      write_addr <= dst_q;
      write_count <= 6'd0;
      lines_written <= 8'd0;
    end else if (write_take) begin
      if (line_write_end) begin
        write_count <= 6'd0;
        write_addr <= dst_line;
        lines_written <= lines_written + 8'd1;
      end else begin
        write_count <= write_count + 6'd1;
        write_addr <= write_addr + stride;
      end
    end
  end

  // PASS STATE
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      state <= IDLE;
      prime <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      prime <= (state == SETUP_LINES);
      case (state)
        IDLE: begin
          if (start)
            state <= SETUP_DIMS;
        end
        SETUP_DIMS: state <= SETUP_LINES;
        SETUP_LINES: state <= RUN;
        default: begin
          if (line_write_end && (lines_written == lines_total - 8'd1)) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  assign active = (state != IDLE);

endmodule
