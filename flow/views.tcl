source flow/common.tcl

# one corner and one mode a session
# A model written with several corners loaded takes the slow corner's clock-to-output for all of
# them, and the port budget helper measures every scene that the session holds.
set view_corner [setting VIEW_CORNER SS]
set view_mode [setting VIEW_MODE func]
set views_dir [setting VIEWS_DIR build/views]
set reports_dir $views_dir/reports
file mkdir $reports_dir
set spef $views_dir/illite_gpm_$view_corner.spef
set libraries [concat [library_files liberty $view_corner] $macro_libs]

switch $view_mode {
  func { set mode_sdc $func_sdc }
  shift { set mode_sdc constraints/shift.sdc }
  default { error "unknown VIEW_MODE $view_mode" }
}

# budget lines of a constraints file: kind, side, clock variable, value and port expression
proc budget_lines {file} {
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set found {}
  foreach line $lines {
    if {[regexp {^set_(input|output)_delay\s+(\{\*\}\$\w+|-clock\s+\w+)\s+-(max|min)\s+(\S+)\s+(.+)$} \
      $line -> kind reference side value ports]} {
      lappend found [list $kind $side $reference $value [string trim $ports]]
    }
  }
  return $found
}

proc port_list {expression} {
  return [uplevel #0 [list subst $expression]]
}

# worst slack of the paths from inputs or to outputs, "none" where nothing is timed
proc group_slack {kind side ports scene} {
  set direction [expr {$kind eq "input" ? "-from" : "-to"}]
  set worst none
  foreach path_end [find_timing_paths $direction $ports -path_delay $side -group_path_count 1 -scenes $scene] {
    set slack [get_property $path_end slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc write_group_slacks {file lines scene} {
  set handle [open $file w]
  foreach line $lines {
    lassign $line kind side reference value ports
    set slack [group_slack $kind $side [port_list $ports] $scene]
    puts $handle [join [list $kind $side $slack $ports] \t]
  }
  close $handle
}

proc slack_of {file kind side ports} {
  set handle [open $file]
  set rows [split [string trim [read $handle]] \n]
  close $handle
  foreach row $rows {
    lassign [split $row \t] row_kind row_side slack row_ports
    if {$row_kind eq $kind && $row_side eq $side && $row_ports eq $ports} {
      return $slack
    }
  }
  error "no slack for $kind $side $ports in $file"
}

# the mode's constraints with each budget taken from the ideal clock edge
proc resolved_text {source_file arrivals credits corner mode} {
  set handle [open $source_file]
  set lines [split [string trimright [read $handle]] \n]
  close $handle
  set text [list \
    "# $mode mode at $corner, resolved from [file tail $source_file] for the routed block" \
    "# Every port budget counts from the ideal clock edge. It holds the clock arrival at the register" \
    "# nearest the mean arrival at this corner (late for input -max and output -min, early for the" \
    "# others) and the clock reconvergence credit of the group's worst path, both in ps."]
  set clocks {}
  foreach line $lines {
    if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]} $line -> variable clock]} {
      dict set clocks $variable $clock
      continue
    }
    if {[regexp {^source\s} $line]} {
      lappend text "set_propagated_clock \[all_clocks\]"
      continue
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival} $line]} {
      error "$source_file: unresolved line: $line"
    }
    if {[regexp {^set_(input|output)_delay\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.+)$} \
      $line -> kind variable side value ports]} {
      set clock [dict get $clocks $variable]
      lassign [dict get $arrivals $clock] late early
      set credit [dict get $credits [list $kind $side [string trim $ports]]]
      switch $kind,$side {
        input,max { set value [expr {$value + $late - $credit}] }
        input,min { set value [expr {$value + $early + $credit}] }
        output,max { set value [expr {$value - $early - $credit}] }
        output,min { set value [expr {$value - $late + $credit}] }
      }
      set line [format "set_%s_delay -clock %s -%s %.3f %s" $kind $clock $side $value [string trim $ports]]
    }
    lappend text $line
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

read_timing_libraries [list $view_corner]
read_db $pnr_dir/final.odb
set ::clock_tree_built 1

# parasitics, extracted once a corner and read back by the timer
if {$view_mode eq "func"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}
read_spef -name extracted $spef

# the block's own timing, with port budgets placed by the helper
new_scene $view_mode $mode_sdc
set budgets [budget_lines $mode_sdc]
set own_slacks $reports_dir/slack_${view_mode}_${view_corner}_own.txt
write_group_slacks $own_slacks $budgets $view_mode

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

# budgets from the ideal edge, then the credit that a number can't earn
set credits {}
foreach line $budgets {
  lassign $line kind side reference value ports
  dict set credits [list $kind $side $ports] 0.0
}
set plain_sdc $reports_dir/illite_gpm_${view_mode}_${view_corner}_plain.sdc
write_text $plain_sdc [resolved_text $mode_sdc $arrivals $credits $view_corner $view_mode]
new_scene plain $plain_sdc
set plain_slacks $reports_dir/slack_${view_mode}_${view_corner}_plain.txt
write_group_slacks $plain_slacks $budgets plain
foreach line $budgets {
  lassign $line kind side reference value ports
  set own [slack_of $own_slacks $kind $side $ports]
  set plain [slack_of $plain_slacks $kind $side $ports]
  if {$own ne "none" && $plain ne "none"} {
    dict set credits [list $kind $side $ports] [expr {$own - $plain}]
  }
}
set resolved_sdc $views_dir/illite_gpm_${view_mode}_${view_corner}.sdc
write_text $resolved_sdc [resolved_text $mode_sdc $arrivals $credits $view_corner $view_mode]
file delete $plain_sdc
puts "$view_mode: $resolved_sdc written"

if {$view_mode eq "func"} {
  # model constraints without the driving cells, which the model would count into every arc
  set handle [open $resolved_sdc]
  set text [read $handle]
  close $handle
  set model_sdc $reports_dir/illite_gpm_model_${view_corner}.sdc
  write_text $model_sdc [join [lsearch -all -inline -not -glob [split $text \n] "set_driving_cell*"] \n]
  new_scene model $model_sdc
  write_timing_model -scene model -library_name illite_gpm_$view_corner $views_dir/illite_gpm_$view_corner.lib

  # flat timing of every port under the model constraints, for the arc comparison
  set budget_of {}
  foreach line [budget_lines $model_sdc] {
    lassign $line kind side reference value ports
    if {$side eq "max"} {
      foreach port [port_list $ports] {
        dict set budget_of [get_full_name $port] [list [lindex $reference 1] $value]
      }
    }
  }
  set handle [open $reports_dir/ports_$view_corner.txt w]
  puts $handle "# port direction clock period budget worst_setup_slack (ps)"
  foreach port [lsort -dictionary [lmap port [concat [all_inputs -no_clocks] [all_outputs]] { get_full_name $port }]] {
    set direction [get_property [get_ports $port] direction]
    set key [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach path_end [find_timing_paths $key [get_ports $port] -path_delay max -group_path_count 1 -scenes model] {
      set clock [get_property $path_end endpoint_clock]
      if {$clock eq "" || $clock eq "NULL"} continue
      set clock [get_full_name $clock]
      set budget none
      if {[dict exists $budget_of $port] && [lindex [dict get $budget_of $port] 0] eq $clock} {
        set budget [lindex [dict get $budget_of $port] 1]
      }
      set period [get_property [get_clocks $clock] period]
      puts $handle [join [list $port $direction $clock $period $budget [get_property $path_end slack]] \t]
    }
  }
  close $handle
}

# abstract, netlist and layout once, with the slow corner
if {$view_mode eq "func" && $view_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/illite_gpm.lef
  write_verilog $views_dir/illite_gpm.v
  file copy -force $pnr_dir/final.gds $views_dir/illite_gpm.gds
  write_text $reports_dir/database.txt "instances [llength [[ord::get_db_block] getInsts]]\n"
}
puts "views: $view_mode $view_corner written to $views_dir"
