source flow/common.tcl

# one corner and one mode a session
# A model written with several corners loaded takes the slow corner's clock-to-output for all of
# them, and the port budget helper measures every scene that the session holds.
set view_corner [setting VIEW_CORNER SS]
set view_mode [setting VIEW_MODE func]
set views_dir [setting VIEWS_DIR build/views]
set reports_dir $views_dir/reports

# The layout keeps the design's name, and every view carries the product's cell name.
set cell [setting CELL $design]
set spef $views_dir/${cell}_$view_corner.spef

# A further speed grade is a functional mode named by its core period (func_667). Its session writes only
# that grade's constraints, on the parasitics of the functional session.
set model_sdc $reports_dir/${cell}_model_${view_corner}.sdc
switch -regexp -matchvar grade -- $view_mode {
  {^func$} { set mode_sdc $func_sdc }
  {^func_([0-9]+)$} {
    set mode_sdc $func_sdc
    set ::env(CORE_PERIOD_PS) [lindex $grade 1]
  }
  {^shift$} { set mode_sdc constraints/shift.sdc }
  {^model$} { set mode_sdc $model_sdc }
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
  set header [llength $text]
  set number 0
  set skipped 0
  set values {}
  set resolved {}
  foreach line $lines {
    incr number

    # A variable set from the environment (the core period) is written as its number wherever it is
    # read, and a test of the environment is left out, so that the delivered file stands alone.
    if {$skipped > 0} {
      incr skipped [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      continue
    }
    if {[regexp {^if\s.*::env\(} $line]} {
      set skipped [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      while {[llength $text] > $header && [string match "#*" [lindex $text end]]} {
        set text [lrange $text 0 end-1]
      }
      continue
    }
    if {[regexp {^set (\w+) \$::env\((\w+)\)\s*$} $line -> variable name]} {
      if {![info exists ::env($name)]} {
        error "$source_file: $name is not set in the environment"
      }
      dict set values $variable $::env($name)
      lappend resolved "$name $::env($name)"
      continue
    }
    dict for {variable value} $values {
      regsub -all "\\\$$variable\\M" $line $value line
    }
    if {[string first ::env( $line] >= 0} {
      error "$source_file: unresolved line: $line"
    }

    if {[regexp {^set \w+ \[at_mean_arrival \w+\]} $line]} continue
    if {[regexp {^source\s} $line]} {
      lappend text "set_propagated_clock \[all_clocks\]"
      continue
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival} $line]} {
      error "$source_file: unresolved line: $line"
    }
    if {![dict exists $budgets $number]} {
      if {$line ne "" || [lindex $text end] ne ""} {
        lappend text $line
      }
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
  if {[llength $resolved]} {
    set text [linsert $text $header "# Taken from the environment when resolved: [join $resolved {, }]."]
  }
  return [join $text \n]\n
}

proc write_text {file text} {
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
}

# rename the design in the lines that name it, then copy the rest of the file unchanged
# Each pattern must match exactly one line, and the lines must come in the order given.
proc rename_design {file patterns} {
  if {$::cell eq $::design} return
  set source [open $file]
  set target [open $file.renamed w]
  fconfigure $source -translation binary
  fconfigure $target -translation binary
  set pending $patterns
  while {[llength $pending] && [gets $source line] >= 0} {
    if {[regsub [lindex $pending 0] $line "\\1$::cell\\2" line]} {
      set pending [lrange $pending 1 end]
    }
    puts $target $line
  }
  fcopy $source $target
  close $source
  close $target
  if {[llength $pending]} {
    file delete $file.renamed
    error "$file: no line matching [lindex $pending 0]"
  }
  file rename -force $file.renamed $file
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

# Every compared arc is read at each index of its tables and set against the flat timing there.
# The writer understates how much a setup constraint grows with input slew, most where a port drives
# a long wire and a rebuffer, and the shortfall is not linear in the slew. An arc that reads more
# optimistic than this floor at any index is raised to the flat timing at every index where it falls
# short. The tables carry two decimals, so smaller shortfalls are rounding.
set correction_floor 0.02

# An arc that reads more pessimistic than this at an index is lowered to the flat timing there. The
# derated clock-to-output arcs of the longest read data paths came out up to 1.1 ps pessimistic on
# layout run 69, over the read-back's limit of 1 ps, and a pessimistic arc costs the integrator slack.
# Pulse width arcs are left as written, without the clock reconvergence credit.
set lowering_floor 0.5

# Per timing type (rising_edge_early for the groups with an sdf_cond): the table sets that each hold
# one compared value, their pick, and the sign of a pessimistic change. Clock tree and pulse width
# tables are compared one by one, the others as the worse of the rise and fall tables.
array set compared_types {
  setup_rising {{{rise_constraint fall_constraint}} max 1}
  hold_rising {{{rise_constraint fall_constraint}} max 1}
  rising_edge {{{cell_rise cell_fall}} max 1}
  rising_edge_early {{{cell_rise cell_fall}} min -1}
  max_clock_tree_path {{cell_rise cell_fall} max 1}
  min_clock_tree_path {{cell_rise cell_fall} min -1}
  minimum_period {{{rise_constraint fall_constraint}} max 1}
  min_pulse_width {{rise_constraint fall_constraint} max 1}
}

# template name -> axis number -> variable and index
proc read_templates {lines} {
  set templates {}
  set name ""
  foreach line $lines {
    if {[regexp {^\s*lu_table_template\s*\(\s*"?(\w+)"?\s*\)} $line -> name]} continue
    if {$name eq ""} continue
    if {[regexp {variable_(\d)\s*:\s*(\w+)} $line -> number variable]} {
      dict set templates $name $number variable $variable
    }
    if {[regexp {index_(\d)\s*\(\s*"([^"]*)"} $line -> number index]} {
      dict set templates $name $number index [lmap value [split $index ,] { string trim $value }]
    }
    if {[regexp {^\s*\}} $line]} {
      set name ""
    }
  }
  return $templates
}

# {variable index} of each axis of a table, from its template unless the table gives its own index
proc table_axes {templates template body} {
  set axes {}
  foreach number {1 2 3} {
    if {![dict exists $templates $template $number variable]} break
    set index {}
    if {[dict exists $templates $template $number index]} {
      set index [dict get $templates $template $number index]
    }
    if {[regexp "index_$number\\s*\\(\\s*\"(\[^\"\]*)\"" $body -> own]} {
      set index [lmap value [split $own ,] { string trim $value }]
    }
    if {$index eq ""} {
      error "table $template has no index $number"
    }
    lappend axes [list [dict get $templates $template $number variable] $index]
  }
  if {[llength $axes] > 2} {
    error "table $template has [llength $axes] axes"
  }
  return $axes
}

proc axis_weights {index value} {
  if {[llength $index] == 1} {
    return {0 1.0}
  }
  set position 0
  while {$position < [llength $index] - 2 && $value > [lindex $index $position+1]} {
    incr position
  }
  set low [lindex $index $position]
  set high [lindex $index $position+1]
  set share [expr {double($value - $low) / ($high - $low)}]
  return [list $position [expr {1.0 - $share}] [expr {$position + 1}] $share]
}

# linear lookup, extended beyond the ends of each axis
proc table_value {axes rows point} {
  if {![llength $axes]} {
    return [lindex $rows 0 0]
  }
  set row_weights {0 1.0}
  if {[llength $axes] == 2} {
    lassign [lindex $axes 0] variable index
    set row_weights [axis_weights $index [dict get $point $variable]]
  }
  lassign [lindex $axes end] variable index
  set column_weights [axis_weights $index [dict get $point $variable]]
  set value 0.0
  foreach {row row_weight} $row_weights {
    foreach {column column_weight} $column_weights {
      set value [expr {$value + $row_weight * $column_weight * [lindex $rows $row $column]}]
    }
  }
  return $value
}

# the tables of one timing group that a pick reads: name, axes, rows and the span of their contents
proc group_tables {templates body names} {
  set tables {}
  set pattern {(\w+)\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*)\}}
  foreach {match kind template content} [regexp -all -inline -indices $pattern $body] {
    set kind [string range $body {*}$kind]
    if {$kind ni $names} continue
    set text [string range $body {*}$content]
    if {![regexp -indices {values\s*\((.*?)\)\s*;} $text -> values]} {
      error "$kind table without values"
    }
    set rows {}
    foreach span [regexp -all -inline -indices {"[^"]*"} [string range $text {*}$values]] {
      lassign $span first last
      set row [string range $text [expr {[lindex $values 0] + $first + 1}] [expr {[lindex $values 0] + $last - 1}]]
      lappend rows [lmap value [split $row ,] { string trim $value }]
    }
    set axes [table_axes $templates [string range $body {*}$template] $text]
    lappend tables [dict create kind $kind axes $axes rows $rows content $content]
  }
  return $tables
}

proc arc_value {tables pick point} {
  return [tcl::mathfunc::$pick {*}[lmap table $tables { table_value [dict get $table axes] [dict get $table rows] $point }]]
}

# the model as a list of lines and timing groups, with the pin, its capacitance, the timing type and
# the related pin of each group
proc read_model {file} {
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set text {}
  set groups {}
  set group {}
  set depth 0
  set pin ""
  set capacitance 0.0
  foreach line $lines {
    if {$group eq "" && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
      set group [list $line]
      set depth 1
      continue
    }
    if {$group eq ""} {
      if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
        set capacitance 0.0
      }
      regexp {^\s*capacitance\s*:\s*([-+0-9.eE]+)\s*;} $line -> capacitance
      lappend text $line
      continue
    }
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth > 0} continue

    set body [join $group \n]
    set group {}
    set type ""
    set related ""
    regexp {timing_type\s*:\s*(\w+)} $body -> type
    regexp {related_pin\s*:\s*"?(\w+)"?} $body -> related
    if {$type eq "rising_edge" && [regexp {sdf_cond\s*:} $body]} {
      set type rising_edge_early
    }
    lappend groups [dict create position [llength $text] pin $pin capacitance $capacitance type $type related $related]
    lappend text $body
  }
  if {$group ne ""} {
    error "$file: the file ends inside a timing group"
  }
  return [dict create text $text groups $groups templates [read_templates $lines]]
}

# index values of the compared tables: {clock name} slews, {data port} slews, {load port} total
# loads and {capacitance port}
proc model_indices {model} {
  set indices {}
  foreach group [dict get $model groups] {
    set type [dict get $group type]
    if {![info exists ::compared_types($type)]} continue
    set pin [dict get $group pin]
    set clock [dict get $group related]
    if {$clock eq ""} {
      set clock $pin
    }
    set names [concat {*}[lindex $::compared_types($type) 0]]
    set body [lindex [dict get $model text] [dict get $group position]]
    foreach table [group_tables [dict get $model templates] $body $names] {
      foreach axis [dict get $table axes] {
        lassign $axis variable index
        switch $variable {
          related_pin_transition - input_net_transition { set key [list clock $clock] }
          constrained_pin_transition { set key [list data $pin] }
          total_output_net_capacitance {
            set key [list load $pin]
            dict set indices [list capacitance $pin] [dict get $group capacitance]
          }
          default { error "$pin $type: a table on $variable, which the comparison does not set" }
        }
        if {[dict exists $indices $key]} {
          lappend index {*}[dict get $indices $key]
        }
        dict set indices $key [lsort -real -unique $index]
      }
    }
  }
  return $indices
}

# a port's own indices, or 0 for a port that no compared table reads
proc indices_of {indices kind name} {
  set key [list $kind $name]
  return [expr {[dict exists $indices $key] ? [dict get $indices $key] : 0}]
}

proc at_position {values position} {
  return [lindex $values [expr {min($position, [llength $values] - 1)}]]
}

proc grid_key {axes point} {
  return [lmap axis $axes { expr {double([dict get $point [lindex $axis 0]])} }]
}

# the model with every arc that reads optimistic by more than the floor raised to the flat timing,
# and a record of each compared arc; samples map {pin type related tables} to {point value} pairs
# A corrected arc's tables are written again on the indices of its samples, which hold every index
# of its own tables, so that each entry is a point where the flat timing was taken. Entries that read
# optimistic are raised by their shortfall, and the others keep the written value.
proc correct_model {model samples timed target} {
  set text [dict get $model text]
  set templates [dict get $model templates]
  set records {}
  set dropped {}
  foreach group [dict get $model groups] {
    set type [dict get $group type]
    if {![info exists ::compared_types($type)]} continue
    lassign $::compared_types($type) sets pick sign
    set pin [dict get $group pin]
    set related [dict get $group related]
    set position [dict get $group position]

    # The model keeps checks that a false path between the clocks removes from the block's own timing
    # (write_timing_model leaves out exceptions with -to), so a setup or hold arc with no path there is
    # left out rather than delivered as a check that the block does not have.
    if {$type in {setup_rising hold_rising} && ![dict exists $timed [list $pin $type $related]]} {
      lset text $position "    /* $type arc to $related left out: the block's own timing has no such path */"
      lappend dropped "$pin $type $related"
      continue
    }
    set body [lindex $text $position]
    set points 0
    set short 0
    set largest -1e9
    set high 0
    set excess 0.0
    set raised 0
    set lowered 0
    set edits {}
    set sampled 0
    foreach names $sets {
      set key [list $pin $type $related $names]
      if {![dict exists $samples $key]} continue
      set sampled 1
      set tables [group_tables $templates $body $names]
      if {![llength $tables]} {
        error "$pin $type: none of the tables $names"
      }
      set axes [dict get [lindex $tables 0] axes]
      set shortfall {}
      foreach sample [dict get $samples $key] {
        lassign $sample point value
        set optimism [expr {$sign * ($value - [arc_value $tables $pick $point])}]
        set grid [grid_key $axes $point]
        if {![dict exists $shortfall $grid] || $optimism > [dict get $shortfall $grid]} {
          dict set shortfall $grid $optimism
        }
      }
      set worst [tcl::mathfunc::max {*}[dict values $shortfall]]
      set least [tcl::mathfunc::min {*}[dict values $shortfall]]
      incr points [dict size $shortfall]
      set largest [expr {max($largest, $worst)}]
      set excess [expr {max($excess, -$least)}]
      set raise [expr {$worst > $::correction_floor}]
      set lower [expr {-$least > $::lowering_floor && $type ne "min_pulse_width"}]
      if {!$raise && !$lower} continue

      # the sample indices of each axis, every combination of which must have been timed
      set grid_axes {}
      set number 0
      foreach axis $axes {
        lappend grid_axes [list [lindex $axis 0] [lsort -real -unique [lmap grid [dict keys $shortfall] { lindex $grid $number }]]]
        incr number
      }
      foreach table $tables {
        set table_variables [lmap axis [dict get $table axes] { lindex $axis 0 }]
        if {$table_variables ne [lmap axis $grid_axes { lindex $axis 0 }]} {
          error "$pin $type: [dict get $table kind] table on $table_variables, the others on [lmap axis $grid_axes { lindex $axis 0 }]"
        }
        switch [llength $grid_axes] {
          0 { set grid_rows [list [list {}]] }
          1 { set grid_rows [list [lmap column [lindex $grid_axes 0 1] { list $column }]] }
          2 { set grid_rows [lmap row [lindex $grid_axes 0 1] { lmap column [lindex $grid_axes 1 1] { list $row $column } }] }
        }
        set rows {}
        foreach grid_row $grid_rows {
          set row {}
          foreach grid $grid_row {
            if {![dict exists $shortfall $grid]} {
              error "$pin $type: no flat timing at [join $grid {, }]"
            }
            set point {}
            foreach axis $grid_axes value $grid {
              dict set point [lindex $axis 0] $value
            }
            set value [table_value [dict get $table axes] [dict get $table rows] $point]
            set change [dict get $shortfall $grid]
            if {($change > 0.0 && !$raise) || ($change <= 0.0 && $change >= -$::lowering_floor)} {
              set change 0.0
            }
            set value [expr {$value + $sign * $change}]
            set value [expr {$sign > 0 ? ceil($value * 1000.0 - 1e-6) : floor($value * 1000.0 + 1e-6)}]
            lappend row [format %.3f [expr {$value / 1000.0}]]
          }
          lappend rows \"[join $row ,]\"
        }
        set content \n
        foreach axis $grid_axes number {1 2} {
          append content "          index_$number\(\"[join [lindex $axis 1] ,]\"\);\n"
        }
        append content " values\([join $rows ",\\\n "]\);\n        "
        lappend edits [list [dict get $table content] $content]
      }
      foreach value [dict values $shortfall] {
        incr short [expr {$raise && $value > 0.0}]
        incr high [expr {$lower && $value < -$::lowering_floor}]
      }
      set raised [expr {$raised || $raise}]
      set lowered [expr {$lowered || $lower}]
    }
    if {!$sampled} continue
    foreach edit [lsort -integer -decreasing -index {0 0} $edits] {
      lassign $edit span content
      set body [string replace $body {*}$span $content]
    }
    if {$raised} {
      set note [format "/* raised to the flat timing at %d of %d points, at most %.3f ps */" $short $points $largest]
      regsub {(\n(\s*)timing_type\s*:[^\n]*)} $body "\\1\n\\2$note" body
    }
    if {$lowered} {
      set note [format "/* lowered to the flat timing at %d of %d points, at most %.3f ps */" $high $points $excess]
      regsub {(\n(\s*)timing_type\s*:)} $body "\n\\2$note\\1" body
    }
    if {$raised || $lowered} {
      lset text $position $body
    }
    lappend records [dict create pin $pin type $type related $related points $points short $short \
      largest $largest corrected $raised high $high excess $excess lowered $lowered]
  }
  if {[lsearch -exact [lmap record $records { dict get $record corrected }] 1] >= 0} {
    set library [lsearch -regexp $text {^library\s*\(}]
    set text [linsert $text [expr {$library + 1}] "  /* Arcs that read optimistic against the block's own timing at an index of their tables are raised to it there, as noted in each arc. */"]
  }
  if {[lsearch -exact [lmap record $records { dict get $record lowered }] 1] >= 0} {
    set library [lsearch -regexp $text {^library\s*\(}]
    set text [linsert $text [expr {$library + 1}] "  /* Arcs that read more than $::lowering_floor ps pessimistic against the block's own timing at an index of their tables are lowered to it there, as noted in each arc. */"]
  }
  write_text $target [join $text \n]
  foreach arc $dropped {
    puts "model: left out $arc, which the block's own timing does not time"
  }
  return $records
}

# the clock of a port's input budget from which a delay bound between clocks reaches the capture clock
proc launch_of {budget_of clock_max_delays port capture} {
  foreach key [dict keys $budget_of] {
    lassign $key name side launch
    if {$name eq $port && $side eq "max" && $launch ne $capture
        && [dict exists $clock_max_delays [list $launch $capture]]} {
      return $launch
    }
  }
  return ""
}

# worst pulse width that each clock and polarity needs at its port: the port's pulse width less the
# smallest slack, and the same without the clock reconvergence credit, which the model leaves out
proc pulse_needs {} {
  with_output_to_variable report {report_check_types -min_pulse_width -verbose -max_count 10000000 -digits 3}
  set pattern {^\s*[-\d.]+\s+([-\d.]+)\s+clock (\w+) \((?:rise|fall) edge\)$|^\s*([-\d.]+)\s+[-\d.]+\s+clock reconvergence pessimism$|required pulse width \((high|low)\)$|^\s*([-\d.]+)\s+slack\M}
  set needs {}
  set edges {}
  set credit 0.0
  foreach {- time clock value polarity slack} [regexp -all -inline -line $pattern $report] {
    if {$clock ne ""} {
      lappend edges $time $clock
    } elseif {$value ne ""} {
      set credit $value
    } elseif {$polarity ne ""} {
      set side $polarity
    } else {
      lassign $edges open clock close close_clock
      if {[llength $edges] != 4 || $clock ne $close_clock} {
        error "pulse width check not understood: $edges"
      }
      set need [expr {$close - $open - $slack}]
      foreach key [list [list $clock $side] [list $clock $side bare]] amount [list $need [expr {$need + $credit}]] {
        if {![dict exists $needs $key] || $amount > [dict get $needs $key]} {
          dict set needs $key $amount
        }
      }
      set edges {}
      set credit 0.0
    }
  }
  if {![dict size $needs]} {
    error "no pulse width check reported"
  }
  return $needs
}

# a number of the model constraints
proc sdc_number {text pattern} {
  if {![regexp -line $pattern $text -> value]} {
    error "the model constraints have no line matching $pattern"
  }
  return $value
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
  rename_design $spef [list "^(\\*DESIGN \")${design}(\")\$"]
}
read_spef -name extracted $spef

# the timing model, in a session of its own
# Pin properties such as a clock pin's arrival take the worst of every scene loaded, and the
# project's constraints give the clock ports a driving cell that the model leaves out.
if {$view_mode eq "model"} {
  new_scene model $model_sdc
  set written $reports_dir/${cell}_${view_corner}_written.lib
  write_timing_model -scene model -library_name ${cell}_$view_corner -cell_name $cell $written

  set derated $reports_dir/${cell}_${view_corner}_derated.lib
  set counts [derate_model $written $derated [expr {1.0 + $timing(derate)}] [expr {1.0 - $timing(derate)}]]
  puts "model $view_corner: scaled arcs [join [lmap {type count} $counts { string cat "$count $type" }] {, }]"
  set model [read_model $derated]
  set indices [model_indices $model]

  # budgets and uncertainties that turn a port's slack into the value of its arc
  set budget_of {}
  foreach budget $budgets {
    dict with budget {
      foreach port [port_names $ports] {
        dict set budget_of [list $port $side $clock] $value
      }
    }
  }
  set handle [open $model_sdc]
  set model_text [read $handle]
  close $handle
  set setup_uncertainty [sdc_number $model_text {^set_clock_uncertainty -setup (\S+) \[all_clocks\]}]
  set hold_uncertainty [sdc_number $model_text {^set_clock_uncertainty -hold (\S+) \[all_clocks\]}]
  set max_delays {}
  foreach {- delay port} [regexp -all -inline -line \
    {^set_max_delay (\S+) -ignore_clock_latency -from \[get_ports \{?([\w\[\]]+)\}?\]\s*$} $model_text] {
    dict set max_delays $port $delay
  }
  set clock_max_delays {}
  foreach {- delay launch capture} [regexp -all -inline -line \
    {^set_max_delay (\S+) -ignore_clock_latency -from \[get_clocks (\w+)\] -to \[get_clocks (\w+)\]\s*$} $model_text] {
    dict set clock_max_delays [list $launch $capture] $delay
  }

  # comparison points
  # Point (i, j) sets each clock port to the i-th value of its slew indices, each other input to the
  # j-th of its own slew indices and each output to its j-th load, a short list keeping its last
  # value. A port's arcs depend only on its own slew or load and its clock's slew, so the points
  # read every entry of every compared table on its indices. The clock tree, period and pulse width
  # depend on the clock slew alone and are timed once for each i.
  set data_inputs [all_inputs -no_clocks]
  set data_names [lmap port $data_inputs { get_full_name $port }]
  set clock_names {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $data_names} {
      lappend clock_names [get_full_name $port]
    }
  }
  set output_names [lmap port [all_outputs] { get_full_name $port }]
  set clock_count [tcl::mathfunc::max {*}[lmap name $clock_names { llength [indices_of $indices clock $name] }]]
  set port_count [tcl::mathfunc::max {*}[lmap name $data_names { llength [indices_of $indices data $name] }] \
    {*}[lmap name $output_names { llength [indices_of $indices load $name] }]]
  array set type_of {input,max setup_rising input,min hold_rising output,max rising_edge output,min rising_edge_early}

  # ports timed against more than one clock get a search for each as well, because the recovery
  # checks of every clock share one path group, whose worst path would hide the other clocks
  set split_searches {}
  foreach port [all_port_names] {
    set object [get_ports $port]
    set input [expr {[get_property $object direction] eq "input"}]
    foreach side {max min} {
      set found {}
      foreach other [all_clocks] {
        set search [list [expr {$input ? "-from" : "-to"}] $object [expr {$input ? "-to" : "-from"}] $other]
        if {[llength [find_timing_paths {*}$search -path_delay $side -group_path_count 1 -scenes model]] > 0} {
          lappend found $search
        }
      }
      if {[llength $found] > 1} {
        dict set split_searches [list $port $side] $found
      }
    }
  }
  puts "model $view_corner: ports timed against several clocks: [lsort -unique [lmap key [dict keys $split_searches] { lindex $key 0 }]]"

  set samples {}
  set timed {}
  set handle [open $reports_dir/ports_$view_corner.txt w]
  puts $handle "# point i j: the i-th clock slew and the j-th data slew or load of each port"
  puts $handle "# arc port direction side clock period budget slack arrival required clock_early clock_late clock_slew data_slew load (ps, fF)"
  puts $handle "# tree clock min_rise min_fall max_rise max_fall clock_slew"
  puts $handle "# period clock period clock_slew"
  puts $handle "# pulse clock high low high_without_credit low_without_credit clock_slew"
  for {set i 0} {$i < $clock_count} {incr i} {
    set clock_slew {}
    foreach name $clock_names {
      dict set clock_slew $name [at_position [indices_of $indices clock $name] $i]
      set_input_transition [dict get $clock_slew $name] [get_ports $name]
    }
    for {set j 0} {$j < $port_count} {incr j} {
      set port_slew {}
      set groups {}
      foreach name $data_names {
        dict set port_slew $name [at_position [indices_of $indices data $name] $j]
        dict lappend groups [dict get $port_slew $name] $name
      }
      dict for {value names} $groups {
        set_input_transition $value [get_ports $names]
      }
      set port_load {}
      set groups {}
      foreach name $output_names {
        set total [at_position [indices_of $indices load $name] $j]
        set capacitance [expr {[dict exists $indices [list capacitance $name]] ? [dict get $indices [list capacitance $name]] : 0.0}]
        dict set port_load $name [list $total [format %.4f [expr {max(0.0, $total - $capacitance)}]]]
        dict lappend groups [lindex [dict get $port_load $name] 1] $name
      }
      dict for {value names} $groups {
        set_load $value [get_ports $names]
      }
      puts $handle [join [list point $i $j] \t]

      foreach port [all_port_names] {
        set object [get_ports $port]
        set direction [get_property $object direction]
        set input [expr {$direction eq "input"}]
        foreach side {max min} {
          set worst {}
          set searches [list [list [expr {$input ? "-from" : "-to"}] $object]]
          if {[dict exists $split_searches [list $port $side]]} {
            lappend searches {*}[dict get $split_searches [list $port $side]]
          }
          foreach path_end [concat {*}[lmap search $searches {
            find_timing_paths {*}$search -path_delay $side -group_path_count 1 -scenes model }]] {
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
            set slack [get_property $path_end slack]
            set arrival [get_property $path_end arrival]
            set period -
            set budget none
            set slew 0
            if {$clock ne "-"} {
              set period [get_property [get_clocks $clock] period]
              if {[dict exists $budget_of [list $port $side $clock]]} {
                set budget [dict get $budget_of [list $port $side $clock]]
              }
              if {[dict exists $clock_slew $clock]} {
                set slew [dict get $clock_slew $clock]
              }
            }
            set early -
            set late -
            set clock_pin [get_property $path_end endpoint_clock_pin]
            if {$clock_pin ne "" && $clock_pin ne "NULL"} {
              set early [get_property $clock_pin arrival_min_rise]
              set late [get_property $clock_pin arrival_max_rise]
            }
            set data_slew [expr {$input ? [dict get $port_slew $port] : 0}]
            lassign [expr {$input ? {0 0} : [dict get $port_load $port]}] total load
            if {$input && $clock ne "-"} {
              dict set timed [list $port $type_of($direction,$side) $clock] 1
            }
            puts $handle [join [list arc $port $direction $side $clock $period $budget $slack $arrival \
              [get_property $path_end required] $early $late $slew $data_slew $load] \t]

            # the arc's value, as the read-back takes it
            set value ""
            if {$clock eq "-"} {
            } elseif {!$input} {
              set value $arrival
            } elseif {$side eq "max" && $budget ne "none"} {
              set value [expr {$period - $setup_uncertainty - $budget - $slack}]
            } elseif {$side eq "max" && [dict exists $max_delays $port]} {
              set value [expr {[dict get $max_delays $port] - $slack - $early}]
            } elseif {$side eq "max" && [set launch [launch_of $budget_of $clock_max_delays $port $clock]] ne ""} {
              set value [expr {[dict get $clock_max_delays [list $launch $clock]] \
                - [dict get $budget_of [list $port max $launch]] - $slack - $early}]
            } elseif {$side eq "min" && $budget ne "none"} {
              set value [expr {$budget - $hold_uncertainty - $slack}]
            }
            if {$value ne ""} {
              set type $type_of($direction,$side)
              set point [dict create related_pin_transition $slew input_net_transition $slew \
                constrained_pin_transition $data_slew total_output_net_capacitance $total]
              dict lappend samples [list $port $type $clock [lindex $compared_types($type) 0 0]] [list $point $value]
            }
          }
        }
      }

      # input-to-output paths, which the model would give as combinational arcs
      foreach side {max min} {
        foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -to [all_outputs] -path_delay $side \
          -group_path_count 10000 -endpoint_path_count 1 -scenes model] {
          set source [get_full_name [get_property $path_end startpoint]]
          set target [get_full_name [get_property $path_end endpoint]]
          puts $handle [join [list through $source $target $side [get_property $path_end arrival] \
            [dict get $port_slew $source] [lindex [dict get $port_load $target] 1]] \t]
        }
      }

      if {$j > 0} continue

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
        set slew [dict get $clock_slew $clock]
        puts $handle [join [list tree $clock [dict get $times min_rise] [dict get $times min_fall] \
          [dict get $times max_rise] [dict get $times max_fall] $slew] \t]
        set point [dict create input_net_transition $slew related_pin_transition $slew]
        foreach side {min max} {
          foreach edge {rise fall} {
            dict lappend samples [list $clock ${side}_clock_tree_path "" cell_$edge] [list $point [dict get $times ${side}_$edge]]
          }
        }
      }
      with_output_to_variable periods {report_clock_min_period}
      foreach {line clock period} [regexp -all -inline -line {^(\S+) period_min = (\S+)} $periods] {
        set slew [dict get $clock_slew $clock]
        puts $handle [join [list period $clock $period $slew] \t]
        dict lappend samples [list $clock minimum_period $clock {rise_constraint fall_constraint}] \
          [list [dict create related_pin_transition $slew] $period]
      }
      set needs [pulse_needs]
      foreach clock [lmap clock [all_clocks] { get_full_name $clock }] {
        set slew [dict get $clock_slew $clock]
        set values {}
        foreach key [list [list $clock high] [list $clock low] [list $clock high bare] [list $clock low bare]] {
          if {![dict exists $needs $key]} {
            error "$clock: no pulse width check"
          }
          lappend values [format %.3f [dict get $needs $key]]
        }
        puts $handle [join [concat pulse $clock $values $slew] \t]
        foreach table {rise_constraint fall_constraint} need [lrange $values 0 1] {
          dict lappend samples [list $clock min_pulse_width $clock $table] [list [dict create related_pin_transition $slew] $need]
        }
      }
    }
  }
  close $handle

  set records [correct_model $model $samples $timed $views_dir/${cell}_$view_corner.lib]
  set handle [open $reports_dir/corrections_$view_corner.txt w]
  puts $handle "# floor $correction_floor ps"
  puts $handle "# lowering floor $lowering_floor ps"
  puts $handle "# arc pin timing_type related_pin points points_short largest_optimism corrected points_high largest_pessimism lowered (ps)"
  set types {}
  set worst {}
  set lowered_count 0
  foreach record $records {
    lassign [lmap name {pin type related points short largest corrected high excess lowered} { dict get $record $name }] \
      pin type related points short largest corrected high excess lowered
    puts $handle [join [list arc $pin $type [expr {$related eq "" ? "-" : $related}] $points $short \
      [format %.3f $largest] [expr {$corrected ? "yes" : "no"}] $high [format %.3f $excess] \
      [expr {$lowered ? "yes" : "no"}]] \t]
    incr lowered_count $lowered
    if {$corrected} {
      dict incr types $type
    }
    if {$worst eq "" || $largest > [dict get $worst largest]} {
      set worst $record
    }
  }
  close $handle
  set count [tcl::mathop::+ 0 {*}[dict values $types]]
  set text [format "model %s: %d of %d compared arcs raised to the flat timing" $view_corner $count [llength $records]]
  if {$count} {
    append text " ([join [lmap {type number} $types { string cat "$number $type" }] {, }])"
  }
  append text [format ", largest optimism before %.3f ps (%s %s), %d points" [dict get $worst largest] \
    [dict get $worst pin] [dict get $worst type] [expr {$clock_count * $port_count}]]
  append text ", $lowered_count lowered"
  puts $text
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
set plain_sdc $reports_dir/${cell}_${view_mode}_${view_corner}_plain.sdc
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
set resolved_sdc $views_dir/${cell}_${view_mode}_${view_corner}.sdc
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
  write_abstract_lef -bloat_occupied_layers $views_dir/$cell.lef
  rename_design $views_dir/$cell.lef [list "^(MACRO )${design}()\$" "^(\\s*FOREIGN )${design}( .*)\$" "^(END )${design}()\$"]
  write_verilog $views_dir/$cell.v
  rename_design $views_dir/$cell.v [list "^(module )${design}( .*)\$"]
  if {$cell eq $design} {
    file copy -force $pnr_dir/final.gds $views_dir/$cell.gds
  } else {
    set python [setting PYTHON_EXE ""]
    if {$python eq ""} {
      error "PYTHON_EXE must name a Python with the klayout module, which renames the GDS top cell"
    }
    puts [exec $python scripts/rename_gds_top.py $pnr_dir/final.gds $views_dir/$cell.gds --name $cell --expect $design]
  }
  write_text $reports_dir/database.txt "instances [llength [[ord::get_db_block] getInsts]]\n"
}
puts "views: $view_mode $view_corner written to $views_dir"
