set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# macro boxes with their halos
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    # halos are held in the master's frame, so a mirrored macro has its sides swapped
    set left [expr {double([$halo xMin]) / $dbu}]
    set bottom [expr {double([$halo yMin]) / $dbu}]
    set right [expr {double([$halo xMax]) / $dbu}]
    set top [expr {double([$halo yMax]) / $dbu}]
    if {[$inst getOrient] in {MY R180}} {
      lassign [list $right $left] left right
    }
    if {[$inst getOrient] in {MX R180}} {
      lassign [list $top $bottom] bottom top
    }
    set x0 [expr {$x0 - $left}]
    set y0 [expr {$y0 - $bottom}]
    set x1 [expr {$x1 + $right}]
    set y1 [expr {$y1 + $top}]
  }
  lappend macro_boxes [list $x0 $y0 $x1 $y1 [[$inst getMaster] getName]]
}

# x spans that macros cover, merged where macros abut
set spans {}
foreach box [lsort -real -index 0 $macro_boxes] {
  lassign $box x0 y0 x1 y1 master
  if {[llength $spans] > 0} {
    lassign [lindex $spans end] span_x0 span_x1 masters
    if {$x0 <= $span_x1 + 0.01} {
      lset spans end [list $span_x0 [expr {max($span_x1, $x1)}] [lsort -unique [concat $masters $master]]]
      continue
    }
  }
  lappend spans [list $x0 $x1 [list $master]]
}

# regions: the full-height strips between the spans, and the middle row above each span
# A strip is named by its neighbours: the west edge gives the ingress strip, the east edge the
# east strip, and a channel takes the kind of the macros on its sides.
set regions {}
set west $core_x0
set west_masters {}
set store_index 0
set lane_index 0
foreach span [concat $spans [list [list $core_x1 $core_x1 {}]]] {
  lassign $span x0 x1 masters
  if {$x0 - $west > 1.0} {
    if {$west == $core_x0} {
      set name ingress
    } elseif {$x0 == $core_x1} {
      set name east
    } elseif {$floorplan(template_master) in $west_masters && $floorplan(template_master) in $masters} {
      set name store$store_index
      incr store_index
    } else {
      set name lane$lane_index
      incr lane_index
    }
    lappend regions [list $name $west $core_y0 $x0 $core_y1]
  }
  set west $x1
  set west_masters $masters
}
set middle_index 0
foreach span $spans {
  lassign $span x0 x1
  set row_y0 $core_y0
  set row_y1 $core_y1
  foreach box $macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$bx1 <= $x0 || $bx0 >= $x1} continue
    set middle [expr {($core_y0 + $core_y1) / 2}]
    if {$by1 <= $middle} {
      set row_y0 [expr {max($row_y0, $by1)}]
    } elseif {$by0 >= $middle} {
      set row_y1 [expr {min($row_y1, $by0)}]
    }
  }
  if {$row_y1 - $row_y0 > 1.0} {
    lappend regions [list middle$middle_index $x0 $row_y0 $x1 $row_y1]
    incr middle_index
  }
}

# cluster sites: lines along the long side of a region
# A logic cell a across and b along from a cluster is in reach when a^2 + b^2 <= r^2, where r is the
# reach less the cluster's own spread. Each region takes the number of lines that needs the fewest
# clusters, and steps along each line of no more than the pitch.
set reach [expr {$spares(reach) - $spares(cluster_margin)}]
set sites {}
foreach region $regions {
  lassign $region name x0 y0 x1 y1
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set vertical [expr {$height >= $width}]
  set length [expr {$vertical ? $height : $width}]
  set across [expr {$vertical ? $width : $height}]
  set best {}
  for {set lines 1} {$lines <= 8} {incr lines} {
    set half_gap [expr {$across / (2.0 * $lines)}]
    if {$half_gap >= $reach} continue
    set step [expr {min($spares(pitch), 2.0 * sqrt($reach ** 2 - $half_gap ** 2))}]
    set along [expr {int(ceil($length / $step - 1e-9))}]
    if {$best eq "" || $lines * $along < [lindex $best 0] * [lindex $best 1]} {
      set best [list $lines $along]
    }
  }
  if {$best eq ""} {
    error "region $name ([format %.2f $across] um across) needs more than 8 lines of spares"
  }
  lassign $best lines along
  set index 0
  for {set line 0} {$line < $lines} {incr line} {
    set offset [expr {($line + 0.5) * $across / $lines}]
    for {set step 0} {$step < $along} {incr step} {
      set position [expr {($step + 0.5) * $length / $along}]
      if {$vertical} {
        lappend sites [list $name $index [expr {$x0 + $offset}] [expr {$y0 + $position}]]
      } else {
        lappend sites [list $name $index [expr {$x0 + $position}] [expr {$y0 + $offset}]]
      }
      incr index
    }
  }
  puts [format "spares: region %s %.2f x %.2f um at (%.2f, %.2f), %d x %d clusters" \
    $name $width $height $x0 $y0 $lines $along]
}

# registers of the fabric clock, traced from its port through buffers, inverters and clock gates
set fabric_registers {}
set port [$block findBTerm $scan(fabric_clock)]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "no net on the port $scan(fabric_clock)"
}
set clock_nets [list [$port getNet]]
set seen_nets {}
while {[llength $clock_nets] > 0} {
  set clock_nets [lassign $clock_nets net]
  if {$net eq "NULL" || [dict exists $seen_nets [$net getName]]} continue
  dict set seen_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set gated_clock [$inst findITerm GCLK]
      if {$gated_clock ne "NULL"} {
        lappend clock_nets [$gated_clock getNet]
      } else {
        lappend fabric_registers $inst
      }
      continue
    }
    set inputs 0
    set outputs {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "INPUT"} {
        incr inputs
      } elseif {[$mterm getIoType] eq "OUTPUT"} {
        lappend outputs [$mterm getName]
      }
    }
    if {$inputs != 1 || [llength $outputs] != 1} {
      error "[$inst getName] [[$iterm getMTerm] getName] on the $scan(fabric_clock) network is neither\
        a buffer, a clock gate nor a register"
    }
    lappend clock_nets [[$inst findITerm [lindex $outputs 0]] getNet]
  }
}
if {[llength $fabric_registers] == 0} {
  error "no registers behind $scan(fabric_clock)"
}

# fabric spare flops within reach of every fabric register
# The east strip's clusters hold one already. Of the other clusters, the one that reaches the most
# registers still without a fabric flop takes the next, and the first in site order wins a tie.
set fabric_points {}
foreach inst $fabric_registers {
  set box [$inst getBBox]
  lappend fabric_points [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
}
set uncovered {}
for {set register 0} {$register < [llength $fabric_points]} {incr register} {
  dict set uncovered $register 1
}
set site_domains {}
set site_reach {}
foreach site $sites {
  lassign $site region index x y
  set domains $spares(flop_domains)
  if {$region eq "east"} {
    set domains $spares(east_flop_domains)
  }
  set reached {}
  set register 0
  foreach point $fabric_points {
    lassign $point px py
    if {hypot($px - $x, $py - $y) <= $reach} {
      lappend reached $register
    }
    incr register
  }
  if {"fabric" in $domains} {
    foreach register $reached {
      dict unset uncovered $register
    }
  }
  lappend site_domains $domains
  lappend site_reach $reached
}
while {[dict size $uncovered] > 0} {
  set best -1
  set best_count 0
  for {set site_index 0} {$site_index < [llength $sites]} {incr site_index} {
    if {"fabric" in [lindex $site_domains $site_index]} continue
    set count 0
    foreach register [lindex $site_reach $site_index] {
      incr count [dict exists $uncovered $register]
    }
    if {$count > $best_count} {
      set best $site_index
      set best_count $count
    }
  }
  if {$best < 0} {
    set register [lindex [dict keys $uncovered] 0]
    error "fabric register [[lindex $fabric_registers $register] getName] is beyond the reach of every cluster"
  }
  lset site_domains $best [concat [lindex $site_domains $best] fabric]
  foreach register [lindex $site_reach $best] {
    dict unset uncovered $register
  }
}

# clusters: gates and flops on two rows about the site, all inputs on the cluster's tie cell
proc spare_cell {master_name name x y} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare master $master_name is not in the library"
  }
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

set spare_count 0
set fabric_count {}
set site_index 0
foreach site $sites {
  lassign $site region index x y
  set prefix [format "spare_%s_%02d" $region $index]
  set cells {}
  foreach {master_name kind count} $spares(gates) {
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend cells [list $master_name ${prefix}_${kind}_$copy 1]
    }
  }
  set domains [lindex $site_domains $site_index]
  if {"fabric" in $domains} {
    dict incr fabric_count $region
  }
  incr site_index
  foreach domain $domains {
    lappend cells [list $spares(flop) ${prefix}_flop_$domain 0]
  }
  lappend cells [list $spares(tie) ${prefix}_tie 1]

  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
  set row_x [list [expr {$x - 2.0}] [expr {$x - 2.0}]]
  set cell_index 0
  foreach cell $cells {
    lassign $cell master_name name dont_touch
    set row [expr {$cell_index % 2}]
    set inst [spare_cell $master_name $name [lindex $row_x $row] [expr {$y + ($row - 1) * $row_height}]]
    lset row_x $row [expr {[lindex $row_x $row] + double([[$inst getMaster] getWidth]) / $dbu}]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal] || ([$iterm isOutputSignal] && $master_name eq $spares(tie))} {
        $iterm connect $tie_net
      }
    }
    if {$dont_touch} {
      $inst setDoNotTouch 1
    }
    incr cell_index
    incr spare_count
  }
  $tie_net setDoNotTouch 1
}
puts "spares: [llength $sites] clusters, $spare_count cells"
puts "spares: [llength $fabric_registers] $scan(fabric_clock) registers, fabric flops by region: $fabric_count"

# revision tie pairs beside the read multiplexer gate that each bit feeds
set pair_count 0
foreach low [$block getInsts] {
  set low_name [$low getName]
  if {![string match *u_revision*u_tie_low $low_name]} continue
  set pair_name [string range $low_name 0 end-[string length u_tie_low]]
  set high [$block findInst ${pair_name}u_tie_high]
  if {$high eq "NULL"} {
    error "revision tie $low_name has no partner"
  }

  set load ""
  foreach tie [list $low $high] {
    foreach iterm [$tie getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      $net setDoNotTouch 1
      foreach net_iterm [$net getITerms] {
        if {[$net_iterm isInputSignal]} {
          set load [$net_iterm getInst]
        }
      }
    }
  }
  if {$load eq ""} {
    error "revision bit $pair_name drives nothing"
  }

  lassign [$load getLocation] x y
  foreach tie [list $low $high] {
    $tie setPlacementStatus PLACED
    $tie setLocation $x $y
    $tie setDoNotTouch 1
    set x [expr {$x + [[$tie getMaster] getWidth]}]
  }
  incr pair_count
}
puts "spares: $pair_count revision tie pairs placed"

global_connect
