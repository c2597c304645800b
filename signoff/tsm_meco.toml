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
except = ["spare_c11_flop0", "spare_c13_flop0", "spare_c16_flop0", "spare_c38_flop0", "spare_c41_flop0", "spare_c54_flop0", "spare_c56_flop0", "spare_c57_flop0"]
reason = "The link_mask register takes eight spare flops of the base into use, bits 0 to 7 in clusters c41, c38, c56, c54, c13, c16, c57 and c11. Each is clocked from the free sink that the base reserved for its cluster on an ungated core_clk leaf, so that leaf gains a sink."
