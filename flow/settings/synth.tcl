# Synthesis settings

# Sources: the RTL files that design.json lists for the block
set handle [open design.json]
regexp {"files":\s*\[([^\]]*)\]} [read $handle] -> file_list
close $handle
set rtl_files [regexp -all -inline {[^",\s]+} $file_list]

# Mapping
set synth_vt_tags {R}
set abc_clock_ps 1111
set abc_driver BUFx2_ASAP7_75t_R
set abc_load_ff 3.898
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}

# Wrapper whose flip-flops stay without scan
set reset_sync_module ra_reset_sync
