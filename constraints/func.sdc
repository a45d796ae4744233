# Functional mode
source constraints/common.tcl

# Clocks in picoseconds, port budgets and the test pins' share of the period
set clock_period {clk_core 1111 clk_emu 4000 clk_cfg 10000}
set budget {link 450 emulator 2000 stop 2000 config 5000}
set test_fraction 0.2

source constraints/clocks.tcl

# Hold scan shift off and use the reset synchronizers, as in mission mode
set_case_analysis 0 [must_match "scan enable" [get_ports scan_en]]
# Hold the test mode off, as in mission mode
set_case_analysis 0 [must_match "test mode" [get_ports test_mode]]

source constraints/ports.tcl
source constraints/crossings.tcl
