# Taps and global placement
set stage_settings {floorplan pdn global_place}
source flow/open.tcl
open_stage pdn
read_constraints
check_constraints

# Insert the taps and join their supply pins
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
global_connect

# Place the cells, driven by timing
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
set spread [expr {$routability_driven ? "-routability_driven" : ""}]
global_placement -timing_driven {*}$spread -density $place_density
global_connect

# Stop on a supply pin off its net and on unconstrained endpoints; cells reach the rails only once legalized
check_supplies 1
check_constraints
report_worst_slack -max -digits 1
save_stage global_place
