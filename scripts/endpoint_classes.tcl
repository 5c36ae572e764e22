# usage: ENDPOINTS_RUN=DIR ENDPOINTS_OUT=FILE [ENDPOINTS_CORNER=SS] [ENDPOINTS_MODE=func] [ENDPOINTS_SLACK_PS=42]
#   openroad -no_init -threads N -exit scripts/endpoint_classes.tcl
# Every setup endpoint of core_clk below the slack bound, with its worst path's start, on a sign-off run's session.

source [file join [file dirname [info script]] signoff_session.tcl]

set run_dir [file normalize [setting ENDPOINTS_RUN ""]]
set out_file [file normalize [setting ENDPOINTS_OUT ""]]
set out_dir [file dirname $out_file]
set corner [setting ENDPOINTS_CORNER SS]
set mode [setting ENDPOINTS_MODE func]
set bound_ps [setting ENDPOINTS_SLACK_PS 42]
if {![string is double -strict $bound_ps]} {
  fail "ENDPOINTS_SLACK_PS is not a number: $bound_ps"
}
file mkdir $out_dir

load_signoff_session

set period [get_property [get_clocks core_clk] period]
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max [expr {$bound_ps / 1000.0}] -sort_by_slack]

set handle [open $out_file w]
puts $handle "# run $run_dir mode $mode corner $corner core_clk period [format %.1f [expr {$period * 1000}]] ps bound $bound_ps ps"
puts $handle "slack_ps\tendpoint\tstartpoint\tstart_clock\tend_clock"
set count 0
foreach path_end $ends {
  set end_clock [get_property $path_end endpoint_clock]
  if {$end_clock eq "" || [get_name $end_clock] ne "core_clk"} {
    continue
  }
  set start_clock [get_property $path_end startpoint_clock]
  set start_name [expr {$start_clock eq "" ? "none" : [get_name $start_clock]}]
  set slack [get_property $path_end slack]
  if {![string is double -strict $slack]} {
    fail "unreadable slack '$slack' at [get_full_name [get_property $path_end endpoint]]"
  }
  puts $handle [format "%.2f\t%s\t%s\t%s\t%s" [expr {$slack * 1000}] \
    [get_full_name [get_property $path_end endpoint]] [get_full_name [get_property $path_end startpoint]] \
    $start_name [get_name $end_clock]]
  incr count
}
puts $handle "end"
close $handle
puts [format "core_clk endpoints below %s ps: %d, period %.1f ps" $bound_ps $count [expr {$period * 1000}]]
puts "PASS"
