// Restriction and prolongation filter that turns one tile's rd1 stream into its wr1 words.
module msm_filter_pipe
  import msm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic        cmd_valid,
  input  pass_cmd_t   cmd,
  input  logic        done,                 // the tile has written the pass's last word
  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        out_valid,
  output logic [63:0] out_data
);

  localparam int SUM_BITS = 38;

  function automatic logic [31:0] saturate(input logic [33:0] value);
    logic [31:0] result;
    if (value[33:31] == 3'b000 || value[33:31] == 3'b111) begin
      result = value[31:0];
    end else if (value[33]) begin
      result = 32'h8000_0000;
    end else begin
      result = 32'h7FFF_FFFF;
    end
    return result;
  endfunction

  function automatic logic [SUM_BITS-1:0] widen(input logic [31:0] point);
    return {{(SUM_BITS-32){point[31]}}, point};
  endfunction

  // PASS SETUP
  // Four modes: restriction along x (row) or y/z (two lanes per word), and prolongation likewise.
  // Words per line and the first word that completes an output are counted from the first ghost.
  logic       cmd_stream;
  logic [4:0] axis_points;
  logic [4:0] row_words;
  logic       prolong;
  logic       row_mode;              // restriction along x
  logic       lane_mode;             // restriction along y or z
  logic       point_mode;            // prolongation along x
  logic [4:0] last_word;
  logic [2:0] first_event;

  assign cmd_stream = cmd_valid && (cmd.kind == PASS_RESTRICT || cmd.kind == PASS_PROLONG);
  assign axis_points = (cmd.axis == AXIS_Y) ? cmd.ny : {2'b00, cmd.nz};
  assign row_words = {1'b0, cmd.nxw};

  always_ff @(posedge clk) begin
    if (cmd_stream) begin
      prolong <= (cmd.kind == PASS_PROLONG);
      row_mode <= (cmd.kind == PASS_RESTRICT) && (cmd.axis == AXIS_X);
      lane_mode <= (cmd.kind == PASS_RESTRICT) && (cmd.axis != AXIS_X);
      point_mode <= (cmd.kind == PASS_PROLONG) && (cmd.axis == AXIS_X);
      if (cmd.kind == PASS_RESTRICT && cmd.axis == AXIS_X) begin
        last_word <= row_words + 5'd3;
        first_event <= 3'd4;
      end else if (cmd.kind == PASS_RESTRICT) begin
        last_word <= axis_points + 5'd5;
        first_event <= 3'd6;
      end else if (cmd.axis == AXIS_X) begin
        last_word <= row_words + 5'd1;
        first_event <= 3'd2;
      end else begin
        last_word <= axis_points + 5'd2;
        first_event <= 3'd3;
      end
    end
  end

  // LINE WORDS
  // The pipe owns the tile's rd1 words from the command until the tile reports the pass done.
  logic       active;
  logic       take;
  logic [4:0] word;
  logic       line_end;
  logic       is_event;

  assign take = active && in_valid;
  assign line_end = (word == last_word);
  assign is_event = (word >= 5'(first_event)) && (prolong || (!line_end && !word[0]));

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      active <= 1'b0;
    end else if (cmd_stream) begin
      active <= 1'b1;
    end else if (done) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_stream) begin
      word <= 5'd0;
    end else if (take) begin
      word <= line_end ? 5'd0 : word + 5'd1;
    end
  end

  // UNIT ENABLE
  // Outside its passes the pipe's free registers hold, although the station input register
  // under them keeps changing.
  logic s1_valid;
  logic pipe_active;
  logic pipe_enable;

  assign pipe_active = active || s1_valid;
  assign pipe_enable = pipe_active || !rst_n || abort;

  // WINDOW
  // The input word is already registered by the station. The first result of an event is worked
  // out in the cycle the word arrives, with the word itself as the newest operand, and the second
  // result in the next cycle from the chains, which a following word can only change at the end
  // of that cycle. In a lane restriction only the odd points of a lane (even word indices) meet
  // the weights of 9 and -1, and the even points are centers, so the two kinds of word go into
  // separate chains. Every other mode puts all words into the odd chain.
  logic [3:0][63:0] odd_chain;
  logic [1:0][63:0] even_chain;
  logic        take_odd;
  logic        take_even;
  logic        take_q;

  assign take_even = take && lane_mode && word[0];
  assign take_odd = take && !take_even;

  always_ff @(posedge clk) begin
    if (take_odd) begin
      odd_chain[0] <= in_data;
      for (int i = 1; i < 4; i++) begin
        odd_chain[i] <= odd_chain[i-1];
      end
    end
    if (take_even) begin
      even_chain[0] <= in_data;
      even_chain[1] <= even_chain[0];
    end
  end

  always_ff @(posedge clk) begin
    if (pipe_enable) begin
      take_q <= take;
    end
  end

  // EVENTS
  // Every event gives two results, the second one in the next cycle: both lanes of a y or z word,
  // both odd points of a prolonged row word, or the two points of a restricted row word pair,
  // which is complete at each even word of the row.
  logic first_valid;
  logic second_valid;

  assign first_valid = take && is_event;

  always_ff @(posedge clk) begin
    if (pipe_enable) begin
      if (!rst_n || abort) begin
        second_valid <= 1'b0;
      end else begin
        second_valid <= first_valid;
      end
    end
  end

  // ASSERTION ENABLE
  // The checks wait for the first reset, because the flops hold their power-up
  // contents until then. The flag takes its start value from the declaration, so
  // that no power-up state can turn the checks on early.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(first_valid && second_valid));
    end
  end

  // OPERANDS
  // Taps are named by their place in the line, newest last. A first result sees the input word as
  // the newest word and the chain one place older than a second result does. A row restriction
  // works both results from the chain, the first before and the second after the shift.
  logic [31:0] outer_a;
  logic [31:0] inner_a;
  logic [31:0] inner_b;
  logic [31:0] outer_b;
  logic [31:0] center;

  always_comb begin
    if (point_mode && second_valid) begin
      outer_a = odd_chain[1][31:0];
      inner_a = odd_chain[1][63:32];
      inner_b = odd_chain[0][31:0];
      outer_b = odd_chain[0][63:32];
    end else if (point_mode) begin
      outer_a = odd_chain[1][63:32];
      inner_a = odd_chain[0][31:0];
      inner_b = odd_chain[0][63:32];
      outer_b = in_data[31:0];
    end else if (second_valid || row_mode) begin
      outer_a = odd_chain[3][63:32];
      inner_a = odd_chain[2][63:32];
      inner_b = odd_chain[1][63:32];
      outer_b = odd_chain[0][63:32];
    end else begin
      outer_a = odd_chain[2][31:0];
      inner_a = odd_chain[1][31:0];
      inner_b = odd_chain[0][31:0];
      outer_b = in_data[31:0];
    end
  end

  always_comb begin
    if (row_mode) begin
      center = odd_chain[1][31:0];
    end else if (!lane_mode) begin
      center = 32'd0;
    end else if (second_valid) begin
      center = even_chain[1][63:32];
    end else begin
      center = even_chain[1][31:0];
    end
  end

  // STAGE 1 CARRY-SAVE SUM
  // Restriction is 16*center + 9*inner - outer + 16, prolongation 9*inner - outer + 8, with
  // 9*x = 8*x + x and -x = ~x + 1. Seven terms and the constant reduce to two in four levels of
  // full adders, and one carry-propagate add follows in the next stage.
  logic [SUM_BITS-1:0] term [7];
  logic [SUM_BITS-1:0] constant;
  logic [SUM_BITS-1:0] level1_sum [2];
  logic [SUM_BITS-1:0] level1_carry [2];
  logic [SUM_BITS-1:0] level2_sum [2];
  logic [SUM_BITS-1:0] level2_carry [2];
  logic [SUM_BITS-1:0] level3_sum;
  logic [SUM_BITS-1:0] level3_carry;
  logic [SUM_BITS-1:0] level4_sum;
  logic [SUM_BITS-1:0] level4_carry;

  assign term[0] = widen(inner_a) << 3;
  assign term[1] = widen(inner_b) << 3;
  assign term[2] = widen(center) << 4;
  assign term[3] = widen(inner_a);
  assign term[4] = widen(inner_b);
  assign term[5] = ~widen(outer_a);
  assign term[6] = ~widen(outer_b);
  assign constant = prolong ? SUM_BITS'(10) : SUM_BITS'(18);

  always_comb begin
    level1_sum[0] = term[0] ^ term[1] ^ term[2];
    level1_carry[0] = ((term[0] & term[1]) | (term[0] & term[2]) | (term[1] & term[2])) << 1;
    level1_sum[1] = term[3] ^ term[4] ^ term[5];
    level1_carry[1] = ((term[3] & term[4]) | (term[3] & term[5]) | (term[4] & term[5])) << 1;
    level2_sum[0] = level1_sum[0] ^ level1_carry[0] ^ level1_sum[1];
    level2_carry[0] = ((level1_sum[0] & level1_carry[0]) | (level1_sum[0] & level1_sum[1]) |
                       (level1_carry[0] & level1_sum[1])) << 1;
    level2_sum[1] = level1_carry[1] ^ term[6] ^ constant;
    level2_carry[1] = ((level1_carry[1] & term[6]) | (level1_carry[1] & constant) | (term[6] & constant)) << 1;
    level3_sum = level2_sum[0] ^ level2_carry[0] ^ level2_sum[1];
    level3_carry = ((level2_sum[0] & level2_carry[0]) | (level2_sum[0] & level2_sum[1]) |
                    (level2_carry[0] & level2_sum[1])) << 1;
    level4_sum = level3_sum ^ level3_carry ^ level2_carry[1];
    level4_carry = ((level3_sum & level3_carry) | (level3_sum & level2_carry[1]) |
                    (level3_carry & level2_carry[1])) << 1;
  end

  logic                s1_second;
  logic [SUM_BITS-1:0] s1_sum;
  logic [SUM_BITS-1:0] s1_carry;

  always_ff @(posedge clk) begin
    if (pipe_enable) begin
      if (!rst_n || abort) begin
        s1_valid <= 1'b0;
      end else begin
        s1_valid <= first_valid || second_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pipe_enable) begin
      s1_second <= second_valid;
      s1_sum <= level4_sum;
      s1_carry <= level4_carry;
    end
  end

  // STAGE 2 ROUND, SATURATE AND PACK
  // The first result of an event is kept for one cycle and goes out with the second. A
  // prolongation passes its coarse points straight from the odd chain, which holds the event's
  // word at the front when the first result comes out. The second point of a row word finds the
  // chain one word further on when the next word came in between.
  logic [SUM_BITS-1:0] total;
  logic [33:0]         scaled;
  logic [31:0]         result;
  logic [31:0]         first_result;

  assign total = s1_sum + s1_carry;
  assign scaled = prolong ? total[37:4] : {total[37], total[37:5]};
  assign result = saturate(scaled);

  always_ff @(posedge clk) begin
    if (pipe_enable) begin
      first_result <= result;
    end
  end

  always_comb begin
    out_valid = s1_valid && (prolong || s1_second);
    out_data = {result, first_result};
    if (point_mode) begin
      if (!s1_second) begin
        out_data = {result, odd_chain[1][31:0]};
      end else if (take_q) begin
        out_data = {result, odd_chain[2][63:32]};
      end else begin
        out_data = {result, odd_chain[1][63:32]};
      end
    end else if (prolong && !s1_second) begin
      out_data = odd_chain[2];
    end
  end

endmodule
