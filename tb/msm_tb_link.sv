// One direction of a looped-back chip link, with word and credit delays.
module msm_tb_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        check_credit,
  input  logic [7:0]  word_latency,
  input  logic [7:0]  credit_latency,
  input  logic [3:0]  jitter,
  input  logic [1:0]  credit_mode,          // 0 pass, 1 withhold, 2 hold then release
  input  logic [15:0] hold_cycles,
  input  logic        inject,               // one word nobody sent, at the next falling edge
  input  logic [63:0] tx_data,
  input  logic        tx_valid,
  output logic        tx_credit,
  output logic [63:0] rx_data,
  output logic        rx_valid,
  input  logic        rx_credit,
  output int          words_sent,
  output int          credits_given,
  output int          credits_held,
  output int          overruns
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int DEPTH = 2048;

  logic [63:0] word_buffer [DEPTH];
  longint      word_due [DEPTH];
  longint      credit_due [DEPTH];
  int          word_head;
  int          word_tail;
  int          credit_head;
  int          credit_tail;
  longint      now;
  longint      last_word_due;
  longint      last_credit_due;
  longint      hold_release;
  logic        hold_started;
  int          balance;
  int          reset_low;
  logic        armed;

  initial begin
    tx_credit = 1'b0;
    rx_valid = 1'b0;
    rx_data = '0;
    words_sent = 0;
    credits_given = 0;
    credits_held = 0;
    overruns = 0;
    word_head = 0;
    word_tail = 0;
    credit_head = 0;
    credit_tail = 0;
    now = 0;
    last_word_due = 0;
    last_credit_due = 0;
    hold_release = 0;
    hold_started = 1'b0;
    balance = 0;
    reset_low = 0;
    armed = 1'b0;
  end

  // Both sides are handled at the falling edge: the design's outputs are settled there and the
  // words and credits driven there are taken at the next rising edge.
  always @(negedge clk) begin
    longint due;

    // nothing is carried until the first reset has acted
    reset_low = rst_n ? 0 : reset_low + 1;
    if (reset_low >= 4) begin
      armed = 1'b1;
    end

    // WORDS FROM THE SENDER
    if (armed && tx_valid) begin
      due = now + longint'(word_latency) + longint'($urandom % (32'(jitter) + 1));
      if (due <= last_word_due) begin
        due = last_word_due + 1;
      end
      last_word_due = due;
      word_buffer[word_tail % DEPTH] = tx_data;
      word_due[word_tail % DEPTH] = due;
      word_tail = word_tail + 1;
      words_sent = words_sent + 1;
      balance = balance - 1;
      if (check_credit && rst_n && balance < 0) begin
        overruns = overruns + 1;
        balance = 0;
      end
    end

    // CREDITS FROM THE RECEIVER
    if (armed && rx_credit && credit_mode != 2'd1) begin
      due = now + longint'(credit_latency) + longint'($urandom % (32'(jitter) + 1));
      if (credit_mode == 2'd2) begin
        if (!hold_started) begin
          hold_started = 1'b1;
          hold_release = now + longint'(hold_cycles);
        end
        if (due < hold_release) begin
          due = hold_release;
          credits_held = credits_held + 1;
        end
      end
      if (due <= last_credit_due) begin
        due = last_credit_due + 1;
      end
      last_credit_due = due;
      credit_due[credit_tail % DEPTH] = due;
      credit_tail = credit_tail + 1;
    end

    // DELIVERY
    if (inject) begin
      rx_valid = 1'b1;
      rx_data = 64'h5A5A_0000_DEAD_0000;
    end else if (word_head != word_tail && word_due[word_head % DEPTH] <= now) begin
      rx_valid = 1'b1;
      rx_data = word_buffer[word_head % DEPTH];
      word_head = word_head + 1;
    end else begin
      rx_valid = 1'b0;
    end
    if (credit_head != credit_tail && credit_due[credit_head % DEPTH] <= now) begin
      tx_credit = 1'b1;
      credits_given = credits_given + 1;
      credit_head = credit_head + 1;
      if (rst_n) begin
        balance = balance + 1;
      end
    end else begin
      tx_credit = 1'b0;
    end

    // The sender drops its credit count in reset, so the balance starts again.
    if (!rst_n) begin
      balance = 0;
    end
    now = now + 1;
  end

endmodule
