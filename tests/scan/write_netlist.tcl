# Netlist from a placed database
source flow/settings/common.tcl
set database $::env(SCAN_DATABASE)
set netlist $::env(SCAN_NETLIST)

# Read the kit and the database
read_lef $tech_lef
foreach lef [concat [stdcell_lefs] [macro_lefs]] { read_lef $lef }
read_db $database

# Write the netlist as placed, buffers included
write_verilog $netlist
puts "Wrote $netlist from $database"
