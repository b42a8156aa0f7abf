# ECO stage on the routed database: repair on extracted wires, routed in place

source $::env(FLOW_DIR)/corners.tcl
source scripts/clock_report.tcl
source $::env(FLOW_DIR)/extracted_timing.tcl
open_stage $::env(LAYOUT_DIR)/9_routed.odb

set reports $::env(LAYOUT_DIR)/reports
file mkdir $reports
set_placement_padding -masters $::env(CELL_PAD_MASTERS) -left 1 -right 1

set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(DRT_END_ITER) -droute_time_limit $::env(DRT_TIME_LIMIT)]

# Rounds of setup, hold and limit repair
# Each round extracts the changed wires with the slow corner's rules, repairs,
# routes the touched nets again and is undone if it lost. Hold at the fast
# corner is judged on the same extraction here, so the hold margin covers the
# lower capacitance of the fast corner's rules; the report below reads each
# corner with its own rules.
# The mode pins stay held at 0: with their case lifted, paths of the test
# mode read -9.5 ns at 10 ns and the rounds ended short of the target. The
# scan enable's tree is held to the limits at global route.
repair_routed_timing -rounds $::env(ECO_ROUNDS) \
  -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RC_RULES_SLOW)] \
  -design_args [list -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)] \
  -route_args $route_args

# Antennas on the new wires
for {set round 1} {$round <= $::env(ECO_ANTENNA_ROUNDS)} {incr round} {
  set violations [check_antennas -report_file $reports/9e_antenna_$round.rpt]
  puts "eco: antenna round $round, $violations nets over the ratio"
  if {$violations == 0} break
  repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_route {*}$route_args -output_drc $reports/9e_drc.rpt -verbose 1
}
check_placement
check_antennas -report_file $reports/9e_antenna.rpt
detailed_route -check_only -output_drc $reports/9e_drc_check.rpt

save_stage 9_eco

report_extracted_timing 9e
