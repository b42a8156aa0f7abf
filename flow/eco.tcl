# ECO round on the finished database: timing and router fixes in place

source $::env(FLOW_DIR)/corners.tcl
source scripts/clock_report.tcl
source $::env(FLOW_DIR)/extracted_timing.tcl
open_stage $::env(LAYOUT_DIR)/10_final.odb

set reports $::env(LAYOUT_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]
set_placement_padding -masters $::env(CELL_PAD_MASTERS) -left 1 -right 1

# Extracted parasitics of the finished layout
foreach {scene rules} [list slow $::env(RC_RULES_SLOW) fast $::env(RC_RULES_FAST)] {
  extract_parasitics -ext_model_file $rules
  write_spef $::env(LAYOUT_DIR)/spef/11_$scene.spef
}
foreach scene {slow fast} {
  read_spef -corner $scene $::env(LAYOUT_DIR)/spef/11_$scene.spef
}
report_worst_slack -max
report_worst_slack -min

# Every cell that stands now is locked, so that only new and resized cells
# move in legalization.
remove_fillers
set standing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend standing $inst
  }
}
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }

global_route -start_incremental
repair_timing -setup -setup_margin 0
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
foreach inst $standing { $inst setPlacementStatus PLACED }

# Nets of new and resized cells lose their wires and are routed again.
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr touched }
  }
}
puts "eco: $touched nets to route again"
global_route -end_incremental

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(DRT_END_ITER) -droute_time_limit $::env(DRT_TIME_LIMIT) \
  -output_drc $reports/11_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_antennas -report_file $reports/11_antenna.rpt

save_stage 11_eco
write_db $::env(LAYOUT_DIR)/final.odb
write_def $::env(LAYOUT_DIR)/final.def
write_verilog $::env(LAYOUT_DIR)/final.v

report_extracted_timing 11
