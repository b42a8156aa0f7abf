# First global placement, timing driven, ahead of the scan stitch

source $::env(FLOW_DIR)/kit.tcl
open_stage $::env(LAYOUT_DIR)/3_pdn.odb

# A tie cell beside some cells breaks the n-well rule npc.2
set_placement_padding -masters $::env(CELL_PAD_MASTERS) -left 1 -right 1

set options {}
if {$::env(PLACE_ROUTABILITY)} { lappend options -routability_driven }
global_placement -timing_driven {*}$options -density $::env(PLACE_DENSITY) -pad_left $::env(PLACE_PADDING) -pad_right $::env(PLACE_PADDING)

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 4_global
