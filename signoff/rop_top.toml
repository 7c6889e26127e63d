include = ["signoff/rop_top.limits.toml", "signoff/rop_top.power.toml"]
design = "designs/rop_top.json"
# The timing audit of the SS corner ran past its 60-minute time-out at the
# default patience of 3 in top-sign-5
patience = 6

[vars]
lane_views = "build/rop_lane/results/asap7/rop_lane/base"

[files]
synth = "build/rop_top/results/asap7/rop_top/base/1_2_yosys.v"
odb = "build/rop_top/results/asap7/rop_top/base/6_final.odb"
gds = "build/rop_top/results/asap7/rop_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rop_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rop_top_shift.sdc"]

# The hardened lane, by its abstract and one timing view a corner
[[macro]]
name = "rop_lane"
lef = "$lane_views/rop_lane.lef"
gds = "build/rop_lane/results/asap7/rop_lane/base/6_final.gds"
lib = { slow = "$lane_views/rop_lane_slow.lib", typical = "$lane_views/rop_lane_typical.lib", fast = "$lane_views/rop_lane_fast.lib" }

# Scan flops and the top's share of each chain come in during the layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# The lockup latch between the hclk and clk parts of scan chain 0
[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "chain 0 runs from the clk registers into the hclk registers, and the latch holds the last clk bit for half a cycle so that shift has no hold race between the two trees"

# Inputs that the interface leaves unread (doc/interface.rst): the zero
# header bits of each export quad, the setup packet's zero field, the byte
# address and size of a word access, and htrans[0], since a subordinate
# treats BUSY as IDLE and only htrans[1] tells a transfer
[[allow]]
what = "unread_input"
names = ["ex_data[10]", "ex_data[11]", "ex_data[12]", "ex_data[13]", "ex_data[14]", "ex_data[15]",
         "ex_data[25]", "ex_data[26]", "ex_data[27]", "ex_data[28]", "ex_data[29]", "ex_data[30]", "ex_data[31]",
         "ex_data[41]", "ex_data[42]", "ex_data[43]", "ex_data[44]", "ex_data[45]", "ex_data[46]", "ex_data[47]",
         "ex_data[57]", "ex_data[58]", "ex_data[59]", "ex_data[60]", "ex_data[61]", "ex_data[62]", "ex_data[63]",
         "su_data[144]", "su_data[145]", "su_data[146]", "su_data[147]", "su_data[148]", "su_data[149]", "su_data[150]", "su_data[151]",
         "su_data[152]", "su_data[153]", "su_data[154]", "su_data[155]", "su_data[156]", "su_data[157]", "su_data[158]", "su_data[159]",
         "haddr[0]", "haddr[1]", "hsize", "htrans[0]"]
reason = "the export beat's other header bits and the setup packet's bits 159 to 144 are zero by the interface, registers are whole words, hsize is ignored, and a transfer is told by htrans[1] alone"

[[allow]]
what = "constant_output"
names = ["hresp"]
reason = "the register file never answers with an error, so hresp is always OKAY"

# Crossings between clk and hclk, and the reset pins
[[crossing]]
scheme = "synchroniser"
from = ["u_settings_cdc.request", "u_settings_cdc.acknowledge", "u_settings_cdc.wanted",
        "u_status_cdc.request", "u_status_cdc.acknowledge", "u_status_cdc.wanted",
        "u_tile_control.core_ready"]
reason = "request and acknowledge levels of the settings and status handshakes, each side's request for a resend after its reset, and the core's ready level, each into a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_settings_cdc.holding", "u_status_cdc.holding"]
to = ["u_settings_cdc.core_group", "u_status_cdc.fabric_last_tile", "u_status_cdc.fabric_tiles"]
reason = "each holding register stays unchanged from its request until the acknowledge returns, and the far side loads it only on the synchronised request"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "hresetn"]
to = ["u_reset.u_core_sync.stage1", "u_reset.u_fabric_sync.stage1"]
reason = "each reset pin is asynchronous and enters only its own domain's reset synchroniser"

# Power at full load: the workload run's window of back-to-back tiles, which
# the bench marks with FIGURE lines; the drop is judged at this power
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
