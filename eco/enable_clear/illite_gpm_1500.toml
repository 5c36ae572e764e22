# the rising edge of CORE_RESET clears CTRL.ENABLE, on spare cells of the 16-lane release layout at the
# 1.5 GHz grade
include = ["signoff/illite_gpm_1500.limits.toml", "signoff/feed_points.toml", "signoff/illite_gpm.common.toml", "signoff/modes_667.toml"]
name = "illite_gpm_1500_enable_clear"
design = "$eco_dir/illite_gpm_1500.json"
patience = 3

[vars]
eco_dir = "build/eco_metal/enable_clear"

[files]
synth = "$eco_dir/synth/illite_gpm.v"
def = "$eco_dir/final.def"
gds = "$eco_dir/final.gds"

[frozen]
start = "build/eco/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "the change is wired on spare cells in metal, so no cell, pin or port of the release layout may change"

# six new nets, the three existing nets that the gates read or feed, a clock leaf, and the tie nets of
# the two clusters used on the release layout
[[goal]]
figure = "nets_rerouted"
max = 12

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
