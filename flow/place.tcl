# Placement: port buffers, repair at the slow corner, legal placement

source $::env(FLOW_DIR)/kit.tcl
open_stage $::env(LAYOUT_DIR)/5_stitch.odb

set_placement_padding -masters $::env(CELL_PAD_MASTERS) -left 1 -right 1
set reports $::env(LAYOUT_DIR)/reports
file mkdir $reports

# Ports and electrical limits
# In function the mode pins are held at 0, which keeps them out of the port
# buffers and their nets out of repair. The case is lifted while both run, so
# each mode pin gets its buffer and scan_en its own buffer tree.
set mode_pins [get_ports $::env(MODE_PINS)]
unset_case_analysis $mode_pins
estimate_parasitics -placement
buffer_ports
repair_design
set_case_analysis 0 $mode_pins

# Setup at the slow corner, on estimated wires
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

detailed_placement
check_placement
connect_supplies

# Reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/6_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/6_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_electrical.rpt

save_stage 6_placed

# Congestion estimate
# A global route of the saved placement, kept out of the database, gives the
# overflow that judges the floorplan before the routing stage.
global_route -allow_congestion -congestion_report_file $reports/6_congestion.rpt
