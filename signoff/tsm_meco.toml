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
except = ["spare_c*_flop*"]
reason = "The link_mask register takes eight spare flops of the base into use. Each is clocked from the free sink that the base reserved for its cluster on an ungated core_clk leaf, so the leaf gains a sink."
