// AHB-Lite register port on the fabric clock, with core accesses handed to the crossing.
module msm_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,                // registered fab reset

  // AHB-Lite
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // Crossing
  output logic        access_valid,         // held until access_done
  output logic        access_write,
  output logic [9:0]  access_addr,          // word index
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    S_IDLE = 2'd0,
    S_ACCESS = 2'd1,
    S_ERROR = 2'd2
  } state_e;

  state_e      state;
  logic        write_q;
  logic [9:0]  addr_q;
  logic        ready_q;
  logic        resp_q;
  logic [31:0] rdata_q;

  logic address_phase;
  logic word_access;
  logic unused;

  // ADDRESS PHASE
  // SEQ and NONSEQ are handled alike, so HTRANS[0] is not needed.
  assign address_phase = hsel & htrans[1] & hready;
  assign unused = htrans[0];
  assign word_access = (hsize == 3'b010) & (haddr[1:0] == 2'b00);

  // DATA PHASE
  // An error takes two cycles: HREADYOUT low with HRESP high, then both high.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      ready_q <= 1'b1;
      resp_q <= 1'b0;
      rdata_q <= '0;
      write_q <= 1'b0;
      addr_q <= '0;
    end else begin
      case (state)
        S_ACCESS: begin
          if (access_done) begin
            if (access_error) begin
              state <= S_ERROR;
              resp_q <= 1'b1;
            end else begin
              state <= S_IDLE;
              ready_q <= 1'b1;
              rdata_q <= write_q ? 32'd0 : access_rdata;
            end
          end
        end

        S_ERROR: begin
          state <= S_IDLE;
          ready_q <= 1'b1;
        end

        default: begin
          resp_q <= 1'b0;
          rdata_q <= '0;
          if (address_phase) begin
            write_q <= hwrite;
            addr_q <= haddr[11:2];
            ready_q <= 1'b0;
            if (word_access) begin
              state <= S_ACCESS;
            end else begin
              state <= S_ERROR;
              resp_q <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  assign hreadyout = ready_q;
  assign hresp = resp_q;
  assign hrdata = rdata_q;

  assign access_valid = (state == S_ACCESS);
  assign access_write = write_q;
  assign access_addr = addr_q;

endmodule
