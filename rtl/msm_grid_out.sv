// Potential stream output FIFO with space reserved at issue and frame markers.
module msm_grid_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,

  // STATION SIDE
  input  logic        reserve,
  output logic        space,
  input  logic        write,
  input  logic [63:0] write_data,

  // PINS
  output logic [63:0] grid_out_data,
  output logic        grid_out_valid,
  output logic        grid_out_first,
  output logic        grid_out_last,
  input  logic        grid_out_ready,

  // STATUS
  output logic        unload_first,
  output logic        unload_last,
  output logic        idle
);

  // A word is reserved at issue, written six cycles later and frees its entry for an issue one
  // cycle after it is taken at the pins, so seven entries keep the stream at full rate.
  localparam int DEPTH = 7;
  localparam logic [10:0] LAST_BEAT = 11'd2047;

  // STORAGE
  // The library flops have an inverted output only, so the entries hold the complement and the
  // read multiplexer inverts once.
  logic [DEPTH-1:0][63:0] entry_n;
  logic [2:0]  write_index;
  logic [2:0]  read_index;
  logic [2:0]  count;
  logic [2:0]  free;
  logic        take;

  assign take = grid_out_valid && grid_out_ready;
  // Held low while the registered reset is low, since the FIFO clears only at the next edge.
  assign grid_out_valid = (count != 3'd0) && rst_n;
  assign grid_out_data = ~entry_n[read_index];
  assign space = (free != 3'd0);

  always_ff @(posedge clk) begin
    if (write) begin
      entry_n[write_index] <= ~write_data;
    end
  end

  // Free counts entries not yet promised to a read in flight, so an issued word always has a place.
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      write_index <= 3'd0;
      read_index <= 3'd0;
      count <= 3'd0;
      free <= 3'(DEPTH);
    end else begin
      if (write) begin
        write_index <= (write_index == 3'(DEPTH - 1)) ? 3'd0 : write_index + 3'd1;
      end
      if (take) begin
        read_index <= (read_index == 3'(DEPTH - 1)) ? 3'd0 : read_index + 3'd1;
      end
      count <= count + {2'd0, write} - {2'd0, take};
      free <= free - {2'd0, reserve} + {2'd0, take};
    end
  end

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
      assert (!(write && !take && count == 3'(DEPTH)));
    end
  end

  // FRAME MARKERS
  logic [10:0] beat;
  logic        first_shown;

  assign grid_out_first = (beat == 11'd0);
  assign grid_out_last = (beat == LAST_BEAT);
  assign unload_first = grid_out_valid && grid_out_first && !first_shown;
  assign unload_last = take && grid_out_last;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      beat <= 11'd0;
      first_shown <= 1'b0;
    end else begin
      if (take) begin
        beat <= beat + 11'd1;
      end
      if (take && grid_out_last) begin
        first_shown <= 1'b0;
      end else if (unload_first) begin
        first_shown <= 1'b1;
      end
    end
  end

  assign idle = (count == 3'd0) && (free == 3'(DEPTH));

endmodule
