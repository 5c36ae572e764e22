source flow/common.tcl

# scan enable hold repair on the routed layout
# The layout is built with scan_en held at 0, so the first stages of its buffer tree drive a few scan
# flops directly and their hold in the shift mode is left unrepaired. Each such group of pins gets a
# buffer of its own, and only those cells and nets change.
set eco_dir [setting ECO_DIR build/eco]
file mkdir $eco_dir/reports
set ::clock_tree_built 1

read_timing_libraries $eco(corner)
read_db $pnr_dir/final.odb
source $timing(rc_script)
set block [ord::get_db_block]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/6_eco_shift_before.spef
read_spef $eco_dir/6_eco_shift_before.spef
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]

proc shift_hold_ends {margin} {
  set ends {}
  foreach path_end [find_timing_paths -from [get_ports $::scan(enable)] -path_delay min \
      -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
    lappend ends [list [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
  }
  return $ends
}

proc report_shift_hold {label margin} {
  set ends [shift_hold_ends $margin]
  puts "6_eco_shift: $label [llength $ends] scan enable endpoints below $margin ps at $::eco(corner), worst:"
  foreach end [lrange [lsort -real -index 0 [shift_hold_ends [expr {$margin + 20}]]] 0 5] {
    puts [format "6_eco_shift:   %7.1f %s" {*}$end]
  }
  return $ends
}

set before [report_shift_hold before $eco(hold_margin)]

# one buffer for the late pins of each driver, repeated while the estimate stays short
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}
set added {}
for {set stage 0} {$stage < $eco(max_stages)} {incr stage} {
  estimate_parasitics -placement
  set ends [shift_hold_ends [expr {$eco(hold_margin) + $eco(estimate_guard)}]]
  if {![llength $ends]} break
  set groups {}
  foreach end $ends {
    set end_pin [get_pins [lindex $end 1]]
    dict lappend groups [get_full_name [get_nets -of_objects $end_pin]] [lindex $end 1]
  }
  dict for {driver_net late_pins} $groups {
    set buffer_name scan_en_hold_[llength $added]
    insert_buffer -load_pins [get_pins $late_pins] -buffer_cell $eco(hold_buffer) \
      -buffer_name $buffer_name -net_name $buffer_name
    lappend added $buffer_name
    puts "6_eco_shift: $buffer_name drives [llength $late_pins] pins of $driver_net"
  }
}

# only the new buffers move into place
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend new_cells $inst
    puts "6_eco_shift: new cell [$inst getName] [[$inst getMaster] getName]"
  }
}
foreach inst [$block getInsts] {
  if {$inst ni $new_cells && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
foreach inst $new_cells {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set reach [expr {$eco(fill_window) * [$block getDbUnitsPerMicron]}]
  foreach other [$block getInsts] {
    set master [[$other getMaster] getName]
    if {![string match FILLER* $master] && ![string match DECAP* $master]} continue
    set other_box [$other getBBox]
    if {[$other_box xMax] < $x - $reach || [$other_box xMin] > $x + $reach} continue
    if {[$other_box yMax] < $y - $reach || [$other_box yMin] > $y + $reach} continue
    odb::dbInst_destroy $other
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
filler_placement $fill(cells)
global_connect
check_placement

# the changed nets lose their wires and are routed again
global_route -start_incremental
set touched {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {net_name touched_net} $touched {
  set wire [$touched_net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "6_eco_shift: [llength $added] buffers, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $eco_dir/reports/congestion.rpt
detailed_route -output_drc $eco_dir/reports/drc.rpt -droute_end_iter $route(end_iteration) \
  -or_seed $route(seed) -verbose 1
puts "6_eco_shift: [report_markers $eco_dir/reports/drc.rpt] router violations"

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v
file copy -force $pnr_dir/scan_chains.txt $eco_dir/scan_chains.txt

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/final.spef
read_spef $eco_dir/final.spef
set after [report_shift_hold after $eco(hold_margin)]
if {[llength $after]} {
  error "6_eco_shift: [llength $after] scan enable endpoints still below $eco(hold_margin) ps"
}
