# base revision, built by the flow from rtl/
[vars]
build = "build/tsm"
design = "design.json"
grid_build = "$build"
views = "handoff/base"
