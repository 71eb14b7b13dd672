// One copy slot of the halo station: loop counters, reps and the endpoints of the current rep.
module msm_copy_engine
  import msm_pkg::*;
#(
  parameter bit         TILE_SOURCE = 1'b0,       // the source is a tile port and follows src_step
  parameter bit         CHECK_DESTINATION = 1'b0, // the destination may be a link or the grid output
  parameter logic [4:0] DST_MASK = 5'h1F,         // destination id bits that the source can vary
  parameter logic [4:0] DST_FIXED = 5'h00,        // and the value of the others
  parameter bit         ISSUE_AT_GO = 1'b0        // may issue in the cycle of phase_go
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,               // abort
  input  logic        unload,              // drop a copy that has not started
  input  logic        load,
  input  copy_desc_t  desc,
  input  logic        background,          // with load: the copy does not belong to a phase
  input  logic        go,
  input  logic        src_ready,
  input  logic [6:0]  dst_ready,           // link tx 0-5 and grid out
  output logic        loaded,
  output logic        running,
  output logic        foreground,          // loaded and part of the phase
  output logic        issue,
  output logic [1:0]  src_tile,
  output logic [4:0]  dst_id,
  output logic        wrap0,
  output logic        wrap1,
  output logic        rep_end,
  output logic [7:0]  n0_last,             // counts of the loaded copy, for the link credits
  output logic [7:0]  n1_last,
  output logic [7:0]  n2_last,
  output logic [16:0] route                // one-hot dst_id while the copy may issue
);

  // DESCRIPTOR
  logic [1:0] src_step;
  logic [1:0] dst_step;
  logic       background_q;

  always_ff @(posedge clk) begin
    if (load) begin
      n0_last <= desc.n0_m1;
      n1_last <= desc.n1_m1;
      n2_last <= desc.n2_m1;
      src_step <= desc.src_step;
      dst_step <= desc.dst_step;
      background_q <= background;
    end
  end

  // ISSUE
  // The grid input slot may issue in the cycle of phase_go already, which lets the input take a
  // frame's first beat in the cycle the frame starts. Other slots start one cycle later, which
  // keeps phase_go off their issue paths.
  logic active;
  logic free_dst;
  logic last_word;
  logic [1:0] reps_left;

  always_comb begin
    free_dst = 1'b1;
    if (CHECK_DESTINATION) begin
      for (int d = 0; d < 7; d++) begin
        if (dst_id == EP_LINK + 5'(d)) begin
          free_dst = dst_ready[d];
        end
      end
    end
  end

  assign active = running || (ISSUE_AT_GO && go && loaded);
  assign issue = active && src_ready && free_dst;
  assign last_word = rep_end && (reps_left == 2'd0);
  assign foreground = loaded && !background_q;

  // LOOP COUNTERS
  // Counters run down to zero and reload from the loaded counts, so every run ends on a zero test.
  logic [7:0] i0;
  logic [7:0] i1;
  logic [7:0] i2;

  assign wrap0 = (i0 == 8'd0);
  assign wrap1 = (i1 == 8'd0);
  assign rep_end = wrap0 && wrap1 && (i2 == 8'd0);

  always_ff @(posedge clk) begin
    if (load) begin
      i0 <= desc.n0_m1;
      i1 <= desc.n1_m1;
      i2 <= desc.n2_m1;
    end else if (issue) begin
      if (!wrap0) begin
        i0 <= i0 - 8'd1;
      end else begin
        i0 <= n0_last;
        if (!wrap1) begin
          i1 <= i1 - 8'd1;
        end else begin
          i1 <= n1_last;
          if (i2 != 8'd0) begin
            i2 <= i2 - 8'd1;
          end else begin
            i2 <= n2_last;
          end
        end
      end
    end
  end

  // REPS AND ENDPOINTS
  // Tile endpoints move by the step after each rep, other endpoints stay.
  logic [1:0] first_tile;

  assign first_tile = desc.src_id[1:0];

  always_ff @(posedge clk) begin
    if (load) begin
      reps_left <= desc.reps_m1;
      src_tile <= TILE_SOURCE ? first_tile : 2'd0;
      dst_id <= (desc.dst_id & DST_MASK) | DST_FIXED;
    end else if (issue && rep_end && !last_word) begin
      reps_left <= reps_left - 2'd1;
      if (TILE_SOURCE) begin
        src_tile <= src_tile + src_step;
      end
      if (dst_id < EP_LINK) begin
        dst_id[1:0] <= dst_id[1:0] + dst_step;
      end
    end
  end

  // ROUTE
  // The crossbar selects with a one-hot copy of dst_id kept in step with it, rather than with a
  // decode of dst_id. A slot that may issue in the cycle of phase_go routes from its load on,
  // which is safe because a copy is loaded early only once the running phase's copies are done.
  logic [16:0] route_q;

  always_ff @(posedge clk) begin
    if (load) begin
      route_q <= 17'd1 << ((desc.dst_id & DST_MASK) | DST_FIXED);
    end else if (issue && rep_end && !last_word && dst_id < EP_LINK) begin
      route_q <= 17'd1 << {dst_id[4:2], dst_id[1:0] + dst_step};
    end
  end

  assign route = (ISSUE_AT_GO ? loaded : running) ? route_q : 17'd0;

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      loaded <= 1'b0;
      running <= 1'b0;
    end else if (unload && !running) begin
      loaded <= 1'b0;
    end else if (load) begin
      loaded <= 1'b1;
    end else if (issue && last_word) begin
      loaded <= 1'b0;
      running <= 1'b0;
    end else if (go && loaded) begin
      running <= 1'b1;
    end
  end

endmodule
