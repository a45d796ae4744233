# Extraction, final reports and views
set stage_settings {floorplan pdn global_place place cts route}
source flow/open.tcl
open_stage eco
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints

# Give a net its own name where an instance has the same one, which Verilog forbids in one module. The
# delay cells of run 4 took the same prefix for cells and nets, and 4,163 names fell together in its netlist,
# which stopped the netlist reader of the power run.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new_name ${name}_net
    while {[$block findNet $new_name] ne "NULL"} { append new_name _ }
    $net rename $new_name
    incr renamed
  }
}
puts "Renamed $renamed nets that shared an instance's name"

# Write the database, netlist, DEF and constraints before extraction, which drops the router's patches
save_stage final
write_verilog $build_dir/final.v
write_def $build_dir/final.def
write_sdc $build_dir/final.sdc

# Extract the routed wires. The kit has one set of extraction rules, and write_spef takes no corner here,
# so both corners read the same SPEF under their own names.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner $corners {
  file copy -force $build_dir/final.spef $build_dir/final_$corner.spef
  read_spef -corner $corner $build_dir/final_$corner.spef
}

# Read the constraints again on the extracted wires, so that the port budgets and the reset bound to the
# outputs take the mean clock arrival from them, as sign-off does
unset -nocomplain ::outside
read_constraints

# Report timing on the extracted wires
report_stage_timing final
report_design_area
puts [exec cat $build_dir/final_timing.rpt]

