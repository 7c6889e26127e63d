# rop_top scan shift mode, in ps and fF

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test pins
# Shift holds scan enable and test mode high, so every register shifts and
# the reset synchronisers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Reset pins
# The tester keeps both resets released while it shifts.
set_case_analysis 1 [get_ports {rst_n hresetn}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Core ports
set core_inputs [get_ports {ex_valid ex_data[*] su_valid su_data[*] bank_rd_data[*] pix_ready scan_in[*]}]
set core_outputs [get_ports {ex_ready su_ready bank_rd_en[*] bank_rd_addr[*] bank_wr_en[*] bank_wr_addr[*] bank_wr_data[*] bank_wr_mask[*] pix_valid pix_data[*]
  scan_out[15] scan_out[14] scan_out[13] scan_out[12] scan_out[11] scan_out[10] scan_out[9] scan_out[8]
  scan_out[7] scan_out[6] scan_out[5] scan_out[4] scan_out[3] scan_out[2] scan_out[1]}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Fabric ports: AHB-Lite, and scan chain 0, which ends with the hclk flops
set fabric_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*]}]
set fabric_outputs [get_ports {hrdata[*] hreadyout hresp scan_out[0]}]
set_input_delay {*}$fabric -max 3000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 3000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# Crossings between clk and hclk
# In shift hclk rises with clk, both at the shift period. Chain 0 passes from
# its last clk register through the lockup latch scan_lockup, which is
# transparent while clk is low, into the hclk registers, so that hop is a
# synchronous path under that relation: setup from the latch's opening edge
# to the next hclk edge, and hold against the hclk edge at which the latch
# closes. It has no exception. Every other crossing enters a synchroniser,
# or a register loaded only after a handshake, as in the functional mode, so
# it must settle within one core period and has no hold relation. The
# exceptions from clk name its registers but the latch; before the chains
# are stitched there is no latch, and they name the clock.
set lockup [get_cells -quiet scan_lockup]
if {[llength $lockup]} {
  set core_sources {}
  foreach register [all_registers -cells -clock clk] {
    if {[get_full_name $register] ne "scan_lockup"} {
      lappend core_sources $register
    }
  }
} else {
  set core_sources [get_clocks clk]
}
# Core to fabric crossings but chain 0's hop: one core period, no hold
set_max_delay 943 -ignore_clock_latency -from $core_sources -to [get_clocks hclk]
# Core to fabric crossings but chain 0's hop: the hold check is left out
set_false_path -hold -from $core_sources -to [get_clocks hclk]
# Fabric to core crossings: one core period, no hold
set_max_delay 943 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Fabric to core crossings: the hold check is left out
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
