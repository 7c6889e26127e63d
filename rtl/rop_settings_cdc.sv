// Settings group from the register file to the core by a four-phase
// handshake. The fabric side loads its holding register only while no
// transfer is pending, and the holding register has no reset, so a fabric
// reset in mid-transfer can't change the bits the core is capturing. After a
// fabric reset the group is sent once. After a core reset the core asks for
// the group and takes as received only a transfer that the fabric side
// started after the reset ended: it acknowledges and drops every transfer
// that it captures in its first SETTLE_CYCLES cycles, and keeps asking, so the
// fabric side sends the register file's group again once the handshake is
// free. A transfer started before the reset ended raises the synchronised
// request within three clk edges of the reset's end, whatever the two clock
// periods, so it is captured inside the window.
module rop_settings_cdc (
  input  logic                            hclk,
  input  logic                            fabric_reset,
  input  logic [rop_top_pkg::GROUP_W-1:0] fabric_group,
  input  logic                            group_changed,
  output logic                            fabric_pending,
  input  logic                            clk,
  input  logic                            core_reset,
  input  logic                            scan_en,
  input  logic                            capture_allow,
  input  logic                            loaded,
  output logic [rop_top_pkg::GROUP_W-1:0] core_group,
  output logic                            received,
  output logic                            changed
);

  localparam int GROUP_W = rop_top_pkg::GROUP_W;

  // Cycles after a fabric reset before the holding register may load, so that
  // a request cut short by the reset has been captured or missed by the core.
  localparam logic [2:0] GUARD_CYCLES = 3'd7;

  // Cycles after a core reset in which a captured transfer is dropped. The
  // last transfer that the fabric side started before the reset ended is
  // captured within four clk edges of the end (two synchroniser stages, one
  // edge for a metastable first stage, the capture edge); seven leave margin.
  localparam logic [2:0] SETTLE_CYCLES = 3'd7;

  logic [GROUP_W-1:0] holding;
  logic request;
  logic dirty;
  logic [2:0] guard;
  logic acknowledge_synced;
  logic wanted_synced;
  logic busy;
  logic start;
  logic request_synced;
  logic acknowledge;
  logic wanted;
  logic capture;
  logic accept;
  logic [2:0] settle;
  logic group_clk;

  // fabric side
  rop_sync #(
    .WIDTH(2)
  ) u_fabric_sync (
    .clk(hclk),
    .d({wanted, acknowledge}),
    .q({wanted_synced, acknowledge_synced})
  );

  assign busy = request || acknowledge_synced || guard != 3'd0;
  assign start = dirty && !busy;
  assign fabric_pending = dirty || busy;

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      request <= 1'b0;
      dirty <= 1'b1;
      guard <= GUARD_CYCLES;
    end else begin
      if (guard != 3'd0) begin
        guard <= guard - 3'd1;
      end
      if (start) begin
        request <= 1'b1;
      end else if (acknowledge_synced) begin
        request <= 1'b0;
      end
      dirty <= group_changed || (wanted_synced && !busy) || (dirty && !start);
    end
  end

  always_ff @(posedge hclk) begin
    if (start) begin
      holding <= fabric_group;
    end
  end

  // core side
  rop_sync #(
    .WIDTH(1)
  ) u_core_sync (
    .clk(clk),
    .d(request),
    .q(request_synced)
  );

  assign capture = request_synced && !acknowledge && capture_allow;
  assign accept = capture && settle == 3'd0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      acknowledge <= 1'b0;
      wanted <= 1'b1;
      received <= 1'b0;
      changed <= 1'b0;
      settle <= SETTLE_CYCLES;
    end else begin
      if (settle != 3'd0) begin
        settle <= settle - 3'd1;
      end
      if (capture) begin
        acknowledge <= 1'b1;
      end else if (!request_synced) begin
        acknowledge <= 1'b0;
      end
      if (accept) begin
        wanted <= 1'b0;
        received <= 1'b1;
        changed <= 1'b1;
      end else if (loaded) begin
        changed <= 1'b0;
      end
    end
  end

  rop_clock_gate u_group_gate (
    .clk(clk),
    .enable(core_reset || accept),
    .test_enable(scan_en),
    .gated_clk(group_clk)
  );

  always_ff @(posedge group_clk) begin
    if (core_reset) begin
      core_group <= rop_top_pkg::GROUP_RESET;
    end else begin
      core_group <= holding;
    end
  end

endmodule
