# worst setup slack at SS of the placed layout by port interface, beside the block's worst
source flow/common.tcl

load_stage 2_place
estimate_parasitics -placement

proc worst_of {args} {
  set ends [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
  if {[llength $ends] == 0} {
    return ""
  }
  return [format %.1f [get_property [lindex $ends 0] slack]]
}

puts [format "placed_classes: all %s ps" [worst_of]]
foreach interface {pred recon desc split ahb} {
  set inputs [get_ports -quiet [list ${interface}_*]]
  set inputs [lsearch -all -inline -not [lmap port $inputs {
    expr {[get_property $port direction] eq "input" ? $port : ""}
  }] {}]
  set outputs [lsearch -all -inline -not [lmap port [get_ports -quiet [list ${interface}_*]] {
    expr {[get_property $port direction] eq "output" ? $port : ""}
  }] {}]
  set from [expr {[llength $inputs] ? [worst_of -from $inputs] : ""}]
  set to [expr {[llength $outputs] ? [worst_of -to $outputs] : ""}]
  puts [format "placed_classes: %s in %s ps, out %s ps" $interface $from $to]
}
