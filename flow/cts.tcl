source flow/common.tcl

load_stage 2_place $cts(corners)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked far ahead of the registers.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  lappend sram_clocks $clock_pin
  $clock_pin disconnect
}

# clock trees
set_wire_rc -clock -layer $cts(wire_layer)
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts(buffers) -root_buf $cts(root_buffer) {*}$tool_args(clock_tree)
estimate_parasitics -placement

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
  }
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# SRAM clock pins back on the register tree, each behind two buffers of its own
# The SRAM clock pin is a heavy load, so a buffer next to it drives it. A tap buffer next to the driver of a
# tree net feeds that buffer, so that no tree net carries a long wire. The tap tries the tree nets whose
# estimated arrival comes closest to the mean register arrival less the SRAM lead, and keeps the one that
# measures closest.
set arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set goal [expr {$register_mean - $cts(sram_lead)}]
puts [format "core_clk mean register arrival %.1f ps, SRAM goal %.1f ps" $register_mean $goal]

# ungated nets of the core tree
set candidates {}
set pending [list [$block findNet core_clk]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lappend candidates $net [get_property [get_pins [$driver getName]] arrival_max_rise] [pin_location $driver]
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || [[[$load getInst] getMaster] getName] ni $cts(buffers)} continue
    foreach output [[$load getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}

proc sram_error {clock_pin} {
  estimate_parasitics -placement
  return [expr {abs([get_property [get_pins [$clock_pin getName]] arrival_max_rise] - $::goal)}]
}

proc place_at {inst x y} {
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
}

# tree nets within a radius of a point, nearest to the goal by estimate first
proc ranked_taps {x y radius skip} {
  set ranked {}
  foreach {net arrival location} $::candidates {
    if {$net in $skip} continue
    lassign $location net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$distance > $radius} continue
    set estimate [expr {$arrival + $::cts(sram_tap_delay) + $::cts(sram_wire_factor) * $distance * $distance \
      + $::cts(sram_buffer_delay)}]
    lappend ranked [list [expr {abs($estimate - $::goal)}] $net $net_x $net_y]
  }
  return [lrange [lsort -real -index 0 $ranked] 0 [expr {$::cts(sram_tries) - 1}]]
}

proc move_tap {tap entry} {
  lassign $entry estimate net net_x net_y
  place_at $tap $net_x $net_y
  set tap_input [$tap findITerm A]
  $tap_input disconnect
  $tap_input connect $net
}

set index 0
foreach clock_pin $sram_clocks {
  lassign [pin_location $clock_pin] x y
  set ranked [ranked_taps $x $y $cts(sram_radius) {}]
  if {![llength $ranked]} {
    error "no tree net within $cts(sram_radius) um of [[$clock_pin getInst] getName]"
  }

  lassign [lindex $ranked 0] estimate net net_x net_y
  $clock_pin connect $net
  insert_buffer -buffer_cell $cts(sram_buffer) -load_pins [get_pins [$clock_pin getName]] \
    -location [list $x $y] -buffer_name sram_clock_buffer_$index -net_name sram_clock_$index
  set buffer_input [[[[$clock_pin getNet] getFirstOutput] getInst] findITerm A]
  insert_buffer -buffer_cell $cts(sram_tap_buffer) -load_pins [get_pins [$buffer_input getName]] \
    -location [list $net_x $net_y] -buffer_name sram_clock_tap_$index -net_name sram_clock_feed_$index
  set tap [[[$buffer_input getNet] getFirstOutput] getInst]

  set best ""
  foreach entry $ranked {
    move_tap $tap $entry
    set error [sram_error $clock_pin]
    if {$best eq "" || $error < $best_error} {
      set best $entry
      set best_error $error
    }
  }

  # An SRAM whose clock pin lies far from every early net, as at the north edge, would be clocked
  # late. It tries the nets farther out too, since the long wire lies between its own two buffers.
  if {$best_error > $cts(sram_tolerance)} {
    set near_master [$tap getMaster]
    set far_master [[ord::get_db] findMaster $cts(sram_far_tap_buffer)]
    set far_chosen 0
    $tap swapMaster $far_master
    set tried [lmap entry $ranked { lindex $entry 1 }]
    foreach entry [ranked_taps $x $y $cts(sram_far_radius) $tried] {
      move_tap $tap $entry
      set error [sram_error $clock_pin]
      if {$error < $best_error} {
        set best $entry
        set best_error $error
        set far_chosen 1
      }
    }
    if {!$far_chosen} {
      $tap swapMaster $near_master
    }
  }
  move_tap $tap $best
  puts [format "SRAM %s on %s, %.1f ps from the goal" [[$clock_pin getInst] getName] [[lindex $best 1] getName] \
    $best_error]
  incr index
}
detailed_placement
estimate_parasitics -placement

set sram_arrivals {}
foreach clock_pin $sram_clocks {
  lappend sram_arrivals [get_property [get_pins [$clock_pin getName]] arrival_max_rise]
}
puts [format "SRAM clock arrival %.1f to %.1f ps" \
  [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals]]

# port budgets from the built tree
set ::clock_tree_built 1
setup_timing
set_wire_rc -clock -layer $cts(wire_layer)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The reset pins are bounded only by one period, so the setup repair takes their port buffers out as
# free slack (layout run 48), and a switching port must keep its buffer: those buffers are held.
foreach port {core_rst_n fabric_rst_n} {
  foreach load [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    set_dont_touch [get_cells [[$load getInst] getName]]
  }
}

# setup, then hold at every corner
repair_timing -setup
repair_timing -hold -hold_margin $cts(hold_margin)
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 3_cts
report_clocked_stage 3_cts $cts(corners)
save_stage 3_cts
