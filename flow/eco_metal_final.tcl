source flow/common.tcl

# database, netlist and parasitics of the spliced layout, for the timing report and the hand-off views
# The extraction runs in a timed session at both corners, as the release layout's did, because its
# selection of nets and couplings follows the timing, and the report compares the two layouts' slack.
# It runs without -for_timing, so an open or short that the splice left stops the stage.
set eco_dir [setting ECO_METAL_DIR build/eco_metal]
set ::clock_tree_built 1

read_timing_libraries {SS FF}
read_physical_libraries
read_def $eco_dir/final.def
setup_timing
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/final.spef

write_db $eco_dir/final.odb
write_verilog $eco_dir/final.v
puts "eco_metal_final: [llength [$block getInsts]] cells, [llength [$block getNets]] nets written"
