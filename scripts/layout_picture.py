#!/usr/bin/env python3
"""Draw a DEF of the flow as a PNG with OpenROAD's image writer, as a floorplan or with its routing."""

import argparse
import json
import os
import subprocess
import sys
import tempfile
from pathlib import Path

SETTINGS_DUMP = """
source flow/settings.tcl
foreach name {tech_lef lib_dir macro_lefs macro_masters} {
  puts "$name\\t[set $name]"
}
"""

FLOORPLAN_VIEW = r"""
# Highlight groups are drawn in index order, so the clock trees take the highest.
set cell_group 7
set spare_group 3
set macro_groups {2 4}
set clock_groups {core_clk 10 fabric_clk 12}

proc clock_tree {pin_name levels} {
  set block [ord::get_db_block]
  set pin [$block findBTerm $pin_name]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return {}
  }
  set queue [list [$pin getNet]]
  set level [dict create [[$pin getNet] getName] 1]
  set branches {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set leaves 0
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set children 0
      foreach output [[$sink getInst] getITerms] {
        set next [$output getNet]
        if {![$output isOutputSignal] || $next eq "NULL" || [$next getSigType] ne "CLOCK"} {
          continue
        }
        incr children
        if {![dict exists $level [$next getName]]} {
          dict set level [$next getName] [expr {[dict get $level [$net getName]] + 1}]
          lappend queue $next
        }
      }
      if {$children == 0} {
        incr leaves
      }
    }
    if {$leaves == 0 && ($levels == 0 || [dict get $level [$net getName]] <= $levels)} {
      lappend branches $net
    }
  }
  return $branches
}

proc pin_side_label {inst} {
  set pins_x {}
  set pins_y {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      lappend pins_x [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
      lappend pins_y [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
    }
  }
  if {[llength $pins_x] == 0} {
    return
  }
  set x [expr {[tcl::mathop::+ {*}$pins_x] / [llength $pins_x]}]
  set y [expr {[tcl::mathop::+ {*}$pins_y] / [llength $pins_y]}]

  # an arrow inside the macro, pointing at the edge nearest the pins
  set box [$inst getBBox]
  set middle_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set middle_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set sides [list \
    [expr {$x - [$box xMin]}] "\u25c0" "left center" [$box xMin] $middle_y \
    [expr {[$box xMax] - $x}] "\u25b6" "right center" [$box xMax] $middle_y \
    [expr {$y - [$box yMin]}] "\u25bc" "bottom center" $middle_x [$box yMin] \
    [expr {[$box yMax] - $y}] "\u25b2" "top center" $middle_x [$box yMax]]
  lassign [lrange [lsort -real -stride 5 -index 0 $sides] 0 4] distance arrow anchor label_x label_y

  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set position [list [expr {$label_x / $micron}] [expr {$label_y / $micron}]]
  add_label -position $position -anchor $anchor -color black -size 9 $arrow
}

proc floorplan_picture {} {
  global cell_group spare_group macro_groups clock_groups macro_masters clock_levels picture_file picture_width

  # routing, supply and physical cells off
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Shape Types/Special Routing/*" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false

  # cells, spare cells and macros
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[string match spare_* [$inst getName]]} {
      gui::highlight_inst [$inst getName] $spare_group
    } elseif {$type eq "BLOCK"} {
      set index [lsearch -exact $macro_masters [$master getName]]
      set group [lindex $macro_groups [expr {$index < 0 ? 0 : $index}]]
      gui::highlight_inst [$inst getName] $group
      pin_side_label $inst
    } elseif {$type in {CORE CORE_TIEHIGH CORE_TIELOW}} {
      gui::highlight_inst [$inst getName] $cell_group
    }
  }

  # Only routed branch nets of the upper tree levels are drawn. The lower levels and the leaf nets
  # would cover the channels, and an unrouted net would be drawn as a star of flight lines.
  foreach {pin group} $clock_groups {
    foreach net [clock_tree $pin $clock_levels] {
      if {[$net getWire] ne "NULL"} {
        gui::highlight_net [$net getName] $group
      }
    }
  }

  save_image -width $picture_width $picture_file
}
"""


def flow_settings():
    result = subprocess.run(["tclsh"], input=SETTINGS_DUMP, capture_output=True, text=True, check=True)
    values = dict(line.split("\t", 1) for line in result.stdout.splitlines())
    library = json.loads(Path(values["lib_dir"], "library.json").read_text())
    lefs = [values["tech_lef"]]
    lefs += [str(Path(values["lib_dir"], name)) for name in library["lef"]]
    lefs += values["macro_lefs"].split()
    return lefs, values["macro_masters"].split()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--clock-levels", type=int, default=7, metavar="LEVELS",
                        help="clock tree levels drawn from the clock pin, 0 for all but the leaf nets")
    parser.add_argument("--routing", action="store_true", help="draw every routed net instead of the floorplan")
    parser.add_argument("--grid", action="store_true", help="with --routing, draw the supply nets too")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    args = parser.parse_args()

    if not Path(args.def_file).is_file():
        sys.exit(f"no DEF at {args.def_file}")
    lefs, macro_masters = flow_settings()
    png_file = Path(args.png_file).resolve()
    lines = [f"read_lef {{{lef}}}" for lef in lefs]
    lines.append(f"read_def {{{args.def_file}}}")

    if args.routing:
        options = ["-display_option {Instances/Physical/* false}"]
        if not args.grid:
            options += ["-display_option {Nets/Power false}", "-display_option {Nets/Ground false}"]
        lines.append(f"save_image -width {args.width} {' '.join(options)} {{{png_file}}}")
    else:
        lines.append(f"set picture_file {{{png_file}}}")
        lines.append(f"set picture_width {args.width}")
        lines.append(f"set macro_masters {{{' '.join(macro_masters)}}}")
        lines.append(f"set clock_levels {args.clock_levels}")
        lines.append(FLOORPLAN_VIEW)
        # the image writer's display controls and highlights only exist while the viewer runs
        lines.append("gui::show {floorplan_picture; gui::hide} false")

    png_file.unlink(missing_ok=True)
    environment = dict(os.environ, QT_QPA_PLATFORM="offscreen")
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder, "picture.tcl")
        script.write_text("\n".join(lines) + "\n")
        result = subprocess.run([args.openroad, "-no_init", "-threads", "1", "-exit", str(script)],
                                env=environment, capture_output=True, text=True)
    if result.returncode != 0 or not png_file.is_file() or png_file.stat().st_size == 0:
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        sys.exit(f"no picture written to {args.png_file}")
    print(f"wrote {args.png_file} ({png_file.stat().st_size // 1024} kB)")


if __name__ == "__main__":
    main()
