source flow/common.tcl

# scratch session that routes only the touched nets of a metal-only change
# The router otherwise moves neighbours and clock trunks, and a fixed wire type does not stop it. So
# every other net is made special, and its shapes near the touched nets become special wires that the
# router must go around. Only the touched nets' wiring is taken from here into the patched layout.
set eco_dir [setting ECO_METAL_DIR build/eco_metal]
set hold_margin [setting ECO_METAL_HOLD_MARGIN 10.0]

set handle [open $eco_dir/touched_nets.txt]
set touched {}
foreach net_name [split [string trim [read $handle]] \n] {
  dict set touched $net_name 1
}
close $handle

# violations on touched nets stop the stage, and the others lie between held wires of the release layout
proc stop_on_violations {report touched} {
  set handle [open $report]
  set lines [split [read $handle] \n]
  close $handle

  # the report may write a bus bit with or without its escapes
  set names {}
  foreach net_name [dict keys $touched] {
    dict set names [string map {\\ ""} $net_name] 1
  }
  set marks {}
  foreach line $lines {
    if {[string match "violation type:*" $line]} {
      lappend marks 0
    } elseif {[llength $marks] && [regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.*)$} $source -> net_name] && [dict exists $names [string map {\\ ""} $net_name]]} {
          lset marks end 1
        }
      }
    }
  }
  set own [llength [lsearch -all -exact $marks 1]]
  set held [expr {[llength $marks] - $own}]
  puts "eco_metal_route: $own router violations on touched nets, $held between held wires"
  if {$own > 0} {
    error "eco_metal_route: $own router violations on touched nets"
  }
}

# a given report is only judged, so that the stop can be shown failing without a routing run
set check_report [setting ECO_METAL_CHECK_REPORT ""]
if {$check_report ne ""} {
  stop_on_violations $check_report $touched
  exit
}

read_physical_libraries
read_def $eco_dir/patched.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round($hold_margin * $dbu)}]

# windows: each touched net's pins, widened by the margin
# A held net keeps all its shapes, because a via cut off from its wire breaks the minimum area rule.
set windows {}
dict for {net_name -} $touched {
  set net [$block findNet $net_name]
  set x0 2147483647
  set y0 2147483647
  set x1 -2147483647
  set y1 -2147483647
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  lappend windows [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

proc in_window {x0 y0 x1 y1} {
  foreach window $::windows {
    lassign $window wx0 wy0 wx1 wy1
    if {$x1 >= $wx0 && $x0 <= $wx1 && $y1 >= $wy0 && $y0 <= $wy1} {
      return 1
    }
  }
  return 0
}

# via origins, from each via's boxes about its own origin
proc via_offset {via} {
  if {![info exists ::via_offsets($via)]} {
    set x0 2147483647
    set y0 2147483647
    foreach box [$via getBoxes] {
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
    }
    set ::via_offsets($via) [list $x0 $y0]
  }
  return $::via_offsets($via)
}

# held nets
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held_nets 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set box [$wire getBBox]
    if {$box ne "NULL" && [in_window [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      set swire [odb::dbSWire_create $net ROUTED]
      $shapes begin $wire
      while {[$shapes next $shape]} {
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          lassign [via_offset $via] dx dy
          odb::dbSBox_create $swire $via [expr {$x0 - $dx}] [expr {$y0 - $dy}] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] $x0 $y0 [$shape xMax] [$shape yMax] NONE
        }
        incr held_shapes
      }
      incr held_nets
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}
puts "eco_metal_route: $held_shapes shapes of $held_nets nets held around [dict size $touched] touched nets"

set_routing_layers -signal $route(signal_bottom)-$route(signal_top)
set_routing_layers -clock $route(clock_bottom)-$route(clock_top)
global_route -congestion_report_file $eco_dir/reports/congestion.rpt
detailed_route -output_drc $eco_dir/reports/drc.rpt -droute_end_iter $route(end_iteration) \
  -or_seed $route(seed) -no_timing -verbose 1

stop_on_violations $eco_dir/reports/drc.rpt $touched

write_def $eco_dir/scratch.def
