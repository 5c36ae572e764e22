source flow/common.tcl

# slack of a layout at one corner and one core period, the release and the change each with its own parasitics
set eco_dir [setting ECO_METAL_DIR build/eco_metal]
set layout_def [setting ECO_TIMING_DEF $eco_dir/final.def]
set spef [setting ECO_TIMING_SPEF $eco_dir/final.spef]
set label [setting ECO_TIMING_LABEL after]
set timing_corner [setting ECO_TIMING_CORNER SS]
set ::clock_tree_built 1

read_timing_libraries $timing_corner
read_physical_libraries
read_def $layout_def
setup_timing
set_propagated_clock [all_clocks]
read_spef $spef

# paths through the touched nets that the layout holds
set handle [open $eco_dir/touched_nets.txt]
set through {}
foreach net_name [split [string trim [read $handle]] \n] {
  set net [get_nets -quiet $net_name]
  if {[llength $net] && ![string match *_tie_lo $net_name]} {
    lappend through $net
  }
}
close $handle

proc worst {kind nets} {
  set paths [find_timing_paths -path_delay $kind -through $nets -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return "none"
  }
  set path [lindex $paths 0]
  return [format "%.1f ps at %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

set core_period [get_property [get_clocks core_clk] period]
set prefix [format "eco_metal_timing: %s %s %.0f ps" $label $timing_corner $core_period]
puts [format "%s worst setup %.1f ps, worst hold %.1f ps" $prefix [worst_slack -max] [worst_slack -min]]
if {[llength $through]} {
  puts "$prefix through the touched nets: setup [worst max $through], hold [worst min $through]"
}
