// Memory BIST controller that runs the four tile engines and the staging engine together.
module msm_bist_ctrl (
  input  logic         clk,
  input  logic         rst_n,               // registered core reset
  input  logic         start,               // accepted START write

  // Engines: tiles 0-3, then staging
  output logic         tile_start,
  output logic         staging_start,
  input  logic [3:0]   tile_done,
  input  logic [3:0]   tile_fail_any,
  input  logic [23:0]  tile_fail_map,       // 6 bits a tile
  input  logic [11:0]  tile_fail_bank,      // 3 bits a tile
  input  logic [31:0]  tile_fail_addr,      // 8 bits a tile
  input  logic [23:0]  tile_fail_bit,       // 6 bits a tile
  input  logic         staging_done,
  input  logic         staging_fail_any,
  input  logic [1:0]   staging_fail_map,
  input  logic         staging_fail_bank,
  input  logic [7:0]   staging_fail_addr,
  input  logic [5:0]   staging_fail_bit,

  // Status
  output logic         busy,
  output logic         done,
  output logic         pass,
  output logic [25:0]  fail_map,            // bit 6*tile+bank, 24 and 25 staging
  output logic [31:0]  first_fail,          // valid, macro, address, bit
  output logic [15:0]  cycles
);

  localparam int ENGINES = 5;

  // ENGINE REPORTS
  logic [ENGINES-1:0] engine_done;
  logic [ENGINES-1:0] engine_fail;
  logic [4:0]         engine_macro [ENGINES];
  logic [7:0]         engine_addr [ENGINES];
  logic [5:0]         engine_bit [ENGINES];

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      engine_done[t] = tile_done[t];
      engine_fail[t] = tile_fail_any[t];
      engine_macro[t] = 5'(6 * t) + {2'b00, tile_fail_bank[3*t +: 3]};
      engine_addr[t] = tile_fail_addr[8*t +: 8];
      engine_bit[t] = tile_fail_bit[6*t +: 6];
    end
    engine_done[4] = staging_done;
    engine_fail[4] = staging_fail_any;
    engine_macro[4] = 5'd24 + {4'd0, staging_fail_bank};
    engine_addr[4] = staging_fail_addr;
    engine_bit[4] = staging_fail_bit;
  end

  // RUN CONTROL
  // The done levels of the engines are still high from the last run when a
  // new start goes out, so an engine counts as finished only after its done
  // has been seen low in this run.
  logic [ENGINES-1:0] cleared;
  logic [ENGINES-1:0] finished;
  logic               all_finished;

  assign finished = cleared & engine_done;
  assign all_finished = &finished;

  // UNIT ENABLE
  // The controller's registers load only from a start to the end of its run.
  logic ctrl_active;
  logic ctrl_enable;

  assign ctrl_active = start || busy;
  assign ctrl_enable = ctrl_active || !rst_n;

  // Each tile registers its start at the pin, so the staging start is
  // delayed by one cycle to keep all five engines on the same operation.
  always_ff @(posedge clk) begin
    if (ctrl_enable) begin
      if (!rst_n) begin
        tile_start <= 1'b0;
        staging_start <= 1'b0;
      end else begin
        tile_start <= start;
        staging_start <= tile_start;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ctrl_enable) begin
      if (!rst_n) begin
        busy <= 1'b0;
        done <= 1'b0;
        cleared <= '0;
        cycles <= '0;
      end else if (start) begin
        busy <= 1'b1;
        done <= 1'b0;
        cleared <= '0;
        cycles <= '0;
      end else begin
        cleared <= cleared | ~engine_done;
        cycles <= cycles + 16'd1;
        if (all_finished) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // FAIL COLLECTION
  // Every engine steps through the same operation in the same cycle, so the
  // first failure is the one whose fail flag rises first, and among flags
  // that rise together the lowest macro number is kept.
  logic [ENGINES-1:0] fail_seen;
  logic [ENGINES-1:0] fail_new;
  logic               first_found;
  logic [2:0]         first_engine;

  assign fail_new = engine_fail & cleared & ~fail_seen;

  always_comb begin
    first_found = 1'b0;
    first_engine = '0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (fail_new[e]) begin
        first_found = 1'b1;
        first_engine = 3'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ctrl_enable) begin
      if (!rst_n) begin
        fail_seen <= '0;
        fail_map <= '0;
        first_fail <= '0;
      end else if (start) begin
        fail_seen <= '0;
        fail_map <= '0;
        first_fail <= '0;
      end else begin
        fail_seen <= fail_seen | fail_new;
        if (all_finished) begin
          fail_map <= {staging_fail_map, tile_fail_map};
        end
        if (first_found & !first_fail[31]) begin
          first_fail <= {1'b1, 10'd0, engine_macro[first_engine], engine_addr[first_engine], 2'b00, engine_bit[first_engine]};
        end
      end
    end
  end

  assign pass = done & (fail_map == '0) & !first_fail[31];

endmodule
