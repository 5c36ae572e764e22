# the release layout: the routed layout with the scan enable hold repair of the shift mode and the
# threshold swaps that recover setup
include = ["signoff/illite_gpm.limits.toml", "signoff/feed_points.toml", "signoff/illite_gpm.common.toml", "signoff/modes_709.toml"]
name = "illite_gpm"
design = "design.json"
patience = 3

[files]
synth = "build/synth/illite_gpm.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

[frozen]
start = "build/pnr/final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the repair adds buffers on the scan enable tree and swaps RVT cells on late paths for their LVT twins, and moves no cell of the routed layout"

# the repair's own bounds: one buffer a stage for each late group of scan enable pins, in up to six
# stages (8 buffers on layout run 39), and threshold swaps on the few paths that detailed routing
# left late (19 on layout run 37)
[[goal]]
figure = "cells_added"
max = 12

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 40

[[goal]]
figure = "cells_moved"
max = 0
