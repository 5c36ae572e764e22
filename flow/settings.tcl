# values given by make win over the defaults below
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# design and inputs
set design illite_gpm
set netlist [setting NETLIST build/synth/illite_gpm.v]
set func_sdc [setting FUNC_SDC constraints/func.sdc]
set pnr_dir [setting PNR_DIR build/pnr]
set lib_dir [setting LIB_DIR build/lib]
if {![info exists ::env(FLOW_HOME)] || $::env(FLOW_HOME) eq ""} {
  error "FLOW_HOME is not set: it must name the flow scripts' install, whose platforms/asap7 holds the kit's views"
}
set platform_dir [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set threads [setting THREADS 8]

# libraries
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_masters {fakeram_256x128 fakeram_256x64}
set macro_lefs [lmap master $macro_masters { string cat $platform_dir/lef/$master.lef }]
set macro_libs [lmap master $macro_masters { string cat $platform_dir/lib/NLDM/$master.lib }]
set corner SS
set site asap7sc7p5t
set row_height 0.27

# timing
# The SRAM views are typical only, so they carry twice the cell derate.
set timing(derate) 0.05
set timing(macro_derate) 0.10
set timing(rc_script) $platform_dir/setRC.tcl

# routing layers
set route(signal_bottom) M2
set route(signal_top) M7
set route(clock_bottom) M4
set route(clock_top) M7

# floorplan
# Standard cells (with the scan flop growth) plus macros fill this share of the core.
set floorplan(utilization) 62.0
set floorplan(utilization_tolerance) 2.0

# The outline was frozen with the RTL (netlist 4), and the revision field and later netlists are
# measured against it, because the die goal was set from it.
set floorplan(core) {364.176 185.760}
set floorplan(aspect) 2.0
set floorplan(aspect_min) 1.8
set floorplan(aspect_max) 2.2
set floorplan(core_margin) 2.16
set floorplan(snap_y) 2.16
set floorplan(snap_x) 0.432
set floorplan(ingress_width) 15.12
set floorplan(store_channel) 16.2
set floorplan(lane_channel) 41.58
set floorplan(east_min) 30.0
set floorplan(macro_halo) 1.08
set floorplan(stack_gap) 0.576
set floorplan(mouth_depth) 4.32
set floorplan(template_master) fakeram_256x128
set floorplan(weight_master) fakeram_256x64
set floorplan(store_rings) {p0 p1 r}

# pins
set pins(west) {pred_* recon_*}
set pins(east) {desc_* split_* ahb_* fabric_clk fabric_rst_n}
set pins(north) {core_clk core_rst_n}
set pins(south) {scan_*}
set pins(hor_layers) {M4 M6}
set pins(ver_layers) {M5 M7}
set pins(clock_layer) M7
set pins(clock_spacing) 4.32

# Pins are frozen with the outline: the placement of release 1.1, written out by scripts/pin_plan.py,
# because the pin placer follows the netlist and moved pins of every edge for the revision field's netlist.
set pins(placed) flow/pins_16.tcl

# taps
set taps(master) TAPCELL_ASAP7_75t_R
set taps(distance) 25

# power grid
set pdn(pin_layer) M9
set pdn(top_layer) M9
set pdn(rail_width) 0.018
# Pitches are per net. The static drop of layout run 15 (5.55% on VDD) sat in the M5 to M7 levels:
# single two-cut V5 arrays and M6 segments carried up to 1.3 mA each to the M7 straps 21.6 um apart,
# and the weight SRAMs reached the grid over M5 straps 4.32 um apart. Denser M5 and M7 straps, a
# denser M8 (no signal uses it) and M5 straps at 2.16 um over the SRAMs share that current out;
# M6, the busiest signal layer, keeps its pitch.
set pdn(m5_width) 0.12
set pdn(m5_pitch) 5.4
set pdn(m6_width) 0.288
set pdn(m6_pitch) 10.8
set pdn(m7_width) 0.544
set pdn(m7_pitch) 5.4
set pdn(m8_width) 1.6
set pdn(m8_pitch) 10.8
set pdn(m9_width) 1.6
set pdn(m9_pitch) 10.8
set pdn(macro_m5_pitch) 2.16
# Default via arrays on these two cut layers break the cut spacing rule, so they get a wider cut pitch.
set pdn(v6_cut_pitch) 0.078
set pdn(v8_cut_pitch) 0.114

# scan
set scan(chains) 16
set scan(fabric_chain) 15
set scan(core_clock) core_clk
set scan(fabric_clock) fabric_clk
set scan(enable) scan_en
set scan(in) scan_in
set scan(out) scan_out
set scan(sync_first_stage) {*sync*stage1*}
set scan(chain_file) $pnr_dir/scan_chains.txt

# placement
set place(density) 0.60
set place(seed) 1
set place(revision_tie_offset) 6.0

# spare cells
# Clusters lie on lines along each region at no more than the pitch, with enough lines across a wide
# region that every point is within the reach (derived in the specification).
set spares(gates) {
  INVx2_ASAP7_75t_R inv 2
  NAND2x1_ASAP7_75t_R nand2 2
  NOR2x1_ASAP7_75t_R nor2 2
  BUFx2_ASAP7_75t_R buf 1
  AOI22x1_ASAP7_75t_R aoi22 1
  OAI22x1_ASAP7_75t_R oai22 1
  XOR2x1_ASAP7_75t_R xor2 1
}
set spares(flop) SDFHx1_ASAP7_75t_R
set spares(tie) TIELOx1_ASAP7_75t_R
set spares(flop_domains) {core}
set spares(east_flop_domains) {core fabric}
set spares(pitch) 30.0
set spares(reach) 20.0
set spares(cluster_margin) 2.5

# clock tree
# Clock cells are SLVT buffers, which keep the insertion delay across the macro field within its limit.
set cts(buffers) {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set cts(root_buffer) BUFx24_ASAP7_75t_SL
set cts(wire_layer) M5
set cts(max_skew) 35
set cts(max_sink_slew) 75
set cts(corners) {SS FF}
set cts(hold_margin) 5

# SRAM clocks
set cts(sram_lead) 60
set cts(sram_buffer) BUFx4_ASAP7_75t_SL
set cts(sram_tap_buffer) BUFx8_ASAP7_75t_SL
set cts(sram_radius) 120
set cts(sram_tries) 4

# An SRAM that ends more than the tolerance from its goal tries nets out to the far radius, through a
# stronger tap buffer that drives the longer wire.
set cts(sram_tolerance) 10
set cts(sram_far_radius) 220
set cts(sram_far_tap_buffer) BUFx16f_ASAP7_75t_SL

# estimates that rank the SRAM taps before they are measured (ps, and ps per square micron of distance)
set cts(sram_buffer_delay) 60
set cts(sram_tap_delay) 25
set cts(sram_wire_factor) 0.003

# routing
# Global route capacity is cut by these shares for pin access and the grid's vias. The middle row
# carries the template buses to the lanes, so the upper layers keep more of their tracks.
set route(adjustments) {M2 0.20 M3 0.20 M4 0.10 M5 0.10 M6 0.05 M7 0.05}
set route(congestion_iterations) 100
set route(end_iteration) 64
set route(seed) 0
set route(setup_repair_options) {}

# Detailed routing took up to 14 ps from the global routes' setup slack on the input paths of the
# reconstruction stream and up to 7 ps from the hold slack of scan hops at FF (layout runs 35 and 36),
# so the repair on global routes aims above zero on both.
set route(setup_margin) 10
set route(hold_margin) 10

# scan enable hold repair on the routed layout, judged at the fast corner with placement estimates
# and a guard for the difference to extraction
set eco(corner) FF
set eco(hold_margin) 10
set eco(estimate_guard) 5
set eco(max_stages) 6
set eco(hold_buffer) BUFx2_ASAP7_75t_R
set eco(fill_window) 3

# setup recovery on the routed layout by threshold swaps, RVT to LVT only, so SLVT does not grow
set eco(setup_margin) 5
set eco(setup_rounds) 5
set eco(hold_floor) 10

# fill, largest first
# Every threshold voltage is listed, because a filler must match the implant of its neighbours.
set fill(cells) {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# product settings, which win over the ones above
set product [setting PRODUCT 16]
if {[file exists flow/settings_$product.tcl]} {
  source flow/settings_$product.tcl
}
