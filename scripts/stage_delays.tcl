# usage: STAGE_NETLIST=FILE CORE_PERIOD_PS=667 [STAGE_LIB_DIR=build/lib] [STAGE_OUT=DIR] sta -no_init -exit scripts/stage_delays.tcl
# Worst path of each lane stage in a netlist before layout, at SS with ideal clocks and no wires.

proc fail {message} {
  puts "error: $message"
  puts "FAIL"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

set root [file dirname [file dirname [file normalize [info script]]]]
set netlist [file normalize [setting STAGE_NETLIST ""]]
set lib_dir [file normalize [setting STAGE_LIB_DIR $root/build/lib]]
set out_dir [file normalize [setting STAGE_OUT [file dirname $netlist]/stage_delays]]
setting CORE_PERIOD_PS ""
file mkdir $out_dir

# libraries and netlist
set libs [lsort [glob -nocomplain $lib_dir/*_SS_nldm_*.lib]]
if {![llength $libs]} {
  fail "no SS libraries in $lib_dir"
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  lappend libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$macro.lib
}
foreach file [concat $libs [list $netlist]] {
  if {![file isfile $file]} {
    fail "missing $file"
  }
}
foreach lib $libs {
  read_liberty $lib
}
read_verilog $netlist
link_design illite_gpm
read_sdc $root/constraints/func.sdc

# stages: name, start registers, end registers
set stages [string map {LANE u_lane_field.g_lane[*].u_lane} {
  tree {LANE.g_sample[*].u_blend.magnitude[*]* LANE.g_sample[*].u_blend.negative*} {LANE.tree_sum[*]*}
  blend {u_lane_field.u_broadcast.b_delta[*]*} {LANE.g_sample[*].u_blend.blend_sum[*]*}
}]

set status 0
foreach {name from to} $stages {
  set from_cells [get_cells $from]
  set to_cells [get_cells $to]
  if {![llength $from_cells] || ![llength $to_cells]} {
    puts "error: stage $name has no start or end registers"
    set status 1
    continue
  }
  set ends [find_timing_paths -from $from_cells -to $to_cells -path_delay max -group_path_count 1]
  if {![llength $ends]} {
    puts "error: stage $name has no timed path"
    set status 1
    continue
  }
  set end [lindex $ends 0]
  set path [$end path]
  set arrival [sta::time_sta_ui [$path arrival]]
  set slack [sta::time_sta_ui [$end slack]]
  set start_pin [get_full_name [[$path start_path] pin]]
  set end_pin [get_full_name [$end pin]]
  puts [format "STAGE %s arrival %.1f ps slack %.1f ps from %s to %s" $name $arrival $slack $start_pin $end_pin]
  report_checks -from $from_cells -to $to_cells -path_delay max -fields {fanout cap slew} -digits 1 \
    > $out_dir/$name.txt
}

if {$status} {
  puts "FAIL"
  exit 1
}
puts "PASS"
