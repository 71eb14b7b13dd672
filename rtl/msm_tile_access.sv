// Bank port steering for the station ports and lanes, the six banks, and their read return registers.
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
  input  logic                bist_active,
  input  logic                bist_ce,
  input  logic                bist_we,
  input  logic [7:0]          bist_addr,
  input  logic [63:0]         bist_wdata,
  output logic [5:0][63:0]    bank_rdata
);

  localparam int NBANKS = msm_pkg::BANKS;

  // BANK SELECT
  // Writes take a bank before reads, in station, then lane order.
  logic [NBANKS-1:0] wr0_hit;
  logic [NBANKS-1:0] wr1_hit;
  logic [NBANKS-1:0] conv_write_hit;
  logic [NBANKS-1:0] rd0_hit;
  logic [NBANKS-1:0] rd1_hit;
  logic [NBANKS-1:0] conv_read_a_hit;
  logic [NBANKS-1:0] conv_read_b_hit;
  logic [NBANKS-1:0] bank_ce;
  logic [NBANKS-1:0] bank_we;
  logic [NBANKS-1:0][7:0]  bank_addr;
  logic [NBANKS-1:0][63:0] bank_wdata;

  always_comb begin
    for (int b = 0; b < NBANKS; b++) begin
      wr0_hit[b] = wr0_valid && (wr0_addr[10:8] == 3'(b));
      wr1_hit[b] = wr1_valid && (wr1_addr[10:8] == 3'(b));
      conv_write_hit[b] = conv_write_valid && (conv_write_addr[10:8] == 3'(b));
      rd0_hit[b] = rd0_valid && (rd0_addr[10:8] == 3'(b));
      rd1_hit[b] = rd1_valid && (rd1_addr[10:8] == 3'(b));
      conv_read_a_hit[b] = conv_read_a_valid && (conv_read_a_addr[10:8] == 3'(b));
      conv_read_b_hit[b] = conv_read_b_valid && (conv_read_b_addr[10:8] == 3'(b));

      bank_we[b] = wr0_hit[b] || wr1_hit[b] || conv_write_hit[b];
      bank_ce[b] = bank_we[b] || rd0_hit[b] || rd1_hit[b] || conv_read_a_hit[b] || conv_read_b_hit[b];

      if (wr0_hit[b])
        bank_addr[b] = wr0_addr[7:0];
      else if (wr1_hit[b])
        bank_addr[b] = wr1_addr[7:0];
      else if (conv_write_hit[b])
        bank_addr[b] = conv_write_addr[7:0];
      else if (rd0_hit[b])
        bank_addr[b] = rd0_addr[7:0];
      else if (rd1_hit[b])
        bank_addr[b] = rd1_addr[7:0];
      else if (conv_read_a_hit[b])
        bank_addr[b] = conv_read_a_addr[7:0];
      else
        bank_addr[b] = conv_read_b_addr[7:0];

      if (wr0_hit[b])
        bank_wdata[b] = wr0_data;
      else if (wr1_hit[b])
        bank_wdata[b] = wr1_data;
      else
        bank_wdata[b] = conv_write_data;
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
      .bist_active (bist_active),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_wdata  (bist_wdata)
    );
  end

  // READ RETURN
  // The bank of each read is held for the cycle in which the macro drives rd_out.
  logic [NBANKS-1:0] rd0_pick;
  logic [NBANKS-1:0] rd1_pick;
  logic [NBANKS-1:0] conv_read_a_pick;
  logic [NBANKS-1:0] conv_read_b_pick;
  logic              rd0_pending;
  logic              rd1_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd0_pick <= '0;
      rd1_pick <= '0;
      conv_read_a_pick <= '0;
      conv_read_b_pick <= '0;
      rd0_pending <= 1'b0;
      rd1_pending <= 1'b0;
      rd0_data_valid <= 1'b0;
      rd1_data_valid <= 1'b0;
    end else begin
      rd0_pick <= rd0_hit;
      rd1_pick <= rd1_hit;
      conv_read_a_pick <= conv_read_a_hit;
      conv_read_b_pick <= conv_read_b_hit;
      rd0_pending <= rd0_valid;
      rd1_pending <= rd1_valid;
      rd0_data_valid <= rd0_pending;
      rd1_data_valid <= rd1_pending;
    end
  end

  always_ff @(posedge clk) begin
    rd0_data <= pick_word(rd0_pick, bank_rdata);
    rd1_data <= pick_word(rd1_pick, bank_rdata);
    conv_read_a_data <= pick_word(conv_read_a_pick, bank_rdata);
    conv_read_b_data <= pick_word(conv_read_b_pick, bank_rdata);
  end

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
