# timing session of a sign-off run: its libraries, layout, parasitics and constraints for one mode and corner
# After sourcing, set run_dir, mode, corner and out_dir at the global level and call load_signoff_session.

proc fail {message} {
  puts "error: $message"
  puts "FAIL"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

# Reports go through a file, because the timer writes them past the Tcl channels.
proc report_text {command} {
  set file $::out_dir/report.tmp
  {*}$command > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  file delete $file
  return $text
}

proc load_signoff_session {} {
  uplevel #0 {
    # settings of the sign-off run
    # Only the plain 'set ::so::...' lines of its generated script are read, in a safe interpreter, so that nothing
    # of that script runs here.
    set run_script $run_dir/timing/$mode/$corner/sta.tcl
    if {![file isfile $run_script]} {
      fail "missing $run_script"
    }
    set handle [open $run_script]
    set text [read $handle]
    close $handle
    set reader [interp create -safe]
    $reader eval {namespace eval ::so {}}
    foreach line [split $text \n] {
      if {[regexp {^set ::so::(libs|odb|spef|sdc|vars|root) } $line]} {
        $reader eval $line
      }
    }
    foreach name {libs odb spef sdc vars root} {
      if {[catch {$reader eval [list set ::so::$name]} value]} {
        fail "$run_script does not set ::so::$name"
      }
      set run($name) $value
    }
    interp delete $reader
    set spef_file $run_dir/parasitics/$corner.spef
    if {$run(spef) ne $spef_file} {
      fail "the sign-off run read $run(spef), not $spef_file"
    }
    foreach file [concat $run(libs) [list $run(odb) $spef_file] $run(sdc)] {
      if {![file isfile $file]} {
        fail "missing $file"
      }
    }
    foreach file $run(sdc) {
      if {[file mtime $file] > [file mtime $run_script]} {
        puts "warning: $file is newer than $run_script and may differ from the constraints of the sign-off run"
      }
    }

    # The timer takes the hierarchy divider from this session, not from the SPEF header.
    set handle [open $spef_file]
    set divider ""
    for {set count 0} {$count < 40 && [gets $handle line] >= 0} {incr count} {
      regexp {^\*DIVIDER\s+(\S+)} $line -> divider
    }
    close $handle
    if {$divider ne "/"} {
      fail "$spef_file has divider '$divider', expected /"
    }

    # libraries and layout, in the sign-off order
    suppress_message STA 1212
    foreach lib $run(libs) {
      read_liberty $lib
    }
    read_db $run(odb)
    read_spef $spef_file

    # constraints
    # The port budgets in the SDC ask for the mean register clock arrival, so the parasitics are already in and the
    # tree counts as built. The SDC runs from the repository root with the run's own variables set.
    set ::clock_tree_built 1
    foreach {name value} $run(vars) {
      set ::$name $value
      set ::env($name) $value
    }
    set here [pwd]
    cd $run(root)
    foreach file $run(sdc) {
      source $file
    }
    cd $here
    foreach clock [all_clocks] {
      if {![get_property $clock is_virtual]} {
        set_propagated_clock $clock
      }
    }
    set_operating_conditions -analysis_type on_chip_variation
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1

    # Read the parasitics again, as the sign-off run does. Nets reduced while the SDC asked for arrivals keep
    # their first load otherwise.
    read_spef $spef_file
    set_cmd_units -time ns -capacitance fF -resistance kohm
  }
}
