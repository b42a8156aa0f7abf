# Detailed route on met1 to met4, extracted timing at both corners

source $::env(FLOW_DIR)/corners.tcl
open_stage $::env(LAYOUT_DIR)/8_groute.odb

set reports $::env(LAYOUT_DIR)/reports
file mkdir $reports

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(DRT_END_ITER) -droute_time_limit $::env(DRT_TIME_LIMIT) \
  -output_drc $reports/9_drc.rpt -verbose 1

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage 9_routed

check_antennas -report_file $reports/9_antenna.rpt
source scripts/clock_report.tcl
source $::env(FLOW_DIR)/extracted_timing.tcl
report_extracted_timing 9
