source flow/common.tcl

# each view read back in a fresh session, with facts written for the checker
set view_check [setting VIEW_CHECK design]
set view_corner [setting VIEW_CORNER SS]
set views_dir [setting VIEWS_DIR build/views]
set reports_dir [setting VIEW_REPORTS $views_dir/reports]
set cell [setting CELL $design]
file mkdir $reports_dir

proc open_report {name} {
  return [open $::reports_dir/readback_$name.txt w]
}

proc microns {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db] getDbuPerMicron]}]]
}

proc box_text {box} {
  return [join [list [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]]
}

switch $view_check {
  lef {
    set lef [setting VIEW_LEF $views_dir/$cell.lef]
    read_lef $tech_lef
    read_lef $lef
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
      error "$lef has no macro $cell"
    }
    set handle [open_report lef]
    puts $handle "macro [$master getName]"
    puts $handle "size [microns [$master getWidth]] [microns [$master getHeight]]"
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          puts $handle "pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [box_text $box]"
        }
      }
    }
    foreach box [$master getObstructions] {
      puts $handle "obs [box_text $box]"
    }
    close $handle
  }

  liberty {
    set liberty [setting VIEW_LIBERTY $views_dir/${cell}_$view_corner.lib]
    read_liberty $liberty
    set cells [get_lib_cells */$cell]
    if {[llength $cells] != 1} {
      error "$liberty holds [llength $cells] cells named $cell"
    }
    set handle [open_report liberty_$view_corner]
    puts $handle "cell [get_full_name $cells]"
    foreach pin [get_lib_pins [get_full_name $cells]/*] {
      puts $handle "pin [get_property $pin name] [get_property $pin direction]"
    }
    close $handle
  }

  design {
    set netlist [setting VIEW_NETLIST $views_dir/$cell.v]
    set spef [setting VIEW_SPEF $views_dir/${cell}_$view_corner.spef]
    set libraries [concat [library_files liberty $view_corner] $macro_libs]
    read_timing_libraries [list $view_corner]
    read_verilog $netlist
    link_design $cell
    read_spef -name extracted $spef

    set handle [open_report design_$view_corner]
    puts $handle "instances [llength [get_cells *]]"
    foreach port [get_ports *] {
      puts $handle "port [get_full_name $port] [get_property $port direction]"
    }

    # parasitics: every driver that has a load must be annotated
    set_mode func
    define_scene func -mode func -liberty $libraries -spef extracted
    tee -file $reports_dir/annotation_$view_corner.txt -quiet {report_parasitic_annotation -report_unannotated}
    set annotation [open $reports_dir/annotation_$view_corner.txt]
    set kind none
    foreach line [split [read $annotation] \n] {
      if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
        set kind [string map {" " _} $kind]
        puts $handle "$kind $count"
      } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
        if {[string first / $name] < 0} {
          set net [get_nets -quiet -of_objects [get_ports $name]]
        } else {
          set net [get_nets -quiet -of_objects [get_pins $name]]
        }
        set loads unconnected
        if {$net ne "" && $net ne "NULL"} {
          set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
        }
        puts $handle "driver $kind $name $loads"
      } elseif {[string trim $line] ne ""} {
        puts $handle "unparsed $line"
      }
    }
    close $annotation
    close $handle

    # constraints as delivered, every port timed, with each mode's clock periods
    foreach mode [setting VIEW_MODES "func shift"] {
      set sdc [setting VIEW_SDC_[string toupper $mode] $views_dir/${cell}_${mode}_$view_corner.sdc]
      if {$mode ne "func"} {
        set_mode $mode
        define_scene $mode -mode $mode -liberty $libraries -spef extracted
      }
      read_sdc $sdc
      set handle [open_report clocks_${mode}_$view_corner]
      foreach clock [all_clocks] {
        puts $handle "[get_full_name $clock] [get_property $clock period]"
      }
      close $handle
      set ports [lsort -dictionary [lmap port [concat [all_inputs -no_clocks] [all_outputs]] { get_full_name $port }]]
      set handle [open_report slack_${mode}_$view_corner]
      foreach port $ports {
        set object [get_ports $port]
        set direction [expr {[get_property $object direction] eq "input" ? "-from" : "-to"}]
        foreach side {max min} {
          set worst none
          foreach path_end [find_timing_paths $direction $object -path_delay $side -group_path_count 1 -scenes $mode] {
            set slack [get_property $path_end slack]
            if {$worst eq "none" || $slack < $worst} {
              set worst $slack
            }
          }
          puts $handle [join [list $port $side $worst] \t]
        }
      }
      close $handle
    }
  }

  default {
    error "unknown VIEW_CHECK $view_check"
  }
}
puts "views read back: $view_check $view_corner"
