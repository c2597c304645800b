# base revision, built by the flow from rtl/
[vars]
build = "build/tsm"
design = "design.json"
grid_build = "$build"
views = "handoff/base"

# power at least 10% below release 1.0 (78.83 mW), on the workload run at the typical corner
[[goal]]
figure = "power_mw"
max = 70.9
