// Convolution lane: a ten-slot operand history in front of a carry-save multiply-accumulate.
module msm_lane #(
  parameter int STAGE_WORDS = 3,
  parameter int STAGGER = 2                 // cycles behind the previous lane
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,

  // PASS SETTINGS
  input  logic             axis_x,          // two points of one row per word
  input  logic             accumulate,
  input  logic [10:0]      stride,
  input  logic [4:0]       line_last,       // interior words per line, minus one

  // SLOT AND COEFFICIENT CHAIN
  input  logic [3:0]       slot_prev,
  input  logic             fresh_prev,
  input  logic [7:0][2:0]  digits_prev,
  output logic [3:0]       slot,
  output logic             fresh,           // first slot after the phase was set
  output logic [7:0][2:0]  digits,          // {negative, two, one} per radix-4 digit

  // LINE RECORDS
  output logic             line_ready,
  input  logic             line_take,
  input  logic [10:0]      line_low,        // outermost low ghost word
  input  logic [10:0]      line_mid,        // first interior word
  input  logic [10:0]      line_high,       // innermost high ghost word
  input  logic [10:0]      line_dst,

  // OPERAND READS
  output logic             read_req,
  output logic             read_urgent,
  output logic [10:0]      read_addr,
  input  logic             read_grant,
  input  logic             load_a,
  input  logic             load_b,
  input  logic [63:0]      bus_a,
  input  logic [63:0]      bus_b,

  // OLD VALUE READS
  output logic             old_req,
  output logic [10:0]      old_addr,
  input  logic             old_grant,
  input  logic             old_load,

  // RESULT WRITES
  output logic             write_soon,      // the write goes out next cycle
  output logic [2:0]       write_bank,
  output logic             write_valid,
  output logic [10:0]      write_addr,
  output logic [63:0]      write_data
);

  localparam int DEPTH = STAGE_WORDS;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // SLOT CHAIN
  // The phase is set afresh at a pass start, and the jump takes a few cycles to
  // reach each lane. A lane begins no line before the 'fresh' mark of the new
  // phase has passed it, so that no period is cut short by the jump.
  logic [STAGGER-1:0][3:0]      slot_delay;
  logic [STAGGER-1:0]           fresh_delay;
  logic [STAGGER-1:0][7:0][2:0] digits_delay;
  logic                         armed;

  always_ff @(posedge clk) begin
    for (int j = 0; j < STAGGER; j++) begin
      if (!rst_n) begin
        slot_delay[j] <= 4'd0;
        fresh_delay[j] <= 1'b0;
      end else begin
        slot_delay[j] <= (j == 0) ? slot_prev : slot_delay[(j == 0) ? 0 : j-1];
        fresh_delay[j] <= (j == 0) ? fresh_prev : fresh_delay[(j == 0) ? 0 : j-1];
      end
      digits_delay[j] <= (j == 0) ? digits_prev : digits_delay[(j == 0) ? 0 : j-1];
    end
  end

  assign slot = slot_delay[STAGGER-1];
  assign fresh = fresh_delay[STAGGER-1];
  assign digits = digits_delay[STAGGER-1];

  always_ff @(posedge clk) begin
    if (!rst_n || clear)
      armed <= 1'b0;
    else if (fresh)
      armed <= 1'b1;
  end

  // UNIT ENABLE
  // A lane without a line stops its history, slot map, period and multiplier registers, while
  // the slot chain runs on for the lanes behind it. A line starts with no known words and its
  // first tap from the rounding constant, so nothing that the stop leaves behind is read again.
  logic line_active;
  logic next_valid;                         // a taken line waits for the multiplier
  logic good;                               // the last period gave a result
  logic lane_active;
  logic lane_enable;

  assign lane_active = line_active || next_valid || good;
  assign lane_enable = lane_active || !rst_n || clear;

  // SLOT MAP
  // A period is ten slots. Slot 2k is tap k of the low point and slot 2k+1 tap k
  // of the high point. A y or z window holds five words, one per tap. An x window
  // holds three words, of which the low point of an output word reads points 0-4
  // and the high point points 1-5. The map is decoded a slot ahead.
  logic [3:0] slot_ahead;
  logic [2:0] ahead_word;
  logic       ahead_half;
  logic       ahead_first;
  logic [2:0] slot_word;
  logic       slot_half;
  logic       slot_first;                   // first slot that reads the word
  logic       before_last;                  // the next slot is the last of its word
  logic       tap_six;
  logic [2:0] window_words;

  assign slot_ahead = (STAGGER == 1) ? slot_prev : slot_delay[(STAGGER == 1) ? 0 : STAGGER-2];
  assign window_words = axis_x ? 3'd3 : 3'd5;

  always_comb begin
    if (axis_x) begin
      case (slot_ahead)
        4'd0: {ahead_word, ahead_half, ahead_first} = {3'd0, 2'b01};
        4'd1: {ahead_word, ahead_half, ahead_first} = {3'd0, 2'b10};
        4'd2: {ahead_word, ahead_half, ahead_first} = {3'd0, 2'b10};
        4'd3: {ahead_word, ahead_half, ahead_first} = {3'd1, 2'b01};
        4'd4: {ahead_word, ahead_half, ahead_first} = {3'd1, 2'b00};
        4'd5: {ahead_word, ahead_half, ahead_first} = {3'd1, 2'b10};
        4'd6: {ahead_word, ahead_half, ahead_first} = {3'd1, 2'b10};
        4'd7: {ahead_word, ahead_half, ahead_first} = {3'd2, 2'b01};
        4'd8: {ahead_word, ahead_half, ahead_first} = {3'd2, 2'b00};
        default: {ahead_word, ahead_half, ahead_first} = {3'd2, 2'b10};
      endcase
    end else begin
      ahead_word = slot_ahead[3:1];
      ahead_half = slot_ahead[0];
      ahead_first = !slot_ahead[0];
    end
  end

  always_ff @(posedge clk) begin
    if (lane_enable) begin
      slot_word <= ahead_word;
      slot_half <= ahead_half;
      slot_first <= ahead_first;
      tap_six <= axis_x && (slot_ahead == 4'd6);
      if (axis_x)
        before_last <= (slot_ahead == 4'd1) || (slot_ahead == 4'd5) || (slot_ahead == 4'd8);
      else
        before_last <= !slot_ahead[0];
    end
  end

  // READ SEQUENCE
  // Low ghosts, interior and high ghosts of a line, requested ahead of use as far
  // as the staging words allow. The pointer moves in the cycle after a grant,
  // and the arbiter leaves the lane out in that cycle.
  logic             read_active;
  logic [1:0]       read_seg;
  logic [4:0]       read_left;              // words left in the segment, minus one
  logic [10:0]      read_mid;
  logic [10:0]      read_high;
  logic             read_granted;
  logic [COUNT_BITS-1:0] reserved;          // staged or on the way
  logic [COUNT_BITS-1:0] staged;
  logic [10:0]      next_dst;
  logic             pop;
  logic             line_start;             // the multiplier takes the waiting line

  assign line_ready = !read_active && !next_valid;
  assign read_req = read_active && (reserved != COUNT_BITS'(DEPTH) || pop);
  assign read_urgent = (staged == '0);

  always_ff @(posedge clk) begin
    if (lane_enable) begin
      if (!rst_n || clear)
        read_granted <= 1'b0;
      else
        read_granted <= read_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      read_active <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (line_take) begin
        read_active <= 1'b1;
        next_valid <= 1'b1;
      end else if (read_granted && read_left == 5'd0 && read_seg == 2'd2) begin
        read_active <= 1'b0;
      end
      if (line_start)
        next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (line_take) begin
      read_seg <= 2'd0;
      read_left <= {4'd0, !axis_x};
      read_addr <= line_low;
      read_mid <= line_mid;
      read_high <= line_high;
      next_dst <= line_dst;
    end else if (read_granted) begin
      if (read_left == 5'd0) begin
        read_seg <= read_seg + 2'd1;
        read_left <= (read_seg == 2'd0) ? line_last : {4'd0, !axis_x};
        read_addr <= (read_seg == 2'd0) ? read_mid : read_high;
      end else begin
        read_left <= read_left - 5'd1;
        read_addr <= read_addr + ((read_seg == 2'd1) ? stride : 11'd1);
      end
    end
  end

  // STAGING
  logic [DEPTH-1:0][63:0] stage;
  logic                   push;
  logic [63:0]            push_data;
  logic [COUNT_BITS-1:0]  push_index;

  assign push = load_a || load_b;
  assign push_data = load_b ? bus_b : bus_a;
  assign push_index = staged - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    for (int j = 0; j < DEPTH; j++) begin
      if (push && push_index == COUNT_BITS'(j))
        stage[j] <= push_data;
      else if (pop && j < DEPTH - 1)
        stage[j] <= stage[(j < DEPTH - 1) ? j + 1 : j];
    end
  end

  always_ff @(posedge clk) begin
    if (lane_enable) begin
      if (!rst_n || clear) begin
        staged <= '0;
        reserved <= '0;
      end else begin
        staged <= staged + COUNT_BITS'(push) - COUNT_BITS'(pop);
        reserved <= reserved + COUNT_BITS'(read_granted) - COUNT_BITS'(pop);
      end
    end
  end

  // PERIOD CONTROL
  // A period computes one output word. Words of the window below 'known' are
  // already in the history, as the previous period's slots (a repeat) or, after
  // a good period, as its slots shifted by one word (an advance). Later words come
  // from the staging head, each at its own slots. A word that is missing at its
  // first slot spoils the period, which is repeated from that word on. The known
  // words are kept as a mask of slots, which turns with the slot.
  logic [4:0]  out_left;                    // outputs left in the line, minus one
  logic [10:0] out_ptr;
  logic [2:0]  known;
  logic [9:0]  known_slots;                 // bit 0 is the current slot
  logic        advance;
  logic        missed;
  logic [2:0]  missed_word;
  logic        period_end;
  logic        period_good;
  logic        line_done;
  logic        from_history;
  logic        from_stage;
  logic        miss;
  logic        old_valid;
  logic        old_pending;

  assign period_end = (slot == 4'd9);
  assign from_history = known_slots[0];
  assign from_stage = line_active && !from_history && !missed && (staged != '0);
  assign miss = line_active && !from_history && !missed && slot_first && (staged == '0);

  assign period_good = line_active && !missed && (!accumulate || old_valid);
  assign line_done = period_good && (out_left == 5'd0);
  assign line_start = period_end && (!line_active || line_done) && next_valid && armed;

  // A word read at the slot before its last is sure to be popped at its last slot,
  // so the pop is registered and read credit comes back a cycle early.
  always_ff @(posedge clk) begin
    if (lane_enable) begin
      if (!rst_n || clear)
        pop <= 1'b0;
      else
        pop <= from_stage && before_last;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_enable) begin
      if (!rst_n || clear) begin
        line_active <= 1'b0;
        advance <= 1'b0;
        missed <= 1'b0;
        good <= 1'b0;
      end else begin
        missed <= !period_end && (missed || miss);
        if (period_end) begin
          good <= period_good;
          if (!line_active || line_done) begin
            line_active <= next_valid && armed;
            advance <= 1'b0;
          end else begin
            advance <= period_good;
          end
        end
      end
    end
  end

  always_comb begin
    if (!line_active || line_done)
      known = 3'd0;
    else if (period_good)
      known = window_words - 3'd1;
    else if (missed)
      known = missed_word;
    else
      known = window_words;
  end

  always_ff @(posedge clk) begin
    if (lane_enable) begin
      if (period_end)
        known_slots <= slot_mask(known, axis_x);
      else
        known_slots <= {known_slots[0], known_slots[9:1]};
    end
  end

  // Slots whose word is below the given count.
  function automatic logic [9:0] slot_mask(input logic [2:0] words, input logic x);
    logic [9:0] mask;
    for (int t = 0; t < 10; t++) begin
      if (x)
        mask[t] = (t < 3) ? (words > 3'd0) : (t < 7) ? (words > 3'd1) : (words > 3'd2);
      else
        mask[t] = (3'(t / 2) < words);
    end
    return mask;
  endfunction

  always_ff @(posedge clk) begin
    if (miss)
      missed_word <= slot_word;
    if (period_end) begin
      if (line_start) begin
        out_left <= line_last;
        out_ptr <= next_dst;
      end else if (period_good) begin
        out_left <= out_left - 5'd1;
        out_ptr <= out_ptr + stride;
      end
      if (period_good)
        write_addr <= out_ptr;
    end
  end

  // OPERAND HISTORY
  // The operand register and its nine delayed copies shift every cycle. The
  // advance taps give the same point one word later in the window. Odd copies
  // hold the complement, so that the chain maps onto the kit's inverting-output
  // flops without an inverter per stage.
  logic [9:0][31:0] history;                // history[0] is the operand
  logic [31:0]      advance_point;
  logic [31:0]      repeat_point;
  logic [31:0]      stage_point;

  always_comb begin
    if (!axis_x)
      advance_point = ~history[7];
    else if (tap_six)
      advance_point = history[6];
    else
      advance_point = ~history[5];
    repeat_point = ~history[9];
    stage_point = slot_half ? stage[0][63:32] : stage[0][31:0];
  end

  always_ff @(posedge clk) begin
    if (lane_enable) begin
      if (from_history && advance)
        history[0] <= advance_point;
      else if (from_stage)
        history[0] <= stage_point;
      else
        history[0] <= repeat_point;
      for (int j = 1; j < 10; j++)
        history[j] <= ~history[j-1];
    end
  end

  // OLD VALUE
  // The old word is added with the last tap of each point, so it is needed from
  // slot 9 and is released at the end of a good period.
  logic [63:0] old_word;
  logic        old_granted;

  assign old_addr = line_active ? out_ptr : next_dst;
  assign old_req = accumulate && !old_valid && !old_pending && (line_active || next_valid);

  always_ff @(posedge clk) begin
    if (lane_enable) begin
      if (!rst_n || clear) begin
        old_valid <= 1'b0;
        old_pending <= 1'b0;
        old_granted <= 1'b0;
      end else begin
        old_granted <= old_grant;
        if (old_granted)
          old_pending <= 1'b1;
        else if (old_load)
          old_pending <= 1'b0;
        if (old_load)
          old_valid <= 1'b1;
        else if (period_end && period_good)
          old_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (old_load)
      old_word <= bus_b;
  end

  // MULTIPLY AND ACCUMULATE
  // Stage 1 forms the radix-4 partial products of the operand and reduces them,
  // with the negation bits, the old value and the point's running sum, to a
  // carry-save pair. Stage 2 adds the pair. Low and high taps alternate, so the
  // running sum of the point in hand is always the one just added. Tap 0 starts
  // from the rounding constant, and tap 4 brings in the old value.
  logic             take_old_low;
  logic             take_old_high;
  logic             first_tap;
  logic [32:0]      old_part;
  logic [9:0][47:0] rows;
  logic [2:0]       booth_digit;
  logic [47:0]      pair_sum;
  logic [47:0]      pair_carry;
  logic [47:0]      acc;

  always_ff @(posedge clk) begin
    if (lane_enable) begin
      take_old_low <= accumulate && (slot == 4'd8);
      take_old_high <= accumulate && (slot == 4'd9);
      first_tap <= (slot == 4'd0) || (slot == 4'd1);
    end
  end

  always_comb begin
    if (take_old_low)
      old_part = {old_word[31], old_word[31:0]};
    else if (take_old_high)
      old_part = {old_word[63], old_word[63:32]};
    else
      old_part = 33'd0;
    rows[8] = {old_part, 15'd0};
    for (int j = 0; j < 8; j++) begin
      booth_digit = digits[j];
      rows[j] = partial(history[0], booth_digit) << (2 * j);
      rows[8][2*j] = booth_digit[2];
    end
    rows[9] = first_tap ? 48'h4000 : acc;
  end

  function automatic logic [47:0] partial(input logic [31:0] point, input logic [2:0] digit);
    logic [33:0] magnitude;
    if (digit[0])
      magnitude = {{2{point[31]}}, point};
    else if (digit[1])
      magnitude = {point[31], point, 1'b0};
    else
      magnitude = 34'd0;
    if (digit[2])
      magnitude = ~magnitude;
    return {{14{magnitude[33]}}, magnitude};
  endfunction

  // Three-to-two counter over whole rows.
  function automatic logic [1:0][47:0] count3(input logic [47:0] a, input logic [47:0] b, input logic [47:0] c);
    logic [1:0][47:0] out;
    out[0] = a ^ b ^ c;
    out[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return out;
  endfunction

  logic [1:0][47:0] level_1a;
  logic [1:0][47:0] level_1b;
  logic [1:0][47:0] level_1c;
  logic [1:0][47:0] level_2a;
  logic [1:0][47:0] level_2b;
  logic [1:0][47:0] level_3;
  logic [1:0][47:0] level_4;
  logic [1:0][47:0] level_5;

  always_comb begin
    level_1a = count3(rows[0], rows[1], rows[2]);
    level_1b = count3(rows[3], rows[4], rows[5]);
    level_1c = count3(rows[6], rows[7], rows[8]);
    level_2a = count3(level_1a[0], level_1a[1], level_1b[0]);
    level_2b = count3(level_1b[1], level_1c[0], level_1c[1]);
    level_3 = count3(level_2a[0], level_2a[1], level_2b[0]);
    level_4 = count3(level_3[0], level_3[1], level_2b[1]);
    level_5 = count3(level_4[0], level_4[1], rows[9]);
  end

  always_ff @(posedge clk) begin
    if (lane_enable) begin
      pair_sum <= level_5[0];
      pair_carry <= level_5[1];
      acc <= pair_sum + pair_carry;
    end
  end

  // RESULT
  // The low point's sum is held for the cycle in which the high point's lands,
  // two slots into the next period.
  logic [31:0] low_result;

  always_ff @(posedge clk) begin
    if (lane_enable) begin
      low_result <= saturate(acc);
    end
  end

  always_ff @(posedge clk) begin
    if (lane_enable) begin
      if (!rst_n || clear)
        write_soon <= 1'b0;
      else
        write_soon <= good && (slot == 4'd0);
    end
  end

  assign write_bank = write_addr[10:8];
  assign write_valid = good && (slot == 4'd2);
  assign write_data = {saturate(acc), low_result};

  // With the absolute coefficients summing to at most 1.0 the sum stays below
  // 2^47 in magnitude, so bits 47 and 46 show an overflow.
  function automatic logic [31:0] saturate(input logic [47:0] sum);
    if (sum[47] == sum[46])
      return sum[46:15];
    else if (sum[47])
      return 32'h8000_0000;
    else
      return 32'h7fff_ffff;
  endfunction

endmodule
