// Convolution lane that filters whole lines through a five-tap multiply-accumulate pipeline.
module msm_lane (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,

  // PASS SETTINGS
  input  logic             axis_x,          // two points of one row per word
  input  logic             accumulate,
  input  logic [10:0]      stride,
  input  logic [4:0][15:0] coef,

  // LINE RECORDS
  // A record is a whole line or a piece of one: low ghosts, interior and
  // high ghost words to read, and the output words to produce.
  input  logic             line_valid,
  output logic             line_ready,
  output logic             line_empty,
  input  logic [10:0]      line_low,        // first low ghost word
  input  logic [1:0]       line_low_count,
  input  logic [10:0]      line_mid,        // first interior word
  input  logic [4:0]       line_mid_count,
  input  logic [10:0]      line_high,       // first high ghost word
  input  logic [1:0]       line_high_count,
  input  logic [10:0]      line_dst,
  input  logic [4:0]       line_out_count,

  // OPERAND READS
  output logic             read_req,
  output logic             read_urgent,     // the lane waits for its window
  output logic [10:0]      read_addr,
  input  logic             read_grant,
  input  logic             load_valid,
  input  logic [63:0]      load_data,

  // OLD VALUE READS
  output logic             old_req,
  output logic [10:0]      old_addr,
  input  logic             old_grant,
  input  logic             old_valid,
  input  logic [63:0]      old_data,

  // RESULT WRITES
  output logic             write_req,
  output logic [10:0]      write_addr,
  output logic [63:0]      write_data,
  input  logic             write_grant
);

  logic [3:0] window_words;

  assign window_words = axis_x ? 4'd3 : 4'd5;

  // LINE RECORDS
  // Entry 0 is the line being computed, entry 1 the next one.
  logic [1:0]       rec_valid;
  logic [1:0][10:0] rec_low;
  logic [1:0][1:0]  rec_low_count;
  logic [1:0][10:0] rec_mid;
  logic [1:0][4:0]  rec_mid_count;
  logic [1:0][10:0] rec_high;
  logic [1:0][1:0]  rec_high_count;
  logic [1:0][10:0] rec_dst;
  logic [1:0][4:0]  rec_out_count;
  logic             line_push;
  logic             line_pop;
  logic             push_slot;

  assign line_ready = !rec_valid[1];
  assign line_empty = !rec_valid[0];
  assign line_push = line_valid && line_ready;
  assign push_slot = line_pop ? rec_valid[1] : rec_valid[0];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      rec_valid <= 2'b00;
    end else begin
      if (line_pop) begin
        rec_valid[0] <= rec_valid[1];
        rec_valid[1] <= 1'b0;
      end
      if (line_push)
        rec_valid[push_slot] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (line_pop) begin
      rec_low[0] <= rec_low[1];
      rec_low_count[0] <= rec_low_count[1];
      rec_mid[0] <= rec_mid[1];
      rec_mid_count[0] <= rec_mid_count[1];
      rec_high[0] <= rec_high[1];
      rec_high_count[0] <= rec_high_count[1];
      rec_dst[0] <= rec_dst[1];
      rec_out_count[0] <= rec_out_count[1];
    end
    if (line_push) begin
      rec_low[push_slot] <= line_low;
      rec_low_count[push_slot] <= line_low_count;
      rec_mid[push_slot] <= line_mid;
      rec_mid_count[push_slot] <= line_mid_count;
      rec_high[push_slot] <= line_high;
      rec_high_count[push_slot] <= line_high_count;
      rec_dst[push_slot] <= line_dst;
      rec_out_count[push_slot] <= line_out_count;
    end
  end

  // OPERAND READ SEQUENCE
  // Segments are read in order: low ghosts, interior, high ghosts. Empty ghost segments are skipped.
  logic [1:0]  read_ahead;                  // records fully requested, from the head
  logic        read_active;
  logic [1:0]  read_seg;
  logic [4:0]  read_count;
  logic [10:0] read_ptr;
  logic [3:0]  ring_used;
  logic        read_line;
  logic        read_open;
  logic        first_low;
  logic [1:0]  cur_seg;
  logic [4:0]  cur_count;
  logic [4:0]  seg_last;
  logic        seg_end;
  logic        read_take;
  logic        read_done;

  assign read_line = read_ahead[0];
  assign read_open = !read_ahead[1] && rec_valid[read_line];
  assign first_low = (rec_low_count[read_line] != 2'd0);
  assign cur_seg = read_active ? read_seg : (first_low ? 2'd0 : 2'd1);
  assign cur_count = read_active ? read_count : 5'd0;
  assign read_addr = read_active ? read_ptr : (first_low ? rec_low[read_line] : rec_mid[read_line]);
  assign read_req = (read_active || read_open) && !ring_used[3];
  assign read_take = read_req && read_grant;

  always_comb begin
    case (cur_seg)
      2'd0: seg_last = {3'd0, rec_low_count[read_line]} - 5'd1;
      2'd1: seg_last = rec_mid_count[read_line] - 5'd1;
      default: seg_last = {3'd0, rec_high_count[read_line]} - 5'd1;
    endcase
  end

  assign seg_end = (cur_count == seg_last);
  assign read_done = read_take && seg_end
                   && ((cur_seg == 2'd2) || (cur_seg == 2'd1 && rec_high_count[read_line] == 2'd0));

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      read_ahead <= 2'd0;
      read_active <= 1'b0;
      read_seg <= 2'd0;
      read_count <= 5'd0;
    end else begin
      read_ahead <= read_ahead + {1'b0, read_done} - {1'b0, line_pop};
      if (read_take) begin
        read_active <= !read_done;
        if (seg_end) begin
          read_count <= 5'd0;
          read_seg <= cur_seg + 2'd1;
        end else begin
          read_count <= cur_count + 5'd1;
          read_seg <= cur_seg;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_take) begin
      if (seg_end)
        read_ptr <= (cur_seg == 2'd0) ? rec_mid[read_line] : rec_high[read_line];
      else if (cur_seg == 2'd1)
        read_ptr <= read_addr + stride;
      else
        read_ptr <= read_addr + 11'd1;
    end
  end

  // OLD VALUE SEQUENCE
  logic [1:0]  old_ahead;
  logic        old_active;
  logic [4:0]  old_count;
  logic [10:0] old_ptr;
  logic [1:0]  old_used;
  logic        old_line;
  logic        old_open;
  logic [4:0]  old_cur_count;
  logic        old_take;
  logic        old_done;
  logic        old_consume;

  assign old_line = old_ahead[0];
  assign old_open = !old_ahead[1] && rec_valid[old_line];
  assign old_cur_count = old_active ? old_count : 5'd0;
  assign old_addr = old_active ? old_ptr : rec_dst[old_line];
  assign old_req = accumulate && (old_active || old_open) && !old_used[1];
  assign old_take = old_req && old_grant;
  assign old_done = old_take && (old_cur_count == rec_out_count[old_line] - 5'd1);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      old_ahead <= 2'd0;
      old_active <= 1'b0;
      old_count <= 5'd0;
      old_used <= 2'd0;
    end else begin
      old_ahead <= old_ahead + {1'b0, old_done} - {1'b0, line_pop && accumulate};
      old_used <= old_used + {1'b0, old_take} - {1'b0, old_consume};
      if (old_take) begin
        old_active <= !old_done;
        old_count <= old_done ? 5'd0 : old_cur_count + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (old_take)
      old_ptr <= old_addr + stride;
  end

  // OPERAND WINDOW
  logic [7:0][63:0] ring;
  logic [2:0]       ring_write;
  logic [2:0]       base;
  logic [3:0]       avail;
  logic [3:0]       release_words;          // leaving the window
  logic [3:0]       free_words;             // handed back to the read sequence

  always_ff @(posedge clk) begin
    if (load_valid)
      ring[ring_write] <= load_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      ring_write <= 3'd0;
      base <= 3'd0;
      avail <= 4'd0;
      ring_used <= 4'd0;
    end else begin
      ring_write <= ring_write + {2'b00, load_valid};
      base <= base + release_words[2:0];
      avail <= avail + {3'b000, load_valid} - release_words;
      ring_used <= ring_used + {3'b000, read_take} - free_words;
    end
  end

  // OLD VALUE SLOTS
  logic [1:0][63:0] old_buf;
  logic             old_write;
  logic             old_read;
  logic [1:0]       old_avail;               // arrived and not yet claimed by an output
  logic             old_claim;

  always_ff @(posedge clk) begin
    if (old_valid)
      old_buf[old_write] <= old_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      old_write <= 1'b0;
      old_read <= 1'b0;
      old_avail <= 2'd0;
    end else begin
      old_write <= old_write ^ old_valid;
      old_read <= old_read ^ old_consume;
      old_avail <= old_avail + {1'b0, old_valid} - {1'b0, old_claim};
    end
  end

  // OUTPUT SEQUENCE
  // An output word takes ten slots, alternating even and odd point: slot 2k is
  // tap k of the even point, slot 2k+1 tap k of the odd point.
  logic        busy;
  logic [2:0]  tap;
  logic        half;
  logic [4:0]  out_index;
  logic        can_start;
  logic        issue;
  logic        slot_valid;
  logic [2:0]  slot_tap;
  logic        slot_half;
  logic        slot_last;
  logic        line_end;
  logic        last_output;
  logic [10:0] out_ptr;
  logic [10:0] issue_addr;
  logic [1:0][10:0] addr_buf;
  logic        addr_write;
  logic        addr_read;

  assign can_start = rec_valid[0] && (avail >= window_words) && (!accumulate || (old_avail != 2'd0));
  assign read_urgent = rec_valid[0] && (avail < window_words);
  assign issue = !busy && can_start;
  assign slot_valid = busy || issue;
  assign slot_tap = busy ? tap : 3'd0;
  assign slot_half = busy && half;
  assign slot_last = slot_valid && slot_half && (slot_tap == 3'd4);
  assign last_output = (out_index == rec_out_count[0] - 5'd1);
  assign line_end = slot_last && last_output;
  assign line_pop = line_end;
  assign old_claim = issue && accumulate;
  assign release_words = slot_last ? (line_end ? window_words : 4'd1) : 4'd0;
  assign issue_addr = (out_index == 5'd0) ? rec_dst[0] : out_ptr;

  // Ring slots go back to the read sequence as soon as their word is last read
  // (a y or z word in slot 2k+1, an x word in slots 2, 6 and 9), so the next
  // record can fetch its window while the last output of a record is computed.
  always_comb begin
    free_words = 4'd0;
    if (slot_valid) begin
      if (axis_x) begin
        if (!slot_half && slot_tap == 3'd1)
          free_words = 4'd1;
        else if (last_output && !slot_half && slot_tap == 3'd3)
          free_words = 4'd1;
        else if (last_output && slot_half && slot_tap == 3'd4)
          free_words = 4'd1;
      end else if (slot_half && (slot_tap == 3'd0 || last_output)) begin
        free_words = 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      busy <= 1'b0;
      tap <= 3'd0;
      half <= 1'b0;
      out_index <= 5'd0;
      addr_write <= 1'b0;
    end else begin
      if (slot_valid) begin
        busy <= !slot_last;
        tap <= slot_half ? ((slot_tap == 3'd4) ? 3'd0 : slot_tap + 3'd1) : slot_tap;
        half <= !slot_half;
      end
      if (slot_last)
        out_index <= line_end ? 5'd0 : out_index + 5'd1;
      addr_write <= addr_write ^ issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      out_ptr <= issue_addr + stride;
      addr_buf[addr_write] <= issue_addr;
    end
  end

  // OPERAND SELECT
  // A y or z word holds two independent lines, an x word two neighbours of one row.
  logic [2:0]  point;
  logic [2:0]  word_offset;
  logic        word_high;
  logic [63:0] window_word;
  logic [31:0] select_point;

  always_comb begin
    point = slot_tap + {2'b00, slot_half};
    if (axis_x) begin
      word_offset = {1'b0, point[2:1]};
      word_high = point[0];
    end else begin
      word_offset = slot_tap;
      word_high = slot_half;
    end
    window_word = ring[base + word_offset];
    select_point = word_high ? window_word[63:32] : window_word[31:0];
  end

  // MULTIPLY PIPELINE
  // Each stage has at most one carry-propagate adder. Stage 1 holds the point
  // and the coefficient multiples 3c and -c, stage 2 eight 16x4 partial
  // products (two radix-4 digit multiples each), stage 3 four 16x8 products,
  // stage 4 the two 16x16 products, stage 5 the 16x32 product.
  logic               s1_valid;
  logic               s1_first;
  logic               s1_last;
  logic               s1_half;
  logic [31:0]        s1_point;
  logic [17:0]        s1_once;
  logic [17:0]        s1_thrice;
  logic [17:0]        s1_minus_once;
  logic [17:0]        select_coef;
  logic [3:0]         pipe_valid;           // stages 2 to 5
  logic [3:0]         pipe_first;
  logic [3:0]         pipe_last;
  logic [3:0]         pipe_half;
  logic [7:0][19:0]   s2_partial;
  logic [3:0][23:0]   s3_byte;
  logic [31:0]        s4_low;               // coefficient times point[15:0]
  logic [31:0]        s4_high;              // coefficient times point[31:16]
  logic [47:0]        s5_product;
  logic [31:0]        s5_old;
  logic [47:0]        acc_new;              // latest tap's point
  logic [47:0]        acc_old;              // the other point
  logic               final_valid;
  logic               final_half;

  assign select_coef = 18'($signed(coef[slot_tap]));

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      s1_valid <= 1'b0;
      pipe_valid <= '0;
      final_valid <= 1'b0;
    end else begin
      s1_valid <= slot_valid;
      pipe_valid <= {pipe_valid[2:0], s1_valid};
      final_valid <= pipe_valid[3] && pipe_last[3];
    end
  end

  always_ff @(posedge clk) begin
    s1_first <= (slot_tap == 3'd0);
    s1_last <= (slot_tap == 3'd4);
    s1_half <= slot_half;
    s1_point <= select_point;
    s1_once <= select_coef;
    s1_thrice <= select_coef + (select_coef << 1);
    s1_minus_once <= 18'd0 - select_coef;
    pipe_first <= {pipe_first[2:0], s1_first};
    pipe_last <= {pipe_last[2:0], s1_last};
    pipe_half <= {pipe_half[2:0], s1_half};
    final_half <= pipe_half[3];
  end

  // Nibbles 0-6 of the point are unsigned, nibble 7 carries the sign.
  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      s2_partial[j] <= 20'($signed(digit_multiple(s1_point[4*j +: 2], 1'b0)))
                     + (20'($signed(digit_multiple(s1_point[4*j+2 +: 2], j == 7))) << 2);
    end
  end

  // Multiple of the coefficient for a two-bit digit, unsigned or signed.
  function automatic logic [17:0] digit_multiple(input logic [1:0] digit, input logic signed_digit);
    case ({signed_digit, digit})
      3'b001: return s1_once;
      3'b010: return s1_once << 1;
      3'b011: return s1_thrice;
      3'b101: return s1_once;
      3'b110: return s1_minus_once << 1;
      3'b111: return s1_minus_once;
      default: return 18'd0;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      s3_byte[k] <= 24'($signed(s2_partial[2*k])) + (24'($signed(s2_partial[2*k+1])) << 4);
    end
    s4_low <= 32'($signed(s3_byte[0])) + (32'($signed(s3_byte[1])) << 8);
    s4_high <= 32'($signed(s3_byte[2])) + (32'($signed(s3_byte[3])) << 8);
    s5_product <= 48'($signed(s4_low)) + (48'($signed(s4_high)) << 16);
  end

  // OLD VALUE
  // Picked a stage ahead of the accumulators. The slot is handed back once the
  // odd point's first tap has taken it.
  logic [63:0] old_word;

  assign old_word = old_buf[old_read];

  always_ff @(posedge clk) begin
    if (!accumulate)
      s5_old <= 32'd0;
    else if (pipe_half[2])
      s5_old <= old_word[63:32];
    else
      s5_old <= old_word[31:0];
  end

  assign old_consume = pipe_valid[2] && pipe_first[2] && pipe_half[2] && accumulate;

  // ACCUMULATORS
  // Even and odd taps alternate, so the accumulator of the point being summed
  // is always the older of the two registers and no half select is needed.
  // The first tap starts from the old value scaled by 2^15, with the rounding
  // constant in its empty low bits.
  always_ff @(posedge clk) begin
    if (pipe_valid[3]) begin
      acc_old <= acc_new;
      if (pipe_first[3])
        acc_new <= {s5_old[31], s5_old, 15'h4000} + s5_product;
      else
        acc_new <= acc_old + s5_product;
    end
  end

  // SATURATE
  // With the absolute coefficients summing to at most 1.0 the sum stays below
  // 2^47 in magnitude, so bits 47 and 46 show an overflow.
  logic [31:0] result;
  logic [31:0] result_low;

  always_comb begin
    if (acc_new[47] == acc_new[46])
      result = acc_new[46:15];
    else if (acc_new[47])
      result = 32'h8000_0000;
    else
      result = 32'h7fff_ffff;
  end

  always_ff @(posedge clk) begin
    if (final_valid && !final_half)
      result_low <= result;
    if (final_valid && final_half) begin
      write_data <= {result, result_low};
      write_addr <= addr_buf[addr_read];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_req <= 1'b0;
      addr_read <= 1'b0;
    end else begin
      if (final_valid && final_half)
        write_req <= 1'b1;
      else if (write_grant)
        write_req <= 1'b0;
      addr_read <= addr_read ^ (final_valid && final_half);
    end
  end

endmodule
