# eight-lane derivative: the same flow on its own outline

# floorplan
# A channel holds four lanes, one in each row of macros. The channel width keeps the logic density of
# the 16-lane channels, which hold eight lanes in 41.58 um (derived in the specification).
set floorplan(lane_channel) 21.6

# outline of release 1.1, frozen for every later netlist
set floorplan(core) {351.648 177.120}

# pins of release 1.1, kept for every later netlist
set pins(placed) flow/pins_l8.tcl

# routing
# The setup repair on global routes resizes the whole design for slack and area. On the first eight-lane
# layout its threshold swaps took SLVT from 21.5% to 29.1% of the logic cells, over the 28% limit, while
# only 12 lane endpoints missed by up to 16 ps. Sizing and buffering alone mend those.
set route(setup_repair_options) {-skip_vt_swap}
