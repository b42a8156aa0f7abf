# ECO round on the finished database: repair on extracted wires, routed in place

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
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/11_electrical_before.rpt

# Connections of every net before the repair
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  lsort $pins
}

remove_fillers
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
set connections [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} { dict set connections [$net getName] [net_pins $net] }
}

# Repair
# Buffer removal and pin swaps are left out, since they change a net's pins
# without a new cell.
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
repair_timing -setup -setup_margin 0 -skip_buffer_removal -skip_pin_swap
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_buffer_removal -skip_pin_swap
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Every cell that kept its master is locked, so that only new and resized
# cells move in legalization.
set standing {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend standing $inst
}
detailed_placement
foreach inst $standing { $inst setPlacementStatus PLACED }

# Wires of changed nets
# The repair already drops the wires of the nets that it changes. Any net
# left with wires whose pins changed, or one of whose cells is new or
# resized, loses them too.
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} { incr unrouted }
}
puts "eco: $unrouted nets without wires after the repair"
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set name [$net getName]
  set changed [expr {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {![dict exists $masters $inst_name] || [dict get $masters $inst_name] ne [[$inst getMaster] getName]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    odb::dbWire_destroy $wire
    incr touched
  }
}
puts "eco: $touched nets to route again"
global_route -end_incremental

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(DRT_END_ITER) -droute_time_limit $::env(DRT_TIME_LIMIT) \
  -output_drc $reports/11_drc.rpt -verbose 1

# Antennas on the new wires
for {set round 1} {$round <= $::env(ECO_ANTENNA_ROUNDS)} {incr round} {
  set violations [check_antennas -report_file $reports/11_antenna_$round.rpt]
  puts "eco: antenna round $round, $violations nets over the ratio"
  if {$violations == 0} break
  repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DRT_END_ITER) -droute_time_limit $::env(DRT_TIME_LIMIT) \
    -output_drc $reports/11_drc.rpt -verbose 1
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_antennas -report_file $reports/11_antenna.rpt
detailed_route -check_only -output_drc $reports/11_drc_check.rpt
check_power_grid -net $::env(POWER_NET)
check_power_grid -net $::env(GROUND_NET)

save_stage 11_eco
write_db $::env(LAYOUT_DIR)/final.odb
write_def $::env(LAYOUT_DIR)/final.def
write_verilog $::env(LAYOUT_DIR)/final.v

report_extracted_timing 11
