# Fill, supply connections, final checks and the hand-off views

source $::env(FLOW_DIR)/corners.tcl
source scripts/clock_report.tcl
source $::env(FLOW_DIR)/extracted_timing.tcl
open_stage $::env(LAYOUT_DIR)/$::env(FINISH_FROM).odb

set reports $::env(LAYOUT_DIR)/reports
file mkdir $reports

# Plain fill cells only: decap cells placed after routing can break the
# spacing to wires already on met1.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Checks
check_antennas -report_file $reports/10_antenna.rpt
detailed_route -check_only -output_drc $reports/10_drc.rpt
check_power_grid -net $::env(POWER_NET)
check_power_grid -net $::env(GROUND_NET)

save_stage 10_final
write_db $::env(LAYOUT_DIR)/final.odb
write_def $::env(LAYOUT_DIR)/final.def
write_verilog $::env(LAYOUT_DIR)/final.v

report_extracted_timing 10
