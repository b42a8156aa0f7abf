# Global route, repair on routed estimates, antenna repair

source $::env(FLOW_DIR)/corners.tcl
open_stage $::env(LAYOUT_DIR)/7_cts.odb

set_placement_padding -masters $::env(CELL_PAD_MASTERS) -left 1 -right 1
set reports $::env(LAYOUT_DIR)/reports
file mkdir $reports

# Layer adjustments
# The congestion map after the tree has its overflow at the mouths of the
# channels between macro rows (x 800 to 1900 um, y 1200 to 1300 um). Taking
# even a fifth of met1 and a tenth of met2 there left 3,679 tracks over, so
# every layer keeps its full capacity and the detailed router gets the rest.
foreach {layer adjustment} $::env(LAYER_ADJUST) {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -allow_congestion -congestion_report_file $reports/8_congestion.rpt -verbose

# Repair on the routes
# Hold padding goes in with the enable and test mode let go, as in the tree
# stage, and the touched nets are routed again in one incremental pass.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
# The mode pins' case is lifted for each limit repair, as in placement, so
# that the scan enable's buffer tree is held to the limits too: held at 0, its
# nets count as constant and keep weak drivers (0.90 ns of slew at ss on
# scan enable pins in a sign-off check of an earlier layout).
set mode_pins [get_ports $::env(MODE_PINS)]
unset_case_analysis $mode_pins
repair_design
set_case_analysis 0 $mode_pins
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_case_analysis 0 [get_ports {scan_en test_mode}]
# Setup repair rebuffers long nets after the first limit repair: the layout
# of 6cf027b left 149 slew and capacitance misses here, and 84 slew pins at
# sign-off. A second limit repair with margins in hand follows it.
unset_case_analysis $mode_pins
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
set_case_analysis 0 $mode_pins
detailed_placement
global_route -end_incremental -congestion_report_file $reports/8_congestion_repair.rpt

# Antennas
# The macro inputs count as gates through the antenna copy of their LEF.
repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
detailed_placement
check_placement
check_antennas -report_file $reports/8_antenna.rpt

# Reports
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -format slack_only
  report_checks -path_delay min -scenes $scene -format slack_only
}
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/8_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded -digits 3 > $reports/8_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_electrical.rpt

save_stage 8_groute
