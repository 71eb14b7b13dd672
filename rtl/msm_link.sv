// Chip link endpoint with receive credits, a two-entry receive skid and a transmit credit count.
module msm_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic        bist_active,

  // RECEIVE COPY
  input  logic        rx_arm,
  input  logic [7:0]  rx_n0_last,
  input  logic [7:0]  rx_n1_last,
  input  logic [7:0]  rx_n2_last,
  input  logic [1:0]  rx_reps_last,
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
  logic [7:0]  n0_last;
  logic [7:0]  n1_last;
  logic [7:0]  n2_last;
  logic [1:0]  reps_last;
  logic [7:0]  i0;
  logic [7:0]  i1;
  logic [7:0]  i2;
  logic [1:0]  rep;
  logic [11:0] outstanding;
  logic [11:0] outstanding_next;
  logic        grant;
  logic        grant_last;
  logic        accept;
  logic        start;

  assign start = go && armed;
  assign grant = granting && !bist_active && (outstanding != OUTSTANDING_MAX);
  assign grant_last = (i0 == n0_last) && (i1 == n1_last) && (i2 == n2_last) && (rep == reps_last);
  assign accept = rx_valid && open && (outstanding != 12'd0);
  assign outstanding_next = outstanding + {11'd0, grant} - {11'd0, accept};

  always_ff @(posedge clk) begin
    if (rx_arm) begin
      n0_last <= rx_n0_last;
      n1_last <= rx_n1_last;
      n2_last <= rx_n2_last;
      reps_last <= rx_reps_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      armed <= 1'b0;
      open <= 1'b0;
      granting <= 1'b0;
      outstanding <= 12'd0;
    end else begin
      outstanding <= outstanding_next;
      if (rx_arm) begin
        armed <= 1'b1;
      end else if (start) begin
        armed <= 1'b0;
      end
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

  // CREDIT COUNTERS
  always_ff @(posedge clk) begin
    if (start) begin
      i0 <= 8'd0;
      i1 <= 8'd0;
      i2 <= 8'd0;
      rep <= 2'd0;
    end else if (grant) begin
      if (i0 != n0_last) begin
        i0 <= i0 + 8'd1;
      end else begin
        i0 <= 8'd0;
        if (i1 != n1_last) begin
          i1 <= i1 + 8'd1;
        end else begin
          i1 <= 8'd0;
          if (i2 != n2_last) begin
            i2 <= i2 + 8'd1;
          end else begin
            i2 <= 8'd0;
            rep <= rep + 2'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      rx_credit <= 1'b0;
    end else begin
      rx_credit <= grant;
    end
  end

  // RECEIVE SKID
  logic [63:0] entry [2];
  logic [1:0]  count;
  logic        write_index;
  logic        read_index;

  always_ff @(posedge clk) begin
    if (accept) begin
      entry[write_index] <= rx_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      count <= 2'd0;
      write_index <= 1'b0;
      read_index <= 1'b0;
    end else begin
      count <= count + {1'b0, accept} - {1'b0, pop};
      if (accept) begin
        write_index <= !write_index;
      end
      if (pop) begin
        read_index <= !read_index;
      end
    end
  end

  assign head_valid = (count != 2'd0);
  assign head_data = entry[read_index];

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(accept && !pop && count == 2'd2));
    end
  end

  // ERRORS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unexpected <= 1'b0;
      timeout <= 1'b0;
    end else begin
      unexpected <= rx_valid && !accept;
      timeout <= watchdog_expired && (open || armed || tx_open);
    end
  end

  // TRANSMIT
  logic        tx_credit_q;
  logic [12:0] tx_credits;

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
    if (!rst_n) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= tx_word_valid && !abort;
    end
  end

  always_ff @(posedge clk) begin
    tx_data <= tx_word_data;
  end

  assign idle = !armed && !open && (count == 2'd0) && !tx_valid;

endmodule
