# Synthesis
yosys -import
source flow/settings/common.tcl
load_settings synth
file mkdir $build_dir

# Read cells and macros as black boxes
foreach file [concat [stdcell_libs ss] [macro_libs]] {
  read_liberty -lib $file
}

# Elaborate the RTL
read_slang --keep-hierarchy --top $design_name -D SYNTHESIS --ignore-assertions {*}$rtl_files
hierarchy -check -top $design_name
yosys proc
flatten

# Record the reset synchronizers, which stay without scan
set reset_syncs {}
foreach scope [split [string trim [tee -q -s result.string select -list t:\$scopeinfo]] "\n"] {
  set instance [lindex [split $scope /] 1]
  set module [rtlil::get_attr -string $design_name $instance module]
  if {[string match "${reset_sync_module}\$*" $module] || $module eq $reset_sync_module} {
    lappend reset_syncs $instance
  }
}
if {![llength $reset_syncs]} { error "no instance of $reset_sync_module found" }
set list_file [open $build_dir/reset_syncs.txt w]
puts $list_file [join [lsort $reset_syncs] "\n"]
close $list_file
puts "Reset synchronizers: [llength $reset_syncs]"

# Map register arrays to flip-flops, one word per element
#
# Map them before synth, which would merge a loop's writes into wide ports and name each
# flip-flop after a word of several elements, a name that no RTL register has. Read
# registers are kept out of the arrays for the same reason.
memory -nowiden -nordff

# Run the generic passes, keeping state registers as written
synth -top $design_name -flatten -nofsm -noabc -run coarse:
chformal -remove
delete t:\$print t:\$scopeinfo

# Name each flip-flop after the register bit it holds
splitnets
yosys rename -wire -suffix _reg t:*DFF*

opt -purge

# Map flip-flops, then logic with ABC; without the kit's adder map ABC sees whole carry chains
set map_libs {}
foreach file [stdcell_libs ss] {
  foreach tag $synth_vt_tags {
    if {[string match "*_[dict get $vt_names $tag]_*" $file]} { lappend map_libs $file }
  }
}
set lib_args [concat {*}[lmap file $map_libs { list -liberty $file }]]
set dont_use_args [concat {*}[lmap cell $dont_use_cells { list -dont_use $cell }]]
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

set constraint_file $build_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D $abc_clock_ps -constr $constraint_file \
  {*}$lib_args {*}$dont_use_args

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_R A Y
check -assert -mapped

# Report cell counts
tee -q -o $build_dir/synth_stat.rpt stat {*}$lib_args -liberty [lindex [macro_libs] 0] \
  -liberty [lindex [macro_libs] 1] -liberty [lindex [macro_libs] 2] -liberty [lindex [macro_libs] 3]
proc count_cells {pattern} {
  return [lindex [tee -q -s result.string select -count $::design_name/t:$pattern] 0]
}
set all [count_cells *]
set buffers [expr {[count_cells BUFx*] + [count_cells HB*]}]
set ties [expr {[count_cells TIEHI*] + [count_cells TIELO*]}]
set flops [expr {[count_cells DFF*] + [count_cells DLL*] + [count_cells DHL*]}]
set macros 0
foreach master $macro_masters { incr macros [count_cells $master] }
set report [open $build_dir/synth_cells.rpt w]
puts $report [format "%-28s %8d" "cells" $all]
puts $report [format "%-28s %8d" "logic cells (no buffers)" [expr {$all - $buffers - $ties}]]
puts $report [format "%-28s %8d" "buffers" $buffers]
puts $report [format "%-28s %8d" "tie cells" $ties]
puts $report [format "%-28s %8d" "flip-flops and latches" $flops]
puts $report [format "%-28s %8d" "clock gates" [count_cells ICG*]]
puts $report [format "%-28s %8d" "macros" $macros]
close $report
puts [exec cat $build_dir/synth_cells.rpt]

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
