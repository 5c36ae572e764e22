# usage: PATHS_RUN=DIR PATHS_CORNER=SS|TT|FF PATHS_OUT=DIR [PATHS_COUNT=N] [PATHS_MODE=func] openroad -no_init -threads 2 -exit scripts/worst_paths.tcl

source [file join [file dirname [info script]] signoff_session.tcl]

set_thread_count 2

set run_dir [file normalize [setting PATHS_RUN ""]]
set corner [setting PATHS_CORNER ""]
set out_dir [file normalize [setting PATHS_OUT ""]]
set mode [setting PATHS_MODE func]
set path_count [setting PATHS_COUNT 40]
if {![string is integer -strict $path_count] || $path_count < 1} {
  fail "PATHS_COUNT is not a positive integer: $path_count"
}
file mkdir $out_dir

load_signoff_session

# worst paths
set fields {input_pin slew capacitance fanout}
foreach {side file} {max setup_paths.rpt min hold_paths.rpt} {
  report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack \
    -fields $fields -format full_clock_expanded -digits 4 > $out_dir/$file
}

set summary [open $out_dir/summary.tsv w]
puts $summary "run\t$run_dir"
puts $summary "mode\t$mode"
puts $summary "corner\t$corner"
puts $summary "path_count\t$path_count"
foreach side {max min} {
  set text [report_text [list report_worst_slack -$side -digits 6]]
  if {![regexp {(-?[0-9]+\.[0-9]+)\s*$} [string trim $text] -> slack]} {
    fail "cannot read report_worst_slack -$side: $text"
  }
  puts $summary "worst_$side\t$slack"
  puts "worst $side slack $slack ns"
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts $summary "reference\t[join [split $key ,] \t]"
}

# SRAMs
# Pin groups of fakeram_256x128 and fakeram_256x64 (Liberty and LEF agree, and neither has a write mask):
# read data rd_out, address and chip enable addr_in and ce_in, write data and write enable wd_in and we_in.
# The read group is taken through rd_out, because the path starts at the clock pin of the macro.
set sram_groups {
  read through {rd_out*}
  address to {addr_in* ce_in}
  write to {wd_in* we_in}
}
set srams {}
foreach instance [[ord::get_db_block] getInsts] {
  if {[[$instance getMaster] isBlock]} {
    set lookup [$instance getName]
    lappend srams [list [get_full_name [get_cells $lookup]] $lookup [[$instance getMaster] getName]]
  }
}
set srams [lsort -index 0 $srams]
if {[llength $srams] == 0} {
  fail "no SRAM in $run(odb)"
}

set clock_table [open $out_dir/sram_clock.tsv w]
puts $clock_table "sram\tmaster\tearly\tlate\tmiddle"
set sram_report [open $out_dir/sram_paths.rpt w]
foreach sram $srams {
  lassign $sram name lookup master
  set clock_pin [get_pins $lookup/clk]
  set early [get_property $clock_pin arrival_min_rise]
  set late [get_property $clock_pin arrival_max_rise]
  puts $clock_table [format "%s\t%s\t%.6f\t%.6f\t%.6f" $name $master $early $late [expr {($early + $late) / 2}]]

  foreach {group option patterns} $sram_groups {
    set pins {}
    foreach pattern $patterns {
      set pins [concat $pins [get_pins $lookup/$pattern]]
    }
    foreach side {max min} {
      set text [report_text [list report_checks -path_delay $side -$option $pins -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack -fields $fields -format full_clock_expanded -digits 4]]
      puts $sram_report "### sram $name $master $group $side"
      puts $sram_report $text
    }
  }
}
close $clock_table
close $sram_report

# register clock arrival
# Rising-edge registers of core_clk without the SRAMs and clock gates, each at the middle of its early and late
# arrival.
set macro_names {}
foreach sram $srams {
  dict set macro_names [lindex $sram 0] 1
}
set arrivals {}
set register_table [open $out_dir/register_clock.tsv w]
puts $register_table "pin\tearly\tlate\tmiddle"
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_cells -of_objects $pin]
  if {[dict exists $macro_names [get_full_name $cell]] || [get_property $cell is_clock_gate]} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    fail "no clock arrival at $name"
  }
  set middle [expr {($early + $late) / 2}]
  lappend arrivals $middle
  puts $register_table [format "%s\t%.6f\t%.6f\t%.6f" $name $early $late $middle]
}
close $register_table
if {[llength $arrivals] == 0} {
  fail "no register of core_clk"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts $summary "registers\t[llength $arrivals]"
puts $summary [format "arrival_mean\t%.6f" $mean]
puts $summary [format "arrival_min\t%.6f" [tcl::mathfunc::min {*}$arrivals]]
puts $summary [format "arrival_max\t%.6f" [tcl::mathfunc::max {*}$arrivals]]
puts $summary "end"
close $summary
puts [format "core_clk registers %d, clock arrival mean %.4f min %.4f max %.4f ns" [llength $arrivals] $mean \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
puts "reports in $out_dir"
puts "PASS"
