source flow/common.tcl

# metal-only change on a copy of the release layout
# The mapper's edits move pins between nets, and only the nets that they touch lose their wires.
# No cell is added, removed or moved: used spares and freed gates keep their places.
set eco_dir [setting ECO_METAL_DIR build/eco_metal]
set release_def [setting ECO_RELEASE_DEF build/eco/final.def]

read_physical_libraries
read_def $release_def
set block [ord::get_db_block]
set cell_count [llength [$block getInsts]]

proc read_lines {path} {
  set handle [open $path]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  return $lines
}

proc find_iterm {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco_metal: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco_metal: cell $inst_name has no pin $pin"
  }
  return $iterm
}

# edits in the mapper's order
set edit_count 0
foreach line [read_lines $eco_dir/edits.txt] {
  set words [split $line " "]
  switch -- [lindex $words 0] {
    create {
      set net [odb::dbNet_create $block [lindex $words 1]]
      $net setSigType SIGNAL
    }
    connect {
      lassign $words - inst_name pin net_name
      set iterm [find_iterm $inst_name $pin]
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        error "eco_metal: no net $net_name"
      }
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
    disconnect {
      [find_iterm [lindex $words 1] [lindex $words 2]] disconnect
    }
    destroy {
      set net [$block findNet [lindex $words 1]]
      if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
        error "eco_metal: net [lindex $words 1] still has pins"
      }
      odb::dbNet_destroy $net
    }
    default {
      error "eco_metal: unknown edit '$line'"
    }
  }
  incr edit_count
}

# touched nets lose their wires, to be routed in the scratch session
set touched [read_lines $eco_dir/touched_nets.txt]
foreach net_name $touched {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco_metal: no touched net $net_name"
  }
  if {[$net getSigType] eq "CLOCK"} {
    puts "eco_metal: clock net $net_name is touched"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

if {[llength [$block getInsts]] != $cell_count} {
  error "eco_metal: cell count changed from $cell_count to [llength [$block getInsts]]"
}
puts "eco_metal: $edit_count edits, [llength $touched] nets to route, $cell_count cells"

write_def $eco_dir/patched.def
