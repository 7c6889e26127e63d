// Input registers of one west stream. A beat lands from the pins in the head
// register, or in the skid register while the head is held, so the ready
// output can come from a register and still allow a beat in every cycle. The
// head is read directly by the decode logic behind it. With one entry, a beat
// is taken only while the stream is empty and allow is high. With
// CLOSE_ON_LAST set, the stream closes after a beat with the last flag and
// reopens on open_set.
module rop_ingress #(
  parameter int WIDTH = 640,
  parameter int ENTRIES = 2,
  parameter bit CLOSE_ON_LAST = 1'b0,
  parameter int LAST_BIT = 0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             gate_force,
  input  logic             scan_en,
  input  logic             open_set,
  input  logic             allow,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic accept;
  logic pop;
  logic open;
  logic open_next;
  logic skid_valid;
  logic skid_valid_next;
  logic head_valid_next;
  logic head_load;
  logic head_clk;
  logic [WIDTH-1:0] head_next;

  assign accept = in_valid && in_ready;
  assign pop = out_valid && out_ready;

  // occupancy and ready
  assign head_load = (accept && (!out_valid || pop) && !skid_valid) || (pop && skid_valid);
  assign head_valid_next = skid_valid || accept || (out_valid && !pop);
  assign skid_valid_next = skid_valid ? !pop : accept && out_valid && !pop;

  always_comb begin
    open_next = open || open_set;
    if (CLOSE_ON_LAST && accept && in_data[LAST_BIT]) begin
      open_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      open <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= head_valid_next;
      skid_valid <= ENTRIES == 2 && skid_valid_next;
      open <= open_next;
      if (ENTRIES == 2) begin
        in_ready <= allow && open_next && !skid_valid_next;
      end else begin
        in_ready <= allow && open_next && !head_valid_next;
      end
    end
  end

  // head register, clocked only when loaded
  rop_clock_gate u_head_gate (
    .clk(clk),
    .enable(gate_force || head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    out_data <= head_next;
  end

  // skid register
  if (ENTRIES == 2) begin : g_skid
    logic skid_clk;
    logic [WIDTH-1:0] skid;

    // The gate opens on in_ready rather than accept, because in_valid comes
    // straight from the pin and the gate's clock arrives well ahead of the
    // registers. A beat that is not there lands in an empty skid register.
    rop_clock_gate u_skid_gate (
      .clk(clk),
      .enable(gate_force || (in_ready && out_valid && !pop)),
      .test_enable(scan_en),
      .gated_clk(skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid <= in_data;
    end

    assign head_next = skid_valid ? skid : in_data;
  end else begin : g_single
    assign head_next = in_data;
  end

endmodule
