# meco revision, the link mask made in metal only from the spares of the routed base database
name = "tsm-meco"

# sources from make meco-design, netlists and layout from the meco stage of the flow
[vars]
build = "build/tsm_meco"
base_build = "build/tsm"
design = "build/tsm_meco/design.json"
grid_build = "$base_build"
views = "handoff/meco"

# every cell of the base in its place, and the top metal that the chip joins
[frozen]
start = "$base_build/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
except = ["spare_c07_flop0", "spare_c10_flop0", "spare_c11_flop0", "spare_c24_flop1", "spare_c25_flop0", "spare_c31_flop0", "spare_c39_flop0", "spare_c41_flop1", "clock_tap_c07"]
reason = "The link_mask register takes eight spare flops of the base into use, bits 0 to 7 in clusters c11, c25, c24, c41, c31, c10, c07 and c39. Each is clocked from the free sink that the base reserved for its cluster on the ungated core_clk tree (a leaf or a branch net, or for c07 the cluster's own tap buffer), so that net gains a sink. The tap buffer clock_tap_c07 stands in the base with no sink and joins the tree as bit 6's flop takes it, unmoved."
