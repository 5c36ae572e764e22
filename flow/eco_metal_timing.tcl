source flow/common.tcl

# slack of a layout at one corner, the release with its own parasitics or the change extracted afresh
set eco_dir [setting ECO_METAL_DIR build/eco_metal]
set layout_def [setting ECO_TIMING_DEF $eco_dir/final.def]
set spef [setting ECO_TIMING_SPEF ""]
set label [setting ECO_TIMING_LABEL after]
set timing_corner [setting ECO_TIMING_CORNER SS]
set ::clock_tree_built 1

read_timing_libraries $timing_corner
read_physical_libraries
read_def $layout_def
setup_timing
set_propagated_clock [all_clocks]
if {$spef eq ""} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  read_spef $spef
}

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

puts [format "eco_metal_timing: %s %s worst setup %.1f ps, worst hold %.1f ps" $label $timing_corner \
  [worst_slack -max] [worst_slack -min]]
if {[llength $through]} {
  puts "eco_metal_timing: $label $timing_corner through the touched nets: setup [worst max $through], hold [worst min $through]"
}
