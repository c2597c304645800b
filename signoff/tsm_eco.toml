# eco revision, the late-segment change made on the routed base database
name = "tsm-eco"

# sources from make eco-design, netlists and layout from the eco stage of the flow
[vars]
build = "build/tsm_eco"
base_build = "build/tsm"
design = "build/tsm_eco/design.json"
grid_build = "$base_build"
views = "handoff/eco"

# the eco keeps the base's macros, pins, clock tree and untouched cells
[frozen]
start = "$base_build/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
except = ["late_enable*", "ghost_enable", "u_link*.u_write.fill_table*", "u_link*.u_write.write_word[21]", "u_link*.u_write.write_word[22]", "u_link*.u_write.write_word[23]", "u_link*.u_write.write_word[24]", "u_link*.u_sram.write_address*", "u_link*.u_sram.write_enable"]
reason = "The eco adds the late_enable register to the clock leaf of the control word and to its scan chain, directly ahead of ghost_enable, whose scan input it then drives. It changes the next state of the registers that file a word, which are the fill counts, the write address, the write enable and the stored quality."

# the specification's limits on the eco
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_moved"
max = 300
