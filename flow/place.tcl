source flow/common.tcl

load_stage 1_pdn

# revision tie pairs held at the east edge beside their read data pins, so that the placer draws
# the read multiplexer gates that they feed into the east strip
set block [ord::get_db_block]
set revision_ties {}
foreach inst [$block getInsts] {
  if {![regexp {u_revision\.g_bit\\?\[([0-9]+)\\?\]\.u_tie_(low|high)$} [$inst getName] -> bit value]} continue
  set pin [lindex [[$block findBTerm "ahb_hrdata\[[expr {16 + $bit}]\]"] getBPins] 0]
  set pin_box [$pin getBBox]
  set x [expr {[$pin_box xMin] - round($place(revision_tie_offset) * [$block getDbUnitsPerMicron])}]
  if {$value eq "high"} {
    set x [expr {$x - [[$inst getMaster] getWidth]}]
  }
  $inst setLocation $x [$pin_box yMin]
  $inst setPlacementStatus FIRM
  lappend revision_ties $inst
}
if {[llength $revision_ties] != 16} {
  error "expected 16 revision tie cells, found [llength $revision_ties]"
}

# a first spread by wire length, so that the chains can follow the flops
global_placement -density $place(density) -random_seed $place(seed)
source scripts/scan_stitch.tcl

global_placement -timing_driven -incremental -density $place(density) -random_seed $place(seed)

# spare clusters and the revision tie pairs, which the legalizer then places among the logic
source flow/spares.tcl

# port buffers, then slew and load repair
# scan_en is held by case analysis, so only -case_ports gives it a buffer tree.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -case_ports

detailed_placement
improve_placement -random_seed $place(seed)

# setup repair on the legal placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 2_place
save_stage 2_place
