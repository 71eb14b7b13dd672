// Unit testbench of the tile, with a behavioural filter pipe on its second station port.
`timescale 1ns / 1ps

module msm_tile_unit_tb;

  localparam int LANES = msm_pkg::LANES;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  // DUT PORTS
  logic        cmd_valid = 1'b0;
  logic [1:0]  cmd_kind = '0;
  logic [1:0]  cmd_level = '0;
  logic [1:0]  cmd_axis = '0;
  logic        cmd_acc = 1'b0;
  logic [3:0]  cmd_nxw = '0;
  logic [4:0]  cmd_ny = '0;
  logic [2:0]  cmd_nz = '0;
  logic [10:0] cmd_src = '0;
  logic [10:0] cmd_dst = '0;
  logic [10:0] cmd_ghost_lo = '0;
  logic [10:0] cmd_ghost_hi = '0;
  logic [1:0]  cmd_ghost_stride = '0;
  logic        cmd_abort = 1'b0;
  logic        cmd_done_conv;
  logic        cmd_done_stream;
  logic        wr0_valid = 1'b0;
  logic [10:0] wr0_addr = '0;
  logic [63:0] wr0_data = '0;
  logic        wr1_valid = 1'b0;
  logic [10:0] wr1_addr = '0;
  logic [63:0] wr1_data = '0;
  logic        rd0_valid = 1'b0;
  logic [10:0] rd0_addr = '0;
  logic [63:0] rd0_data;
  logic        rd0_data_valid;
  logic        rd1_valid = 1'b0;
  logic [10:0] rd1_addr = '0;
  logic [63:0] rd1_data;
  logic        rd1_data_valid;
  logic        cfg_valid = 1'b0;
  logic [3:0]  cfg_addr = '0;
  logic [15:0] cfg_data = '0;
  logic        bist_start = 1'b0;
  logic        bist_done;
  logic        bist_fail_any;
  logic [5:0]  bist_fail_map;
  logic [2:0]  bist_fail_bank;
  logic [7:0]  bist_fail_addr;
  logic [5:0]  bist_fail_bit;
  logic [msm_pkg::TILE_SCAN_CHAINS-1:0] scan_out;

  msm_tile dut (
    .core_clk         (clk),
    .core_rst_n       (rst_n),
    .cmd_valid        (cmd_valid),
    .cmd_kind         (cmd_kind),
    .cmd_level        (cmd_level),
    .cmd_axis         (cmd_axis),
    .cmd_acc          (cmd_acc),
    .cmd_nxw          (cmd_nxw),
    .cmd_ny           (cmd_ny),
    .cmd_nz           (cmd_nz),
    .cmd_src          (cmd_src),
    .cmd_dst          (cmd_dst),
    .cmd_ghost_lo     (cmd_ghost_lo),
    .cmd_ghost_hi     (cmd_ghost_hi),
    .cmd_ghost_stride (cmd_ghost_stride),
    .cmd_abort        (cmd_abort),
    .cmd_done_conv    (cmd_done_conv),
    .cmd_done_stream  (cmd_done_stream),
    .wr0_valid        (wr0_valid),
    .wr0_addr         (wr0_addr),
    .wr0_data         (wr0_data),
    .wr1_valid        (wr1_valid),
    .wr1_addr         (wr1_addr),
    .wr1_data         (wr1_data),
    .rd0_valid        (rd0_valid),
    .rd0_addr         (rd0_addr),
    .rd0_data         (rd0_data),
    .rd0_data_valid   (rd0_data_valid),
    .rd1_valid        (rd1_valid),
    .rd1_addr         (rd1_addr),
    .rd1_data         (rd1_data),
    .rd1_data_valid   (rd1_data_valid),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .bist_start       (bist_start),
    .bist_done        (bist_done),
    .bist_fail_any    (bist_fail_any),
    .bist_fail_map    (bist_fail_map),
    .bist_fail_bank   (bist_fail_bank),
    .bist_fail_addr   (bist_fail_addr),
    .bist_fail_bit    (bist_fail_bit),
    .scan_en          (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out)
  );

  // BENCH STATE
  logic [63:0]       image [2048];          // expected tile contents
  logic signed [15:0] coef [15];
  int                errors = 0;
  int                checks = 0;
  longint unsigned   cycle = 0;
  int unsigned       seed = 32'h1234_5678;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic int unsigned next_random();
    seed = seed * 32'd1664525 + 32'd1013904223;
    return seed;
  endfunction

  function automatic logic [63:0] random_word();
    logic [63:0] w;
    w = {next_random(), next_random()};
    return w;
  endfunction

  // NUMERICS
  function automatic logic [31:0] sat32(longint v);
    if (v > 64'sd2147483647)
      return 32'h7fff_ffff;
    if (v < -64'sd2147483648)
      return 32'h8000_0000;
    return v[31:0];
  endfunction

  function automatic longint point_of(logic [63:0] w, int half);
    logic [31:0] p;
    p = half ? w[63:32] : w[31:0];
    return longint'($signed(p));
  endfunction

  // Floor shift of a signed value.
  function automatic longint ashr(longint v, int s);
    return v >>> s;
  endfunction

  // LAYOUT
  function automatic int line_count(int axis, int nxw, int ny, int nz);
    if (axis == 0)
      return ny * nz;
    if (axis == 1)
      return nxw * nz;
    return nxw * ny;
  endfunction

  function automatic int line_length(int axis, int nxw, int ny, int nz);
    if (axis == 0)
      return nxw;
    if (axis == 1)
      return ny;
    return nz;
  endfunction

  // Address of word p (interior 0..n-1) of line l in an array at base.
  function automatic int interior_addr(int base, int axis, int nxw, int ny, int l, int p);
    int z;
    int y;
    int xw;
    if (axis == 0)
      return (base + l * nxw + p) & 2047;
    if (axis == 1) begin
      z = l / nxw;
      xw = l % nxw;
      return (base + (z * ny + p) * nxw + xw) & 2047;
    end
    y = l / nxw;
    xw = l % nxw;
    return (base + (p * ny + y) * nxw + xw) & 2047;
  endfunction

  function automatic int word_addr(int base, int glo, int ghi, int gs, int axis, int nxw, int ny, int nz,
                                   int l, int p);
    int n;
    n = line_length(axis, nxw, ny, nz);
    if (p < 0)
      return (glo + gs * l + gs + p) & 2047;
    if (p >= n)
      return (ghi + gs * l + p - n) & 2047;
    return interior_addr(base, axis, nxw, ny, l, p);
  endfunction

  // CONV GOLDEN
  task automatic golden_conv(int level, int axis, bit acc, int nxw, int ny, int nz, int src, int dst,
                             int glo, int ghi, int gs);
    logic [63:0] result [2048];
    bit          touched [2048];
    int          n;
    int          lines;
    int          a;
    longint      sum;
    longint      old;
    longint      v;
    logic [31:0] pts [2];
    n = line_length(axis, nxw, ny, nz);
    lines = line_count(axis, nxw, ny, nz);
    for (int i = 0; i < 2048; i++)
      touched[i] = 0;
    for (int l = 0; l < lines; l++) begin
      for (int w = 0; w < n; w++) begin
        a = interior_addr(dst, axis, nxw, ny, l, w);
        for (int h = 0; h < 2; h++) begin
          sum = 0;
          for (int k = 0; k < 5; k++) begin
            if (axis == 0) begin
              int q;
              int wp;
              q = 2 * w + h + k - 2;
              wp = (q < 0) ? -1 : q / 2;
              if (q >= 2 * n)
                wp = n + (q - 2 * n) / 2;
              sum += longint'(coef[5 * level + k])
                   * point_of(image[word_addr(src, glo, ghi, gs, axis, nxw, ny, nz, l, wp)], q & 1);
            end else begin
              sum += longint'(coef[5 * level + k])
                   * point_of(image[word_addr(src, glo, ghi, gs, axis, nxw, ny, nz, l, w + k - 2)], h);
            end
          end
          old = acc ? point_of(image[a], h) : 0;
          v = ashr((old <<< 15) + 16384 + sum, 15);
          pts[h] = sat32(v);
        end
        result[a] = {pts[1], pts[0]};
        touched[a] = 1;
      end
    end
    for (int i = 0; i < 2048; i++)
      if (touched[i])
        image[i] = result[i];
  endtask

  // STREAM GOLDEN
  function automatic int stream_low(int kind, int axis);
    if (kind == 1)
      return (axis == 0) ? 2 : 3;
    return 1;
  endfunction

  function automatic int stream_high(int kind, int axis);
    if (kind == 1)
      return (axis == 0) ? 2 : 3;
    return (axis == 0) ? 1 : 2;
  endfunction

  // Filters one line of input words into output words, as the filter pipe does.
  function automatic void filter_line(int kind, int axis, int n, ref logic [63:0] in_words [$],
                                      ref logic [63:0] out_words [$]);
    longint f [int];
    int     lo;
    int     points;
    longint s;
    logic [31:0] o [int];
    lo = stream_low(kind, axis);
    out_words.delete();
    if (axis == 0) begin
      for (int i = 0; i < in_words.size(); i++) begin
        f[2 * (i - lo)] = point_of(in_words[i], 0);
        f[2 * (i - lo) + 1] = point_of(in_words[i], 1);
      end
      points = 2 * n;
      if (kind == 1) begin
        for (int j = 0; j < points / 2; j++) begin
          s = -f[2*j-3] + 9 * f[2*j-1] + 16 * f[2*j] + 9 * f[2*j+1] - f[2*j+3];
          o[j] = sat32(ashr(s + 16, 5));
        end
        for (int k = 0; k < n / 2; k++)
          out_words.push_back({o[2*k+1], o[2*k]});
      end else begin
        for (int j = 0; j < points; j++) begin
          o[2*j] = f[j][31:0];
          s = -f[j-1] + 9 * f[j] + 9 * f[j+1] - f[j+2];
          o[2*j+1] = sat32(ashr(s + 8, 4));
        end
        for (int k = 0; k < 2 * n; k++)
          out_words.push_back({o[2*k+1], o[2*k]});
      end
    end else begin
      logic [31:0] r [2][int];
      for (int h = 0; h < 2; h++) begin
        f.delete();
        for (int i = 0; i < in_words.size(); i++)
          f[i - lo] = point_of(in_words[i], h);
        if (kind == 1) begin
          for (int j = 0; j < n / 2; j++) begin
            s = -f[2*j-3] + 9 * f[2*j-1] + 16 * f[2*j] + 9 * f[2*j+1] - f[2*j+3];
            r[h][j] = sat32(ashr(s + 16, 5));
          end
        end else begin
          for (int j = 0; j < n; j++) begin
            r[h][2*j] = f[j][31:0];
            s = -f[j-1] + 9 * f[j] + 9 * f[j+1] - f[j+2];
            r[h][2*j+1] = sat32(ashr(s + 8, 4));
          end
        end
      end
      for (int k = 0; k < ((kind == 1) ? n / 2 : 2 * n); k++)
        out_words.push_back({r[1][k], r[0][k]});
    end
  endfunction

  task automatic golden_stream(int kind, int axis, int nxw, int ny, int nz, int src, int dst,
                               int glo, int ghi, int gs);
    logic [63:0] in_words [$];
    logic [63:0] out_words [$];
    logic [63:0] result [2048];
    bit          touched [2048];
    int          n;
    int          lines;
    int          onxw;
    int          ony;
    int          a;
    n = line_length(axis, nxw, ny, nz);
    lines = line_count(axis, nxw, ny, nz);
    onxw = nxw;
    ony = ny;
    if (axis == 0)
      onxw = (kind == 1) ? nxw / 2 : 2 * nxw;
    if (axis == 1)
      ony = (kind == 1) ? ny / 2 : 2 * ny;
    for (int i = 0; i < 2048; i++)
      touched[i] = 0;
    for (int l = 0; l < lines; l++) begin
      in_words.delete();
      for (int p = -stream_low(kind, axis); p < n + stream_high(kind, axis); p++)
        in_words.push_back(image[word_addr(src, glo, ghi, gs, axis, nxw, ny, nz, l, p)]);
      filter_line(kind, axis, n, in_words, out_words);
      for (int i = 0; i < out_words.size(); i++) begin
        a = interior_addr(dst, axis, onxw, ony, l, i);
        result[a] = out_words[i];
        touched[a] = 1;
      end
    end
    for (int i = 0; i < 2048; i++)
      if (touched[i])
        image[i] = result[i];
  endtask

  // FILTER PIPE STAND-IN
  // Collects each line from rd1, filters it and returns the words on wr1 after a fixed delay.
  localparam int PIPE_DELAY = 7;

  int          pipe_kind;
  int          pipe_axis;
  int          pipe_n;
  int          pipe_line_in;
  logic [63:0] pipe_in [$];
  logic [63:0] pipe_out [$];
  longint      pipe_ready [$];
  int          pipe_max_backlog = 0;
  logic [10:0] station1_addr [$];
  logic [63:0] station1_data [$];

  always @(posedge clk) begin
    logic [63:0] line_out [$];
    if (rd1_data_valid && pipe_line_in != 0) begin
      pipe_in.push_back(rd1_data);
      if (pipe_in.size() == pipe_line_in) begin
        filter_line(pipe_kind, pipe_axis, pipe_n, pipe_in, line_out);
        foreach (line_out[i]) begin
          pipe_out.push_back(line_out[i]);
          pipe_ready.push_back(cycle + PIPE_DELAY);
        end
        pipe_in.delete();
      end
    end
    if (pipe_out.size() > pipe_max_backlog)
      pipe_max_backlog = pipe_out.size();
    if (pipe_out.size() != 0 && pipe_ready[0] <= cycle) begin
      wr1_valid <= 1'b1;
      wr1_addr <= 11'h7ff;
      wr1_data <= pipe_out.pop_front();
      void'(pipe_ready.pop_front());
    end else if (station1_addr.size() != 0) begin
      wr1_valid <= 1'b1;
      wr1_addr <= station1_addr.pop_front();
      wr1_data <= station1_data.pop_front();
    end else begin
      wr1_valid <= 1'b0;
    end
  end

  // STATION ACCESS
  task automatic station_write(int addr, logic [63:0] data);
    @(posedge clk);
    wr0_valid <= 1'b1;
    wr0_addr <= 11'(addr);
    wr0_data <= data;
    @(posedge clk);
    wr0_valid <= 1'b0;
    image[addr & 2047] = data;
  endtask

  task automatic fill_random(int base, int words);
    for (int i = 0; i < words; i++) begin
      int a;
      a = (base + i) & 2047;
      @(posedge clk);
      wr0_valid <= 1'b1;
      wr0_addr <= 11'(a);
      wr0_data <= random_word();
      image[a] = wr0_data;
    end
    @(posedge clk);
    wr0_valid <= 1'b0;
  endtask

  // Writes a word on port 1 in station mode (not during a stream pass).
  task automatic fill_port1(int base, int words);
    for (int i = 0; i < words; i++) begin
      logic [63:0] w;
      w = random_word();
      station1_addr.push_back(11'((base + i) & 2047));
      station1_data.push_back(w);
      image[(base + i) & 2047] = w;
    end
    while (station1_addr.size() != 0)
      @(posedge clk);
    repeat (2) @(posedge clk);
  endtask

  logic [63:0] read_back [2048];
  int          read_count;

  always @(posedge clk) begin
    if (rd0_data_valid) begin
      read_back[read_count] = rd0_data;
      read_count = read_count + 1;
    end
  end

  task automatic check_banks(string name);
    int bad;
    bad = 0;
    read_count = 0;
    for (int a = 0; a < 1536; a++) begin
      @(posedge clk);
      rd0_valid <= 1'b1;
      rd0_addr <= 11'(a);
    end
    @(posedge clk);
    rd0_valid <= 1'b0;
    repeat (4) @(posedge clk);
    for (int a = 0; a < 1536; a++) begin
      if (read_back[a] !== image[a]) begin
        if (bad < 5)
          $display("  MISMATCH %s addr %0d got %016h expected %016h", name, a, read_back[a], image[a]);
        bad++;
      end
    end
    checks++;
    if (bad != 0) begin
      errors++;
      $display("FAIL %s: %0d words differ", name, bad);
    end else begin
      $display("PASS %s", name);
    end
  endtask

  // COMMANDS
  task automatic load_coefficients();
    int set [3][5];
    set = '{'{1500, -5200, 19000, -4300, 2600},
            '{-900, 8100, 12000, 8100, -900},
            '{300, -2000, 30000, -400, 0}};
    for (int l = 0; l < 3; l++) begin
      for (int k = 0; k < 5; k++) begin
        @(posedge clk);
        cfg_valid <= 1'b1;
        cfg_addr <= 4'(5 * l + k);
        cfg_data <= 16'(set[l][k]);
        coef[5 * l + k] = 16'(set[l][k]);
      end
    end
    @(posedge clk);
    cfg_valid <= 1'b0;
  endtask

  task automatic issue(int kind, int level, int axis, bit acc, int nxw, int ny, int nz, int src, int dst,
                       int glo, int ghi, int gs);
    @(posedge clk);
    cmd_valid <= 1'b1;
    cmd_kind <= 2'(kind);
    cmd_level <= 2'(level);
    cmd_axis <= 2'(axis);
    cmd_acc <= acc;
    cmd_nxw <= 4'(nxw);
    cmd_ny <= 5'(ny);
    cmd_nz <= 3'(nz);
    cmd_src <= 11'(src);
    cmd_dst <= 11'(dst);
    cmd_ghost_lo <= 11'(glo);
    cmd_ghost_hi <= 11'(ghi);
    cmd_ghost_stride <= 2'(gs);
    @(posedge clk);
    cmd_valid <= 1'b0;
  endtask

  task automatic conv_pass(string name, int level, int axis, bit acc, int nxw, int ny, int nz, int src,
                           int dst, int glo, int ghi, int gs);
    longint start;
    longint cycles;
    int     points;
    real    limit;
    start = cycle;
    issue(0, level, axis, acc, nxw, ny, nz, src, dst, glo, ghi, gs);
    while (!cmd_done_conv && cycle - start < 20000)
      @(posedge clk);
    cycles = cycle - start;
    points = 2 * nxw * ny * nz;
    limit = 1.15 * (real'(points) * 5.0 / real'(LANES)) + 40.0;
    golden_conv(level, axis, acc, nxw, ny, nz, src, dst, glo, ghi, gs);
    $display("  %s: %0d cycles for %0d points, aim %0.0f", name, cycles, points, limit);
    checks++;
    if (!cmd_done_conv) begin
      errors++;
      $display("FAIL %s: no done", name);
    end else if (real'(cycles) > limit) begin
      errors++;
      $display("FAIL %s: %0d cycles over the aim", name, cycles);
    end
    check_banks(name);
  endtask

  task automatic stream_pass(string name, int kind, int axis, int nxw, int ny, int nz, int src, int dst,
                             int glo, int ghi, int gs);
    longint start;
    pipe_kind = kind;
    pipe_axis = axis;
    pipe_n = line_length(axis, nxw, ny, nz);
    pipe_line_in = pipe_n + stream_low(kind, axis) + stream_high(kind, axis);
    start = cycle;
    issue(kind, 0, axis, 1'b0, nxw, ny, nz, src, dst, glo, ghi, gs);
    while (!cmd_done_stream && cycle - start < 20000)
      @(posedge clk);
    $display("  %s: %0d cycles, pipe backlog %0d words", name, cycle - start, pipe_max_backlog);
    pipe_line_in = 0;
    golden_stream(kind, axis, nxw, ny, nz, src, dst, glo, ghi, gs);
    checks++;
    if (!cmd_done_stream) begin
      errors++;
      $display("FAIL %s: no done", name);
    end
    check_banks(name);
  endtask

  // ABORT
  // The aborted pass leaves its output region undefined, so it is loaded again.
  task automatic abort_pass(string name, int kind);
    longint start;
    fill_random(0, 1536);
    if (kind == 0) begin
      issue(0, 0, 2, 1'b1, 8, 16, 4, 0, 1024, 512, 768, 2);
    end else begin
      pipe_kind = 1;
      pipe_axis = 1;
      pipe_n = 16;
      pipe_line_in = 22;
      issue(1, 0, 1, 1'b0, 4, 16, 4, 0, 1024, 600, 800, 3);
    end
    repeat (150) @(posedge clk);
    @(posedge clk);
    cmd_abort <= 1'b1;
    @(posedge clk);
    cmd_abort <= 1'b0;
    repeat (20) @(posedge clk);
    pipe_line_in = 0;
    pipe_in.delete();
    pipe_out.delete();
    pipe_ready.delete();
    start = cycle;
    while (cycle - start < 20 && !cmd_done_conv && !cmd_done_stream)
      @(posedge clk);
    checks++;
    if (cmd_done_conv || cmd_done_stream) begin
      errors++;
      $display("FAIL %s: done after abort", name);
    end
    fill_random(1024, 512);
    conv_pass({name, ", next pass"}, 1, 0, 1, 8, 16, 4, 0, 1024, 512, 640, 1);
  endtask

  // STATION LATENCY
  task automatic check_latency();
    longint issued;
    longint seen;
    station_write(1000, 64'h0123_4567_89ab_cdef);
    @(posedge clk);
    rd0_valid <= 1'b1;
    rd0_addr <= 11'd1000;
    issued = cycle;
    @(posedge clk);
    rd0_valid <= 1'b0;
    while (!rd0_data_valid)
      @(posedge clk);
    seen = cycle;
    checks++;
    if (seen - issued != 3 || rd0_data !== 64'h0123_4567_89ab_cdef) begin
      errors++;
      $display("FAIL station latency: %0d cycles, data %016h", seen - issued, rd0_data);
    end else begin
      $display("PASS station read latency 3 edges from the top");
    end
  endtask

  // BIST
  task automatic run_bist(string name, bit expect_fail, int bank, int addr, int bit_index);
    longint start;
    longint cycles;
    @(posedge clk);
    bist_start <= 1'b1;
    start = cycle;
    @(posedge clk);
    bist_start <= 1'b0;
    @(posedge clk);
    while (!bist_done && cycle - start < 10000)
      @(posedge clk);
    cycles = cycle - start;
    $display("  %s: %0d cycles", name, cycles);
    checks++;
    if (!bist_done || cycles > 5200) begin
      errors++;
      $display("FAIL %s: done %0b after %0d cycles", name, bist_done, cycles);
    end else if (!expect_fail && (bist_fail_any || bist_fail_map != 0)) begin
      errors++;
      $display("FAIL %s: unexpected failure map %b", name, bist_fail_map);
    end else if (expect_fail && !(bist_fail_any && bist_fail_map == 6'(1 << bank)
                                  && bist_fail_bank == 3'(bank) && bist_fail_addr == 8'(addr)
                                  && bist_fail_bit == 6'(bit_index))) begin
      errors++;
      $display("FAIL %s: any %0b map %b bank %0d addr %0d bit %0d", name, bist_fail_any, bist_fail_map,
               bist_fail_bank, bist_fail_addr, bist_fail_bit);
    end else begin
      $display("PASS %s (%0d cycles)", name, cycles);
    end
  endtask

  // SEQUENCE
  initial begin
    pipe_line_in = 0;
    for (int i = 0; i < 2048; i++)
      image[i] = '0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    load_coefficients();
    check_latency();

    // Level 1 slab at B0/B1, ghosts in B2/B3, results in B4/B5.
    fill_random(0, 512);
    fill_random(512, 512);
    fill_port1(1024, 512);
    check_banks("station fill");

    conv_pass("conv L1 x", 0, 0, 0, 8, 16, 4, 0, 1024, 512, 640, 1);
    conv_pass("conv L1 x in place", 0, 0, 0, 8, 16, 4, 0, 0, 512, 640, 2);
    conv_pass("conv L1 y in place", 0, 1, 0, 8, 16, 4, 0, 0, 512, 600, 2);
    conv_pass("conv L1 y stride 3", 0, 1, 0, 8, 16, 4, 1024, 1024, 512, 700, 3);
    conv_pass("conv L1 z accumulate", 0, 2, 1, 8, 16, 4, 0, 1024, 512, 768, 2);
    conv_pass("conv L1 z in place", 0, 2, 0, 8, 16, 4, 1024, 1024, 512, 768, 2);

    // Level 2 and level 3 shapes.
    conv_pass("conv L2 x", 1, 0, 0, 4, 8, 2, 256, 1100, 600, 700, 1);
    conv_pass("conv L2 y accumulate", 1, 1, 1, 4, 8, 2, 256, 1100, 600, 700, 2);
    conv_pass("conv L2 z", 1, 2, 0, 4, 8, 2, 256, 256, 600, 700, 3);
    conv_pass("conv L3 x", 2, 0, 0, 2, 4, 1, 300, 1200, 800, 820, 1);
    conv_pass("conv L3 y", 2, 1, 0, 2, 4, 1, 300, 300, 800, 820, 2);
    conv_pass("conv L3 z accumulate", 2, 2, 1, 2, 4, 1, 300, 1200, 800, 660, 2);

    // Saturating accumulation onto large values.
    for (int i = 0; i < 64; i++)
      station_write(1300 + i, (i % 2) ? 64'h7fff_fff0_8000_0010 : 64'h8000_0005_7fff_fffe);
    conv_pass("conv saturate", 1, 0, 1, 4, 8, 2, 256, 1300, 600, 700, 1);

    // Streams through the pipe stand-in.
    fill_random(0, 1024);
    stream_pass("restrict x", 1, 0, 8, 16, 4, 0, 1024, 600, 800, 2);
    stream_pass("restrict y", 1, 1, 4, 16, 4, 0, 1024, 600, 800, 3);
    stream_pass("restrict z", 1, 2, 4, 8, 4, 0, 1024, 512, 800, 3);
    stream_pass("prolong x", 2, 0, 4, 8, 2, 0, 1024, 600, 800, 1);
    stream_pass("prolong y", 2, 1, 8, 8, 2, 0, 1024, 600, 800, 2);
    stream_pass("prolong z", 2, 2, 8, 16, 2, 0, 1024, 512, 768, 2);
    stream_pass("prolong x in place", 2, 0, 4, 8, 2, 1152, 1024, 600, 800, 1);

    // Conv and stream at once on disjoint banks.
    fill_random(0, 1536);
    fork
      conv_pass("concurrent conv", 0, 1, 0, 8, 16, 2, 0, 0, 512, 600, 2);
      begin
        repeat (3) @(posedge clk);
        pipe_kind = 1;
        pipe_axis = 0;
        pipe_n = 8;
        pipe_line_in = 12;
        issue(1, 0, 0, 1'b0, 8, 16, 2, 768, 1024, 1280, 1400, 2);
        while (!cmd_done_stream)
          @(posedge clk);
        pipe_line_in = 0;
        golden_stream(1, 0, 8, 16, 2, 768, 1024, 1280, 1400, 2);
      end
    join
    check_banks("concurrent stream");

    // Abort in mid pass, then a clean pass on fresh data.
    abort_pass("abort conv", 0);
    abort_pass("abort stream", 1);

    // BIST, clean and with a stuck cell.
    run_bist("bist clean", 1'b0, 0, 0, 0);
    dut.u_access.g_bank[3].u_bank.u_ram.stuck_addr = 8'h5a;
    dut.u_access.g_bank[3].u_bank.u_ram.stuck_bit = 6'd17;
    dut.u_access.g_bank[3].u_bank.u_ram.stuck_value = 1'b1;
    dut.u_access.g_bank[3].u_bank.u_ram.stuck_enable = 1'b1;
    run_bist("bist stuck bit", 1'b1, 3, 8'h5a, 17);

    $display("lanes %0d", LANES);
    if (errors == 0)
      $display("TEST PASSED (%0d checks)", checks);
    else
      $display("TEST FAILED (%0d of %0d checks)", errors, checks);
    $finish;
  end

endmodule
