# Settings shared by every stage

set design_name ruteng_ra
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set threads 8

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t

# Threshold voltages, the first one for flip-flops, clock buffers and synthesis
set vt_tags {R L SL}
set vt_names {R RVT L LVT SL SLVT}

# Cells kept out of synthesis and repair: tiny drives, the flip-flop with no scan twin, scan and gating cells
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG*}

# Macros and their wrappers
set macro_masters {fakeram_256x128 fakeram7_256x34 fakeram7_64x256 fakeregfile_64x64}
set macro_derate 0.10
set cell_derate 0.05

# Corners: setup at SS 0.63 V 100 C, hold at FF
set corners {ss ff}
set corner_code {ss SS ff FF}

proc stdcell_libs {corner} {
  global lib_dir vt_tags vt_names corner_code
  set code [dict get $corner_code $corner]
  set files {}
  foreach tag $vt_tags {
    set vt [dict get $vt_names $tag]
    foreach group {AO INVBUF OA SIMPLE} {
      set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_${stamp}.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
  return $files
}

proc macro_libs {} {
  global lib_dir macro_masters
  lmap master $macro_masters { string cat $lib_dir/$master.lib }
}

proc stdcell_lefs {} {
  global platform_dir vt_tags
  lmap tag $vt_tags { string cat $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef }
}

proc macro_lefs {} {
  global platform_dir macro_masters
  lmap master $macro_masters { string cat $platform_dir/lef/$master.lef }
}

# Read the settings of the named stages, then any override files
set settings_dir [file dirname [file normalize [info script]]]

proc load_settings {args} {
  foreach stage $args {
    uplevel #0 [list source [file join $::settings_dir $stage.tcl]]
  }
  if {[info exists ::env(FLOW_OVERRIDES)]} {
    foreach file $::env(FLOW_OVERRIDES) {
      puts "Settings override: $file"
      uplevel #0 [list source $file]
    }
  }
}
