// Control top of the coverage and resolve unit with its sixteen lanes. The
// west column takes beats and setup packets, decodes them and issues lane
// operations over two registered row buses to the column slices, which
// register each lane's operation beside it. Resolved pixels return to the east
// collect register and the output FIFO, whose hold stops the lanes. The
// register file runs on the fabric clock and hands its settings to the core
// by handshake.
module rop_top (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ex_valid,
  output logic          ex_ready,
  input  logic [639:0]  ex_data,
  input  logic          su_valid,
  output logic          su_ready,
  input  logic [159:0]  su_data,
  output logic          pix_valid,
  input  logic          pix_ready,
  output logic [511:0]  pix_data,
  output logic [15:0]   bank_rd_en,
  output logic [127:0]  bank_rd_addr,
  input  logic [2047:0] bank_rd_data,
  output logic [15:0]   bank_wr_en,
  output logic [127:0]  bank_wr_addr,
  output logic [2047:0] bank_wr_data,
  output logic [63:0]   bank_wr_mask,
  input  logic          hclk,
  input  logic          hresetn,
  input  logic          hsel,
  input  logic [11:0]   haddr,
  input  logic [1:0]    htrans,
  input  logic          hwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  // every access is a whole word
  input  logic [2:0]    hsize,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          hready,
  input  logic [31:0]   hwdata,
  output logic [31:0]   hrdata,
  output logic          hreadyout,
  output logic          hresp,
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  localparam int LANES = rop_pkg::LANES;
  localparam int COLUMNS = rop_pkg::COLUMNS;
  localparam int OP_W = rop_pkg::OP_W;
  localparam int SET_W = rop_pkg::SET_W;
  localparam int CX_W = rop_pkg::CX_W;
  localparam int BUS_W = rop_top_pkg::BUS_W;
  localparam int GROUP_W = rop_top_pkg::GROUP_W;

  // resets
  logic core_reset;
  logic gate_force;
  logic fabric_reset;

  // west streams
  logic ingress_open;
  logic core_ready;
  logic beat_head_valid;
  logic [639:0] beat_head;
  logic beat_head_pop;
  logic packet_valid;
  logic [159:0] packet;
  logic packet_pop;

  // map decoder and region table
  logic half_free;
  logic decode_start;
  logic row_write;
  logic [2:0] row_index;
  logic [15:0] row_rates;
  logic [63:0] row_bases;
  logic decode_done;
  logic [15:0] decode_tile_number;
  logic active_ready;
  logic [15:0] active_tile_number;
  logic [63:0] coarse_map;
  logic [23:0] quad_region;
  logic [7:0] region_rate;
  logic [31:0] region_base;
  logic [5:0] west_region;
  logic [5:0] east_region;
  logic [1:0] west_rate;
  logic [1:0] east_rate;
  logic [7:0] west_base;
  logic [7:0] east_base;

  // decoded beat
  logic beat_free;
  logic beat_valid;
  logic beat_last;
  logic [3:0] quad_valid;
  logic [3:0] quad_coarse;
  logic [3:0] quad_seam;
  logic [3:0] quad_swap;
  logic [31:0] pixel_units;
  logic [31:0] seam_units;
  logic [31:0] quad_key;
  logic [7:0] quad_rate;
  logic [31:0] quad_base;
  logic [23:0] quad_index;
  logic [19:0] quad_count;
  logic [511:0] quad_colours;
  logic [63:0] quad_covers;

  // issue
  logic stall;
  logic [3:0] forward;
  logic [3:0] insert_valid;
  logic scoreboard_empty;
  logic last_done;
  logic [BUS_W-1:0] bus_north;
  logic [BUS_W-1:0] bus_south;

  // pass control
  logic settings_valid;
  logic [SET_W-1:0] settings_word;
  logic settings_loaded;
  logic capture_allow;
  logic tile_operation;
  logic sample_enable;
  logic resolve_start;
  logic span_valid;
  logic [rop_top_pkg::SPAN_W-1:0] span;
  logic resolve_last;
  logic tile_drained;
  logic tile_drained_west;
  logic tile_done;
  logic resolve_active;

  // east
  logic beat_out_valid;
  logic [511:0] beat_out;
  logic hold;

  // settings and status
  logic [GROUP_W-1:0] fabric_group;
  logic group_changed;
  logic fabric_pending;
  logic [GROUP_W-1:0] core_group;
  logic settings_received;
  logic settings_changed;
  logic [31:0] fabric_tiles;
  logic [15:0] fabric_last_tile;
  logic fabric_core_ready;

  // lanes
  logic [LANES-1:0] lane_clk;
  logic [LANES-1:0] lane_rst_n;
  logic [LANES-1:0] lane_hold;
  logic [LANES-1:0] lane_op_valid;
  logic [OP_W*LANES-1:0] lane_op_data;
  logic [COLUMNS-1:0] slice_set_valid;
  logic [SET_W*COLUMNS-1:0] slice_set_data;
  logic [LANES-1:0] lane_px_valid;
  logic [32*LANES-1:0] lane_px_data;
  /* verilator lint_off UNUSEDSIGNAL */
  // the west output of column 0 and the east output of column 7 face no lane
  logic [CX_W*LANES-1:0] lane_cx_west;
  logic [CX_W*LANES-1:0] lane_cx_east;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [CX_W*LANES-1:0] lane_cx_across;
  logic [4*LANES-1:0] lane_scan_in;
  logic [4*LANES-1:0] lane_scan_out;

  rop_reset u_reset (
    .clk(clk),
    .hclk(hclk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .scan_mode(scan_mode),
    .core_reset(core_reset),
    .gate_force(gate_force),
    .fabric_reset(fabric_reset)
  );

  // west input registers
  rop_ingress #(
    .WIDTH(640),
    .ENTRIES(2),
    .CLOSE_ON_LAST(1'b1),
    .LAST_BIT(9)
  ) u_export_ingress (
    .clk(clk),
    .reset(core_reset),
    .gate_force(core_reset),
    .scan_en(scan_en),
    .open_set(ingress_open),
    .allow(1'b1),
    .in_valid(ex_valid),
    .in_ready(ex_ready),
    .in_data(ex_data),
    .out_valid(beat_head_valid),
    .out_ready(beat_head_pop),
    .out_data(beat_head)
  );

  // a setup packet is taken only while a half of the region table is free
  rop_ingress #(
    .WIDTH(160),
    .ENTRIES(1),
    .CLOSE_ON_LAST(1'b0),
    .LAST_BIT(0)
  ) u_setup_ingress (
    .clk(clk),
    .reset(core_reset),
    .gate_force(core_reset),
    .scan_en(scan_en),
    .open_set(1'b1),
    .allow(core_ready && half_free),
    .in_valid(su_valid),
    .in_ready(su_ready),
    .in_data(su_data),
    .out_valid(packet_valid),
    .out_ready(packet_pop),
    .out_data(packet)
  );

  // setup packets
  rop_map_decoder u_map_decoder (
    .clk(clk),
    .reset(core_reset),
    .packet_valid(packet_valid),
    .packet(packet),
    .packet_pop(packet_pop),
    .half_free(half_free),
    .decode_start(decode_start),
    .row_write(row_write),
    .row_index(row_index),
    .row_rates(row_rates),
    .row_bases(row_bases),
    .decode_done(decode_done),
    .tile_number(decode_tile_number)
  );

  rop_region_table u_region_table (
    .clk(clk),
    .reset(core_reset),
    .gate_force(core_reset),
    .scan_en(scan_en),
    .decode_start(decode_start),
    .row_write(row_write),
    .row_index(row_index),
    .row_rates(row_rates),
    .row_bases(row_bases),
    .decode_done(decode_done),
    .decode_tile_number(decode_tile_number),
    .decode_half_free(half_free),
    .tile_done(tile_done),
    .active_ready(active_ready),
    .active_tile_number(active_tile_number),
    .coarse_map(coarse_map),
    .quad_region(quad_region),
    .quad_rate(region_rate),
    .quad_base(region_base),
    .west_region(west_region),
    .west_rate(west_rate),
    .west_base(west_base),
    .east_region(east_region),
    .east_rate(east_rate),
    .east_base(east_base)
  );

  // sample pass
  rop_beat_decoder u_beat_decoder (
    .clk(clk),
    .reset(core_reset),
    .gate_force(core_reset),
    .scan_en(scan_en),
    .head_valid(beat_head_valid),
    .head(beat_head),
    .head_pop(beat_head_pop),
    .beat_free(beat_free),
    .quad_region(quad_region),
    .region_rate(region_rate),
    .region_base(region_base),
    .coarse_map(coarse_map),
    .beat_valid(beat_valid),
    .beat_last(beat_last),
    .quad_valid(quad_valid),
    .quad_coarse(quad_coarse),
    .quad_seam(quad_seam),
    .quad_swap(quad_swap),
    .pixel_units(pixel_units),
    .seam_units(seam_units),
    .quad_key(quad_key),
    .quad_rate(quad_rate),
    .quad_base(quad_base),
    .quad_index(quad_index),
    .quad_count(quad_count),
    .quad_colours(quad_colours),
    .quad_covers(quad_covers)
  );

  rop_scoreboard u_scoreboard (
    .clk(clk),
    .reset(core_reset),
    .gate_force(core_reset),
    .scan_en(scan_en),
    .insert_valid(insert_valid),
    .insert_key(quad_key),
    .lookup_key(quad_key),
    .forward(forward),
    .empty(scoreboard_empty)
  );

  rop_issue u_issue (
    .clk(clk),
    .reset(core_reset),
    .gate_force(core_reset),
    .scan_en(scan_en),
    .hold(hold),
    .stall(stall),
    .sample_enable(sample_enable),
    .tile_operation(tile_operation),
    .settings_valid(settings_valid),
    .settings_word(settings_word),
    .span_valid(span_valid),
    .span(span),
    .beat_valid(beat_valid),
    .beat_last(beat_last),
    .quad_valid(quad_valid),
    .quad_coarse(quad_coarse),
    .quad_seam(quad_seam),
    .quad_swap(quad_swap),
    .pixel_units(pixel_units),
    .seam_units(seam_units),
    .quad_rate(quad_rate),
    .quad_base(quad_base),
    .quad_index(quad_index),
    .quad_count(quad_count),
    .quad_colours(quad_colours),
    .quad_covers(quad_covers),
    .forward(forward),
    .beat_free(beat_free),
    .last_done(last_done),
    .insert_valid(insert_valid),
    .bus_north(bus_north),
    .bus_south(bus_south)
  );

  // resolve pass and pass sequence
  rop_resolve_sequencer u_resolve_sequencer (
    .clk(clk),
    .reset(core_reset),
    .start(resolve_start),
    .stall(stall),
    .span_valid(span_valid),
    .span(span),
    .last(resolve_last),
    .west_region(west_region),
    .east_region(east_region),
    .west_rate(west_rate),
    .west_base(west_base),
    .east_rate(east_rate),
    .east_base(east_base)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tile_drained_west <= 1'b0;
    end else begin
      tile_drained_west <= tile_drained;
    end
  end

  rop_tile_control u_tile_control (
    .clk(clk),
    .reset(core_reset),
    .stall(stall),
    .settings_received(settings_received),
    .settings_dirty(settings_changed),
    .group(core_group),
    .settings_valid(settings_valid),
    .settings_word(settings_word),
    .settings_loaded(settings_loaded),
    .capture_allow(capture_allow),
    .active_ready(active_ready),
    .tile_operation(tile_operation),
    .ingress_open(ingress_open),
    .sample_enable(sample_enable),
    .last_done(last_done),
    .scoreboard_empty(scoreboard_empty),
    .resolve_start(resolve_start),
    .resolve_last(resolve_last),
    .tile_drained(tile_drained_west),
    .tile_done(tile_done),
    .resolve_active(resolve_active),
    .core_ready(core_ready)
  );

  // column slices and lanes
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    localparam int NORTH = column;
    localparam int SOUTH = column + COLUMNS;

    rop_column_slice #(
      .COLUMN(column)
    ) u_slice (
      .clk(clk),
      .core_reset(core_reset),
      .gate_force(gate_force),
      .scan_en(scan_en),
      .hold(hold),
      .bus_north(bus_north),
      .bus_south(bus_south),
      .lane_clk({lane_clk[SOUTH], lane_clk[NORTH]}),
      .lane_rst_n({lane_rst_n[SOUTH], lane_rst_n[NORTH]}),
      .lane_hold({lane_hold[SOUTH], lane_hold[NORTH]}),
      .op_valid({lane_op_valid[SOUTH], lane_op_valid[NORTH]}),
      .op_data({lane_op_data[OP_W*SOUTH +: OP_W], lane_op_data[OP_W*NORTH +: OP_W]}),
      .set_valid(slice_set_valid[column]),
      .set_data(slice_set_data[SET_W*column +: SET_W])
    );
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int COLUMN = lane % COLUMNS;
    localparam int ACROSS = (lane + COLUMNS) % LANES;

    logic [CX_W-1:0] cx_west_in;
    logic [CX_W-1:0] cx_east_in;
    logic [3*CX_W-1:0] cx_across_in;

    // coarse exchange, missing neighbours at the row ends tied to zero
    if (COLUMN > 0) begin : g_west
      assign cx_west_in = lane_cx_east[CX_W*(lane-1) +: CX_W];
      assign cx_across_in[CX_W-1:0] = lane_cx_across[CX_W*(ACROSS-1) +: CX_W];
    end else begin : g_west_end
      assign cx_west_in = '0;
      assign cx_across_in[CX_W-1:0] = '0;
    end

    if (COLUMN < COLUMNS - 1) begin : g_east
      assign cx_east_in = lane_cx_west[CX_W*(lane+1) +: CX_W];
      assign cx_across_in[3*CX_W-1:2*CX_W] = lane_cx_across[CX_W*(ACROSS+1) +: CX_W];
    end else begin : g_east_end
      assign cx_east_in = '0;
      assign cx_across_in[3*CX_W-1:2*CX_W] = '0;
    end

    assign cx_across_in[2*CX_W-1:CX_W] = lane_cx_across[CX_W*ACROSS +: CX_W];

    // scan chain head
    logic scan_head;

    always_ff @(posedge clk) begin
      scan_head <= scan_in[lane];
    end

    // top scan chain through the lane's four chains
    assign lane_scan_in[4*lane +: 4] = {lane_scan_out[4*lane +: 3], scan_head};
    assign scan_out[lane] = lane_scan_out[4*lane + 3];

    rop_lane u_lane (
      .clk(lane_clk[lane]),
      .rst_n(lane_rst_n[lane]),
      .hold(lane_hold[lane]),
      .op_valid(lane_op_valid[lane]),
      .op_data(lane_op_data[OP_W*lane +: OP_W]),
      .set_valid(slice_set_valid[COLUMN]),
      .set_data(slice_set_data[SET_W*COLUMN +: SET_W]),
      .px_valid(lane_px_valid[lane]),
      .px_data(lane_px_data[32*lane +: 32]),
      .bank_rd_en(bank_rd_en[lane]),
      .bank_rd_addr(bank_rd_addr[8*lane +: 8]),
      .bank_rd_data(bank_rd_data[128*lane +: 128]),
      .bank_wr_en(bank_wr_en[lane]),
      .bank_wr_addr(bank_wr_addr[8*lane +: 8]),
      .bank_wr_data(bank_wr_data[128*lane +: 128]),
      .bank_wr_mask(bank_wr_mask[4*lane +: 4]),
      .cxw_in(cx_west_in),
      .cxw_out(lane_cx_west[CX_W*lane +: CX_W]),
      .cxe_in(cx_east_in),
      .cxe_out(lane_cx_east[CX_W*lane +: CX_W]),
      .cxa_in(cx_across_in),
      .cxa_out(lane_cx_across[CX_W*lane +: CX_W]),
      .scan_en(scan_en),
      .scan_mode(scan_mode),
      .scan_in(lane_scan_in[4*lane +: 4]),
      .scan_out(lane_scan_out[4*lane +: 4])
    );
  end

  // east
  rop_collect u_collect (
    .clk(clk),
    .reset(core_reset),
    .gate_force(core_reset),
    .scan_en(scan_en),
    .active(resolve_active),
    .px_valid(lane_px_valid),
    .px_data(lane_px_data),
    .beat_valid(beat_out_valid),
    .beat_data(beat_out)
  );

  rop_output_fifo u_output_fifo (
    .clk(clk),
    .reset(core_reset),
    .gate_force(core_reset),
    .scan_en(scan_en),
    .push_valid(beat_out_valid),
    .push_data(beat_out),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .hold(hold),
    .tile_drained(tile_drained)
  );

  // register file and clock domain crossings
  rop_regfile u_regfile (
    .hclk(hclk),
    .fabric_reset(fabric_reset),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hready(hready),
    .hwdata(hwdata),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .group(fabric_group),
    .group_changed(group_changed),
    .transfer_pending(fabric_pending),
    .core_ready(fabric_core_ready),
    .tiles(fabric_tiles),
    .last_tile(fabric_last_tile)
  );

  rop_settings_cdc u_settings_cdc (
    .hclk(hclk),
    .fabric_reset(fabric_reset),
    .fabric_group(fabric_group),
    .group_changed(group_changed),
    .fabric_pending(fabric_pending),
    .clk(clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .capture_allow(capture_allow),
    .loaded(settings_loaded),
    .core_group(core_group),
    .received(settings_received),
    .changed(settings_changed)
  );

  rop_status_cdc u_status_cdc (
    .clk(clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .tile_done(tile_done),
    .tile_number(active_tile_number),
    .core_ready(core_ready),
    .hclk(hclk),
    .fabric_reset(fabric_reset),
    .fabric_tiles(fabric_tiles),
    .fabric_last_tile(fabric_last_tile),
    .fabric_core_ready(fabric_core_ready)
  );

endmodule
