// Output register with a FIFO behind it, and the lanes' hold. The hold rises
// in the cycle after the FIFO holds a beat that is not leaving, and falls in
// the cycle after it is empty. The lanes see it one register later and can
// still present beats for two cycles after that. So when the hold rises, one
// beat is in the FIFO, one in the collect register and up to four come from
// the lanes, which needs six places with the output register.
module rop_output_fifo #(
  parameter int STORED = 5
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         gate_force,
  input  logic         scan_en,
  input  logic         push_valid,
  input  logic [511:0] push_data,
  output logic         pix_valid,
  input  logic         pix_ready,
  output logic [511:0] pix_data,
  output logic         hold,
  output logic         tile_drained
);

  localparam int POINTER_W = $clog2(STORED);
  localparam int COUNT_W = $clog2(STORED + 1);

  logic pop;
  logic output_free;
  logic output_load;
  logic store_write;
  logic store_read;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0] stored;
  logic [COUNT_W-1:0] stored_next;
  logic output_valid_next;
  logic holding_beat;
  logic output_clk;
  logic [5:0] beats_out;
  logic [512*STORED-1:0] entries;
  logic [511:0] head;

  assign pop = pix_valid && pix_ready;
  assign output_free = !pix_valid || pop;
  assign store_read = output_free && stored != '0;
  assign output_load = output_free && (stored != '0 || push_valid);
  assign store_write = push_valid && !(output_free && stored == '0);
  assign output_valid_next = output_free ? stored != '0 || push_valid : 1'b1;

  always_comb begin
    stored_next = stored;
    if (store_write && !store_read) begin
      stored_next = stored + 1'b1;
    end else if (store_read && !store_write) begin
      stored_next = stored - 1'b1;
    end
  end

  // a beat stays in the FIFO past this cycle
  assign holding_beat = stored != '0 || (pix_valid && !pix_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      pix_valid <= 1'b0;
      stored <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      hold <= 1'b0;
    end else begin
      pix_valid <= output_valid_next;
      stored <= stored_next;
      if (store_write) begin
        write_pointer <= write_pointer == POINTER_W'(STORED - 1) ? '0 : write_pointer + 1'b1;
      end
      if (store_read) begin
        read_pointer <= read_pointer == POINTER_W'(STORED - 1) ? '0 : read_pointer + 1'b1;
      end
      hold <= holding_beat || (hold && (output_valid_next || stored_next != '0));
    end
  end

  // storage, one clock gate per entry
  for (genvar index = 0; index < STORED; index++) begin : g_entry
    logic entry_clk;
    logic [511:0] entry;

    rop_clock_gate u_entry_gate (
      .clk(clk),
      .enable(gate_force || (push_valid && write_pointer == POINTER_W'(index))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_data;
    end

    assign entries[512*index +: 512] = entry;
  end

  // output register
  // pix_ready comes straight from the pin, so it selects between loading and
  // holding at the registers' inputs instead of reaching the gate, whose
  // clock arrives well ahead of the registers.
  rop_clock_gate u_output_gate (
    .clk(clk),
    .enable(gate_force || stored != '0 || push_valid),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  // head entry as an AND-OR of the entries
  always_comb begin
    head = '0;
    for (int index = 0; index < STORED; index++) begin
      if (read_pointer == POINTER_W'(index)) begin
        head = head | entries[512*index +: 512];
      end
    end
  end

  always_ff @(posedge output_clk) begin
    if (output_load) begin
      pix_data <= stored != '0 ? head : push_data;
    end
  end

  // 64th beat of a tile leaves
  always_ff @(posedge clk) begin
    if (reset) begin
      beats_out <= 6'd0;
      tile_drained <= 1'b0;
    end else begin
      tile_drained <= pop && beats_out == 6'd63;
      if (pop) begin
        beats_out <= beats_out + 6'd1;
      end
    end
  end

endmodule
