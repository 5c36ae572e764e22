source flow/common.tcl

set ::clock_tree_built 1
load_stage 3_cts $cts(corners)
set_wire_rc -clock -layer $cts(wire_layer)
set_propagated_clock [all_clocks]

# global route
# A route without overflow writes no congestion report, so older reports go first.
file delete $pnr_dir/reports/congestion.rpt $pnr_dir/reports/congestion_repaired.rpt
foreach {layer adjustment} $route(adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $route(congestion_iterations) \
  -congestion_report_file $pnr_dir/reports/congestion.rpt -verbose

# repair on global routes
estimate_parasitics -global_routing
global_route -start_incremental
# The timer computes no slew on the constant scan_en net, which sign-off still holds to the
# Liberty limit, so the case analysis is lifted while the design rules are repaired.
unset_case_analysis [get_ports $scan(enable)]
repair_design -case_ports
set_case_analysis 0 [get_ports $scan(enable)]
repair_timing -setup -setup_margin $route(setup_margin) {*}$route(setup_repair_options)
repair_timing -hold -hold_margin $route(hold_margin)
detailed_placement
global_route -end_incremental -congestion_report_file $pnr_dir/reports/congestion_repaired.rpt

# The incremental update after repair may leave a little overflow, which a full route clears. The old
# markers go first, since the congestion report would otherwise repeat them after a clean route.
if {[file exists $pnr_dir/reports/congestion_repaired.rpt]} {
  file delete $pnr_dir/reports/congestion_repaired.rpt
  set markers [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
  }
  global_route -congestion_iterations $route(congestion_iterations) \
    -congestion_report_file $pnr_dir/reports/congestion_repaired.rpt
}
set overflow 0
if {[file exists $pnr_dir/reports/congestion_repaired.rpt]} {
  set overflow [report_markers $pnr_dir/reports/congestion_repaired.rpt]
}
puts "4_groute: $overflow gcell edges over capacity"

estimate_parasitics -global_routing
report_stage 4_groute
report_clocked_stage 4_groute $cts(corners)

# fill ahead of detailed routing, so that the router sees the decap cells' metal
filler_placement $fill(cells)
global_connect
check_placement

# detailed route
file delete $pnr_dir/reports/4_route_drc.rpt
detailed_route -output_drc $pnr_dir/reports/4_route_drc.rpt -droute_end_iter $route(end_iteration) \
  -or_seed $route(seed) -verbose 1
save_stage 4_route

# timing on extracted wires, after the save because extraction drops the router's patches
# Extraction refuses a layout with shorts, so a route that leaves markers is reported on its global routes.
set violations [report_markers $pnr_dir/reports/4_route_drc.rpt]
puts "4_route: $violations router violations"
if {$violations == 0} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $pnr_dir/4_route.spef
  read_spef $pnr_dir/4_route.spef
} else {
  estimate_parasitics -global_routing
}
report_stage 4_route
report_clocked_stage 4_route $cts(corners)
