# variant base or eco (-D variant=eco), each with its own build folder and design file
include = ["signoff/tsm.limits.toml", "signoff/tsm_power.toml", "signoff/tsm_$variant.toml"]
design = "$design"

# 3.5 mm2 of core with 35,000 cells and eight SRAMs; every tool time-out is multiplied by this
patience = 4

[vars]
variant = "base"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# the committed feed points follow the power grid that the flow builds
[[rebuilt]]
committed = "signoff/tsm_power.toml"
built = "$grid_build/tsm_power.toml"

# the committed hand-off views are those of this layout
[[rebuilt]]
committed = "$views/tsm.lef"
built = "$build/handoff/tsm.lef"

[[rebuilt]]
committed = "$views/tsm_*.lib"
built = "$build/handoff/tsm_*.lib"

[[rebuilt]]
committed = "$views/tsm_*.sdc"
built = "$build/handoff/tsm_*.sdc"

[[rebuilt]]
committed = "$views/tsm_pin_order.csv"
built = "$build/handoff/tsm_pin_order.csv"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/tsm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsm_shift.sdc"]

# scan ports in both modes
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 5.0]
load_ff = 10

# functional ports keep their budgets in shift mode
[[timing.port]]
name = "link_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "trk_*"
modes = ["shift"]
output_ns = [0.0, 4.2]
load_ff = 10

[[timing.port]]
name = "ro_in_*"
modes = ["shift"]
input_ns = [0.0, 5.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "ro_out_*"
modes = ["shift"]
output_ns = [0.0, 5.0]
load_ff = 10

# clocks, resets and test controls
[[timing.port]]
name = "*_clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*_rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_mode"
driver = "sg13g2_buf_4"

# asynchronous resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ro_rst_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through a two-stage synchronizer of their own clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ro_rst_n"]
modes = ["shift"]
reason = "in test mode each synchronizer passes its reset pin straight through, so that a shift never resets a domain; the tester holds both resets inactive while shifting"

# scan chains stitched in placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL declares the scan ports and ties scan_out low; the flow replaces every register with a scan register and stitches the chains by location after global placement"

# station fields of the link words
[[allow]]
what = "unread_input"
names = ["link_data[25]", "link_data[26]", "link_data[57]", "link_data[58]", "link_data[89]", "link_data[90]", "link_data[121]", "link_data[122]", "link_data[153]", "link_data[154]", "link_data[185]", "link_data[186]", "link_data[217]", "link_data[218]", "link_data[249]", "link_data[250]"]
reason = "each link carries one station, so the station field of a link word is not read; the output word takes the station from the link"
