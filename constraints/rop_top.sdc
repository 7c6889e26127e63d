# rop_top functional mode, in ps and fF

# Core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test pins
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Sign-off holds the design out of test.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
} else {
  # The flow leaves both pins free, so that the shift paths get hold repair.
  # They change only between tests and while shifting, and reach both clock
  # domains, so they get a shift period less the shift input budget to
  # settle, with no clock relation.
  set_max_delay 7000 -ignore_clock_latency -from [get_ports {scan_en scan_mode}] -to [all_registers]
  set_false_path -hold -from [get_ports {scan_en scan_mode}]

  # With test mode free, hresetn also reaches the AHB outputs through the
  # reset bypass, which no sign-off mode times, since each holds test mode
  # or the reset.
  set_false_path -from [get_ports hresetn] -to [all_outputs]

  # Sign-off's extraction of top-4 found paths into the lanes up to 67 ps
  # short of hold where the flow's estimate found them met, so the flow
  # repairs them against 80 ps of hold uncertainty at the lanes' clock pins.
  set lane_clocks [get_pins -of_objects [get_cells * -filter "ref_name == rop_lane"] \
    -filter "direction == input && name == clk"]
  set_clock_uncertainty -hold 80 $lane_clocks
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Flat timing counts the core budgets from the mean over every register, the
# lanes' included, which at FF lies 21 ps before the mean of the top's own
# registers (flat-14), so the flow and its timing ECO, which reads these
# constraints in sign-off's mode, repair hold at the core inputs against
# 30 ps less input delay.
set input_hold_margin 0
if {![info exists ::env(SIGNOFF_MODE)] || [info exists ::env(ECO_STEP)]} {
  set input_hold_margin 30
}

# Export stream and setup packets, west edge
set west_inputs [get_ports {ex_valid ex_data[*] su_valid su_data[*]}]
set west_outputs [get_ports {ex_ready su_ready}]
set_input_delay {*}$core -max 380 $west_inputs
set_input_delay {*}$core -min -$input_hold_margin $west_inputs
set_output_delay {*}$core -max 380 $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# Bank ports, north and south edges
set bank_inputs [get_ports {bank_rd_data[*]}]
set bank_outputs [get_ports {bank_rd_en[*] bank_rd_addr[*] bank_wr_en[*] bank_wr_addr[*] bank_wr_data[*] bank_wr_mask[*]}]
set_input_delay {*}$core -max 330 $bank_inputs
set_input_delay {*}$core -min -$input_hold_margin $bank_inputs
set_output_delay {*}$core -max 330 $bank_outputs
set_output_delay {*}$core -min 0 $bank_outputs

# Resolved pixels, east edge
set_input_delay {*}$core -max 425 [get_ports pix_ready]
set_input_delay {*}$core -min -$input_hold_margin [get_ports pix_ready]
set pixel_outputs [get_ports {pix_valid pix_data[*]}]
set_output_delay {*}$core -max 425 $pixel_outputs
set_output_delay {*}$core -min 0 $pixel_outputs

# Scan chains, west edge; chain 0 ends with the hclk flops
set core_scan_outputs [get_ports {scan_out[15] scan_out[14] scan_out[13] scan_out[12] scan_out[11]
  scan_out[10] scan_out[9] scan_out[8] scan_out[7] scan_out[6] scan_out[5] scan_out[4] scan_out[3]
  scan_out[2] scan_out[1]}]
set_input_delay {*}$core -max 380 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min -$input_hold_margin [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 380 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_output_delay {*}$fabric -max 380 [get_ports {scan_out[0]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[0]}]

# AHB-Lite, west edge, half the fabric period
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*]}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Reset pins
# Both resets are asynchronous at the pin. Each enters only its own
# synchroniser, and the edge must settle within one core period.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# Crossings between clk and hclk
# The clocks are asynchronous. Every crossing enters a synchroniser or a
# register loaded only after a handshake, so it must settle within one core
# period and has no hold relation.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
