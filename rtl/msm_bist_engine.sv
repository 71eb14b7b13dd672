// March C- engine that tests its banks in parallel through their collars.
module msm_bist_engine #(
  parameter int NBANKS = 6,
  parameter int BANK_BITS = (NBANKS > 1) ? $clog2(NBANKS) : 1
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        start,

  // COLLAR DRIVE
  output logic                        engine_enable,
  output logic                        bist_active,
  output logic                        bist_ce,
  output logic                        bist_we,
  output logic [7:0]                  bist_addr,
  output logic [63:0]                 bist_wdata,
  input  logic [NBANKS-1:0][63:0]     rdata,

  // RESULT
  output logic                        done,
  output logic                        fail_any,
  output logic [NBANKS-1:0]           fail_map,
  output logic [BANK_BITS-1:0]        fail_bank,
  output logic [7:0]                  fail_addr,
  output logic [5:0]                  fail_bit
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    RUN,
    DRAIN,
    LEAVE
  } state_e;

  state_e      state;
  logic [1:0]  wait_count;
  logic        background;                  // 0 solid, 1 checkerboard
  logic [2:0]  element;
  logic [7:0]  address;
  logic        second;                      // second operation of a two-operation element

  logic        op_write;
  logic        op_value;
  logic        element_up;
  logic        element_single;
  logic        element_last_op;
  logic        address_last;
  logic        march_last;
  logic [63:0] op_pattern;

  // Read check pipeline: operation, macro read edge, capture.
  logic        check_1;
  logic        check_2;
  logic        check_3;
  logic [1:0]  write_pattern;               // odd and even bits of the operation word
  logic [7:0]  check_addr_2;
  logic [7:0]  check_addr_3;

  // UNIT ENABLE
  // Outside a run the engine and the collar selects hold. The capture registers would otherwise
  // follow every functional read of the banks.
  logic engine_active;

  assign engine_active = (state != IDLE) || start;
  assign engine_enable = engine_active || !rst_n;

  // MARCH ELEMENTS
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  always_comb begin
    element_up = (element != 3'd3) && (element != 3'd4);
    element_single = (element == 3'd0) || (element == 3'd5);
    op_write = (element == 3'd0) || second;
    case (element)
      3'd0: op_value = 1'b0;
      3'd1: op_value = second;
      3'd2: op_value = !second;
      3'd3: op_value = second;
      3'd4: op_value = !second;
      default: op_value = 1'b0;
    endcase
    element_last_op = element_single || second;
    address_last = element_up ? (address == 8'd255) : (address == 8'd0);
    march_last = background && (element == 3'd5) && address_last;
  end

  // BACKGROUNDS
  always_comb begin
    if (!background)
      op_pattern = {64{op_value}};
    else if (^address)
      op_pattern = {32{!op_value, op_value}};
    else
      op_pattern = {32{op_value, !op_value}};
  end

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (engine_enable) begin
      if (!rst_n) begin
        state <= IDLE;
        bist_active <= 1'b0;
        wait_count <= 2'd0;
        background <= 1'b0;
        element <= 3'd0;
        address <= 8'd0;
        second <= 1'b0;
        bist_ce <= 1'b0;
        bist_we <= 1'b0;
        check_1 <= 1'b0;
      end else begin
        bist_ce <= 1'b0;
        bist_we <= 1'b0;
        check_1 <= 1'b0;
        case (state)
          IDLE: begin
            if (start) begin
              state <= ENTER;
              bist_active <= 1'b1;
              wait_count <= 2'd0;
              background <= 1'b0;
              element <= 3'd0;
              address <= 8'd0;
              second <= 1'b0;
            end
          end

          ENTER: begin
            wait_count <= wait_count + 2'd1;
            if (wait_count == 2'd1)
              state <= RUN;
          end

          RUN: begin
            bist_ce <= 1'b1;
            bist_we <= op_write;
            check_1 <= !op_write;
            if (element_last_op) begin
              second <= 1'b0;
              if (address_last) begin
                if (march_last) begin
                  state <= DRAIN;
                  wait_count <= 2'd0;
                end else if (element == 3'd5) begin
                  background <= 1'b1;
                  element <= 3'd0;
                  address <= 8'd0;
                end else begin
                  element <= element + 3'd1;
                  address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
                end
              end else if (element_up) begin
                address <= address + 8'd1;
              end else begin
                address <= address - 8'd1;
              end
            end else begin
              second <= 1'b1;
            end
          end

          DRAIN: begin
            wait_count <= wait_count + 2'd1;
            if (wait_count == 2'd1) begin
              state <= LEAVE;
              bist_active <= 1'b0;
              wait_count <= 2'd0;
            end
          end

          LEAVE: begin
            wait_count <= wait_count + 2'd1;
            if (wait_count == 2'd1)
              state <= IDLE;
          end

          default: state <= IDLE;
        endcase
      end
    end
  end

  // OPERATION REGISTERS
  // The address and the two pattern bits are held once and shared by the write
  // port and the read check. Copies loaded side by side would be merged by
  // synthesis, and they are not equal before the first operation.
  always_ff @(posedge clk) begin
    if (state == RUN) begin
      bist_addr <= address;
      write_pattern <= op_pattern[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (engine_enable) begin
      check_addr_2 <= bist_addr;
      check_addr_3 <= check_addr_2;
    end
  end

  always_ff @(posedge clk) begin
    if (engine_enable) begin
      if (!rst_n) begin
        check_2 <= 1'b0;
        check_3 <= 1'b0;
      end else begin
        check_2 <= check_1;
        check_3 <= check_2;
      end
    end
  end

  assign bist_wdata = {32{write_pattern}};

  // CAPTURE
  // Each bank's read word is compared as it leaves the macro. The capture
  // registers keep every bank's fail flag and the difference word of the lowest
  // failing bank, and the lowest failing bit is found from them a cycle later.
  // They load every cycle, and only checked reads count. A background word
  // repeats its two lowest bits, so every bank gets its own copy of those two
  // bits instead of a 64-bit expected word spread over all the macros.
  logic [NBANKS-1:0][1:0]  expect_2;
  logic [NBANKS-1:0][63:0] difference;
  logic [NBANKS-1:0]       bank_fail;
  logic [BANK_BITS-1:0]    low_bank;
  logic [63:0]             low_difference;
  logic [NBANKS-1:0]       capture_fail;
  logic [BANK_BITS-1:0]    capture_bank;
  logic [63:0]             capture_difference;

  for (genvar b = 0; b < NBANKS; b++) begin : g_expect
    (* keep *)
    always_ff @(posedge clk) begin
      if (engine_enable) begin
        expect_2[b] <= write_pattern;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < NBANKS; b++) begin
      difference[b] = rdata[b] ^ {32{expect_2[b]}};
      bank_fail[b] = |difference[b];
    end
    low_bank = '0;
    low_difference = difference[0];
    for (int b = NBANKS - 1; b >= 0; b--) begin
      if (bank_fail[b]) begin
        low_bank = BANK_BITS'(b);
        low_difference = difference[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (engine_enable) begin
      capture_fail <= bank_fail;
      capture_bank <= low_bank;
      capture_difference <= low_difference;
    end
  end

  // FIRST FAILURE
  logic [NBANKS-1:0]       bank_mismatch;
  logic                    any_mismatch;
  logic [BANK_BITS-1:0]    first_bank;
  logic [5:0]              first_bit;

  always_comb begin
    bank_mismatch = capture_fail & {NBANKS{check_3}};
    any_mismatch = |bank_mismatch;
    first_bank = capture_bank;
    first_bit = lowest_bit(capture_difference);
  end

  // Lowest set bit, found by halving so the depth grows with the log of the width.
  function automatic logic [5:0] lowest_bit(input logic [63:0] bits);
    logic [31:0]      any_1;
    logic [31:0][0:0] pos_1;
    logic [15:0]      any_2;
    logic [15:0][1:0] pos_2;
    logic [7:0]       any_3;
    logic [7:0][2:0]  pos_3;
    logic [3:0]       any_4;
    logic [3:0][3:0]  pos_4;
    logic [1:0][4:0]  pos_5;
    for (int k = 0; k < 32; k++) begin
      any_1[k] = bits[2*k] || bits[2*k+1];
      pos_1[k] = !bits[2*k];
    end
    for (int k = 0; k < 16; k++) begin
      any_2[k] = any_1[2*k] || any_1[2*k+1];
      pos_2[k] = any_1[2*k] ? {1'b0, pos_1[2*k]} : {1'b1, pos_1[2*k+1]};
    end
    for (int k = 0; k < 8; k++) begin
      any_3[k] = any_2[2*k] || any_2[2*k+1];
      pos_3[k] = any_2[2*k] ? {1'b0, pos_2[2*k]} : {1'b1, pos_2[2*k+1]};
    end
    for (int k = 0; k < 4; k++) begin
      any_4[k] = any_3[2*k] || any_3[2*k+1];
      pos_4[k] = any_3[2*k] ? {1'b0, pos_3[2*k]} : {1'b1, pos_3[2*k+1]};
    end
    for (int k = 0; k < 2; k++) begin
      pos_5[k] = any_4[2*k] ? {1'b0, pos_4[2*k]} : {1'b1, pos_4[2*k+1]};
    end
    return (any_4[0] || any_4[1]) ? {1'b0, pos_5[0]} : {1'b1, pos_5[1]};
  endfunction

  // RESULT REGISTERS
  always_ff @(posedge clk) begin
    if (engine_enable) begin
      if (!rst_n) begin
        done <= 1'b0;
        fail_any <= 1'b0;
        fail_map <= '0;
        fail_bank <= '0;
        fail_addr <= 8'd0;
        fail_bit <= 6'd0;
      end else if (start && state == IDLE) begin
        done <= 1'b0;
        fail_any <= 1'b0;
        fail_map <= '0;
        fail_bank <= '0;
        fail_addr <= 8'd0;
        fail_bit <= 6'd0;
      end else begin
        if (state == LEAVE && wait_count == 2'd1)
          done <= 1'b1;
        fail_map <= fail_map | bank_mismatch;
        if (any_mismatch && !fail_any) begin
          fail_any <= 1'b1;
          fail_bank <= first_bank;
          fail_addr <= check_addr_3;
          fail_bit <= first_bit;
        end
      end
    end
  end

endmodule
