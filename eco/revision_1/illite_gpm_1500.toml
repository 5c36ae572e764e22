# metal revision 1 of the 16-lane release layout at the 1.5 GHz grade: INFO[23:16] reads 0x11
include = ["signoff/illite_gpm_1500.limits.toml", "signoff/feed_points.toml", "signoff/illite_gpm.common.toml", "signoff/modes_667.toml"]
name = "illite_gpm_1500_revision_1"
design = "$eco_dir/illite_gpm_1500.json"
patience = 3

[vars]
eco_dir = "build/eco_metal/revision_1"

[files]
synth = "$eco_dir/synth/illite_gpm.v"
def = "$eco_dir/final.def"
gds = "$eco_dir/final.gds"

[frozen]
start = "build/eco/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "a metal revision moves bit 0's net from its low tie to its high tie and changes no cell, pin or clock"

# one net for the one changed bit
[[goal]]
figure = "nets_rerouted"
max = 1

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
