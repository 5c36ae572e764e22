source flow/common.tcl

# one corner and one mode a session
# A model written with several corners loaded takes the slow corner's clock-to-output for all of
# them, and the port budget helper measures every scene that the session holds.
set view_corner [setting VIEW_CORNER SS]
set view_mode [setting VIEW_MODE func]
set views_dir [setting VIEWS_DIR build/views]
set reports_dir $views_dir/reports
set spef $views_dir/illite_gpm_$view_corner.spef

set model_sdc $reports_dir/illite_gpm_model_${view_corner}.sdc
switch $view_mode {
  func { set mode_sdc $func_sdc }
  shift { set mode_sdc constraints/shift.sdc }
  model { set mode_sdc $model_sdc }
  default { error "unknown VIEW_MODE $view_mode" }
}

# port delays of a constraints file, one dict a line
# Every set_input_delay or set_output_delay line must be understood, because a budget skipped here
# would be missing from the delivered constraints.
proc budget_lines {file} {
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set clocks {}
  set found {}
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]} $line -> variable clock]} {
      dict set clocks $variable $clock
      continue
    }
    if {[string index $line 0] eq "#" || ![regexp {set_(input|output)_delay} $line]} continue
    if {![regexp {^set_(input|output)_delay\s+(?:\{\*\}\$(\w+)|-clock\s+(\w+))\s+(.*)$} $line -> kind variable clock rest]} {
      error "$file:$number: budget line not understood: $line"
    }
    if {$variable ne ""} {
      if {![dict exists $clocks $variable]} {
        error "$file:$number: \$$variable is not set from at_mean_arrival: $line"
      }
      set clock [dict get $clocks $variable]
    }
    set side ""
    set add 0
    set value ""
    while {[regexp {^(-max|-min|-add_delay|-?[0-9]+(?:\.[0-9]*)?)\s+(.*)$} $rest -> word rest]} {
      switch -- $word {
        -max - -min {
          if {$side ne ""} {
            error "$file:$number: both -max and -min: $line"
          }
          set side [string range $word 1 end]
        }
        -add_delay { set add 1 }
        default {
          if {$value ne ""} {
            error "$file:$number: two values: $line"
          }
          set value $word
        }
      }
    }
    if {$side eq "" || $value eq "" || ![regexp {^(\[get_ports (\{[^{}]*\}|\S+)\]|\$\w+)$} $rest]} {
      error "$file:$number: budget line not understood: $line"
    }
    lappend found [dict create number $number kind $kind side $side clock $clock add $add value $value ports $rest]
  }
  return $found
}

# parse only, so that the read-back can show the parser refusing a line
set parse_only [setting VIEW_PARSE_ONLY ""]
if {$parse_only ne ""} {
  foreach budget [budget_lines $parse_only] {
    puts "budget $budget"
  }
  exit
}

proc port_names {expression} {
  return [lmap port [uplevel #0 [list subst $expression]] { get_full_name $port }]
}

proc group_label {expression} {
  regsub {^\[get_ports \{?(.*?)\}?\]$} $expression {\1} label
  return $label
}

proc all_port_names {} {
  return [lsort -dictionary [lmap port [concat [all_inputs -no_clocks] [all_outputs]] { get_full_name $port }]]
}

# worst slack of the paths from an input or to an output, "none" where nothing is timed
# With a clock, only paths launched (input) or captured (output) by it count.
proc port_slack {port side scene {clock ""}} {
  set object [get_ports $port]
  set input [expr {[get_property $object direction] eq "input"}]
  if {$clock eq ""} {
    set range [list [expr {$input ? "-from" : "-to"}] $object]
  } elseif {$input} {
    set range [list -from [get_clocks $clock] -through [get_nets -of_objects $object]]
  } else {
    set range [list -through $object -to [get_clocks $clock]]
  }
  set worst none
  foreach path_end [find_timing_paths {*}$range -path_delay $side -group_path_count 1 -scenes $scene] {
    set slack [get_property $path_end slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# per budget line and port: {kind side clock port} -> slack
proc budget_slacks {budgets scene} {
  set slacks {}
  foreach budget $budgets {
    dict with budget {
      foreach port [port_names $ports] {
        dict set slacks [list $kind $side $clock $port] [port_slack $port $side $scene $clock]
      }
    }
  }
  return $slacks
}

# the mode's constraints with each port delay counted from the ideal clock edge
# A port delay that lands between two thousandths of a ps is rounded toward less slack.
proc resolved_text {source_file arrivals credits corner mode} {
  set budgets {}
  foreach budget [budget_lines $source_file] {
    dict set budgets [dict get $budget number] $budget
  }
  set handle [open $source_file]
  set lines [split [string trimright [read $handle]] \n]
  close $handle
  set text [list \
    "# $mode mode at $corner, resolved from [file tail $source_file] for the routed block" \
    "# Every port delay counts from the ideal clock edge. It holds the clock arrival at the register" \
    "# nearest the mean arrival at this corner (late for input -max and output -min, early for the" \
    "# others) and the clock reconvergence credit of that port's own worst path, both in ps."]
  set number 0
  foreach line $lines {
    incr number
    if {[regexp {^set \w+ \[at_mean_arrival \w+\]} $line]} continue
    if {[regexp {^source\s} $line]} {
      lappend text "set_propagated_clock \[all_clocks\]"
      continue
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival} $line]} {
      error "$source_file: unresolved line: $line"
    }
    if {![dict exists $budgets $number]} {
      lappend text $line
      continue
    }
    dict with budgets $number {
      lassign [dict get $arrivals $clock] late early
      set delays {}
      foreach port [lsort -dictionary [port_names $ports]] {
        set credit [dict get $credits [list $kind $side $clock $port]]
        switch $kind,$side {
          input,max { set delay [expr {$value + $late - $credit}] }
          input,min { set delay [expr {$value + $early + $credit}] }
          output,max { set delay [expr {$value - $early - $credit}] }
          output,min { set delay [expr {$value - $late + $credit}] }
        }
        set rounded [expr {$side eq "max" ? ceil($delay * 1000.0) : floor($delay * 1000.0)}]
        dict lappend delays [format %.3f [expr {$rounded / 1000.0}]] $port
      }
      set option [expr {$add ? " -add_delay" : ""}]
      dict for {delay names} $delays {
        set target [expr {[dict size $delays] == 1 ? $ports : "\[get_ports {[join $names]}\]"}]
        lappend text "set_${kind}_delay -clock $clock -$side $delay$option $target"
      }
    }
  }
  return [join $text \n]\n
}

proc write_text {file text} {
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
}

proc new_scene {name sdc} {
  set_mode $name
  define_scene $name -mode $name -liberty $::libraries -spef extracted
  set ::func_sdc $sdc
  setup_timing
}

# Liberty tables scaled by a factor where the model has no derate of its own
proc scale_values {line factor} {
  set text ""
  set last 0
  foreach range [regexp -all -inline -indices -- {-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?} $line] {
    lassign $range first end
    append text [string range $line $last [expr {$first - 1}]]
    append text [format %.3f [expr {[string range $line $first $end] * $factor}]]
    set last [expr {$end + 1}]
  }
  return $text[string range $line $last end]
}

# The model writer derates its check arcs (setup, hold, period, pulse width) like the block's timing,
# but writes clock-to-output and clock tree arcs without any derate. Those get the late factor, or the
# early one in the groups with an sdf_cond, which hold the early times. A timing type not named here
# stops the step, because its derate has not been checked.
proc derate_model {source target late early} {
  set handle [open $source]
  set lines [split [read $handle] \n]
  close $handle
  set text {}
  set group {}
  set depth 0
  set counts {}
  foreach line $lines {
    if {$group eq "" && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
      set group [list $line]
      set depth 1
      continue
    }
    if {$group eq ""} {
      lappend text $line
      if {[regexp {^library\s*\(} $line]} {
        lappend text [format "  /* Clock-to-output and clock tree arcs scaled by %.2f for late times and %.2f for early times (sdf_cond groups, min_clock_tree_path), as the block derates them. */" $late $early]
      }
      continue
    }
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth > 0} continue

    set body [join $group \n]
    if {![regexp {timing_type\s*:\s*(\w+)} $body -> type]} {
      error "$source: timing group without a timing_type"
    }
    set early_group [regexp {sdf_cond\s*:} $body]
    switch $type {
      setup_rising - hold_rising - minimum_period - min_pulse_width { set factor 1.0 }
      rising_edge { set factor [expr {$early_group ? $early : $late}] }
      max_clock_tree_path { set factor $late }
      min_clock_tree_path { set factor $early }
      default { error "$source: the derate of $type arcs is unknown" }
    }
    if {$factor != 1.0} {
      set table 0
      set values 0
      set scaled {}
      foreach entry $group {
        if {[regexp {^\s*cell_(rise|fall)\s*\(} $entry]} {
          set table 1
        }
        if {$table && [regexp {^\s*values\s*\(} $entry]} {
          set values 1
        }
        if {$values} {
          set entry [scale_values $entry $factor]
          if {[regexp {\)\s*;\s*$} $entry]} {
            set values 0
            set table 0
          }
        }
        lappend scaled $entry
      }
      set group $scaled
      dict incr counts "$type[expr {$early_group ? { early} : {}}]"
    }
    lappend text {*}$group
    set group {}
  }
  if {$group ne ""} {
    error "$source: the file ends inside a timing group"
  }
  write_text $target [join $text \n]
  return $counts
}

file mkdir $reports_dir
set budgets [budget_lines $mode_sdc]
set libraries [concat [library_files liberty $view_corner] $macro_libs]

read_timing_libraries [list $view_corner]
read_db $pnr_dir/final.odb
set ::clock_tree_built 1

# parasitics, extracted once a corner and read back by the timer
if {$view_mode eq "func"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}
read_spef -name extracted $spef

# the timing model, in a session of its own
# Pin properties such as a clock pin's arrival take the worst of every scene loaded, and the
# project's constraints give the clock ports a driving cell that the model leaves out.
if {$view_mode eq "model"} {
  new_scene model $model_sdc
  set written $reports_dir/illite_gpm_${view_corner}_written.lib
  write_timing_model -scene model -library_name illite_gpm_$view_corner $written

  # flat timing of every port under the model constraints, for the arc comparison
  set budget_of {}
  foreach budget $budgets {
    dict with budget {
      foreach port [port_names $ports] {
        dict set budget_of [list $port $side $clock] $value
      }
    }
  }
  set handle [open $reports_dir/ports_$view_corner.txt w]
  puts $handle "# arc port direction side clock period budget slack arrival required clock_early clock_late (ps)"
  foreach port [all_port_names] {
    set object [get_ports $port]
    set direction [get_property $object direction]
    set input [expr {$direction eq "input"}]
    foreach side {max min} {
      set worst {}
      foreach path_end [find_timing_paths [expr {$input ? "-from" : "-to"}] $object -path_delay $side \
        -group_path_count 1 -scenes model] {
        set clock [get_property $path_end [expr {$input ? "endpoint_clock" : "startpoint_clock"}]]
        if {$clock eq "" || $clock eq "NULL"} {
          set clock -
        } else {
          set clock [get_full_name $clock]
        }
        if {!$input} {
          # The scaling of the clock-to-output arcs holds only for paths of standard cells.
          foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {![get_property $pin is_port] && [get_property [get_property $pin instance] is_macro]} {
              error "$port: its $side path leaves macro pin [get_full_name $pin], whose derate differs"
            }
          }
        }
        if {![dict exists $worst $clock] || [get_property $path_end slack] < [get_property [dict get $worst $clock] slack]} {
          dict set worst $clock $path_end
        }
      }
      dict for {clock path_end} $worst {
        set period -
        set budget none
        if {$clock ne "-"} {
          set period [get_property [get_clocks $clock] period]
          if {[dict exists $budget_of [list $port $side $clock]]} {
            set budget [dict get $budget_of [list $port $side $clock]]
          }
        }
        set early -
        set late -
        set clock_pin [get_property $path_end endpoint_clock_pin]
        if {$clock_pin ne "" && $clock_pin ne "NULL"} {
          set early [get_property $clock_pin arrival_min_rise]
          set late [get_property $clock_pin arrival_max_rise]
        }
        puts $handle [join [list arc $port $direction $side $clock $period $budget [get_property $path_end slack] \
          [get_property $path_end arrival] [get_property $path_end required] $early $late] \t]
      }
    }
  }

  # input-to-output paths, which the model would give as combinational arcs
  foreach side {max min} {
    foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -to [all_outputs] -path_delay $side \
      -group_path_count 10000 -endpoint_path_count 1 -scenes model] {
      puts $handle [join [list through [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]] $side [get_property $path_end arrival]] \t]
    }
  }

  # clock tree: earliest and latest arrival at the clock pins of registers and macros, from each edge
  foreach clock [lmap clock [all_clocks] { get_full_name $clock }] {
    set fall [expr {[get_property [get_clocks $clock] period] / 2.0}]
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      foreach edge {rise fall} {
        set offset [expr {$edge eq "fall" ? $fall : 0.0}]
        foreach side {min max} {
          set time [get_property $pin arrival_${side}_$edge]
          if {$time eq "" || abs($time) > 1e9} continue
          set time [expr {$time - $offset}]
          set key ${side}_$edge
          if {![dict exists $times $key] || ($side eq "min" ? $time < [dict get $times $key] : $time > [dict get $times $key])} {
            dict set times $key $time
          }
        }
      }
    }
    puts $handle [join [list tree $clock [dict get $times min_rise] [dict get $times min_fall] \
      [dict get $times max_rise] [dict get $times max_fall]] \t]
  }
  with_output_to_variable periods {report_clock_min_period}
  foreach {line clock period} [regexp -all -inline -line {^(\S+) period_min = (\S+)} $periods] {
    puts $handle [join [list period $clock $period] \t]
  }
  close $handle

  set counts [derate_model $written $views_dir/illite_gpm_$view_corner.lib \
    [expr {1.0 + $timing(derate)}] [expr {1.0 - $timing(derate)}]]
  puts "model $view_corner: scaled arcs [join [lmap {type count} $counts { string cat "$count $type" }] {, }]"
  puts "views: model $view_corner written to $views_dir"
  exit
}

# the block's own timing, with port budgets placed by the helper
new_scene $view_mode $mode_sdc
set groups {}
foreach budget $budgets {
  dict with budget {
    foreach port [port_names $ports] {
      dict lappend groups [list $port $side] [group_label $ports]
    }
  }
}
set handle [open $reports_dir/slack_${view_mode}_${view_corner}_own.txt w]
foreach port [all_port_names] {
  foreach side {max min} {
    set group "no budget"
    if {[dict exists $groups [list $port $side]]} {
      set group [join [lsort -unique [dict get $groups [list $port $side]]] " and "]
    }
    puts $handle [join [list $port $side [port_slack $port $side $view_mode] $group] \t]
  }
}
close $handle
set own_slacks [budget_slacks $budgets $view_mode]

set arrivals {}
foreach clock [lmap clock [all_clocks] { get_full_name $clock }] {
  set reference [at_mean_arrival $clock]
  if {[lsearch -exact $reference -reference_pin] < 0} {
    error "no reference register for $clock: $reference"
  }
  set pin [lindex $reference [expr {[lsearch -exact $reference -reference_pin] + 1}]]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  dict set arrivals $clock [list $late $early]
  puts [format "%s: %s reference %s, arrival %.3f late, %.3f early" $view_mode $clock [get_full_name $pin] $late $early]
}

# port delays from the ideal edge, then each port's credit that a number can't earn
set credits [dict map {key slack} $own_slacks { expr {0.0} }]
set plain_sdc $reports_dir/illite_gpm_${view_mode}_${view_corner}_plain.sdc
write_text $plain_sdc [resolved_text $mode_sdc $arrivals $credits $view_corner $view_mode]
new_scene plain $plain_sdc
set plain_slacks [budget_slacks $budgets plain]

# A port that no path times takes the least credit of its line, so that it shares a delay with others.
foreach budget $budgets {
  dict with budget {
    set timed {}
    set untimed {}
    foreach port [port_names $ports] {
      set key [list $kind $side $clock $port]
      set own [dict get $own_slacks $key]
      set plain [dict get $plain_slacks $key]
      if {$own ne "none" && $plain ne "none"} {
        dict set credits $key [expr {$own - $plain}]
        lappend timed [dict get $credits $key]
      } else {
        lappend untimed $key
      }
    }
    set least [expr {[llength $timed] ? [tcl::mathfunc::min {*}$timed] : 0.0}]
    foreach key $untimed {
      dict set credits $key $least
    }
  }
}
set handle [open $reports_dir/credits_${view_mode}_${view_corner}.txt w]
puts $handle "# kind side clock port own_slack plain_slack credit (ps)"
dict for {key credit} $credits {
  puts $handle [join [concat $key [list [dict get $own_slacks $key] [dict get $plain_slacks $key] $credit]] \t]
}
close $handle
set resolved_sdc $views_dir/illite_gpm_${view_mode}_${view_corner}.sdc
write_text $resolved_sdc [resolved_text $mode_sdc $arrivals $credits $view_corner $view_mode]
file delete $plain_sdc
puts "$view_mode: $resolved_sdc written"

# model constraints without the driving cells, which the model would count into every arc
if {$view_mode eq "func"} {
  set handle [open $resolved_sdc]
  set text [read $handle]
  close $handle
  write_text $model_sdc [join [lsearch -all -inline -not -glob [split $text \n] "set_driving_cell*"] \n]
}

# abstract, netlist and layout once, with the slow corner
if {$view_mode eq "func" && $view_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/illite_gpm.lef
  write_verilog $views_dir/illite_gpm.v
  file copy -force $pnr_dir/final.gds $views_dir/illite_gpm.gds
  write_text $reports_dir/database.txt "instances [llength [[ord::get_db_block] getInsts]]\n"
}
puts "views: $view_mode $view_corner written to $views_dir"
