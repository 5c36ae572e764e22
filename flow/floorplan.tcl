source flow/common.tcl

read_physical_libraries
read_timing_libraries
read_verilog $netlist
link_design $design

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# netlist area, with the growth of the flops that scan insertion swaps below
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set twin_master [$db findMaster $twin]
    set twin_area [expr {[microns [$twin_master getWidth]] * [microns [$twin_master getHeight]]}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
  }
}

# outline
set template_master [$db findMaster $floorplan(template_master)]
set weight_master [$db findMaster $floorplan(weight_master)]
set template_width [microns [$template_master getWidth]]
set template_height [microns [$template_master getHeight]]
set weight_width [microns [$weight_master getWidth]]
set weight_height [microns [$weight_master getHeight]]
set halo $floorplan(macro_halo)

set stack_gap $floorplan(stack_gap)
set column_height [expr {max(2 * $template_height, 4 * $weight_height + 2 * $stack_gap)}]
set core_area [expr {($cell_area + $scan_growth + $macro_area) * 100.0 / $floorplan(utilization)}]
set core_height [expr {max(sqrt($core_area / $floorplan(aspect)), $column_height + $halo)}]
set core_height [snap_up $core_height $floorplan(snap_y)]
set core_width [snap [expr {$core_area / $core_height}] $floorplan(snap_x)]

# a frozen outline wins over the one computed from the netlist
if {[info exists floorplan(core)]} {
  puts [format "outline from the netlist %.3f x %.3f um, frozen outline %s um" $core_width $core_height $floorplan(core)]
  lassign $floorplan(core) core_width core_height
}
set aspect [expr {$core_width / $core_height}]
set utilization [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]

puts [format "cells %.1f um2, scan growth %.1f um2, macros %.1f um2" $cell_area $scan_growth $macro_area]
puts [format "core %.3f x %.3f um, aspect %.2f, utilization %.1f %%" $core_width $core_height $aspect $utilization]
if {$aspect < $floorplan(aspect_min) || $aspect > $floorplan(aspect_max)} {
  error "core aspect [format %.2f $aspect] is outside $floorplan(aspect_min) to $floorplan(aspect_max)"
}
if {abs($utilization - $floorplan(utilization)) > $floorplan(utilization_tolerance)} {
  error "utilization [format %.1f $utilization] % is more than $floorplan(utilization_tolerance) points from $floorplan(utilization) %"
}

# regions west to east
set margin $floorplan(core_margin)
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
set store_channel $floorplan(store_channel)
set lane_channel $floorplan(lane_channel)
set rings $floorplan(store_rings)

set store_x0 [expr {$core_x0 + $floorplan(ingress_width)}]
set store_width [expr {[llength $rings] * (2 * $template_width + $store_channel)}]
set lane_x0 [expr {$store_x0 + $store_width}]
set lane_width [expr {2 * (2 * $weight_width + $lane_channel)}]
set east_x0 [expr {$lane_x0 + $lane_width}]
set east_width [expr {$core_x1 - $east_x0}]
puts [format "ingress %.2f um, store %.2f um, lane field %.2f um, east strip %.2f um" \
  $floorplan(ingress_width) $store_width $lane_width $east_width]
if {$east_width < $floorplan(east_min)} {
  error "east strip [format %.2f $east_width] um is narrower than $floorplan(east_min) um"
}

initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl
setup_timing

# macro halos: none on sides that abut another macro or the core edge
proc set_halo {inst left bottom right top} {
  set to_dbu [lmap value [list $left $bottom $right $top] { expr {round($value * $::dbu)} }]
  odb::dbBox_create $inst {*}$to_dbu
}

# halos are kept in the master's frame, so a mirrored macro gets its sides swapped
set macro_halos {}
proc place_column_macro {inst x y orient halos} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lassign $halos west south east north
  if {$orient eq "MY"} {
    lappend ::macro_halos $inst [list $east $south $west $north]
  } else {
    lappend ::macro_halos $inst [list $west $south $east $north]
  }
}

proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# template store: one pair of columns per ring, pins facing the channel between them
# Bank 0 takes the west column (mirrored), bank 1 the east one, and macro a0 sits north of a1.
set template_macros [macros_of $floorplan(template_master)]
if {[llength $template_macros] != 4 * [llength $rings]} {
  error "expected [expr {4 * [llength $rings]}] $floorplan(template_master), found [llength $template_macros]"
}
foreach inst $template_macros {
  set name [$inst getName]
  if {![regexp {_(p0|p1|r)_b([01])_a([01])[./]} $name -> ring bank half]} {
    error "template macro $name has no ring, bank and half in its name"
  }
  set pair [lsearch -exact $rings $ring]
  set west_x [expr {$store_x0 + $pair * (2 * $template_width + $store_channel)}]
  if {$bank == 0} {
    set x $west_x
    set orient MY
    set west_halo [expr {$pair == 0 ? $halo : 0}]
    set east_halo $halo
  } else {
    set x [expr {$west_x + $template_width + $store_channel}]
    set orient R0
    set west_halo $halo
    set east_halo 0
  }
  if {$half == 0} {
    place_column_macro $inst $x [expr {$core_y1 - $template_height}] $orient [list $west_halo $halo $east_halo 0]
  } else {
    place_column_macro $inst $x $core_y0 $orient [list $west_halo 0 $east_halo $halo]
  }
}

# lane field: two channels, each between two columns of four weight SRAMs
# With one SRAM a lane, lanes 0 to 7 sit around the west channel and 8 to 15 around the east one, each
# column holding four lanes from north to south. With two, a lane takes one row of a channel, its lower
# SRAM west and its upper one east. Two macros are stacked at each core edge. The two macros of a
# stacked pair stand a small gap apart, because the upper one's lowest pin lies too near the lower one's
# metal to be reached. The gap is a whole number of M4 pitches, so that the pins stay on their tracks.
set weight_macros {}
set lanes {}
foreach inst [macros_of $floorplan(weight_master)] {
  if {![regexp {g_lane\\?\[([0-9]+)\\?\]} [$inst getName] -> lane]} {
    error "weight macro [$inst getName] has no lane in its name"
  }
  set upper [string match {*g_upper*} [$inst getName]]
  lappend weight_macros [list $lane $upper $inst]
  if {$lane ni $lanes} {
    lappend lanes $lane
  }
}
if {[llength $weight_macros] != 16} {
  error "expected 16 $floorplan(weight_master), found [llength $weight_macros]"
}
set macros_per_lane [expr {16 / [llength $lanes]}]
set lanes_per_channel [expr {[llength $lanes] / 2}]
puts "lane field: [llength $lanes] lanes, $macros_per_lane weight SRAMs a lane, $lanes_per_channel lanes a channel"
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $weight_macros]] {
  lassign $entry lane upper inst
  set channel [expr {$lane / $lanes_per_channel}]
  set place_in_channel [expr {$lane % $lanes_per_channel}]
  if {$macros_per_lane == 1} {
    set column [expr {$place_in_channel / 4}]
    set row [expr {$place_in_channel % 4}]
  } else {
    set column $upper
    set row $place_in_channel
  }
  set west_x [expr {$lane_x0 + $channel * (2 * $weight_width + $lane_channel)}]
  if {$column == 0} {
    set x $west_x
    set orient MY
    set west_halo 0
    set east_halo $halo
  } else {
    set x [expr {$west_x + $weight_width + $lane_channel}]
    set orient R0
    set west_halo $halo
    set east_halo [expr {$channel == 1 ? $halo : 0}]
  }
  switch $row {
    0 { set y [expr {$core_y1 - $weight_height}]; set halos [list $west_halo 0 $east_halo 0] }
    1 { set y [expr {$core_y1 - 2 * $weight_height - $stack_gap}]; set halos [list $west_halo $halo $east_halo $stack_gap] }
    2 { set y [expr {$core_y0 + $weight_height + $stack_gap}]; set halos [list $west_halo $stack_gap $east_halo $halo] }
    3 { set y $core_y0; set halos [list $west_halo 0 $east_halo 0] }
  }
  place_column_macro $inst $x $y $orient $halos
}

# taps before the halos go on, since row cutting reads an instance halo in the wrong frame
tapcell -tapcell_master $taps(master) -endcap_master $taps(master) -distance $taps(distance) \
  -halo_width_x $halo -halo_width_y $halo
foreach {inst halos} $macro_halos {
  set_halo $inst {*}$halos
}

# soft blockages where the channels open onto the middle row of cells
# The placer would otherwise pack the channel ends, and routes into the channels crowd there.
set gap_y0 [expr {$core_y0 + $column_height / 2}]
set gap_y1 [expr {$core_y1 - $column_height / 2}]
set depth $floorplan(mouth_depth)
set channels {}
for {set pair 0} {$pair < [llength $rings]} {incr pair} {
  set x [expr {$store_x0 + $pair * (2 * $template_width + $store_channel) + $template_width}]
  lappend channels [list $x [expr {$x + $store_channel}]]
}
for {set channel 0} {$channel < 2} {incr channel} {
  set x [expr {$lane_x0 + $channel * (2 * $weight_width + $lane_channel) + $weight_width}]
  lappend channels [list $x [expr {$x + $lane_channel}]]
}
foreach span $channels {
  lassign $span x0 x1
  foreach {y0 y1} [list [expr {$gap_y0 - $depth}] $gap_y0 $gap_y1 [expr {$gap_y1 + $depth}]] {
    set blockage [odb::dbBlockage_create $block \
      [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
  }
}

# pins of the released layout, when the product has them, so that a new netlist keeps every pin
if {[info exists pins(placed)]} {
  source $pins(placed)
} else {
  # pins by port name
  set die_width [expr {$core_x1 + $margin}]
  set_io_pin_constraint -pin_names [ports_matching $pins(west)] -region left:*
  set_io_pin_constraint -pin_names [ports_matching $pins(east)] -region right:*
  set_io_pin_constraint -pin_names [ports_matching $pins(south)] -region bottom:*
  set clock_x [expr {$die_width / 2}]
  set north_ports [ports_matching $pins(north)]
  set offset [expr {-0.5 * ([llength $north_ports] - 1) * $pins(clock_spacing)}]
  foreach port $north_ports {
    place_pin -pin_name $port -layer $pins(clock_layer) \
      -location [list [expr {$clock_x + $offset}] [expr {$core_y1 + $margin}]] -force_to_die_boundary
    set offset [expr {$offset + $pins(clock_spacing)}]
  }
  place_pins -hor_layers $pins(hor_layers) -ver_layers $pins(ver_layers)
}

# scan flops in place of the plain ones
source scripts/scan_insert.tcl

report_design_area
save_stage 1_floorplan
