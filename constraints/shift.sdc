# Scan shift: both clock ports at 25 MHz from the tester, asynchronous to each other

set constraints [file dirname [info script]]
source $constraints/test_clocks.sdc

# Mode pins
# Shift selects the scan inputs of every flip-flop, holds every clock gate open
# and lets the reset pins act directly.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source $constraints/electrical.sdc
source /opt/signoff/sdc.tcl
source $constraints/test_ports.sdc
source $constraints/crossings.sdc
