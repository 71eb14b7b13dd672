// Chip link endpoint with receive credits, a receive word register and a transmit credit count.
module msm_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic        bist_active,

  // RECEIVE COPY
  input  logic        rx_arm,
  input  logic        rx_unload,
  input  logic [7:0]  rx_n0_last,
  input  logic [7:0]  rx_n1_last,
  input  logic [7:0]  rx_n2_last,
  input  logic [1:0]  rx_reps_last,
  input  logic [7:0]  slot_n0_last,        // the same counts, held by the receive slot
  input  logic [7:0]  slot_n1_last,
  input  logic [7:0]  slot_n2_last,
  input  logic        go,

  // PINS
  input  logic [63:0] rx_data,
  input  logic        rx_valid,
  output logic        rx_credit,
  output logic [63:0] tx_data,
  output logic        tx_valid,
  input  logic        tx_credit,

  // STATION SIDE
  output logic        head_valid,
  output logic [63:0] head_data,
  input  logic        pop,
  output logic        tx_ready,
  input  logic        tx_take,
  input  logic        tx_word_valid,
  input  logic [63:0] tx_word_data,

  // STATUS
  input  logic        watchdog_expired,
  input  logic        tx_open,
  output logic        unexpected,
  output logic        timeout,
  output logic        idle
);

  localparam logic [11:0] OUTSTANDING_MAX = 12'hFFF;
  localparam logic [12:0] TX_CREDITS_MAX = 13'h1FFF;

  // RECEIVE COPY STATE
  logic        armed;
  logic        open;
  logic        granting;
  logic [1:0]  reps_last;
  logic [7:0]  c0;
  logic [7:0]  c1;
  logic [7:0]  c2;
  logic [1:0]  rep;
  logic [11:0] outstanding;
  logic [11:0] outstanding_next;
  logic        grant;
  logic        grant_last;
  logic        accept;
  logic        start;

  // UNIT ENABLE
  // Between exchanges the free registers hold. The data register loads once more after each word,
  // so the pins still return to zero when an abort has cut off the word's valid.
  logic tx_sent;
  logic link_active;
  logic link_enable;

  assign link_active = armed || open || tx_word_valid || tx_sent;
  assign link_enable = link_active || !rst_n || abort;

  // RECEIVE WORD
  // The pins are registered first, and a word is checked against the open copy and its credits
  // in the next cycle, where the station also writes it. Every accepted word has its receive slot
  // running and a tile port behind it that always takes a word, so one register is enough.
  logic rx_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid_q <= 1'b0;
    end else begin
      rx_valid_q <= rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (link_enable) begin
      head_data <= rx_data;
    end
  end

  assign head_valid = accept;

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
      assert (!head_valid || pop);
    end
  end

  assign start = go && armed;
  assign grant = granting && !bist_active && (outstanding != OUTSTANDING_MAX);
  assign grant_last = (c0 == 8'd0) && (c1 == 8'd0) && (c2 == 8'd0) && (rep == reps_last);
  assign accept = rx_valid_q && open && (outstanding != 12'd0);
  assign outstanding_next = outstanding + {11'd0, grant} - {11'd0, accept};

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      armed <= 1'b0;
    end else if (rx_arm) begin
      armed <= 1'b1;
    end else if (start || rx_unload) begin
      armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (link_enable) begin
      if (!rst_n || abort) begin
        open <= 1'b0;
        granting <= 1'b0;
        outstanding <= 12'd0;
      end else begin
        outstanding <= outstanding_next;
        if (start) begin
          open <= 1'b1;
          granting <= 1'b1;
        end else begin
          if (grant && grant_last) begin
            granting <= 1'b0;
          end
          if (!granting && outstanding_next == 12'd0) begin
            open <= 1'b0;
          end
        end
      end
    end
  end

  // CREDIT COUNTERS
  // Down counters walk the copy's loops once per credit and reload from the slot's counts.
  always_ff @(posedge clk) begin
    if (rx_arm) begin
      c0 <= rx_n0_last;
      c1 <= rx_n1_last;
      c2 <= rx_n2_last;
      rep <= 2'd0;
      reps_last <= rx_reps_last;
    end else if (grant) begin
      if (c0 != 8'd0) begin
        c0 <= c0 - 8'd1;
      end else begin
        c0 <= slot_n0_last;
        if (c1 != 8'd0) begin
          c1 <= c1 - 8'd1;
        end else begin
          c1 <= slot_n1_last;
          if (c2 != 8'd0) begin
            c2 <= c2 - 8'd1;
          end else begin
            c2 <= slot_n2_last;
            rep <= rep + 2'd1;
          end
        end
      end
    end
  end

  logic credit_q;

  always_ff @(posedge clk) begin
    if (link_enable) begin
      if (!rst_n || abort) begin
        credit_q <= 1'b0;
      end else begin
        credit_q <= grant;
      end
    end
  end

  // The link resets a cycle after the pins sample core_rst_n, so both handshake outputs are held
  // low while the registered reset is low.
  assign rx_credit = credit_q && rst_n;

  // ERRORS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unexpected <= 1'b0;
      timeout <= 1'b0;
    end else begin
      unexpected <= rx_valid_q && !accept;
      timeout <= watchdog_expired && (open || armed || tx_open);
    end
  end

  // TRANSMIT
  logic        tx_credit_q;
  logic [12:0] tx_credits;
  logic        tx_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_credit_q <= 1'b0;
      tx_credits <= 13'd0;
    end else begin
      tx_credit_q <= tx_credit;
      if (tx_credit_q && !tx_take && tx_credits != TX_CREDITS_MAX) begin
        tx_credits <= tx_credits + 13'd1;
      end else if (tx_take && !tx_credit_q) begin
        tx_credits <= tx_credits - 13'd1;
      end
    end
  end

  assign tx_ready = (tx_credits != 13'd0);

  always_ff @(posedge clk) begin
    if (link_enable) begin
      if (!rst_n) begin
        tx_valid_q <= 1'b0;
      end else begin
        tx_valid_q <= tx_word_valid && !abort;
      end
    end
  end

  // The library flops have an inverted output only, so the data register holds the complement
  // and drives the pins straight from that output.
  logic [63:0] tx_data_n;

  always_ff @(posedge clk) begin
    if (link_enable) begin
      tx_data_n <= ~tx_word_data;
      tx_sent <= tx_word_valid;
    end
  end

  assign tx_data = ~tx_data_n;
  assign tx_valid = tx_valid_q && rst_n;

  // A receive copy counts once it is started, since a copy that is only loaded moves no word.
  assign idle = !open && !head_valid && !tx_valid_q;

endmodule
