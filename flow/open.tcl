# Kit, corners and database for the OpenROAD stages
source flow/settings/common.tcl
load_settings {*}$stage_settings
set_thread_count $threads

# Read the technology, the cells and the macros
proc read_kit {} {
  global tech_lef
  read_lef $tech_lef
  foreach lef [concat [stdcell_lefs] [macro_lefs]] { read_lef $lef }
}

# Load both corners; the kit's output-pin timing groups and the macros read twice are known and harmless
proc read_libraries {} {
  global corners
  suppress_message STA 1212
  suppress_message STA 1140
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [stdcell_libs $corner] [macro_libs]] { read_liberty -corner $corner $lib }
  }
}

# Set the wire parasitics and the cells the flow must not use
proc setup_timing {} {
  global platform_dir dont_use_cells
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
}

# Read the functional constraints. The scan flops' SI checks hold whatever scan_en is, so shift paths get
# their hold repair in this mode too.
proc read_constraints {} {
  read_sdc constraints/func.sdc
}

# Open the checkpoint of an earlier stage
proc open_stage {name} {
  global build_dir
  read_libraries
  read_db $build_dir/$name.odb
  setup_timing
}

# Write the stage's checkpoint
proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  puts "Saved $build_dir/$name.odb"
}

# Stop on an unconstrained endpoint, a missing delay or a clock problem
proc check_constraints {} {
  with_output_to_variable findings { check_setup -verbose }
  if {[string trim $findings] ne ""} {
    puts $findings
    error "check_setup found gaps in the constraints"
  }
  puts "check_setup: clean"
}

# Stop on a supply pin left off its net or a net with pieces off the grid
proc check_supplies {{floorplanning 0}} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
    }
  }
  foreach net {VDD VSS} {
    set options [expr {$floorplanning ? "-floorplanning" : ""}]
    if {[catch {check_power_grid -net $net {*}$options} message]} { error "power grid $net: $message" }
  }
}

# Write a stage's worst slacks and worst paths to its timing report, and print it
proc report_stage_timing {stage} {
  global build_dir
  set report $build_dir/${stage}_timing.rpt
  set timing [open $report w]
  puts $timing [format "worst setup slack at ss (ps)  %.1f" [sta::worst_slack -max -corner ss]]
  puts $timing [format "worst hold slack at ff (ps)   %.1f" [sta::worst_slack -min -corner ff]]
  puts $timing [format "setup TNS at ss (ps)          %.1f" [sta::total_negative_slack -max -corner ss]]
  puts $timing [format "hold TNS at ff (ps)           %.1f" [sta::total_negative_slack -min -corner ff]]
  close $timing
  report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 -format end >> $report
  report_checks -path_delay min -corner ff -group_path_count 5 -format end >> $report
}
