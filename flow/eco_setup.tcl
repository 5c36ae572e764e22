source flow/common.tcl

set eco_dir [setting ECO_DIR build/eco]
set ::clock_tree_built 1

# both corners on the repaired layout's own extraction
read_timing_libraries {SS FF}
read_db $eco_dir/final.odb
setup_timing
read_spef -corner SS $eco_dir/final.spef
read_spef -corner FF $eco_dir/final.spef
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc setup_ends {margin} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -corner SS -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $margin] {
    lappend ends $path_end
  }
  return $ends
}

# threshold swaps on late paths
# Swapping an RVT cell for its LVT twin keeps the footprint and the pins, so no wire moves. A swap
# stands only if the worst FF hold slack stays above the floor, or no worse than before it.
set swapped {}
for {set round 0} {$round < $eco(setup_rounds)} {incr round} {
  set ends [setup_ends $eco(setup_margin)]
  if {![llength $ends]} break
  set progress 0
  foreach path_end $ends {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set inst_name [get_full_name [get_property $pin instance]]
      set inst [$block findInst $inst_name]
      set master [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} twin] || $inst_name in $swapped} continue
      if {[$inst isDoNotTouch] || [string match *DFF* $master] || [string match SDF* $master]} continue
      set twin_master [[ord::get_db] findMaster $twin]
      if {$twin_master eq "NULL"} continue

      set hold_before [worst_slack -min -corner FF]
      $inst swapMaster $twin_master
      set hold [worst_slack -min -corner FF]
      if {$hold < min($eco(hold_floor), $hold_before)} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        continue
      }
      lappend swapped $inst_name
      incr progress
      puts "6_eco_setup: $inst_name $master -> $twin"
    }
  }
  if {!$progress} break
}

puts [format "6_eco_setup: %d cells swapped, worst setup slack at SS %.1f ps, worst hold slack at FF %.1f ps" \
  [llength $swapped] [worst_slack -max -corner SS] [worst_slack -min -corner FF]]

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/final.spef
read_spef -corner SS $eco_dir/final.spef
read_spef -corner FF $eco_dir/final.spef
puts [format "6_eco_setup: after extraction, worst setup slack at SS %.1f ps, worst hold slack at FF %.1f ps" \
  [worst_slack -max -corner SS] [worst_slack -min -corner FF]]
if {[worst_slack -max -corner SS] < 0} {
  error "6_eco_setup: setup still fails at SS"
}
