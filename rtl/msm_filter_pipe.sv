// Restriction and prolongation filter that turns one tile's rd1 stream into its wr1 words.
module msm_filter_pipe
  import msm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic        cmd_valid,
  input  pass_cmd_t   cmd,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        out_valid,
  output logic [63:0] out_data
);

  function automatic logic [31:0] saturate(input logic signed [39:0] value);
    logic [31:0] result;
    if (value[39:31] == 9'h000 || value[39:31] == 9'h1FF) begin
      result = value[31:0];
    end else if (value[39]) begin
      result = 32'h8000_0000;
    end else begin
      result = 32'h7FFF_FFFF;
    end
    return result;
  endfunction

  function automatic logic signed [32:0] widen_sum(input logic [31:0] left, input logic [31:0] right);
    return {left[31], left} + {right[31], right};
  endfunction

  // PASS SETUP
  logic       cmd_stream;
  logic [4:0] axis_points;
  logic [4:0] row_words;
  logic       prolong;
  logic       axis_x;
  logic [4:0] last_word;
  logic [4:0] first_event;
  logic [4:0] last_event;
  logic [4:0] inner_last;
  logic [4:0] outer_last;

  assign cmd_stream = cmd_valid && (cmd.kind == PASS_RESTRICT || cmd.kind == PASS_PROLONG);
  assign axis_points = (cmd.axis == AXIS_Y) ? cmd.ny : {2'b00, cmd.nz};
  assign row_words = {1'b0, cmd.nxw};

  // Words per line and the span of words that complete an output, counted from the first ghost word.
  always_ff @(posedge clk) begin
    if (cmd_stream) begin
      prolong <= (cmd.kind == PASS_PROLONG);
      axis_x <= (cmd.axis == AXIS_X);
      if (cmd.kind == PASS_RESTRICT && cmd.axis == AXIS_X) begin
        last_word <= row_words + 5'd3;
        first_event <= 5'd3;
        last_event <= row_words + 5'd2;
      end else if (cmd.kind == PASS_RESTRICT) begin
        last_word <= axis_points + 5'd5;
        first_event <= 5'd6;
        last_event <= axis_points + 5'd4;
      end else if (cmd.axis == AXIS_X) begin
        last_word <= row_words + 5'd1;
        first_event <= 5'd2;
        last_event <= row_words + 5'd1;
      end else begin
        last_word <= axis_points + 5'd2;
        first_event <= 5'd3;
        last_event <= axis_points + 5'd2;
      end
      if (cmd.axis == AXIS_X) begin
        inner_last <= cmd.ny - 5'd1;
        outer_last <= {2'b00, cmd.nz} - 5'd1;
      end else if (cmd.axis == AXIS_Y) begin
        inner_last <= row_words - 5'd1;
        outer_last <= {2'b00, cmd.nz} - 5'd1;
      end else begin
        inner_last <= row_words - 5'd1;
        outer_last <= cmd.ny - 5'd1;
      end
    end
  end

  // LINE COUNTERS
  logic       active;
  logic       take;
  logic [4:0] word;
  logic [4:0] inner;
  logic [4:0] outer;
  logic       line_end;
  logic       pass_end;

  assign take = active && in_valid;
  assign line_end = (word == last_word);
  assign pass_end = line_end && (inner == inner_last) && (outer == outer_last);

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      active <= 1'b0;
    end else if (cmd_stream) begin
      active <= 1'b1;
    end else if (take && pass_end) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_stream) begin
      word <= 5'd0;
      inner <= 5'd0;
      outer <= 5'd0;
    end else if (take) begin
      if (!line_end) begin
        word <= word + 5'd1;
      end else begin
        word <= 5'd0;
        if (inner != inner_last) begin
          inner <= inner + 5'd1;
        end else begin
          inner <= 5'd0;
          outer <= outer + 5'd1;
        end
      end
    end
  end

  // WINDOW
  logic [63:0] window [8];
  logic        event_valid;
  logic        event_odd;
  logic        second_valid;
  logic        second_shift;
  logic        row_mode;

  assign row_mode = !prolong && axis_x;

  always_ff @(posedge clk) begin
    if (take) begin
      window[0] <= in_data;
      for (int i = 1; i < 8; i++) begin
        window[i] <= window[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      event_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      event_valid <= take && (word >= first_event) && (word <= last_event) && (prolong || axis_x || !word[0]);
      second_valid <= event_valid && !row_mode;
    end
  end

  // Events that need two results are at least two cycles apart, so the second result of an event
  // uses the arithmetic in the next cycle. A word taken in between moves its operands up by one.
  always_ff @(posedge clk) begin
    if (take) begin
      event_odd <= word[0];
    end
    second_shift <= take;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(event_valid && second_valid));
    end
  end

  // OPERANDS
  logic [31:0] outer_lo;
  logic [31:0] inner_lo;
  logic [31:0] center;
  logic [31:0] inner_hi;
  logic [31:0] outer_hi;

  always_comb begin
    if (!second_valid) begin
      if (row_mode) begin
        outer_lo = window[3][63:32];
        inner_lo = window[2][63:32];
        center = window[1][31:0];
        inner_hi = window[1][63:32];
        outer_hi = window[0][63:32];
      end else if (!prolong) begin
        outer_lo = window[6][31:0];
        inner_lo = window[4][31:0];
        center = window[3][31:0];
        inner_hi = window[2][31:0];
        outer_hi = window[0][31:0];
      end else if (axis_x) begin
        outer_lo = window[2][63:32];
        inner_lo = window[1][31:0];
        center = window[1][31:0];
        inner_hi = window[1][63:32];
        outer_hi = window[0][31:0];
      end else begin
        outer_lo = window[3][31:0];
        inner_lo = window[2][31:0];
        center = window[2][31:0];
        inner_hi = window[1][31:0];
        outer_hi = window[0][31:0];
      end
    end else if (!second_shift) begin
      if (!prolong) begin
        outer_lo = window[6][63:32];
        inner_lo = window[4][63:32];
        center = window[3][63:32];
        inner_hi = window[2][63:32];
        outer_hi = window[0][63:32];
      end else if (axis_x) begin
        outer_lo = window[1][31:0];
        inner_lo = window[1][63:32];
        center = window[1][63:32];
        inner_hi = window[0][31:0];
        outer_hi = window[0][63:32];
      end else begin
        outer_lo = window[3][63:32];
        inner_lo = window[2][63:32];
        center = window[2][63:32];
        inner_hi = window[1][63:32];
        outer_hi = window[0][63:32];
      end
    end else begin
      if (!prolong) begin
        outer_lo = window[7][63:32];
        inner_lo = window[5][63:32];
        center = window[4][63:32];
        inner_hi = window[3][63:32];
        outer_hi = window[1][63:32];
      end else if (axis_x) begin
        outer_lo = window[2][31:0];
        inner_lo = window[2][63:32];
        center = window[2][63:32];
        inner_hi = window[1][31:0];
        outer_hi = window[1][63:32];
      end else begin
        outer_lo = window[4][63:32];
        inner_lo = window[3][63:32];
        center = window[3][63:32];
        inner_hi = window[2][63:32];
        outer_hi = window[1][63:32];
      end
    end
  end

  // STAGE 1 PAIR SUMS
  // In a prolongation the center operand is the coarse point passed through to the output, and the
  // first word of a yz event is the whole coarse word, so its high half rides along.
  logic               s1_valid;
  logic               s1_second;
  logic               s1_emit;
  logic signed [32:0] s1_inner;
  logic signed [32:0] s1_outer;
  logic [31:0]        s1_center;
  logic [31:0]        s1_center_hi;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= event_valid || second_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_second <= second_valid;
    s1_emit <= !event_odd;
    s1_inner <= widen_sum(inner_lo, inner_hi);
    s1_outer <= widen_sum(outer_lo, outer_hi);
    s1_center <= center;
    s1_center_hi <= window[2][63:32];
  end

  // STAGE 2 WEIGHTED SUM
  // Restriction is 9*inner + 16*center - outer + 16, prolongation 9*inner - outer + 8.
  logic signed [39:0] inner_term;
  logic signed [39:0] outer_term;
  logic signed [39:0] center_term;
  logic signed [39:0] round_term;
  logic               s2_valid;
  logic               s2_second;
  logic               s2_emit;
  logic signed [39:0] s2_sum;
  logic [63:0]        s2_pass;

  assign inner_term = {{7{s1_inner[32]}}, s1_inner};
  assign outer_term = {{7{s1_outer[32]}}, s1_outer};
  assign center_term = prolong ? 40'sd0 : {{4{s1_center[31]}}, s1_center, 4'd0};
  assign round_term = prolong ? 40'sd8 : 40'sd16;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_second <= s1_second;
    s2_emit <= s1_emit;
    s2_sum <= (inner_term <<< 3) + inner_term + center_term - outer_term + round_term;
    s2_pass <= {s1_center_hi, s1_center};
  end

  // ROUND, SATURATE AND PACK
  // The first result of a two-result event (or the even point of a restricted row) is held for the
  // word that the next result completes. Words go straight to the station's wr1 register.
  logic [31:0] result;
  logic [31:0] held;

  assign result = saturate(prolong ? (s2_sum >>> 4) : (s2_sum >>> 5));

  always_ff @(posedge clk) begin
    if (s2_valid && (row_mode ? !s2_emit : !s2_second)) begin
      held <= result;
    end
  end

  always_comb begin
    out_valid = 1'b0;
    out_data = {result, held};
    if (s2_valid) begin
      if (row_mode) begin
        out_valid = s2_emit;
      end else if (!prolong) begin
        out_valid = s2_second;
      end else if (axis_x) begin
        out_valid = 1'b1;
        out_data = {result, s2_pass[31:0]};
      end else begin
        out_valid = 1'b1;
        if (!s2_second) begin
          out_data = s2_pass;
        end
      end
    end
  end

endmodule
