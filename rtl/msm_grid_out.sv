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

  localparam int DEPTH = 8;                  // covers the seven-cycle loop from issue to release
  localparam logic [10:0] LAST_BEAT = 11'd2047;

  // STORAGE
  logic [63:0] entry [DEPTH];
  logic [2:0]  write_index;
  logic [2:0]  read_index;
  logic [3:0]  count;
  logic [3:0]  free;
  logic        take;

  assign take = grid_out_valid && grid_out_ready;
  assign grid_out_valid = (count != 4'd0);
  assign grid_out_data = entry[read_index];
  assign space = (free != 4'd0);

  always_ff @(posedge clk) begin
    if (write) begin
      entry[write_index] <= write_data;
    end
  end

  // Free counts entries not yet promised to a read in flight, so an issued word always has a place.
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      write_index <= 3'd0;
      read_index <= 3'd0;
      count <= 4'd0;
      free <= 4'(DEPTH);
    end else begin
      if (write) begin
        write_index <= (write_index == 3'(DEPTH - 1)) ? 3'd0 : write_index + 3'd1;
      end
      if (take) begin
        read_index <= (read_index == 3'(DEPTH - 1)) ? 3'd0 : read_index + 3'd1;
      end
      count <= count + {3'd0, write} - {3'd0, take};
      free <= free - {3'd0, reserve} + {3'd0, take};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(write && !take && count == 4'(DEPTH)));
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

  assign idle = (count == 4'd0) && (free == 4'(DEPTH));

endmodule
