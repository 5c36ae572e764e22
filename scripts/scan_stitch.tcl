set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock port behind a clock pin, through clock gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input "NULL"
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} break
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

proc port_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$bterm getName]_net"]
    $bterm connect $net
  }
  return $net
}

# west half upward, east half downward, so a chain starts and ends at the south edge
proc chain_order {flops} {
  set by_x [lsort -real -index 1 [lsort -index 0 $flops]]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -real -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
  return [concat $west $east]
}

# no chain may end on the first stage of a synchronizer
proc keep_synchronizer_inside {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set position $last} {$position >= 0} {incr position -1} {
    if {![string match $::scan(sync_first_stage) [lindex $chain $position 0]]} break
  }
  if {$position < 0} {
    error "chain holds only synchronizer first stages"
  }
  set tail [lindex $chain $position]
  return [linsert [lreplace $chain $position $position] end $tail]
}

# scan flops by clock domain, with their placed centres
set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] eq "NULL"} continue
  set box [$inst getBBox]
  set entry [list [$inst getName] [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}] $inst]
  set source [clock_source [$inst findITerm CLK]]
  if {$source eq $scan(core_clock)} {
    lappend core_flops $entry
  } elseif {$source eq $scan(fabric_clock)} {
    lappend fabric_flops $entry
  } else {
    error "scan flop [$inst getName] is clocked from '$source', not from $scan(core_clock) or $scan(fabric_clock)"
  }
}

# core flops in vertical slices of equal count, one slice a chain
set core_chains [expr {$scan(chains) - 1}]
set core_flops [lsort -real -index 1 [lsort -index 0 $core_flops]]
set count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [keep_synchronizer_inside [chain_order [lrange $core_flops $first $last]]]
}
lappend chains [keep_synchronizer_inside [chain_order $fabric_flops]]

# old tie on the scan outputs
set tie_nets {}
foreach bterm [$block getBTerms] {
  if {[string match "$scan(out)\\\[*\\\]" [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend tie_nets [$bterm getNet]
    $bterm disconnect
  }
}
foreach net [lsort -unique $tie_nets] {
  if {[llength [$net getBTerms]] > 0} continue
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set loaded 1
    }
  }
  if {$loaded} continue
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

# stitch, move the scan ports under the chain ends and write the chain list
file mkdir [file dirname $scan(chain_file)]
set list_file [open $scan(chain_file) w]
puts $list_file "# chain INDEX clock CLOCK length N in PORT out PORT, then flop INDEX POSITION INSTANCE MASTER"
puts $list_file "# every stage takes its scan input from the QN output before it, so a chain inverts at each flop"
set die [$block getDieArea]
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
  set flops [lindex $chains $chain]
  set clock [expr {$chain == $scan(fabric_chain) ? $scan(fabric_clock) : $scan(core_clock)}]
  set in_port [$block findBTerm "$scan(in)\[$chain\]"]
  set out_port [$block findBTerm "$scan(out)\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "no scan ports for chain $chain"
  }
  puts $list_file "chain $chain clock $clock length [llength $flops] in [$in_port getName] out [$out_port getName]"

  set previous [port_net $in_port]
  set position 0
  foreach entry $flops {
    set inst [lindex $entry 3]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
    puts $list_file "flop $chain $position [lindex $entry 0] [[$inst getMaster] getName]"
    incr position
  }
  $out_port connect $previous

  # scan pins follow their chain's ends, unless the product's pins are frozen
  if {![info exists pins(placed)]} {
    set first_x [lindex $flops 0 1]
    set last_x [lindex $flops end 1]
    place_pin -pin_name [$in_port getName] -layer [lindex $pins(ver_layers) 0] \
      -location [list $first_x [expr {double([$die yMin]) / $dbu}]] -force_to_die_boundary
    place_pin -pin_name [$out_port getName] -layer [lindex $pins(ver_layers) 0] \
      -location [list $last_x [expr {double([$die yMin]) / $dbu}]] -force_to_die_boundary
  }
}
close $list_file

set lengths [lmap chain $chains { llength $chain }]
puts "scan chains stitched: lengths $lengths"
