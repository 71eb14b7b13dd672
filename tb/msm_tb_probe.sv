// Bank-pin latency and BIST lockstep checks on the top-level testbench, from the macro pins, the tile ports and the lanes.
package msm_tb_probe_pkg;

  localparam int TILES = 4;
  localparam int BANKS = 6;
  localparam int MACROS = TILES * BANKS + 2;
  localparam int SPAN = 64;                 // edges of access history kept per tile
  localparam int SEARCH = 16;               // edges searched for the other end of a word
  localparam int REPORTED = 5;              // violations printed one by one
  localparam int MARCH_OPERATIONS = 2 * 10 * 256;
  localparam int LANES_BOUND = TILES * msm_pkg::LANES;

  typedef struct {
    int          tile;
    longint      when;
    logic [63:0] word;
  } capture_t;

  typedef struct {
    longint      due;                       // edge that loads the read port's output register
    int          bank;
  } request_t;

  typedef struct {
    longint      when;                      // output register load
    longint      read_edge;                 // macro read behind it
    logic [63:0] word;
    bit          used;
  } return_t;

  typedef struct {
    int          tile;
    longint      pin_edge;                  // tile input register load
    longint      read_edge;                 // macro read in the source tile
    int          source;
    logic [63:0] word;
  } halo_t;

  // EDGES AND RESET
  // The bench counts rising core edges and says when the design has been out of
  // reset long enough for its bank traffic to count.
  longint edge_now = 0;
  bit     settled = 1'b0;
  longint settled_edge = 0;                 // first edge whose accesses are recorded

  // LIMITS
  int capture_expected;                     // edges from bank read to capture
  int halo_limit;                           // cycles from bank read to bank write

  // MACRO HISTORY
  // Slot edge % SPAN of each bank holds the access at that edge, if any.
  longint      read_edge [TILES][SPAN][BANKS];
  logic [63:0] read_word [TILES][SPAN][BANKS];
  longint      write_edge [TILES][SPAN][BANKS];
  logic [63:0] write_word [TILES][SPAN][BANKS];

  // PENDING EVENTS
  capture_t lane_pending [$];
  capture_t register_pending [$];
  halo_t    halo_pending [$];
  request_t requests [TILES][2][$];
  return_t  returns [TILES][2][$];

  // BIST WINDOW
  // A run opens when the tiles' start pins rise and closes when every tile's
  // done has fallen and risen again. Every macro access in between is BIST's,
  // because a start is refused unless the engine is idle.
  bit          bist_open = 1'b0;
  logic [3:0]  start_pins;
  logic [3:0]  done_pins;
  logic [3:0]  done_fallen;
  logic [3:0]  done_before;                 // done pins at the edge before
  longint      bist_opened;
  int          access_macros;               // macros accessed at the coming edge
  logic [72:0] access_first;                // write enable, address and data of the first one
  bit          access_differs;
  longint      macro_operations [MACROS];

  // RESULTS
  int     macro_probes = 0;
  int     port_probes = 0;
  int     lane_probes = 0;
  int     register_probes = 0;
  longint lane_count;
  int     lane_worst;
  longint lane_bad;
  longint register_count;
  int     register_worst;
  longint register_bad;
  longint port_count;
  longint port_bad;
  longint halo_count;
  int     halo_worst;
  longint halo_bad;
  longint halo_lost;
  int     bist_runs;
  int     bist_cut;
  longint bist_steps;
  longint bist_skewed;
  int     bist_short;
  int     bist_split_starts;
  int     bist_unseen;                     // runs that ended with no window open

  function automatic void clear_results();
    lane_count = 0;
    lane_worst = 0;
    lane_bad = 0;
    register_count = 0;
    register_worst = 0;
    register_bad = 0;
    port_count = 0;
    port_bad = 0;
    halo_count = 0;
    halo_worst = 0;
    halo_bad = 0;
    halo_lost = 0;
    bist_runs = 0;
    bist_cut = 0;
    bist_steps = 0;
    bist_skewed = 0;
    bist_short = 0;
    bist_split_starts = 0;
    bist_unseen = 0;
    start_pins = '0;
    done_pins = '0;
    done_fallen = '0;
    done_before = '1;
    access_macros = 0;
    access_first = '0;
    access_differs = 1'b0;
    for (int t = 0; t < TILES; t++) begin
      for (int s = 0; s < SPAN; s++) begin
        for (int b = 0; b < BANKS; b++) begin
          read_edge[t][s][b] = -1;
          write_edge[t][s][b] = -1;
        end
      end
    end
  endfunction

  // INSTANCE NAMES
  // A tile is found by the digit after "u_tile" and a bank by the digit after
  // "g_bank[", which RTL and netlist names share (u_tile0, or
  // \u_access.g_bank[0].u_bank.u_ram in a flattened tile).
  function automatic int digit_after(input string path, input string key, input int limit);
    for (int i = 0; i + key.len() < path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key && path[i + key.len()] >= "0" &&
          path[i + key.len()] <= 8'("0" + limit - 1)) begin
        return int'(path[i + key.len()] - "0");
      end
    end
    return -1;
  endfunction

  function automatic bit has_text(input string path, input string key);
    for (int i = 0; i + key.len() <= path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int tile_of(input string path);
    return digit_after(path, "u_tile", TILES);
  endfunction

  // Fail map order: bank b of tile t is 6t + b, the staging banks 24 and 25.
  function automatic int macro_of(input string path);
    int bank;
    bank = digit_after(path, "g_bank[", BANKS);
    if (bank < 0) begin
      return -1;
    end
    if (has_text(path, "u_staging")) begin
      return (bank < 2) ? TILES * BANKS + bank : -1;
    end
    return (tile_of(path) < 0) ? -1 : BANKS * tile_of(path) + bank;
  endfunction

  // MACRO ACCESSES
  function automatic void note_read(input int tile, input int bank, input longint when, input logic [63:0] word);
    read_edge[tile][int'(when % SPAN)][bank] = when;
    read_word[tile][int'(when % SPAN)][bank] = word;
  endfunction

  function automatic void note_write(input int tile, input int bank, input longint when, input logic [63:0] word);
    write_edge[tile][int'(when % SPAN)][bank] = when;
    write_word[tile][int'(when % SPAN)][bank] = word;
  endfunction

  function automatic void note_access(input int macro, input logic write, input logic [7:0] address,
                                      input logic [63:0] word);
    logic [72:0] access;
    if (!bist_open) begin
      return;
    end
    access = {write, address, write ? word : 64'h0};
    if (access_macros == 0) begin
      access_first = access;
    end else if (access !== access_first) begin
      access_differs = 1'b1;
    end
    access_macros = access_macros + 1;
    macro_operations[macro] = macro_operations[macro] + 1;
  endfunction

  // Latest read of the word in the tile at the given edge or up to SEARCH edges before it.
  function automatic longint latest_read(input int tile, input logic [63:0] word, input longint when);
    longint at;
    for (int back = 0; back < SEARCH; back++) begin
      at = when - longint'(back);
      if (at < 0) begin
        break;
      end
      for (int b = 0; b < BANKS; b++) begin
        if (read_edge[tile][int'(at % SPAN)][b] == at && read_word[tile][int'(at % SPAN)][b] == word) begin
          return at;
        end
      end
    end
    return -1;
  endfunction

  // Earliest write of the word in the tile at the given edge or up to SEARCH edges after it.
  function automatic longint earliest_write(input int tile, input logic [63:0] word, input longint when);
    longint at;
    for (int ahead = 0; ahead < SEARCH; ahead++) begin
      at = when + longint'(ahead);
      for (int b = 0; b < BANKS; b++) begin
        if (write_edge[tile][int'(at % SPAN)][b] == at && write_word[tile][int'(at % SPAN)][b] == word) begin
          return at;
        end
      end
    end
    return -1;
  endfunction

  // LANE OPERAND CAPTURE
  // A captured word must have been read from a bank of its tile exactly
  // capture_expected edges before. The latest earlier read of the word gives the
  // latency seen.
  function automatic void judge_lane(input capture_t capture);
    longint read_at;
    int latency;
    read_at = latest_read(capture.tile, capture.word, capture.when - 1);
    latency = (read_at < 0) ? SEARCH + 1 : int'(capture.when - read_at);
    lane_count = lane_count + 1;
    if (latency > lane_worst) begin
      lane_worst = latency;
    end
    if (latency != capture_expected) begin
      lane_bad = lane_bad + 1;
      if (lane_bad <= REPORTED) begin
        if (read_at < 0) begin
          $display("FAIL lane operand capture of tile %0d at edge %0d took 0x%016h, which no bank of the tile read in the %0d edges before",
                   capture.tile, capture.when, capture.word, SEARCH);
        end else begin
          $display("FAIL lane operand capture of tile %0d at edge %0d took its word %0d edges after the bank read, expected %0d",
                   capture.tile, capture.when, latency, capture_expected);
        end
      end
    end
  endfunction

  // The same rule for a word seen arriving in a lane register, where the netlist
  // has no load pins to watch.
  function automatic void judge_register(input capture_t capture);
    longint read_at;
    int latency;
    read_at = latest_read(capture.tile, capture.word, capture.when - 1);
    latency = (read_at < 0) ? SEARCH + 1 : int'(capture.when - read_at);
    register_count = register_count + 1;
    if (latency > register_worst) begin
      register_worst = latency;
    end
    if (latency != capture_expected) begin
      register_bad = register_bad + 1;
      if (register_bad <= REPORTED) begin
        if (read_at < 0) begin
          $display("FAIL lane register of tile %0d took 0x%016h at edge %0d, which no bank of the tile read in the %0d edges before",
                   capture.tile, capture.word, capture.when, SEARCH);
        end else begin
          $display("FAIL lane register of tile %0d took its word at edge %0d, %0d edges after the bank read, expected %0d",
                   capture.tile, capture.when, latency, capture_expected);
        end
      end
    end
  endfunction

  // READ PORT CAPTURE
  // A station read taken at the pin at edge e reads its bank at edge e + 1, and
  // the output register takes the macro's word capture_expected edges later.
  function automatic longint judge_port(input int tile, input int port, input request_t request,
                                        input logic [63:0] word);
    longint read_at;
    read_at = request.due - longint'(capture_expected);
    port_count = port_count + 1;
    if (request.bank >= BANKS || read_edge[tile][int'(read_at % SPAN)][request.bank] != read_at ||
        read_word[tile][int'(read_at % SPAN)][request.bank] !== word) begin
      port_bad = port_bad + 1;
      if (port_bad <= REPORTED) begin
        $display("FAIL read port %0d of tile %0d at edge %0d returned 0x%016h, not the word bank %0d read at edge %0d",
                 port, tile, request.due, word, request.bank, read_at);
      end
      return -1;
    end
    return read_at;
  endfunction

  function automatic void miss_port(input int tile, input int port, input request_t request, input string what);
    port_count = port_count + 1;
    port_bad = port_bad + 1;
    if (port_bad <= REPORTED) begin
      $display("FAIL read port %0d of tile %0d: %s at edge %0d", port, tile, what, request.due);
    end
  endfunction

  // HALO
  // A word on a tile write port is a halo word when the neighbour that feeds
  // that port (tile t-1 read port 1 for write port 0, tile t+1 read port 0 for
  // write port 1) returned the same word within SEARCH edges and that return is
  // not yet paired. Words of one copy keep their order, so the oldest such
  // return is taken. Pairing by value needs words that seldom repeat, as in the
  // random cases. A case of mostly equal words (point_charge) would pair words
  // of other sources and fail the count.
  function automatic void pair_halo(input int tile, input int port, input longint pin_edge, input logic [63:0] word);
    int source;
    int source_port;
    halo_t halo;
    source = (port == 0) ? tile - 1 : tile + 1;
    source_port = 1 - port;
    if (source < 0 || source >= TILES) begin
      return;
    end
    for (int i = 0; i < returns[source][source_port].size(); i++) begin
      if (!returns[source][source_port][i].used && returns[source][source_port][i].word == word &&
          returns[source][source_port][i].when < pin_edge && returns[source][source_port][i].read_edge >= 0) begin
        returns[source][source_port][i].used = 1'b1;
        halo.tile = tile;
        halo.pin_edge = pin_edge;
        halo.read_edge = returns[source][source_port][i].read_edge;
        halo.source = source;
        halo.word = word;
        halo_pending.push_back(halo);
        return;
      end
    end
  endfunction

  function automatic void judge_halo(input halo_t halo);
    longint write_at;
    int latency;
    write_at = earliest_write(halo.tile, halo.word, halo.pin_edge);
    halo_count = halo_count + 1;
    if (write_at < 0) begin
      halo_lost = halo_lost + 1;
      if (halo_lost + halo_bad <= REPORTED) begin
        $display("FAIL halo word 0x%016h from tile %0d reached tile %0d's port at edge %0d but no bank of the tile wrote it",
                 halo.word, halo.source, halo.tile, halo.pin_edge);
      end
      return;
    end
    latency = int'(write_at - halo.read_edge);
    if (latency > halo_worst) begin
      halo_worst = latency;
    end
    if (latency > halo_limit) begin
      halo_bad = halo_bad + 1;
      if (halo_lost + halo_bad <= REPORTED) begin
        $display("FAIL halo word 0x%016h took %0d cycles from tile %0d's bank read at edge %0d to tile %0d's bank write, limit %0d",
                 halo.word, latency, halo.source, halo.read_edge, halo.tile, halo_limit);
      end
    end
  endfunction

  // BIST LOCKSTEP
  // Every engine applies the same operation in the same cycle, so in each cycle
  // of a run either no macro or all 26 are accessed, with one write enable,
  // address and write word. Each macro gets the whole march.
  function automatic void judge_bist_edge(input longint when);
    if (!bist_open || access_macros == 0) begin
      return;
    end
    bist_steps = bist_steps + 1;
    if (access_macros != MACROS || access_differs) begin
      bist_skewed = bist_skewed + 1;
      if (bist_skewed <= REPORTED && access_differs) begin
        $display("FAIL BIST edge %0d: %0d of the %0d macros accessed, not all with the same operation", when,
                 access_macros, MACROS);
      end else if (bist_skewed <= REPORTED) begin
        $display("FAIL BIST edge %0d: %0d of the %0d macros accessed", when, access_macros, MACROS);
      end
    end
  endfunction

  function automatic void open_bist();
    if (start_pins != 4'hF) begin
      bist_split_starts = bist_split_starts + 1;
      $display("FAIL BIST start reached the pins of tiles 0x%h at edge %0d, not all four together", start_pins,
               edge_now + 1);
    end
    bist_open = 1'b1;
    bist_opened = edge_now + 1;
    done_fallen = '0;
    for (int m = 0; m < MACROS; m++) begin
      macro_operations[m] = 0;
    end
  endfunction

  function automatic void close_bist();
    int short_macros;
    bist_open = 1'b0;
    bist_runs = bist_runs + 1;
    short_macros = 0;
    for (int m = 0; m < MACROS; m++) begin
      if (macro_operations[m] != MARCH_OPERATIONS) begin
        short_macros = short_macros + 1;
        if (short_macros <= REPORTED) begin
          $display("FAIL BIST run from edge %0d gave macro %0d %0d operations, not %0d", bist_opened, m,
                   macro_operations[m], MARCH_OPERATIONS);
        end
      end
    end
    if (short_macros != 0) begin
      bist_short = bist_short + 1;
    end
  endfunction

  // Called at every rising core edge, before edge_now moves on. The falling
  // edge before it has recorded every access and capture up to this edge, and
  // the macro accesses that this edge samples.
  function automatic void resolve();
    while (lane_pending.size() != 0) begin
      judge_lane(lane_pending.pop_front());
    end
    while (register_pending.size() != 0) begin
      judge_register(register_pending.pop_front());
    end
    while (halo_pending.size() != 0 && halo_pending[0].pin_edge + SEARCH <= edge_now) begin
      judge_halo(halo_pending.pop_front());
    end
    for (int t = 0; t < TILES; t++) begin
      for (int p = 0; p < 2; p++) begin
        while (returns[t][p].size() != 0 && returns[t][p][0].when + SEARCH < edge_now) begin
          void'(returns[t][p].pop_front());
        end
      end
    end

    judge_bist_edge(edge_now + 1);
    access_macros = 0;
    access_differs = 1'b0;
    if (!bist_open && start_pins != 4'h0) begin
      open_bist();
    end else if (bist_open) begin
      done_fallen = done_fallen | ~done_pins;
      if (done_fallen == 4'hF && done_pins == 4'hF) begin
        close_bist();
      end
    end else if (settled && (done_pins & ~done_before) != 4'h0) begin
      bist_unseen = bist_unseen + 1;
      $display("FAIL a tile BIST run ended at edge %0d with no run seen starting", edge_now);
    end
    done_before = settled ? done_pins : 4'hF;
    start_pins = '0;
    done_pins = '0;
  endfunction

  // A core reset drops the words in flight and stops a BIST run, so nothing
  // waiting is judged.
  function automatic void drop_pending();
    lane_pending.delete();
    register_pending.delete();
    halo_pending.delete();
    for (int t = 0; t < TILES; t++) begin
      for (int p = 0; p < 2; p++) begin
        requests[t][p].delete();
        returns[t][p].delete();
      end
    end
    if (bist_open) begin
      bist_open = 1'b0;
      bist_cut = bist_cut + 1;
    end
    access_macros = 0;
    access_differs = 1'b0;
  endfunction

endpackage

// Records every access of one bank macro.
module msm_tb_macro_probe (
  input logic        clk,
  input logic        ce_in,
  input logic        we_in,
  input logic [7:0]  addr_in,
  input logic [63:0] wd_in,
  input logic [63:0] rd_out
);
  timeunit 1ns;
  timeprecision 1ps;

  import msm_tb_probe_pkg::*;

  int   macro;
  int   tile;
  int   bank;
  logic read_open;

  initial begin
    macro = macro_of($sformatf("%m"));
    if (macro < 0) begin
      $fatal(1, "cannot tell the macro number of %m, so its bank-pin records cannot be kept");
    end
    tile = (macro < TILES * BANKS) ? macro / BANKS : -1;
    bank = macro % BANKS;
    read_open = 1'b0;
    macro_probes = macro_probes + 1;
  end

  // Inputs at a falling edge are what the macro samples at the next rising
  // edge, and rd_out holds the word of a read at the last one.
  always @(negedge clk) begin
    if (settled) begin
      if (tile >= 0 && read_open) begin
        note_read(tile, bank, edge_now, rd_out);
      end
      if (ce_in === 1'b1) begin
        note_access(macro, we_in, addr_in, wd_in);
        if (tile >= 0 && we_in === 1'b1) begin
          note_write(tile, bank, edge_now + 1, wd_in);
        end
      end
    end
    read_open = (ce_in === 1'b1) && (we_in === 1'b0);
  end

endmodule

// Records the station words and the BIST handshake at the ports of one tile.
module msm_tb_port_probe (
  input logic        core_clk,
  input logic        wr0_valid,
  input logic [63:0] wr0_data,
  input logic        wr1_valid,
  input logic [63:0] wr1_data,
  input logic        rd0_valid,
  input logic [10:0] rd0_addr,
  input logic        rd1_valid,
  input logic [10:0] rd1_addr,
  input logic [63:0] rd0_data,
  input logic        rd0_data_valid,
  input logic [63:0] rd1_data,
  input logic        rd1_data_valid,
  input logic        bist_start,
  input logic        bist_done
);
  timeunit 1ns;
  timeprecision 1ps;

  import msm_tb_probe_pkg::*;

  int tile;

  initial begin
    tile = tile_of($sformatf("%m"));
    if (tile < 0) begin
      $fatal(1, "cannot tell the tile of %m, so its bank-pin latencies cannot be checked");
    end
    port_probes = port_probes + 1;
  end

  // Port 0 returns only requested words. Port 1 also streams the words of a
  // restriction or prolongation pass, which have no request at the pin and
  // are found by their word among the tile's bank reads.
  task automatic take_return(input int port, input logic data_valid, input logic [63:0] word);
    request_t request;
    return_t  entry;
    longint   read_at;
    while (requests[tile][port].size() != 0 && requests[tile][port][0].due < edge_now) begin
      miss_port(tile, port, requests[tile][port].pop_front(), "no data for a request due");
    end
    read_at = -1;
    if (requests[tile][port].size() != 0 && requests[tile][port][0].due == edge_now) begin
      request = requests[tile][port].pop_front();
      if (data_valid) begin
        read_at = judge_port(tile, port, request, word);
      end else begin
        miss_port(tile, port, request, "no data for a request due");
      end
    end else if (data_valid && port == 0 && edge_now >= settled_edge + 3) begin
      request.due = edge_now;
      request.bank = -1;
      miss_port(tile, port, request, "data with no request behind it");
    end else if (data_valid && port == 1) begin
      read_at = latest_read(tile, word, edge_now - 1);
    end
    if (data_valid) begin
      entry.when = edge_now;
      entry.read_edge = read_at;
      entry.word = word;
      entry.used = 1'b0;
      returns[tile][port].push_back(entry);
    end
  endtask

  task automatic take_request(input int port, input logic [10:0] address);
    request_t request;
    request.due = edge_now + 1 + longint'(capture_expected) + 1;
    request.bank = int'(address[10:8]);
    requests[tile][port].push_back(request);
  endtask

  // Outputs at a falling edge come from registers loaded at the last rising
  // edge. Inputs at a falling edge enter the pin registers at the next one.
  always @(negedge core_clk) begin
    if (settled) begin
      take_return(0, rd0_data_valid === 1'b1, rd0_data);
      take_return(1, rd1_data_valid === 1'b1, rd1_data);
      if (rd0_valid === 1'b1) begin
        take_request(0, rd0_addr);
      end
      if (rd1_valid === 1'b1) begin
        take_request(1, rd1_addr);
      end
      if (wr0_valid === 1'b1) begin
        pair_halo(tile, 0, edge_now + 1, wr0_data);
      end
      if (wr1_valid === 1'b1) begin
        pair_halo(tile, 1, edge_now + 1, wr1_data);
      end
      start_pins[tile] = (bist_start === 1'b1);
      done_pins[tile] = (bist_done === 1'b1);
    end
  end

endmodule

// Records the operand and old-value captures of one convolution lane.
module msm_tb_lane_probe (
  input logic        clk,
  input logic        load_a,
  input logic        load_b,
  input logic        old_load,
  input logic [63:0] bus_a,
  input logic [63:0] bus_b
);
  timeunit 1ns;
  timeprecision 1ps;

  import msm_tb_probe_pkg::*;

  int tile;

  initial begin
    tile = tile_of($sformatf("%m"));
    if (tile < 0) begin
      $fatal(1, "cannot tell the tile of %m, so its operand captures cannot be checked");
    end
    lane_probes = lane_probes + 1;
  end

  // A load seen at a falling edge takes the bus word at the next rising edge. An
  // operand from bus A and an old value from bus B can arrive at the same edge.
  always @(negedge clk) begin
    capture_t capture;
    capture.tile = tile;
    capture.when = edge_now + 1;
    if (settled && (load_a || load_b)) begin
      capture.word = load_b ? bus_b : bus_a;
      lane_pending.push_back(capture);
    end
    if (settled && old_load) begin
      capture.word = bus_b;
      lane_pending.push_back(capture);
    end
  end

endmodule

// Follows the staging words and the old word of one lane from its registers.
module msm_tb_lane_register_probe #(
  parameter int STAGE_WORDS = 3,
  parameter int COUNT_BITS = $clog2(STAGE_WORDS + 1)
) (
  input logic                         clk,
  input logic [COUNT_BITS-1:0]        staged,
  input logic                         pop,
  input logic                         old_valid,
  input logic [STAGE_WORDS-1:0][63:0] stage,
  input logic [63:0]                  old_word
);
  timeunit 1ns;
  timeprecision 1ps;

  import msm_tb_probe_pkg::*;

  int                    tile;
  bit                    primed;
  logic [COUNT_BITS-1:0] staged_before;
  logic                  pop_before;
  logic                  old_valid_before;
  logic [COUNT_BITS-1:0] pushed;

  initial begin
    tile = tile_of($sformatf("%m"));
    if (tile < 0) begin
      $fatal(1, "cannot tell the tile of %m, so its lane registers cannot be checked");
    end
    primed = 1'b0;
    register_probes = register_probes + 1;
  end

  // The staged count rises by each word loaded and falls by each pop, and a word
  // goes in at the old count less the pop. An old value is loaded only while
  // none is held, so old_valid rises with every load. A clear empties the lane,
  // which never reads as a load. On RTL the count must equal the load pins'.
  always @(negedge clk) begin
    capture_t capture;
    if (settled && primed) begin
      capture.tile = tile;
      capture.when = edge_now;
      pushed = staged - staged_before + COUNT_BITS'(pop_before);
      if (pushed == COUNT_BITS'(1)) begin
        capture.word = stage[staged_before - COUNT_BITS'(pop_before)];
        register_pending.push_back(capture);
      end
      if (old_valid && !old_valid_before) begin
        capture.word = old_word;
        register_pending.push_back(capture);
      end
    end
    primed = settled;
    staged_before = staged;
    pop_before = pop;
    old_valid_before = old_valid;
  end

endmodule

// Counts the core edges, follows the core reset and gives the verdict at the end of a run.
module msm_tb_pin_check (
  input logic core_clk,
  input logic core_rst_n,
  input int   halo_expected,
  input logic halo_open,
  input int   frames_done,
  input int   frames_expected
);
  timeunit 1ns;
  timeprecision 1ps;

  import msm_tb_probe_pkg::*;

  localparam int CAPTURE_EDGES = 1;          // bank read to operand capture
  localparam int HALO_LIMIT = 6;             // bank read to the neighbour's bank write
  localparam int SETTLE_CYCLES = 4;          // core reset high before bank traffic counts
  localparam int PROGRESS_EDGES = 2000;

  int reset_low;
  int reset_high;
  bit reset_acted;

  // A plusarg that moves an expected latency makes its check fail on a good design.
  initial begin
    clear_results();
    reset_low = 0;
    reset_high = 0;
    reset_acted = 1'b0;
    capture_expected = CAPTURE_EDGES;
    halo_limit = HALO_LIMIT;
    if ($value$plusargs("capture_edges=%d", capture_expected)) begin
      $display("bank read to operand capture expected in %0d edges", capture_expected);
    end
    if ($value$plusargs("halo_limit=%d", halo_limit)) begin
      $display("halo words limited to %0d cycles", halo_limit);
    end
  end

  // A netlist starts from any fill, so nothing counts before the first reset has acted.
  always @(negedge core_clk) begin
    if (core_rst_n === 1'b1) begin
      reset_low = 0;
      reset_high = reset_high + 1;
    end else begin
      reset_low = reset_low + 1;
      reset_high = 0;
    end
    if (reset_low >= 4) begin
      reset_acted = 1'b1;
    end
  end

  // Probes record at falling edges, so the records of a rising edge are judged
  // here before the edge count moves on. A core reset drops the words in flight.
  always @(posedge core_clk) begin
    bit now_settled;
    resolve();
    edge_now = edge_now + 1;
    now_settled = reset_acted && reset_high >= SETTLE_CYCLES;
    if (settled && !now_settled) begin
      drop_pending();
    end
    if (!settled && now_settled) begin
      settled_edge = edge_now;
    end
    settled = now_settled;
  end

  // A netlist run is slow and may be stopped at its time limit, so the log is
  // written out as the run goes.
  always @(posedge core_clk) begin
    if (edge_now % PROGRESS_EDGES == 0) begin
      $display("progress edge %0d: %0d lane register words, %0d read port captures, %0d halo words judged", edge_now,
               register_count, port_count, halo_count);
      $fflush;
    end
  end

  // VERDICT
  final begin
    int faults;
    faults = 0;
    if (lane_probes == 0) begin
      $display("LATENCY lane operand capture: no lane load pins in this netlist, judged at the lane registers");
    end else begin
      $display("LATENCY lane operand capture: %0d captures, worst %0d edges after the bank read, expected %0d",
               lane_count, lane_worst, capture_expected);
    end
    $display("LATENCY lane registers: %0d words arriving in %0d lanes, worst %0d edges after the bank read, expected %0d",
             register_count, register_probes, register_worst, capture_expected);
    $display("LATENCY read port capture: %0d captures, %0d not %0d edge after the read of their bank", port_count,
             port_bad, capture_expected);
    $display("LATENCY halo: %0d words tile to tile, worst %0d cycles from bank read to bank write, limit %0d",
             halo_count, halo_worst, halo_limit);
    $display("BIST lockstep: %0d runs judged (%0d cut by a reset), %0d steps, %0d with the macros apart", bist_runs,
             bist_cut, bist_steps, bist_skewed);

    if (macro_probes != MACROS || port_probes != TILES) begin
      $display("FAIL %0d macro and %0d tile probes bound, expected %0d and %0d", macro_probes, port_probes, MACROS,
               TILES);
      faults = faults + 1;
    end
    if (lane_probes != 0 && lane_probes != LANES_BOUND) begin
      $display("FAIL %0d lane probes bound, expected %0d", lane_probes, LANES_BOUND);
      faults = faults + 1;
    end
    if (register_probes != LANES_BOUND) begin
      $display("FAIL %0d lane register probes bound, expected %0d", register_probes, LANES_BOUND);
      faults = faults + 1;
    end
    if (lane_probes != 0 && register_count != lane_count) begin
      $display("FAIL the lane registers show %0d words arriving, the lane load pins %0d", register_count, lane_count);
      faults = faults + 1;
    end
    if (register_bad != 0) begin
      $display("FAIL %0d words arrived in a lane register not %0d edge after their bank read", register_bad,
               capture_expected);
      faults = faults + 1;
    end
    if (lane_bad != 0 || port_bad != 0) begin
      $display("FAIL %0d lane and %0d read port captures not %0d edge after their bank read", lane_bad, port_bad,
               capture_expected);
      faults = faults + 1;
    end
    if (halo_bad + halo_lost != 0) begin
      $display("FAIL %0d halo words over %0d cycles and %0d never written", halo_bad, halo_limit, halo_lost);
      faults = faults + 1;
    end
    if (frames_done > 0 && frames_done == frames_expected) begin
      if (port_count == 0 || register_count == 0 || (lane_probes != 0 && lane_count == 0)) begin
        $display("FAIL solves ran but no capture of a bank read was seen, so the latency is not measured");
        faults = faults + 1;
      end
      if (!halo_open && halo_count != longint'(halo_expected)) begin
        $display("FAIL %0d halo words measured, the program moves %0d in these frames", halo_count, halo_expected);
        faults = faults + 1;
      end
    end
    if (bist_skewed + bist_short + bist_split_starts + bist_unseen != 0) begin
      $display("FAIL BIST engines out of step: %0d steps with the macros apart, %0d runs short of the march, %0d split starts, %0d runs unseen",
               bist_skewed, bist_short, bist_split_starts, bist_unseen);
      faults = faults + 1;
    end
    if (faults == 0) begin
      $display("BANK PINS PASS");
    end else begin
      $display("BANK PINS FAIL");
    end
  end

endmodule

// BINDINGS
// By module name, so that the probes find the macros and tiles in RTL and in
// every netlist. A tile netlist is flat, so the lane register probes of a netlist
// run are bound to its register pins by a file written from the netlist.
bind msm_tb msm_tb_pin_check u_pin_check (
  .core_clk        (core_clk),
  .core_rst_n      (core_rst_n),
  .halo_expected   (halo_expected),
  .halo_open       (halo_open),
  .frames_done     (out_frame),
  .frames_expected (expect_count)
);

bind fakeram_256x64 msm_tb_macro_probe u_pin_probe (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in),
  .wd_in   (wd_in),
  .rd_out  (rd_out)
);

bind msm_tile msm_tb_port_probe u_pin_probe (
  .core_clk       (core_clk),
  .wr0_valid      (wr0_valid),
  .wr0_data       (wr0_data),
  .wr1_valid      (wr1_valid),
  .wr1_data       (wr1_data),
  .rd0_valid      (rd0_valid),
  .rd0_addr       (rd0_addr),
  .rd1_valid      (rd1_valid),
  .rd1_addr       (rd1_addr),
  .rd0_data       (rd0_data),
  .rd0_data_valid (rd0_data_valid),
  .rd1_data       (rd1_data),
  .rd1_data_valid (rd1_data_valid),
  .bist_start     (bist_start),
  .bist_done      (bist_done)
);

bind msm_lane msm_tb_lane_register_probe #(.STAGE_WORDS(STAGE_WORDS)) u_register_probe (
  .clk       (clk),
  .staged    (staged),
  .pop       (pop),
  .old_valid (old_valid),
  .stage     (stage),
  .old_word  (old_word)
);

bind msm_lane msm_tb_lane_probe u_pin_probe (
  .clk      (clk),
  .load_a   (load_a),
  .load_b   (load_b),
  .old_load (old_load),
  .bus_a    (bus_a),
  .bus_b    (bus_b)
);
