// Request and acknowledge crossing from the AHB slave on fab_clk to the core register file.
module msm_ahb_cdc (
  // Fabric side
  input  logic        fab_clk,
  input  logic        fab_rst_n,            // registered fab reset
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [9:0]  access_addr,
  input  logic [31:0] access_wdata,         // AHB write data, stable during the data phase
  output logic        access_done,
  output logic        access_error,
  output logic [31:0] access_rdata,

  // Core side
  input  logic        core_clk,
  input  logic        core_rst_n,           // registered core reset
  output logic        reg_valid,
  output logic        reg_write,
  output logic [9:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  // HELD CROSSING REGISTERS
  // These have no reset. Each is written only while its handshake is idle and
  // is read by the other side only while the handshake holds it.
  logic        held_write;
  logic [9:0]  held_addr;
  logic [31:0] held_wdata;
  logic [31:0] held_rdata;
  logic        held_error;

  // HANDSHAKE LEVELS
  logic req;                                // fab -> core
  logic cancel;                             // fab -> core
  logic reset_ack;                          // fab -> core
  logic ack;                                // core -> fab
  logic cancel_ack;                         // core -> fab
  logic reset_seen;                         // core -> fab

  logic req_core;
  logic cancel_core;
  logic reset_ack_core;
  logic ack_fab;
  logic cancel_ack_fab;
  logic reset_seen_fab;

  msm_sync u_sync_req (
    .clk(core_clk),
    .d(req),
    .q(req_core)
  );

  msm_sync u_sync_cancel (
    .clk(core_clk),
    .d(cancel),
    .q(cancel_core)
  );

  msm_sync u_sync_reset_ack (
    .clk(core_clk),
    .d(reset_ack),
    .q(reset_ack_core)
  );

  msm_sync u_sync_ack (
    .clk(fab_clk),
    .d(ack),
    .q(ack_fab)
  );

  msm_sync u_sync_cancel_ack (
    .clk(fab_clk),
    .d(cancel_ack),
    .q(cancel_ack_fab)
  );

  msm_sync u_sync_reset_seen (
    .clk(fab_clk),
    .d(reset_seen),
    .q(reset_seen_fab)
  );

  // FAB SIDE
  typedef enum logic [1:0] {
    F_IDLE = 2'd0,
    F_WAIT = 2'd1,
    F_RELEASE = 2'd2
  } fab_state_e;

  fab_state_e fab_state;
  logic       cancel_pending;
  logic       cancel_idle;
  logic       launch;
  logic       fail_now;

  // The cancel level is raised by every fab reset, but only while the
  // acknowledge of an earlier cancel is low, so no edge of the handshake is
  // ever lost. Until then the cancel is kept pending.
  always_ff @(posedge fab_clk) begin
    cancel_pending <= !cancel & (cancel_pending | !fab_rst_n);
  end

  always_ff @(posedge fab_clk) begin
    if (cancel_ack_fab) begin
      cancel <= cancel & !fab_rst_n;
    end else begin
      cancel <= cancel | cancel_pending | !fab_rst_n;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      reset_ack <= 1'b0;
    end else begin
      reset_ack <= reset_seen_fab;
    end
  end

  assign cancel_idle = !cancel & !cancel_pending & !cancel_ack_fab;
  assign launch = (fab_state == F_IDLE) & access_valid & !reset_seen_fab & cancel_idle & !ack_fab;
  assign fail_now = (fab_state == F_IDLE) & access_valid & reset_seen_fab;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      fab_state <= F_IDLE;
      req <= 1'b0;
    end else begin
      case (fab_state)
        F_WAIT: begin
          if (reset_seen_fab | ack_fab) begin
            fab_state <= F_RELEASE;
            req <= 1'b0;
          end
        end

        F_RELEASE: begin
          if (!ack_fab) begin
            fab_state <= F_IDLE;
          end
        end

        default: begin
          if (launch) begin
            fab_state <= F_WAIT;
            req <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge fab_clk) begin
    if (launch & fab_rst_n) begin
      held_write <= access_write;
      held_addr <= access_addr;
      held_wdata <= access_wdata;
    end
  end

  // A core reset seen during the access overrides any acknowledge.
  assign access_done = fail_now | ((fab_state == F_WAIT) & (reset_seen_fab | ack_fab));
  assign access_error = reset_seen_fab | held_error;
  assign access_rdata = held_rdata;

  // CORE SIDE
  logic armed;
  logic reset_pending;
  logic act;

  // Leaving reset, the core waits for req low so that a request it may have
  // served before the reset is never served twice. It also serves nothing
  // while its reset-seen level is up, because the fab side answers any such
  // access with ERROR and software will then retry it.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
    end else if (cancel_core | reset_seen) begin
      armed <= 1'b0;
    end else if (!req_core) begin
      armed <= 1'b1;
    end
  end

  assign act = armed & req_core & !ack & !cancel_core & !reset_seen;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ack <= 1'b0;
    end else if (cancel_core) begin
      ack <= 1'b0;
    end else if (act) begin
      ack <= 1'b1;
    end else if (!req_core) begin
      ack <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cancel_ack <= 1'b0;
    end else begin
      cancel_ack <= cancel_core;
    end
  end

  // The reset-seen level is raised by every core reset, however short, and
  // held until the fab side has echoed it. As with the cancel, it is raised
  // only while the echo is low and is kept pending until then.
  always_ff @(posedge core_clk) begin
    reset_pending <= !reset_seen & (reset_pending | !core_rst_n);
  end

  always_ff @(posedge core_clk) begin
    if (reset_ack_core) begin
      reset_seen <= reset_seen & !core_rst_n;
    end else begin
      reset_seen <= reset_seen | reset_pending | !core_rst_n;
    end
  end

  always_ff @(posedge core_clk) begin
    if (act) begin
      held_rdata <= reg_rdata;
      held_error <= reg_error;
    end
  end

  assign reg_valid = act;
  assign reg_write = held_write;
  assign reg_addr = held_addr;
  assign reg_wdata = held_wdata;

endmodule
