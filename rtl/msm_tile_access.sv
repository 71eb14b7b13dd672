// Bank port steering for the station ports, the stream and the lanes, the six banks, and their read returns.
module msm_tile_access (
  input  logic                clk,
  input  logic                rst_n,

  // STATION WRITES
  input  logic                wr0_valid,
  input  logic [10:0]         wr0_addr,
  input  logic [63:0]         wr0_data,
  input  logic                wr1_valid,
  input  logic [10:0]         wr1_addr,
  input  logic [63:0]         wr1_data,

  // STATION READS
  input  logic                rd0_valid,
  input  logic [10:0]         rd0_addr,
  input  logic                rd1_valid,
  input  logic [10:0]         rd1_addr,
  output logic [63:0]         rd0_data,
  output logic                rd0_data_valid,
  output logic [63:0]         rd1_data,
  output logic                rd1_data_valid,

  // STREAM
  // While a stream runs, port 1 result words come from the held port registers
  // and go to the stream's address, and the stream's reads share port 1.
  input  logic                stream_active,
  input  logic                stream_write_valid,
  input  logic [10:0]         stream_write_addr,
  input  logic [63:0]         stream_write_data,
  input  logic                stream_read_valid,
  input  logic [10:0]         stream_read_addr,
  output logic                stream_read_blocked,

  // LANES
  input  logic                conv_read_a_valid,
  input  logic [10:0]         conv_read_a_addr,
  input  logic                conv_read_b_valid,
  input  logic [10:0]         conv_read_b_addr,
  input  logic                conv_write_valid,
  input  logic [10:0]         conv_write_addr,
  input  logic [63:0]         conv_write_data,
  output logic [63:0]         conv_read_a_data,
  output logic [63:0]         conv_read_b_data,

  // BIST COLLAR
  input  logic                bist_engine_enable,
  input  logic                bist_engine_active,
  input  logic                bist_ce,
  input  logic                bist_we,
  input  logic [7:0]          bist_addr,
  input  logic [63:0]         bist_wdata,
  output logic [5:0][63:0]    bank_rdata
);

  localparam int NBANKS = msm_pkg::BANKS;

  // PORT 1
  // A stream read that meets a result write in the same bank is repeated next cycle.
  logic        stream_read;
  logic        port1_write;
  logic [10:0] port1_addr;

  assign stream_read_blocked = stream_write_valid && (stream_write_addr[10:8] == stream_read_addr[10:8]);
  assign stream_read = stream_read_valid && !stream_read_blocked;
  assign port1_write = stream_active ? stream_write_valid : wr1_valid;
  assign port1_addr = stream_active ? stream_write_addr : wr1_addr;

  // BANK SELECT
  // Every macro input comes from a register loaded here. The program never gives
  // a bank to two users in a phase, and the lanes and the stream keep their own
  // accesses apart, so the sources are merged without priority. Station words
  // and addresses are gated by their valid bits once, for all banks, so that a
  // bank selects them by the address decode alone. The stream's result address
  // only ever names the stream's own banks, which no other source writes, so its
  // words need no gating.
  logic [63:0]       wr0_word;
  logic [63:0]       port1_word;
  logic [7:0]        wr0_offset;
  logic [7:0]        port1_offset;
  logic [7:0]        rd0_offset;
  logic [7:0]        rd1_offset;
  logic [NBANKS-1:0] wr0_bank;
  logic [NBANKS-1:0] port1_bank;
  logic [NBANKS-1:0] rd0_bank;
  logic [NBANKS-1:0] rd1_bank;
  logic [NBANKS-1:0] wr0_hit;
  logic [NBANKS-1:0] wr1_hit;
  logic [NBANKS-1:0] rd0_hit;
  logic [NBANKS-1:0] rd1_hit;
  logic [NBANKS-1:0] stream_hit;
  logic [NBANKS-1:0] conv_write_hit;
  logic [NBANKS-1:0] conv_a_hit;
  logic [NBANKS-1:0] conv_b_hit;
  logic [NBANKS-1:0][7:0] inner_addr;
  logic [NBANKS-1:0]       bank_ce;
  logic [NBANKS-1:0]       bank_we;
  logic [NBANKS-1:0][7:0]  bank_addr;
  logic [NBANKS-1:0][63:0] bank_wdata;

  assign wr0_word = wr0_data & {64{wr0_valid}};
  assign port1_word = stream_active ? stream_write_data : (wr1_data & {64{wr1_valid}});
  assign wr0_offset = wr0_addr[7:0] & {8{wr0_valid}};
  assign port1_offset = port1_addr[7:0] & {8{port1_write}};
  assign rd0_offset = rd0_addr[7:0] & {8{rd0_valid}};
  assign rd1_offset = rd1_addr[7:0] & {8{rd1_valid}};

  always_comb begin
    for (int b = 0; b < NBANKS; b++) begin
      wr0_bank[b] = (wr0_addr[10:8] == 3'(b));
      port1_bank[b] = (port1_addr[10:8] == 3'(b));
      rd0_bank[b] = (rd0_addr[10:8] == 3'(b));
      rd1_bank[b] = (rd1_addr[10:8] == 3'(b));
      wr0_hit[b] = wr0_valid && wr0_bank[b];
      wr1_hit[b] = port1_write && port1_bank[b];
      rd0_hit[b] = rd0_valid && rd0_bank[b];
      rd1_hit[b] = rd1_valid && rd1_bank[b];
      stream_hit[b] = stream_read && (stream_read_addr[10:8] == 3'(b));
      conv_write_hit[b] = conv_write_valid && (conv_write_addr[10:8] == 3'(b));
      conv_a_hit[b] = conv_read_a_valid && (conv_read_a_addr[10:8] == 3'(b));
      conv_b_hit[b] = conv_read_b_valid && (conv_read_b_addr[10:8] == 3'(b));
      inner_addr[b] = (stream_read_addr[7:0] & {8{stream_hit[b]}})
                    | (conv_write_addr[7:0] & {8{conv_write_hit[b]}})
                    | (conv_read_a_addr[7:0] & {8{conv_a_hit[b]}})
                    | (conv_read_b_addr[7:0] & {8{conv_b_hit[b]}});
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NBANKS; b++) begin
      if (!rst_n) begin
        bank_ce[b] <= 1'b0;
        bank_we[b] <= 1'b0;
      end else begin
        bank_we[b] <= (wr0_hit[b] || wr1_hit[b]) || conv_write_hit[b];
        bank_ce[b] <= (wr0_hit[b] || wr1_hit[b] || rd0_hit[b] || rd1_hit[b])
                    || (stream_hit[b] || conv_write_hit[b] || conv_a_hit[b] || conv_b_hit[b]);
      end
      bank_addr[b] <= (wr0_offset & {8{wr0_bank[b]}})
                    | (port1_offset & {8{port1_bank[b]}})
                    | (rd0_offset & {8{rd0_bank[b]}})
                    | (rd1_offset & {8{rd1_bank[b]}})
                    | inner_addr[b];
      bank_wdata[b] <= (wr0_word & {64{wr0_bank[b]}})
                     | (port1_word & {64{port1_bank[b]}})
                     | (conv_write_data & {64{conv_write_hit[b]}});
    end
  end

  // COLLAR SELECT
  // Each bank has its own BIST-active register, a cycle behind the engine's,
  // which keeps the select of 74 collar muxes local to the bank. The engine
  // leaves two cycles between a change of its register and its first or last
  // access, so the copies change in time. The copies load with the engine's
  // own registers.
  for (genvar b = 0; b < NBANKS; b++) begin : g_collar
    logic bist_active;

    (* keep *)
    always_ff @(posedge clk) begin
      if (bist_engine_enable) begin
        if (!rst_n)
          bist_active <= 1'b0;
        else
          bist_active <= bist_engine_active;
      end
    end
  end

  // BANKS
  for (genvar b = 0; b < NBANKS; b++) begin : g_bank
    msm_bank u_bank (
      .clk         (clk),
      .func_ce     (bank_ce[b]),
      .func_we     (bank_we[b]),
      .func_addr   (bank_addr[b]),
      .func_wdata  (bank_wdata[b]),
      .rdata       (bank_rdata[b]),
      .bist_active (g_collar[b].bist_active),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_wdata  (bist_wdata)
    );
  end

  // READ RETURN
  // The bank of each read follows it to the cycle in which the macro drives rd_out.
  logic [1:0][NBANKS-1:0] rd0_pick;
  logic [1:0][NBANKS-1:0] rd1_pick;
  logic [1:0][NBANKS-1:0] conv_a_pick;
  logic [1:0][NBANKS-1:0] conv_b_pick;
  logic                   rd0_pending;
  logic                   rd1_pending;
  logic                   rd0_read;
  logic                   rd1_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd0_read <= 1'b0;
      rd1_read <= 1'b0;
      rd0_pending <= 1'b0;
      rd1_pending <= 1'b0;
      rd0_data_valid <= 1'b0;
      rd1_data_valid <= 1'b0;
    end else begin
      rd0_read <= rd0_valid;
      rd1_read <= rd1_valid || stream_read;
      rd0_pending <= rd0_read;
      rd1_pending <= rd1_read;
      rd0_data_valid <= rd0_pending;
      rd1_data_valid <= rd1_pending;
    end
  end

  always_ff @(posedge clk) begin
    rd0_pick <= {rd0_pick[0], rd0_hit};
    rd1_pick <= {rd1_pick[0], rd1_hit | stream_hit};
    conv_a_pick <= {conv_a_pick[0], conv_a_hit};
    conv_b_pick <= {conv_b_pick[0], conv_b_hit};
  end

  always_ff @(posedge clk) begin
    rd0_data <= pick_word(rd0_pick[1], bank_rdata);
    rd1_data <= pick_word(rd1_pick[1], bank_rdata);
  end

  assign conv_read_a_data = pick_word(conv_a_pick[1], bank_rdata);
  assign conv_read_b_data = pick_word(conv_b_pick[1], bank_rdata);

  function automatic logic [63:0] pick_word(input logic [NBANKS-1:0] pick,
                                            input logic [NBANKS-1:0][63:0] words);
    logic [63:0] word;
    word = '0;
    for (int b = 0; b < NBANKS; b++) begin
      word = word | (words[b] & {64{pick[b]}});
    end
    return word;
  endfunction

endmodule
