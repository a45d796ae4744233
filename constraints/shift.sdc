# Scan shift mode
source constraints/common.tcl

# Every clock at 100 MHz, and every port with a fifth of the period
set clock_period {clk_core 10000 clk_emu 10000 clk_cfg 10000}
set budget {link 2000 emulator 2000 stop 2000 config 2000}
set test_fraction 0.2

source constraints/clocks.tcl

# Hold scan enable on, so that every flip-flop shifts and every clock gate is open
set_case_analysis 1 [must_match "scan enable" [get_ports scan_en]]
# Hold test mode on, so that the tester drives the resets past their synchronizers
set_case_analysis 1 [must_match "test mode" [get_ports test_mode]]

source constraints/ports.tcl
source constraints/crossings.tcl
